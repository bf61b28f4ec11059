partition_route_2: the partition routed to GDS, and its first whole sign-off run
================================================================================

The partition of commit db074f3 (reset and scan pins at the west end of the inner
edge, chain ending beside ``scan_out``) was taken through ``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/finish.tcl`` in a scratch build, with the clock tree of
partition_cts_3 and the global-route layer adjustments that partition_route_1 called
for (half of M2 and 40% of M3 reserved). Global routing had no overflow and moved wire
onto M4 and M5::

   M2              100777         58989           58.53%             0 /  0 /  0
   M3              162073        107991           66.63%             0 /  0 /  0
   M4              168185         74680           44.40%             0 /  0 /  0
   M5              154227         68496           44.41%             0 /  0 /  0

The detailed router converged to no violation in 2 hours 3 minutes on 8 threads
(767 CPU minutes), against 8,370 violations after the first pass of
partition_route_1::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 180493 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - tree
     - global route
     - final
   * - WNS at SS
     - +23.3 ps
     - +26.7 ps
     - +18.0 ps
   * - hold at FF
     - +5.0 ps
     - +4.6 ps
     - +4.9 ps
   * - worst port register from the mean (SS)
     - 12.9 ps
     -
     - 12.6 ps
   * - cells, cell area
     -
     -
     - 17,459, 3,001 um2 (49.4% of the core)
   * - router violations
     -
     -
     - 0

The whole sign-off run (``signoff run`` on a copy of the partition's configuration
whose ``[files]`` point at this scratch database) passed lock, placement, size,
structure, grid, design, crossings, equiv, rtl, bench, coverage, parasitics, slack
(30 of 30 items: setup and hold in both modes at every corner), corners, lvs,
routing, exceptions, constrained, clocks (port registers and clock slew) and sdc.
Electrical failed::

   fail slew/func/SS: 33 pins over; worst place1085/A 0.339 ns (at most 0.32)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: col_rd_valid,
        col_wr_valid, sb_busy, sb_owned[0], sb_owned[1] and 1 more

The six ports drive the partition clock gate's enable directly. The flow buffers
ports in the placement stage, but these nets were left unbuffered, which is the next
fix of the place stage. The 33 slew misses are 20 ps over the SS limit on
placement buffers. Gate-level simulation, mutants, power, IR drop and DRC were still
running when the session ended, so they were not judged in this run. The database was built in a scratch folder, so
this is not yet the result of ``make`` on a clean checkout.

.. image:: partition_route_2.png
