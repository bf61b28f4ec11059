release_2: the top from its tree with the partition pins kept at their targets
===============================================================================

The top was built again from its tree stage with commit 6338322, in which a clock buffer
that the port-register step moves stays only while every partition pin stays within the
trim tolerance of its target (run release_1). It ran in a fresh clone of that commit whose
build folder was a copy of run release_1's through the top's placement: the partition
(flow, views) and the top's synthesis, scan, floorplan, power grid and placement are run
release_1's, and ``make`` found their content stamps unchanged (commit 6338322 changes only
``flow/top/cts.tcl``, an input of the tree stage and of the stages after it). Chain:
``make top-gds``, then the top's sign-off, own checks and hand-off below.

Tree
----

Pin trims as in run release_1 (each pin within 4.3 ps of its target, 12.4 to 12.6 ps of
transition at SS). The port-register step::

   port registers 554, worst offset 36.8 ps, 33.1 ps after 12 clock buffers moved
   partition pins' worst distance from target 4.3 ps before the moves, 4.3 ps after; 2 moves not taken for the pins

Stage report: setup -5.6 ps (release_1: -16.4 ps), hold -23.0 ps at FF (-18.9 ps), the worst
on partitions 0 and 1's tensor write inputs. The pins at the stage's end lay 36.3 to 44.6 ps
after the registers' mean at SS and 26.8 to 39.2 ps at FF (release_1: 18.5 to 61.9 and 15.5
to 46.5 ps).

Global route, detailed route and ECO
------------------------------------

No overflow (21.70% of the resources). Setup -5.9 ps (TNS -1,455 ps) on tensor write inputs of
partitions 5, 7 and 3, hold -6.1 ps (TNS -380 ps) on those of partitions 0 and 1. The pins lay
24.6 to 33.2 ps after the mean at SS and 16.9 to 24.7 ps at FF (``grt_clock.txt``): partitions
0 and 1 come as late at FF as at SS (24.6 and 24.7 ps, 25.9 and 24.6 ps), the others 7 to 14 ps
later at SS, so partitions 0 and 1 have the least window between setup at SS and hold at FF.

Detailed routing converged in its seventh pass (7,910, 922, 581, 15, 2, 2, 0 violations) in 42
minutes, beside release_1's hold ECO. ECO stage::

   routed_wns_ps 4.5
   routed_hold_ps -16.2
   eco_wns_ps 5.1
   hold_swaps 1194
   eco_hold_ps -12.2
   slew_violations 2 to 0

(run top_route_11: +1.8 ps and -7.8 ps.)
