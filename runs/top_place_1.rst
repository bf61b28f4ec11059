top_place_1: first placement of the top level
=============================================

The top was synthesized with the partition as a black box (16,617 cells, 6,323
flops), floorplanned with the eight partitions as macros, given its power grid and
placed (``make top-place``, commit bbb7116). The partition's timing views were
written from its placed database with the clock-tree part of each arc set to zero,
since that database has no tree yet. Timing is at SS with 5% derates and 28 ps
uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 362.9 x 191.4 um
   * - spine
     - 25.1 um, derived minimum 452 / (0.70 x 25.82) = 25.0 um
   * - channels, edge strips
     - 2.5 um, 2.2 um
   * - west region
     - 32.9 um wide
   * - WNS, TNS at SS
     - -38.0 ps, -38.0 ps (one endpoint)
   * - spine stages (request to column, column to partition, partition to column,
       column to drain buffer)
     - +475.9, +448.9, +503.4, +370.1 ps
   * - utilization (west, spine, strips)
     - 34.9%, 14.9%, 22.6%

The only failing endpoint is ``scan_out[3]`` in functional mode::

   scan_out[3] (output)                  443.00  481.01  -38.01 (VIOLATED)
   scan_out[2] (output)                  443.00  435.48    7.52 (MET)
   u_partition7/rst_n (arf_partition)    591.79  516.12   75.68 (MET)

The path takes 210 ps inside partition 7, because the partition's chain ends at its
outer edge and its ``scan_out`` pin sits at the east end of its inner edge, and then
crosses about 330 um of the spine to the west edge. The fix belongs to the partition:
its scan pins move to the west end of the inner edge and its chain ends next to
``scan_out``. Hold, routing and sign-off were not run in this pass.

.. image:: top_place_1.png
