checks_top_route_5: power, IR by workload, targets and flat timing on run top_route_5
=====================================================================================

The project's own checks on the outputs of the whole sign-off runs of run top_route_5 and
run partition_route_4 (``build/signoff/*/layout/final.v`` and sign-off's parasitics of
both levels), at commit 50afe2e for the scripts. Each was run by its script with a
folder of its own (``CHECK_FOLDER=build/checks/.../top_route_5``).

Power by workload, level and group
----------------------------------

``scripts/power_windows.sh`` ran the three testbench workloads on the two final netlists
in Verilator (zero delay, so glitches are not counted) and gave each window's activity to
OpenSTA at TT, SS and FF, each corner with sign-off's parasitics of that corner. Every
pin was annotated from the dumps. The clock group holds the clock gates and the tree's
buffers, the array group the partitions' array flops (``half_rows[*].data_q``), and the
rest everything else.

::

   power_windows: full 78.1872 mW, idle 5.7530 mW (7.4% of full, limit 15%), quarter 19.6280 mW (25.1% of full, limit 38%)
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
     - 4.26 (3.60, 5.64)
     - none
     - 13.47 (11.70, 17.59)
     - 17.73
   * - full load
     - partitions (eight)
     - 15.42 (13.11, 20.36)
     - 7.02 (6.33, 9.02)
     - 38.02 (32.07, 49.88)
     - 60.46
   * - full load
     - macro
     -
     -
     -
     - 78.19 (66.81, 102.48)
   * - quarter load
     - top
     - 2.53 (2.20, 3.33)
     - none
     - 1.42 (2.01, 1.77)
     - 3.95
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
     - 19.63 (19.67, 25.47)
   * - idle
     - top
     - 2.53 (2.20, 3.33)
     - none
     - 0.44 (1.15, 0.48)
     - 2.97
   * - idle
     - partitions (eight)
     - 2.17 (2.41, 2.83)
     - 0.07 (0.75, 0.04)
     - 0.54 (1.88, 0.57)
     - 2.78
   * - idle
     - macro
     -
     -
     -
     - 5.75 (8.39, 7.25)

Idle power is higher at SS than at TT because leakage at SS is several times that at TT.
At idle the clock trunk and the free-running flops are most of what is left, as the
specification's power plan expects.

Static IR drop by workload
--------------------------

Sign-off's own power and IR checks were run over the idle and quarter-load windows by
``scripts/workload_ir.sh`` (``--only bench,power,ir``, each with its own ``--out``),
first for the partition (run partition_route_4's database) and then for the top. The
full-load figures are those of the whole sign-off runs.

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
     - 79.35 mW
     - 0.98% (VDD), 1.15% (VSS)
   * - quarter load
     - 6.91 mW
     - 0.19%
     - 59.27 mW
     - 0.82%
   * - idle
     - 0.35 mW
     - 0.12%
     - 5.78 mW
     - 0.34%

Sign-off counts every instance of a macro with one power figure. The partition's own run
measures a partition that is busy in the window, so at quarter load the top run counted
all eight partitions at a busy partition's 6.91 mW (55.3 mW in all), where only two are
busy and the gate-level run above reads 15.68 mW for the eight. The quarter-load top drop
is therefore an upper bound. At idle every partition is idle, and the top's 5.78 mW
agrees with the gate-level 5.75 mW.

At 1.25 times full load, ``make check-targets`` adds the two levels' drops::

   static IR drop on VDD          at most 3%                   1.46%        PASS    1.25 x (0.97986% top + 0.18614% partition)
   static IR drop on VSS          at most 3%                   1.68%        PASS    1.25 x (1.147% top + 0.19429% partition)

Targets
-------

``scripts/check_targets.tcl`` with the power summary and workload log of the run above::

   slvt cells: top 2509 of 30487, partition 76 of 16899, macro 3117 of 165679
   gated flops: top 6121 of 6339, partition 3852 of 3887, macro 36937 of 37435
   partition utilization          52% +- 0.5                   51.8%        PASS
   channel between partitions     at most 12 um                2.160 um     PASS
   spine height                   at least 24.29 um            24.300 um    PASS
   SLVT cells                     at most 35%                  1.9%         PASS
   flops behind clock gates       at least 95%                 98.7%        PASS
   idle power over full load      at most 15.0%                7.4%         PASS
   quarter power over full load   at most 38.0%                25.1%        PASS
   collector round trip           at most 6 cycles             5 cycles     PASS
   check_targets PASS

Flat timing in shift mode
-------------------------

In the flat shift sessions of run top_route_5, 29 APB registers behind the hold and read
gates had no clock. OpenSTA's constant propagation takes a kit clock gate whose enable
is held low as closed, whatever its test enable, and ``psel`` is held low in shift mode,
so the hold gate's enable was a constant 0. Sign-off clocks these registers. The shift
sessions now read copies of the kit's Liberty in which the clock gates are plain cells
that pass their clock (``scripts/kit_libraries.sh``), which is what every gate does in
shift mode with its test enable held high. The functional sessions keep the gates and
their enable checks.

.. list-table::
   :header-rows: 1

   * - Flat session
     - Before
     - After
     - Sign-off
   * - shift, setup at SS
     - 29 unconstrained endpoints (fail)
     - +4,158 ps, pass
     - pass
   * - shift, hold at FF
     - not reached
     - -4.1 ps, 77 endpoints, ``u_partition6/wr_data_q``
     - -4.2 ps, 72 endpoints, ``u_partition6/tc_wr_data``
   * - func, setup at SS
     - -24.6 ps, 288 endpoints
     - unchanged
     - -25.6 ps, 304 endpoints
   * - func, hold at FF
     - -1.1 ps, 5 endpoints
     - unchanged
     - +0.8 ps

Flat timing and sign-off now agree within 1 ps on the functional setup and shift hold
misses, and the flat check fails on them as sign-off does. Functional hold at FF still
differs by 1.9 ps on five column return registers behind partition outputs, where the
flat run fails and sign-off passes.

Not run
-------

The four-state and scan shift simulations were run on this build in run top_route_5 and
were not repeated here.
