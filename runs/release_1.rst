release_1: make signoff from an empty build folder, with the partition's clock port buffer
==========================================================================================

``make signoff`` ran on a fresh clone of commit bc1c035 with an empty build folder. The
commit takes the clock port buffer of run partition_port_buffer_1 into ``flow/cts.tcl``
(b95a5e9), and makes ``make signoff`` record both levels' figures in ``runs/signoff.csv``
and end with the workload IR runs (bc1c035). Every stage runs at the committed thread
count (8).

Partition
---------

The partition's flow ran from synthesis to its GDS in 44 minutes: 14,440 cells after
synthesis, 3,887 flops, 29 clock gates; core 76.896 x 76.950 um. Tree stage: WNS +7.4 ps,
hold +5.6 ps at FF, 659 clock buffers, 438 hold cells, port skew 14.2 ps. Detailed routing
converged in its seventh pass (7,113, 1,347, 980, 26, 4, 4, 0 violations). Final report::

   wns_ps 8.0
   hold_ff_ps 4.7
   port_skew_ps 14.8
   cells 17924
   cell_area_um2 3069.5
   cells_LVT 17203
   cells_RVT 645
   cells_SLVT 76

Utilization 0.519 at the route stage.

.. image:: release_1_partition.png

The routed partition (``final.png``, scaled). The clock port net ``clk`` reads 0.26 fF in sign-off's
TT extraction (8.71 fF in run partition_route_5).

Sign-off (``signoff run signoff/arf_partition.toml --record``, from ``make signoff``)::

   SIGNOFF PASS arf_partition: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   die_area_um2=6254.1 core_area_um2=5917.1 cell_area_um2=3040.4 power_mw=7.7165
   setup_slack_ns=0.008192 hold_slack_ns=0.004711 timed_endpoints=16392

IR drop 0.186% (VDD) and 0.194% (VSS) against 0.4%. The figures are those of the scratch
run partition_port_buffer_1 (4 threads), to the digit.

``signoff run signoff/arf_partition.toml --release`` on the same build (its own ``--out``,
4 cores)::

   SIGNOFF PASS arf_partition: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The ``lock`` check is not applicable in the clone, which has no locked limits beside it;
``signoff lock`` in the project's own checkout compares the same two files and passes.

Partition views: the SS and TT views were written by ``make signoff``; the FF view was
written by a second ``make`` of the same target, started beside it to save time (a third,
for TT, stopped at once on the shared content stamp). All three read back
(``flow/top/check_view.tcl``).

Top
---

Synthesis 16,670 cells, 6,339 flops, 53 clock gates; floorplan 358.776 x 188.460 um (as in
run top_route_11), placement WNS +19.1 ps at utilization 0.798.

Tree stage: the partition pin trims brought every pin to within 4.1 ps of its target
(``cts_partition_pins.txt``; each pin driver now sees 12.4 ps of transition at SS, against
38.6 ps into the lumped pin of run top_route_11). The port-register step then moved 14 clock
buffers (worst port offset 36.8 to 32.0 ps). Among them were ``clkbuf_2_3__f_core_clk`` and
``clkbuf_2_2__f_core_clk``, which drive the branches of partitions 0 to 3 and 5 to 7; each
was found exactly at the centre of the clock buffers it drives (x = 174 and 231 um), which is
where the step puts a buffer. The step judged only the port registers, and the stage's
report read the pins spread::

   clk ss u_partition0/clk pin_ps 319.3 insertion_ps 309.3 offset_ps 20.3
   clk ss u_partition2/clk pin_ps 360.8 insertion_ps 309.3 offset_ps 61.9
   clk ff u_partition0/clk pin_ps 194.4 insertion_ps 199.0 offset_ps 19.6
   clk ff u_partition2/clk pin_ps 221.3 insertion_ps 199.0 offset_ps 46.5

(target 32 ps averaged over SS and FF: partition 0 12 ps early, partition 2 22 ps late). At
global routing (no overflow, 21.42% of the resources) setup read -27.3 ps (TNS -8,672 ps) on
partitions 0 and 1's ``tc_acq_valid``, ``tc_rd_sel`` and ``tc_wr_sel``, and hold -3.4 ps.
Detailed routing converged in its fifth pass (7,700, 885, 552, 13, 0) in 34 minutes. ECO
stage::

   routed_wns_ps -3.0
   routed_hold_ps -21.5
   eco_wns_ps -3.0
   hold_swaps 993
   eco_hold_ps -18.6

The hold ECO's first pass read 1,542 endpoints (func hold -18.42 ps at FF, setup -0.88 ps at
SS) and met both margins at 1,091 of them, 438 in part (run top_route_11's first pass: 625
endpoints, 18 in part). The run was stopped in that pass's routing, at 06:14, once run
release_2's ECO stage had read better figures, to give release_2 the machine: it has no final
database and no top sign-off. So ``make signoff`` from an empty build folder has not yet run
to its end on one commit.

The fix (commit 6338322): a move in the port-register step stays only while every partition
pin stays within the trim tolerance of its target. Run release_2 builds the top again from
its tree with it.
