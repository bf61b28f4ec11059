partition_cts_2: stronger clock gates
=====================================

The run of partition_cts_1 was repeated with every clock gate sized up to ICGx4 in
LVT before the tree was built, on the same placed database (scratch build). The
wrapper and the RTL are unchanged, and the netlist keeps one gate per wrapper
instance.

The stronger gates shorten every gated branch, and the whole tree with them. The
partition gate's enable from ``rst_n`` then closed to within a picosecond, and the
port registers came within 14 ps of the mean::

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
       final |       0 |      12 |        3 |      0 |     2 |    +0.0% |   -0.728 | ... | u_partition_gate.u_icg/ENA

.. list-table::
   :header-rows: 1

   * - Figure
     - partition_cts_1
     - partition_cts_2
   * - mean register arrival, SS and FF
     - 363.8, 202.7 ps
     - 299.7, 177.4 ps
   * - WNS at SS, tree and after repair
     - -238.4, -88.8 ps
     - -151.4, -0.8 ps
   * - hold at FF after repair
     - -15.7 ps
     - -1.4 ps
   * - worst port register from the mean
     - 21.9 ps
     - 14.2 ps
   * - hold cells
     - 2,449
     - 1,470
   * - utilization
     - 51.7%
     - 50.0%

Of the 1,470 hold cells (HB4xp67, freed for hold repair alone), 1,042 sat on scan
stitches and 428 on input ports. The chain from placement runs in bands across the
core, so nearly every stitch joins two flops under different clock gates, up to 41 ps
apart at FF, for example::

   180.4 ^ col_rd_data[44]$_DFF_P_/CLK
   221.4 ^ half_rows[22].data_q[5]$_DFF_P_/CLK
   -9.4   slack (VIOLATED)

The chain is now stitched again after the tree, gate by gate and leaf by leaf
(partition_cts_3). The input ports need their hold cells in any case: with no
common path between the reference register and the capture register, the 5%
derates alone cost 10% of the latency, about 18 ps at FF. This run was not routed.

.. image:: partition_cts_2.png
