partition_cts_3: scan chain along the tree, and a tree for scan_en
==================================================================

Three scratch runs on the placed database of commit 8b3c551 followed
partition_cts_2.

The first stitched the chain again after the tree: flops under one clock gate form
one stretch, each clock leaf within it one run, all in nearest-neighbour order from
``scan_in`` to the flop nearest ``scan_out``. Hold violations before repair fell from
1,471 endpoints to 430, all on input ports, and the hold cells from 1,470 to 429.

The second swapped the gates to ICGx4 in SLVT, whose enable setup is 6 ps shorter,
and added a second hold pass with the delay cells barred again. One HB4xp67 gives
104 ps at SS and 42 ps at FF, so where a port path's setup and hold windows nearly
meet, a second delay cell breaks setup; plain buffers closed the last picoseconds
(255 more cells, hold +5.5 ps at FF). Its global route then showed that ``scan_en``
had no buffer tree, because case analysis hides it from repair::

   [WARNING GRT-0281] Net scan_en has a large fanout of 3917 terminals.

The third lifted the case analysis for one ``repair_design`` step, which built a
tree of 330 buffers under the fanout limit of 24. Resizing on the reset net in the
same step also took the partition gate's enable from -7.1 to +14.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition_cts_2
     - chain along the tree
     - second hold pass
     - scan_en tree
   * - WNS at SS after repair
     - -0.8 ps
     - -0.8 ps
     - -7.1 ps
     - +14.8 ps
   * - hold at FF after repair
     - -1.4 ps
     - -1.4 ps
     - +5.5 ps
     - +5.2 ps
   * - hold cells
     - 1,470
     - 429
     - 684
     - 684
   * - worst port register from the mean
     - 14.2 ps
     - 14.1 ps
     - 12.6 ps
     - 12.6 ps
   * - utilization
     - 50.0%
     - 48.3%
     - 48.6%
     - 49.2%

The last of these was routed as partition_route_1.

.. image:: partition_cts_3.png
