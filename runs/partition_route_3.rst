partition_route_3: the partition from make on a clean build, and its whole sign-off run
======================================================================================

``make LEVEL=arf_partition finish`` took the partition from synthesis to GDS in an empty
build folder, at commit b5919f2, on 8 threads. Synthesis to the tree took 5 minutes,
global routing and its repair 4, detailed routing 93 and the finish 2. The router
converged to no violation in its seventh pass::

   [INFO DRT-0199]   Number of violations = 6491.
   [INFO DRT-0199]   Number of violations = 1313.
   [INFO DRT-0199]   Number of violations = 1070.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The tree and route stages now repair slew and capacitance with a 10% margin and give
``scan_en`` its buffer tree with the case analysis lifted for that step, and the tree
stage puts a buffer on every port (432 input and 393 output buffers). The 33 slew misses
and six unbuffered ports of partition_route_2 are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition_route_2 (scratch)
     - partition_route_3
   * - WNS at SS, placed
     - +53.2 ps
     - +53.2 ps
   * - WNS at SS, tree, global route, final
     - +23.3, +26.7, +18.0 ps
     - +24.7, +23.7, +13.3 ps
   * - hold at FF, final
     - +4.9 ps
     - +4.7 ps
   * - worst port register from the mean (SS)
     - 12.6 ps
     - 15.2 ps
   * - cells, cell area
     - 17,459, 3,001 um2
     - 17,976, 3,073 um2 (50.6% of the core)
   * - SLVT cells
     - 320
     - 54
   * - router violations
     - 0
     - 0

The tensor write inputs keep 22.9 ps at SS on the routed database with its extracted
parasitics (finding 5), on the path ``tc_wr_data[255]`` to ``wr_data_q[255]``. Each such
input meets a hold buffer and an HB4 delay cell, since its minimum input delay is zero
against the registers' mean arrival.

Sign-off
--------

``make signoff-partition`` ran every check (15 minutes beside the top's runs)::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*: nothing fails under the pending row arf_partition:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row arf_partition:electrical:port_buffers: remove the row
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for arf_partition: run once with --record, and commit it

Every other check passed as well (placement, size, structure, design, grid, crossings,
equiv, rtl, coverage, bench, parasitics, corners, lvs, routing, exceptions, constrained,
sdc). Electrical failed only on its two pending rows, which no longer match a miss, and
record had no row yet. Both rows were removed and the whole run repeated with
``--record``, which wrote ``runs/signoff.csv``::

   SIGNOFF PASS arf_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off read setup +13.2 ps at SS and hold +4.7 ps at FF in the functional mode,
port registers within 15.2 ps of the mean, 7.79 mW over the full-load window of the
workload run (2.00 mW of it in the clock), a static IR drop of 0.21% (1.44 mV)
against the partition's share of 0.4%, 100% of lines and branches covered, and 93% of
mutants (95% of control mutants) caught.

.. image:: partition_route_3.png
