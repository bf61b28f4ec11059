checks_top_route_8: power, IR by workload, targets and flat timing on run top_route_8
=====================================================================================

The project's own checks on the outputs of the whole sign-off runs of run top_route_8 (its
second pass, the final layout of this build) and run partition_route_4
(``build/signoff/*/layout/final.v`` and sign-off's parasitics of both levels), at commit
0ebccb0 for the scripts. Each was run by its script, most with a folder of their own
(``CHECK_FOLDER=build/checks/.../top_route_8_pass2``).

Summary
-------

::

   partition_bench PASS
   gating_bench PASS
   four_state_sim PASS (RTL, and the final netlists)
   scan_shift_sim PASS (arf_partition, and cleburne_arf)
   flat_timing FAIL (func setup -1.0 ps at SS on 3 endpoints; both modes' hold pass)
   power_windows PASS
   check_targets PASS
   workload_ir PASS (idle and quarter-load windows at the top)

Power by workload, level and group
----------------------------------

``scripts/power_windows.sh`` ran the three testbench workloads on the two final netlists
in Verilator (zero delay, so glitches are not counted) and gave each window's activity to
OpenSTA at TT, SS and FF, each corner with sign-off's parasitics of that corner. Every
pin was annotated from the dumps::

   power_windows: full 78.7802 mW, idle 5.7588 mW (7.3% of full, limit 15%), quarter 19.8277 mW (25.2% of full, limit 38%)
   power_windows PASS

.. list-table:: Standard-cell power in mW (TT, with SS and FF beside it)
   :header-rows: 1

   * - Workload
     - Level
     - Clock tree
     - Array flops
     - Rest
     - Total
   * - full load
     - top
     - 4.28 (3.62, 5.66)
     - none
     - 14.05 (12.11, 18.34)
     - 18.33
   * - full load
     - partitions (eight)
     - 15.42 (13.11, 20.36)
     - 7.02 (6.33, 9.02)
     - 38.01 (32.06, 49.87)
     - 60.45
   * - full load
     - macro
     -
     -
     -
     - 78.78 (67.23, 103.25)
   * - quarter load
     - top
     - 2.54 (2.22, 3.36)
     - none
     - 1.61 (2.10, 2.02)
     - 4.15
   * - quarter load
     - partitions (eight)
     - 5.25 (4.89, 6.90)
     - 1.55 (1.96, 1.95)
     - 8.87 (8.60, 11.51)
     - 15.68
   * - quarter load
     - macro
     -
     -
     -
     - 19.83 (19.77, 25.74)
   * - idle
     - top
     - 2.54 (2.22, 3.36)
     - none
     - 0.43 (1.09, 0.47)
     - 2.97
   * - idle
     - partitions (eight)
     - 2.17 (2.41, 2.83)
     - 0.07 (0.75, 0.04)
     - 0.54 (1.88, 0.57)
     - 2.79
   * - idle
     - macro
     -
     -
     -
     - 5.76 (8.34, 7.27)

Targets
-------

``POWER_SUMMARY=build/checks/power_windows/top_route_8_pass2/power.txt
WORKLOAD_LOG=build/checks/power_windows/top_route_8_pass2/workload.log STAGE=signoff
tclsh scripts/check_targets.tcl``::

   partition utilization          52% +- 0.5                   51.8%        PASS
   channel between partitions     at most 12 um                2.160 um     PASS
   spine height                   at least 24.29 um            24.300 um    PASS
   SLVT cells                     at most 35%                  2.8%         PASS
   flops behind clock gates       at least 95%                 98.7%        PASS
   idle power over full load      at most 15.0%                7.3%         PASS
   quarter power over full load   at most 38.0%                25.2%        PASS
   static IR drop on VDD          at most 3%                   1.49%        PASS    1.25 x (1.0026% top + 0.18614% partition)
   static IR drop on VSS          at most 3%                   1.68%        PASS    1.25 x (1.1496% top + 0.19429% partition)
   collector round trip           at most 6 cycles             5 cycles     PASS
   check_targets PASS

The SLVT share rose from 1.9% (run top_route_5) to 2.8%, with the hold ECO's delay cells
and swaps (4,677 of the macro's 168,884 cells).

Flat timing
-----------

``STAGE=signoff CHECK_FOLDER=build/checks/flat_timing/top_route_8_pass2 scripts/flat_timing.sh``::

   flat_timing func SS setup wns_ps -1.0 tns_ps -1.6 failing 3 of 80796 endpoints, stage signoff
   flat_timing func FF hold worst_slack_ps 3.3
   flat_timing shift SS setup worst_slack_ps 4178.4
   flat_timing shift FF hold worst_slack_ps 2.4
   flat_timing FAIL: see build/checks/flat_timing/top_route_8_pass2

Flat hold now passes in both modes (shift +2.4 ps at FF, where run top_route_7 read -3.0
ps). The setup misses are partition 6's write registers behind ``tc6_wr_data[10]``
(-1.0 ps), ``[128]`` (-0.5 ps) and ``[249]`` (-0.1 ps). On the same pins, sign-off's
view-based timing reads +2.0, +2.4 and +2.7 ps (scratch session on sign-off's database
and parasitics), 2.9 ps more on each. The partition's view is written with 20 ps of
transition at its clock pin and has no index over the clock's transition; partition 6's
clock pin is the sharpest of the eight (29 ps at SS in run top_route_7, against 72 to 105
ps). Sign-off's own misses (partition 4's ``tc_wr_data[7]``, ``[10]`` and ``[18]``) are
not among the flat misses: flat timing reads them +1.6, +2.1 and +2.2 ps, 2.2 to 2.3 ps
better than the view.

Static IR drop by workload
--------------------------

Sign-off's own power and IR checks were run over the idle and quarter-load windows by
``LEVEL=cleburne_arf scripts/workload_ir.sh`` (``--only bench,power,ir``, each with its own
``--out``) on this build; the partition's runs over those windows are those of run
partition_route_4's database (checks_top_route_5), since the partition has not changed.
The full-load figures are those of the whole sign-off runs.

.. list-table::
   :header-rows: 1

   * - Workload
     - Partition power
     - Partition drop
     - Top power (sign-off)
     - Top drop
   * - full load
     - 7.70 mW
     - 0.19%
     - 79.95 mW
     - 1.00% (VDD), 1.15% (VSS)
   * - quarter load
     - 6.91 mW
     - 0.19%
     - 59.47 mW
     - 0.76% (VDD), 0.82% (VSS)
   * - idle
     - 0.35 mW
     - 0.12%
     - 5.78 mW
     - 0.31% (VDD), 0.34% (VSS)

As in run checks_top_route_5, the top counts each of the eight partitions at a busy
partition's power over the quarter-load window, so its quarter-load drop is an upper
bound. ``workload_ir PASS``.
