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

A sign-off run of the timing, layout, deck and logic groups (``--only
timing,layout,decks,logic``, 23 minutes) on a scratch configuration whose ``[files]``
point at this database passed all but electrical and sdc. The sdc items failed only
because that configuration lacked the ``[[timing.port]]`` budgets that
``signoff/arf_partition.toml`` gives. It passed slack in both modes at SS, TT and FF (setup +18.2 ps at SS, hold +4.9 ps at FF),
port registers within 12.6 ps of the mean, clock slew 43 ps at TT, routing with no
marker, DRC with no rule beyond the stock blocks' (20,036 markers in 13 stock rules,
36 of 72 windows), LVS, power 3.51 mW and static IR drop 0.17% against 0.4%.
Electrical failed::

   fail slew/func/SS: 33 pins over; worst place1085/A 0.339 ns (at most 0.32)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: col_rd_valid,
        col_wr_valid, sb_busy, sb_owned[0], sb_owned[1] and 1 more

No stage gave the ports buffers of their own. Most inputs happened to meet a hold
cell and most outputs a repair buffer, but the six inputs into the partition gate's
enable met logic. The clock-tree stage now runs ``buffer_ports`` before the tree
(432 input and 393 output buffers). The slew misses lie 10 to 19 ps over the 320 ps
limit at SS, on placement buffers and on the ``scan_en`` tree, which case analysis
kept out of repair at global route. Repair at global route now keeps a 10% margin
and lifts that case analysis for its one step. The database was built in a scratch
folder, so this is not the result of ``make`` on a clean checkout.

.. image:: partition_route_2.png
