Runs
====

Each run that decided something has a record beside this table, with the tool's own
lines, the diagnosis and the figures before and after. WNS is setup at SS and hold is
at FF, both with 5% derates and the specification's uncertainty. Runs marked scratch
were made in a scratch build folder from the committed scripts of their commit or of
the record's description.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC (router)
     - Cell area
   * - partition_place_1
     - partition
     - placement (ideal clocks)
     - +92.9 ps
     - 0
     - -7.3 ps (SS, ideal)
     - not run
     - not run
     - 2,657 um2 (43.7%)
   * - partition_cts_1 (scratch)
     - partition
     - clock tree, repair
     - -88.8 ps
     - -136.5 ps
     - -15.7 ps
     - not run
     - not run
     - 51.7%
   * - partition_cts_2 (scratch)
     - partition
     - clock tree, repair
     - -0.8 ps
     - -0.8 ps
     - -1.4 ps
     - not run
     - not run
     - 50.0%
   * - partition_cts_3 (scratch)
     - partition
     - clock tree, repair
     - +14.8 ps
     - 0
     - +5.2 ps
     - not run
     - not run
     - 49.2%
   * - partition_route_1 (scratch)
     - partition
     - detailed route, stopped
     - +17.1 ps (global route)
     - 0
     - +5.1 ps
     - 0
     - 8,370 after the first pass
     - 49.2%
   * - partition_route_2 (scratch)
     - partition
     - GDS, whole sign-off run
     - +18.0 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 3,001 um2 (49.4%)
   * - top_place_1
     - top
     - placement (ideal clocks)
     - -38.0 ps
     - -38.0 ps
     - not run
     - not run
     - not run
     - 3,182 um2 of top cells
   * - top_cts_1 (scratch)
     - top
     - clock tree, global route
     - -114.3 ps
     - -201.3 ps
     - -23.7 ps
     - 0
     - not run
     - not recorded
   * - partition_route_3
     - partition
     - GDS from make, SIGNOFF PASS
     - +13.3 ps
     - 0
     - +4.7 ps
     - 0
     - 0
     - 3,073 um2 (50.6%)
   * - partition_route_4
     - partition
     - GDS from make, SIGNOFF PASS
     - +7.4 ps (+7.6 ps sign-off)
     - 0
     - +4.3 ps
     - 0
     - 0
     - 3,067 um2 (51.8%)
   * - top_route_1 (rehearsal)
     - top
     - detailed route, first pass, stopped
     - +0.3 ps (global route)
     - 0
     - -8.6 ps
     - 0
     - 8,684 after the first pass
     - 81.5% of the top's rows
   * - top_route_2
     - top
     - GDS, whole sign-off run (not signed off)
     - -22.1 ps (sign-off), -47.7 ps at global route
     - -293 ps (sign-off)
     - met in func, -460 ps in shift (sign-off)
     - 0
     - 447, all at the die's edge
     - 81.0% of the top's rows
   * - top_route_3
     - top
     - GDS, whole sign-off run (not signed off; routing, drc, lvs clean)
     - -9.1 ps (sign-off), -18.3 ps at global route
     - -109.3 ps (sign-off)
     - met in func, -139 ps in shift at SS (sign-off)
     - 0
     - 0 after five passes
     - 81.0% of the top's rows
   * - top_route_4
     - top
     - GDS, whole sign-off run (not signed off; func timing, IR, electrical, port skew, routing, drc, lvs met)
     - +6.7 ps (sign-off), -30.9 ps at global route
     - 0 (sign-off)
     - +0.5 ps in func, -197 ps in shift at SS (sign-off)
     - 0
     - 0 after seven passes
     - 81.0% of the top's rows
   * - top_route_5
     - top
     - GDS, whole sign-off run (not signed off; clock slew, port skew, outline, routing, drc, lvs, IR met)
     - -25.6 ps (sign-off), -38.0 ps at global route
     - -2.65 ns (sign-off)
     - +0.8 ps in func, -4.2 ps in shift at FF (sign-off)
     - 0
     - 0 after five passes
     - 81.4% of the top's rows
   * - top_route_6
     - top
     - GDS, sign-off's timing, electrical, clock and routing checks (not signed off; setup, slew and routing met)
     - +7.1 ps (sign-off), -24.8 ps at global route
     - 0 (sign-off)
     - -14.9 ps in func, -19.8 ps in shift at FF (sign-off)
     - 0
     - 0 after four passes
     - 81.5% of the top's rows
   * - top_route_7
     - top
     - hold ECO on run top_route_6's routed database, GDS, whole sign-off run (SIGNOFF OPEN: only shift-mode hold missed)
     - +0.5 ps (sign-off)
     - 0 (sign-off)
     - +0.2 ps in func, -3.2 ps in shift at FF; -4.9 ps in shift at SS (sign-off)
     - 0
     - 0 after six passes (all signal nets routed again)
     - 81.6% of the top's rows
   * - top_route_8
     - top
     - second pass of the hold ECO on run top_route_7's routed database, GDS, whole sign-off run (SIGNOFF OPEN: only func setup missed); a third pass stopped in routing
     - -0.6 ps, 3 endpoints (sign-off)
     - -0.8 ps (sign-off)
     - +1.2 ps over both modes and all corners (sign-off)
     - 0
     - 0 after six passes (all signal nets routed again)
     - 81.7% of the top's rows
   * - partition_route_5
     - partition
     - whole flow from an empty build folder, views with the clock index, whole sign-off run (SIGNOFF PASS); every figure as in run partition_route_4
     - +7.4 ps (final report), +7.6 ps (sign-off)
     - 0
     - +4.3 ps (final report and sign-off)
     - 0
     - 0 after seven passes
     - 3,067.4 um2 (51.8% after routing)
   * - top_route_9
     - top
     - whole flow from an empty build folder on partition_route_5's views (clock-indexed), pin drivers at the partition clock pins, hold ECO in two passes with a slew repeater, GDS, whole sign-off run (SIGNOFF FAIL: clock transition at one register; setup and shift hold open) and the own checks
     - -9.5 ps, 285 endpoints (sign-off); -6.9 ps (final report)
     - -653.8 ps (sign-off); -196.8 ps (final report)
     - -2.0 ps, shift mode at FF, 16 endpoints (sign-off); +1.8 ps func (final report)
     - 0
     - 0 after five passes (route), seven and five (hold ECO passes)
     - 81.6% of the top's rows
   * - top_route_10
     - top
     - hold ECO again on top_route_9's ECO database with the clock nets' wires kept, GDS, sign-off's timing, clock and electrical checks only
     - -4.6 ps, 41 endpoints (sign-off); -4.9 ps (final report)
     - -63.9 ps (sign-off); -72.9 ps (final report)
     - -4.1 ps, shift mode at FF, 69 endpoints; -1.9 ps func at FF, 11 (sign-off)
     - 0
     - 0 after seven and seven passes (hold ECO passes)
     - 81.6% of the top's rows
   * - partition_port_buffer_1
     - partition
     - scratch build with a clock port buffer (uncommitted edit, 4 threads), whole sign-off: SIGNOFF PASS
     - +8.0 ps (final report), +8.2 ps (sign-off)
     - 0
     - +4.7 ps (sign-off)
     - 0
     - 0
     - 51.9% at the route stage
   * - top_route_11
     - top
     - tree to GDS (RVT pin drivers, far-register move, hold ECO a corner a session with setup endpoints), whole sign-off: SIGNOFF PASS; own checks pass but flat timing (-4.3 ps, 10 endpoints)
     - +0.66 ps (sign-off); +3.7 ps (final report)
     - 0
     - +1.38 ps (sign-off, both modes)
     - 0
     - 0 after seven and seven passes (hold ECO passes)
     - 81.5% of the top's rows
   * - release_1
     - partition
     - ``make signoff`` from an empty build folder (commit bc1c035, clock port buffer): partition flow, whole sign-off (SIGNOFF PASS, recorded) and release run (SIGNOFF PASS)
     - +8.0 ps (final report), +8.2 ps (sign-off)
     - 0
     - +4.7 ps (sign-off)
     - 0
     - 0 after seven passes
     - 3,069.5 um2 (51.9% at the route stage)
   * - release_1
     - top
     - same run: tree to the hold ECO; the port-register step's buffer moves spread the partition pins; stopped in the hold ECO's first pass
     - -27.3 ps (grt), -3.0 ps (ECO stage)
     - -8,672 ps (grt)
     - -18.6 ps (ECO stage)
     - 0
     - 0 after five passes
     - 81.5% of the top's rows (grt)
   * - release_2
     - top
     - tree to the hold ECO's second pass (commit 6338322, partition pins kept at their targets), on run release_1's partition and top placement; stopped in the hold ECO
     - -5.9 ps (grt), +5.1 ps (ECO stage), +2.58 ps (after the hold ECO's first pass)
     - -1,455 ps (grt)
     - -12.2 ps (ECO stage), -4.61 ps (after the hold ECO's first pass)
     - 0
     - 0 after seven passes; hold ECO pass 1 after five
     - 81.5% of the top's rows (grt)
   * - release_3
     - top
     - scratch: tree stage with a buffer midway on the partition pins' long clock wires, on run release_1's partition and top placement; partitions 0 and 1's SS-minus-FF pin difference 1.6 and 2.9 ps to 5.4 and 9.1 ps
     - -0.6 ps (tree stage)
     - -0.6 ps (tree stage)
     - -17.9 ps (tree stage)
     - not run
     - not run
     - not measured
   * - release_4
     - partition
     - ``make signoff`` from an empty build folder (commit 39790db): SIGNOFF PASS, the figures of run release_1
     - +8.19 ps (sign-off)
     - 0
     - +4.71 ps (sign-off)
     - 0
     - 0
     - 51.9% (route stage)
   * - release_4
     - top
     - the same ``make signoff``, on through GDS and the whole sign-off run: SIGNOFF FAIL on slack alone (setup on 1 endpoint, shift hold on 8)
     - -23.1 ps (grt), +6.0 ps (ECO stage), +1.68 ps (after the hold ECO's first pass), -0.016 ps (sign-off)
     - -11,560 ps (grt)
     - -6.7 ps (ECO stage), -2.40 ps (after pass 1), -1.2 ps (sign-off, shift mode; functional +0.03 ps)
     - 0
     - 0 after five passes
     - 81.5% of the top's rows (grt)
   * - release_5
     - partition
     - ``make signoff``'s partition run on an empty build folder (commit 6ef7b4f; stages unchanged to 6c92fe8): SIGNOFF PASS, the figures of run release_4
     - +8.19 ps (sign-off)
     - 0
     - +4.71 ps (sign-off)
     - 0
     - 0
     - 51.9% (route stage)
   * - release_5
     - top
     - ``make signoff-top`` on commit 6c92fe8, with the tree's clock threshold-voltage step by window (ten buffers to RVT; taken out after this run)
     - +10.7 ps (tree), -13.5 ps (grt), +11.6 ps (ECO stage), +0.96 ps (after the hold ECO's first pass)
     - -2,905 ps (grt)
     - -1.9 ps (grt), -21.8 ps (ECO stage), -5.70 ps (after pass 1; shift -7.35 ps)
     - 0
     - 0 after five passes
     - 81.5% of the top's rows (grt)
   * - release_6
     - partition
     - ``make signoff`` from an empty build folder on commit 219df78 (run release_4's flow), this project's machine: SIGNOFF PASS, the figures of run release_4
     - +8.19 ps (sign-off)
     - 0
     - +4.71 ps (sign-off)
     - 0
     - 0
     - 51.9% (route stage)
   * - release_6
     - top
     - the same ``make signoff``, stopped in the hold ECO's second pass (no sign-off run); the top's figures part from run release_4's after the tree
     - -0.8 ps (tree), -6.6 ps (grt), +11.6 ps (routed), +0.60 ps (after the hold ECO's first pass)
     - -1,164 ps (grt)
     - -8.2 ps (grt), -23.8 ps (routed), -6.14 ps (after pass 1; shift -8.4 ps)
     - 0
     - 0 after seven passes
     - 81.5% of the top's rows (grt)
   * - release_7
     - top
     - the tree's far-branch step (commit 6da2cfa) on run release_6's placement, through detailed routing and the ECO stage, stopped in the hold ECO's first pass (no sign-off run)
     - -5.5 ps (tree), -23.7 ps (grt), +9.9 ps (routed)
     - -5,575 ps (grt)
     - +3.9 ps (grt), -24.2 ps (routed)
     - 0
     - 0 after seven passes
     - 81.4% of the top's rows (grt)

Records of the own checks on a run's final netlists, beside the table:
checks_top_route_3 (power windows and targets on the final netlists and parasitics of
run top_route_3), checks_top_route_5 (power by workload, level and group, IR by
workload, targets and flat timing on those of run top_route_5), checks_top_route_8 (the same, with the benches, four-state and scan shift runs, on those of run top_route_8); the own checks of run top_route_9 are in its own record. Analyses without a run of their own: top_views_1 (the partition's
timing view against flat timing, on the layout of run top_route_4).
