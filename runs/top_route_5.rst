top_route_5: the top on the partition of partition_route_4, with derated views, the new tree and shift sessions
===============================================================================================================

``make LEVEL=arf_partition top-gds`` in the build folder, at commit 1d42eb6 for the flow (the
later commits of the session change only documents, the hand-off and the checks), on 8
threads, with the views of run partition_route_4 written by the new ``flow/top/abstract.tcl``
(derated input arcs as tables over 5 to 80 ps of transition, 80 ps ``max_transition`` on every
partition input, 20 ps at the clock pin).

Floorplan and placement
-----------------------

The floorplan took the partition's new size from its abstract: die 358.776 x 188.460 um
(67,614.8 um2, against at most 68,000 um2; run top_route_4 had 69,264.8 um2). The spine is 24.30
um for 439 nets (minimum 24.29 um), channels and strips 2.16 um, the west region 33.9 um.
Placement read WNS +33.6 ps at SS on ideal clocks.

Tree
----

The tree now has buffers at most 50 um apart and balanced levels. Before the port step the
worst port register lay 47.2 ps from the mean at SS; moving 11 clock buffers to the middle of
their loads brought it to 42.7 ps, inside the 45 ps target, so no register moved and no leaf
buffer was upsized, and no clock slew guard was needed. At the end of the stage the port
registers lay within 44.4 ps at SS and 24.6 ps at FF, and 35.8 ps and 19.0 ps at global route.

The partition pin trim left five of the eight pins outside its 5 ps tolerance::

   u_partition4 offset_ps -12.2 to -12.2 from a lead of 10.0, 0 delay buffers removed, added: none
   u_partition6 offset_ps 12.8 to 12.8 from a lead of 10.0, 0 delay buffers removed, added: none

With the levels balanced, the pins hang on shared leaves, so a late pin had no delay buffer of
its own to take out, and the smallest delay buffer on offer (about 22 ps) overshot an early
pin by more than it was off. The tree stage then read setup -22.5 ps (TNS -1,706 ps) and hold
-15.9 ps, both on the tensor inputs of those partitions: hold repair put 3,421 delay cells on
them, and setup repair could not take them out again.

Shift session
-------------

With the D inputs of the scan flops timed and ``rst_n``, ``presetn``, ``psel`` and ``penable``
held (``psel`` and ``penable`` are left free in the flow's session, see
``flow/top/shift_constraints.tcl``)::

   scan_clk core_minus_apb_ps ss +420.0, ff +281.7 before, ss +8.7, ff +50.3 with 24 delay
   buffers by estimate, ss -37.4, ff +28.9 legalized, ss -37.4, ff +28.9 after 1 trims
   shift ss setup_wns_ps 4179.6 hold_wns_ps 3.8
   shift ff setup_wns_ps 4474.6 hold_wns_ps -12.5

The chain of 24 delay buffers leaves the APB registers 37 ps late at SS and 29 ps early at FF,
where run top_route_4's chain of 25 left them 206 ps late at SS in sign-off. The two corners
cannot both come nearer with this cell: the buffers slow 1.8 times from FF to SS and the core
tree's lead over the APB tree 1.48 times.

Global route
------------

No overflow (M4 35.4%, M2 33.8% of their tracks). Global-route parasitics first read setup
-116.6 ps on 2,171 endpoints, worst ``u_partition4/tc_acq_valid``; setup repair took out 1,764
buffers, most of them the tree stage's hold cells on the tensor inputs, and the stage ended at
setup -38.0 ps (TNS -8,877 ps) and hold +3.0 ps. The 20 worst endpoints are tensor control
inputs of partitions 7, 4 and 5 (``tc_rd_sel``, ``tc_acq_valid``, ``tc_acq_tile``), whose
partition registers are clocked from the partition's root.

.. image:: top_route_5_congestion.png

Detailed route and finish
-------------------------

Detailed routing took 1 h 47 min on 8 threads and converged in its fifth pass::

   [INFO DRT-0199]   Number of violations = 7098.
   [INFO DRT-0199]   Number of violations = 867.
   [INFO DRT-0199]   Number of violations = 571.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

The routed top read setup -26.6 ps and hold -0.5 ps on its extracted parasitics; the ECO
swapped three cells for hold (+0.1 ps) and left setup at -26.6 ps.

