partition_cts_1: first clock tree, with the wrapper's clock gates
==================================================================

The placed partition of commit 8b3c551 was given its clock tree by ``flow/cts.tcl``
in a scratch build: TritonCTS with a BUFx16f root and BUFx4 to BUFx12f buffers, the
clock wire estimated on M5, the SDC read again with ``clock_tree_built`` set, and
setup and hold repair with SS and FF loaded. The 29 clock gates were the wrapper's
ICGx1 in RVT. Two repairs were tried on this tree.

The first lifted the case analysis on ``scan_en``, so that hold repair would see the
scan stitches. With ``scan_en`` free, the gates' test enables became setup endpoints
that no repair can move, and hold repair ran out of buffers::

   0* | ... | -11554.456 | -11792.7 | -37205640.0 |   3918 | half_rows\[7\].u_gate.u_icg/SE
   [INFO RSZ-0032] Inserted 4885 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The SDFH cells' SI pin has an unconditional hold check, so the scan stitches are
timed with ``scan_en`` held at 0 as well. The second repair kept the SDC as written.
Its worst path runs from ``rst_n`` into the partition gate's enable, whose clock pin
sits at the root, 290 ps at SS ahead of the registers whose mean arrival the port
budgets count from::

                      398.2  398.2   clock network delay (propagated)
                      472.0  870.2 ^ input external delay
     1    2.4   30.5   42.3 1021.2 v _24382_/Y (OR4x1_ASAP7_75t_SL)
                       73.5 1016.5   clock network delay (propagated)
                      -55.5  933.0   library setup time
                              -88.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - After repair
   * - WNS at SS
     - -238.4 ps
     - -88.8 ps
   * - hold at FF
     - -79.4 ps
     - -15.7 ps (2,449 hold cells)
   * - mean register arrival, SS and FF
     - 363.8, 202.7 ps
     -
   * - worst port register from the mean
     - 21.9 ps
     -
   * - utilization
     - 43.7%
     - 51.7%

A third of the gate's lead is the two ICGx1_R cells, which take 70 and 37 ps at
SS to drive their subtrees. The flow now sizes every gate up before the tree is built
(run partition_cts_2). The tree builder's delay chains put the free-running registers
20 ps after the mean at SS, and ``trim_delay_chains`` removed one buffer from each of
two chains. This run was not routed.

.. image:: partition_cts_1.png
