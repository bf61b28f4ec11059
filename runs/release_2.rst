release_2: the top from its tree with the partition pins kept at their targets
===============================================================================

The top was built again from its tree stage with commit 6338322, in which a clock buffer
that the port-register step moves stays only while every partition pin stays within the
trim tolerance of its target (run release_1). It ran in a fresh clone of that commit whose
build folder was a copy of run release_1's through the top's placement: the partition
(flow, views) and the top's synthesis, scan, floorplan, power grid and placement are run
release_1's, and ``make`` found their content stamps unchanged (commit 6338322 changes only
``flow/top/cts.tcl``, an input of the tree stage and of the stages after it). The run is
``make top-gds``; it was stopped in its hold ECO (below), so it has no final database, no
sign-off and no own checks.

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

.. image:: release_2_congestion.png

Global routing congestion (``grt_congestion.png``, scaled): the spine and the west region
carry the routing, the partitions are blocks of their own.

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

Hold ECO
--------

The first pass read 1,219 endpoints (run top_route_11: 625). Before it, the corner sessions
read::

   func_hold_ps_before_ss 16.33
   func_setup_ps_before_ss 1.39
   func_hold_ps_before_tt 2.51
   func_hold_ps_before_ff -12.32

It put in 1,120 delay cells and 2 cells for shift alone, and swapped 707 buffers' threshold
voltages; 976 endpoints met both margins and 223 met them in part. Its routing converged in
its fifth iteration (8,210, 1,151, 902, 12, 0 violations), 55 minutes after the pass began.
The second pass's corner sessions, on that routed database, read::

   ff  func_hold_ps -4.61   func_setup_ps 150.43
   ss  func_hold_ps 17.53   func_setup_ps 2.58
   tt  func_hold_ps 8.77    func_setup_ps 101.05

The endpoints still short of hold lie in partitions 0 and 1 alone in the functional mode (13
and 7 tensor write inputs under 0 ps at FF, the worst ``u_partition0/tc_wr_data[0]``), and in
partitions 0, 1, 3 and 7 in shift (21, 7, 2 and 1 under 0 ps at FF, the worst -5.58 ps); the
setup endpoints nearest their margin are partition 1's tensor write inputs (+2.58 ps at SS).
The second pass's choice over the corners::

   hold_combine: 27 delay cells, 334 buffer swaps, 242 endpoints meet both margins, 38 partly, 17 unchanged

so by that pass's own estimate 38 endpoints met the margins in part and 17 had no option that helped. The run was stopped
at the end of the session in that pass's routing, with no final database.

Diagnosis
---------

Partitions 0 and 1 are the pins that the tree left with no window between setup at SS and
hold at FF: at global routing each lay as far after the registers' mean at FF as at SS
(24.7 and 24.6 ps; 24.6 and 25.9 ps), where the other pins lay 7 to 14 ps later at SS than at
FF, as all eight did in run top_route_11 (39.0 to 46.4 ps at SS, 28.5 to 31.3 ps at FF at the
tree). The trims judge each pin by its offset averaged over SS and FF, so they can meet the
target with an SS-minus-FF difference of zero. The kit has one set of RC rules, so wire delay
is the same at every corner, and a pin behind long wires slows less from FF to SS than the
registers' mean does. On this run's tree, partition 0's leaf buffer stands 124 um west of
the branch buffer that drives it, the longest such wire of the eight pins, and its pin has no
trim cell; partition 1's trim cell is an SLVT buffer. A scratch session on the global-routing
database (``5_2_grt.odb``, global-routing parasitics) split each pin's path, SS/FF in ps::

   p0  ... clkbuf_2_3__f 27.3/15.0 | wire 32.0/30.7 | clkbuf_leaf_8 BUFx8 46.2/27.1 | wire 1.2/1.3 | driver BUFx6f_R 26.7/13.8 | out 333.6/201.8
   p1  ... clkbuf_2_3__f 27.3/15.0 | wire 27.4/26.2 | clkbuf_leaf_18 43.0/25.6 | trim BUFx6f_SL 15.1/9.1 | driver 21.3/11.2 | out 335.0/201.9
   p4  ... clkbuf_2_0__f 23.5/14.2 | wire 0.9/1.0 | clkbuf_leaf_3 25.1/14.9 | trim BUFx2_L 20.9/11.5 | driver 23.3/11.9 | out 340.7/197.0

Partitions 0 and 1 carry 30.7 and 26.2 ps of wire at FF between the branch and the leaf
(partition 4: under 12 ps over its whole path), which is as long at SS, and their leaf buffers
take 43 to 46 ps at SS behind it (partition 4's: 25.1 ps). Partition 0's pin is 7.1 ps earlier
at SS than partition 4's and 4.8 ps later at FF. What has not been tried:
a trim that judges each pin at each corner against a target of its own (later at SS than at
FF by about what the other pins show), with RVT trim cells, which slow more from FF to SS,
where the difference is short.