Sign-off
--------

``signoff run signoff/cleburne_arf.toml --record`` on this build, with the bump sources
generated again from its grid (``make top-bumps top-power-sources``)::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  electrical   7 of 13 items passed
   OPEN  slack        28 of 30 items passed
   FAIL  clocks       13 of 14 items passed
           fail pending/*: nothing fails under the pending row cleburne_arf:clocks: remove the row
   FAIL  goals        3 of 4 items passed
           fail pending/die_area_um2: nothing fails under the pending row cleburne_arf:goals:die_area_um2: remove the row
   SIGNOFF FAIL cleburne_arf (not signed off): 25 passed; failed: clocks, electrical, goals; open: slack

Clocks and goals failed only on their own pending rows, which no longer match a miss and are
removed: the clock slew is 58.8 ps at TT against 60 (run top_route_4: 163 ps), port skew 31.6
ps at SS against 47.2, and the die 67,614.9 um2 against at most 68,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_4
     - top_route_5
   * - func setup at SS
     - +6.7 ps
     - -25.6 ps, 304 endpoints (tensor inputs of partitions 7, 4, 5)
   * - func hold at FF
     - +0.5 ps
     - +0.8 ps
   * - shift hold, worst corner
     - -197 ps at SS (APB, resets)
     - -4.2 ps at FF, 72 endpoints (tensor write inputs of partition 6); +7.9 ps at SS
   * - clock slew at TT
     - 163.0 ps
     - 58.8 ps
   * - port skew
     - 24.2 ps
     - 31.6 ps at SS
   * - IR drop, VDD and VSS
     - 1.04%, 1.05%
     - 0.98%, 1.15%
   * - full-load power
     - 77.6 mW
     - 79.35 mW
   * - die area
     - 69,264.8 um2
     - 67,614.9 um2

Electrical failed on two pins: ``scan_en`` of partitions 5 and 7 at 267 ps and 219 ps of
transition at SS, against the 80 ps that the new view set on every partition input. Scan_en has
no arc and stays under case analysis, so the top's repair leaves its nets alone. The view now
sets the limit only on pins with arcs; that view is not yet written into a run.

The functional setup misses are on the tensor control and write inputs (worst
``tc7_acq_valid``): a port, a strip buffer, at FF a hold delay cell that the partition's hold
arc asks for, and the partition pin. With the derated arcs the top sees the same window as flat
timing, and it is too narrow at the top: the partitions' registers are clocked through about
600 ps of top and partition tree under 5% derates, where the partition's own session allowed
for its own 290 ps, and the partition pins came up to 17 ps from their target at FF (partition 6)
and 12 ps at SS (partition 4). A scratch tree stage with a finer pin trim (delay buffers of the
strong SLVT sizes, and the driving leaf buffer of a late pin upsized) brought all eight pins
within 4 ps of the target and the tree stage's setup TNS from -1,706 to -190 ps, but at global
route it read -40.2 ps against this run's -38.0 ps, so it is not taken into the flow. The cause
stays with the partition's tensor input budget (``signoff/pending``).

Own checks on this build
------------------------

``make checks`` on the sign-off netlists and parasitics of this run:

- partition-level bench, four-state run (RTL and final netlists), scan shift of all five chains
  (7,774 flops in chains 0 to 3, 6,339 in chain 4): pass.
- flat timing: func setup -24.6 ps at SS on 288 endpoints, the same tensor inputs that sign-off
  misses by 25.6 ps; func hold -1.1 ps at FF on five column return registers behind partition
  outputs, where sign-off passes; in shift, 29 APB registers behind the hold and read gates have
  no clock in the flat session, which sign-off's shift mode clocks (constrained passes). Fail.
- power windows and targets: stopped, not run on this build, for lack of time in the session; the
  README keeps their figures from run top_route_4.

Sign-off's own power and IR checks over the idle and quarter windows
(``scripts/workload_ir.sh``) passed at both levels. At the top they counted each partition at
its full-load run's 7.70 mW, sign-off's default for a hardened block, and so read 64.6 and 65.5
mW with 0.91% of drop; the script now gives each partition its own window's power (0.35 mW idle,
6.91 mW quarter, measured by the partition's runs: 0.12% and 0.19% of drop), not yet rerun at
the top.

.. image:: top_route_5.png
