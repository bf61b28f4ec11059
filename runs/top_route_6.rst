top_route_6: partition pins clocked after the mean for the tensor input window
==============================================================================

``make LEVEL=arf_partition top-abstract top-gds`` in the build folder on 8 threads, from
placement on (floorplan and grid unchanged), at commit 7995a4b for the tree, ae1fea3 for
global routing and e5bb7b1 for the ECO, with the partition views of run partition_route_4 written again by the
current ``flow/top/abstract.tcl`` (``max_transition`` only on inputs with arcs). The second
global routing attempt and the stages after it ran with those views held by ``make -o``, since
``flow/top/abstract.tcl`` had changed since only for the macro's own view (its floorplan stamp
still matched).

Cause
-----

In run top_route_5 every tensor input that missed setup at SS had a one-buffer path from
the port to the partition pin, for example::

   643.2  clock network delay (propagated)      reference register of the port budget, late
   613.0  input external delay
    23.2  tc7_wr_data[12] -> hold16913 (BUFx12f_ASAP7_75t_SL) -> u_partition7/tc_wr_data[12]
   280.0  clock network delay to u_partition7/clk, early
   -20.0  slack (VIOLATED)

The path is all clock. Sign-off counts a tensor input's budget from the top register nearest
the mean clock arrival, derated late, and captures it at the partition pin, derated early,
and gives no reconvergence credit between the two. The top's 300 ps of tree up to the
partition pin therefore take about 30 ps of setup at SS (5% on each side) and 20 ps of hold at
FF out of the window that the partition closed in its own session, where the same input
reads +24 ps of setup and +36 ps of hold. The planned allowance of 40 ps covers the port
buffer and its wire but not this.

Per pin, setup at SS plus hold at FF summed to 1 to 14 ps at the top (partition 4: -2.4 ps on
``tc_wr_data[12]``). The control inputs (``tc_acq_valid``, ``tc_rd_sel``) missed setup by up
to 25.6 ps while they kept 17 to 33 ps of hold at FF, and their setup rose about 0.84 ps for
each ps that the partition pin came later at SS: partition 6, whose pin came 29 ps late at SS,
read -0.1 ps, and partition 7, 2 ps early, -25.6 ps. No partition output had less than 70 ps
of setup at SS, and no other partition input less than 20 ps of hold at FF. The pins sat
where the trim had left them, 10 ps after the mean by its target but up to 12 ps off it, since
its smallest delay buffer overshot.

Fix
---

- The tree clocks each partition 32 ps after the top registers' mean (averaged over SS and
  FF) and trims each pin to within 5 ps, with finer trim cells and a stronger leaf buffer for a
  late pin (``flow/top/cts.tcl``, ``partition_clock_lead``).
- Hold repair at global routing may spend setup down to zero, since global routing read setup
  12 ps worse than sign-off on these paths, and keeps 8 ps of hold, since the tensor inputs
  read 5 ps less hold at FF in shift mode, which the repair does not see.
- An ECO step gives a hold delay cell on a failing setup path the next faster threshold
  voltage, while worst hold and setup get no worse (``flow/top/eco.tcl``).

Tree and shift session
----------------------

The trim brought every pin to within 4.1 ps of its target, adding one or two buffers to each::

   u_partition0 offset_ps -44.5 to -0.2 from a lead of 32.0, 0 delay buffers removed, upsized: none, added: BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
   u_partition3 offset_ps -49.3 to 4.1 from a lead of 32.0, 0 delay buffers removed, upsized: none, added: BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
   u_partition6 offset_ps -9.2 to 2.1 from a lead of 32.0, 0 delay buffers removed, upsized: none, added: BUFx6f_ASAP7_75t_SL

Each trial cell is placed, timed and taken out again, so the stage took 47 minutes where
run top_route_5's took 22. The stage ended at setup +14.4 ps and hold -20.1 ps (run top_route_5: -22.5 ps and
-15.9 ps), both on the tensor inputs: the hold repair stopped at its 10 ps setup margin. The
shift session gave the same balance as before (APB registers 39 ps late at SS, 28 ps early
at FF).

Global route
------------

The first attempt, with hold repair held at zero setup slack, stopped after 58 minutes: once
its repairs were legalized, the incremental route tried to write congestion markers to a
report name that had never been substituted (``$reports/grt_congestion.rpt``). Its repair
had reached setup -2.2 ps and hold -3.7 ps, so the second attempt let hold repair spend
setup down to -8 ps.

No overflow. The second attempt's repair::

   setup repair   3,172 buffers removed (the tree stage's hold cells), WNS -63.6 ps
   hold repair    328 delay cells
   setup repair   556 buffers removed, WNS -2.2 ps
   hold repair    898 delay cells, WNS +0.3 ps
   hold repair    48 delay cells after legalization, WNS +4.1 ps

The stage ended at setup -24.8 ps (TNS -5,158 ps) and hold +4.1 ps (run top_route_5: -38.0 ps,
-8,877 ps and +3.0 ps). The tensor inputs read -12.0 ps at worst. The worst endpoint is now a
clock gate enable in the transposer behind ``vrf_wr_valid``, whose port net took an
``HB4xp67`` delay cell (87 ps at SS) for another load's hold in the last hold pass, which no
setup pass follows. The partition pins lay 26 to 41 ps after the mean at SS and 15 to 23 ps
at FF.

Detailed route and finish
-------------------------

Detailed routing converged in its fourth pass in 1 h 33 min::

   [INFO DRT-0199]   Number of violations = 7779.
   [INFO DRT-0199]   Number of violations = 1003.
   [INFO DRT-0199]   Number of violations = 528.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

On its extracted parasitics the routed top read setup +0.3 ps and hold -18.3 ps. The ECO's
threshold voltage swaps took setup to +10.6 ps (no hold delay cell was left on a failing
setup path), and 1,391 hold swaps brought hold only to -14.3 ps; the final report read setup
+5.7 ps and hold -14.3 ps (TNS -1,595 ps), all on the tensor write inputs of partition 4.

.. image:: top_route_6.png

Sign-off
--------

``signoff run signoff/cleburne_arf.toml --only parasitics,corners,sdc,exceptions,slack,clocks,electrical,constrained,goals,routing --record``
on this build, with the bump sources and the ``[power]`` table unchanged (same grid). The
drc, lvs, IR, power and function checks were not run on it::

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row cleburne_arf:electrical:slew/*: remove the row
   OPEN  slack        25 of 30 items passed
           fail hold/func/FF: -0.014896 ns (at least 0), tc4_wr_data[15] to u_partition4/tc_wr_data[15]; 766 of 16184 endpoints miss
           fail hold/shift/FF: -0.019806 ns (at least 0), tc4_wr_data[15] to u_partition4/tc_wr_data[15]; 1740 of 16131 endpoints miss
           fail hold/shift/SS: -0.00584 ns (at least 0), vrf_wr_valid to u_transposer.fill_word[0]$_SDFFE_PN0P_/D; 46 of 16131 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   ERROR goals        0 of 3 items passed
   SIGNOFF FAIL cleburne_arf (not signed off): 7 passed; failed: electrical, goals; open: slack

Goals could not be judged in a run without the bench, whose figures two goals need; the
outline is unchanged from run top_route_5 (67,614.9 um2). Clock slew is 57.2 ps at TT and
the functional port skew 37.9 ps at SS, against 60 and 47.2 ps. ``--record`` renewed the
setup, hold and wire length figures in ``runs/signoff.csv``.

Electrical failed only on its stale pending row: the partitions' ``scan_en`` pins no longer
carry a transition limit, and no other pin misses one. The row is removed.

.. list-table:: Worst slack on the tensor inputs by partition (ps)
   :header-rows: 1

   * - Partition
     - Setup at SS
     - Hold at FF, func
     - Hold at FF, shift
   * - 0
     - +20.6
     - -1.2
     - -6.1
   * - 1
     - +15.0
     - -5.0
     - -9.9
   * - 2
     - +14.5
     - -2.8
     - -7.7
   * - 3
     - +20.8
     - -1.2
     - -6.1
   * - 4
     - +7.1
     - -14.9
     - -19.8
   * - 5
     - +14.1
     - -5.2
     - -10.1
   * - 6
     - +13.2
     - -5.4
     - -10.3
   * - 7
     - +17.3
     - -4.7
     - -9.6

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_5
     - top_route_6
   * - func setup at SS
     - -25.6 ps, 304 endpoints
     - +7.1 ps
   * - func hold at FF
     - +0.8 ps
     - -14.9 ps, 766 endpoints (tensor write inputs)
   * - shift hold at FF
     - -4.2 ps, 72 endpoints
     - -19.8 ps, 1,740 endpoints
   * - shift hold at SS
     - +7.9 ps
     - -5.8 ps, 46 endpoints (``vrf_wr_valid`` into the transposer)
   * - electrical
     - 2 ``scan_en`` pins over the view's limit
     - pass

Diagnosis and next step
-----------------------

The lead moved the partitions too far: every partition now has setup to spare on its
tensor inputs (7 to 21 ps) and misses hold at FF, by 5 ps more in shift mode than in
func. Summed per partition, setup at SS and shift hold at FF leave +3 to +15 ps for seven
partitions and -12.7 ps for partition 4, whose write inputs read 10 ps less hold than the
others although its pin came no later (21.8 ps after the mean at FF at global routing,
against 14.8 to 23.3 ps). A smaller lead (about 20 ps) balances the seven; partition
4 needs hold delay on its write inputs out of their setup, which the ECO cannot add since it
changes threshold voltages only. Global routing's hold repair reached +4.1 ps, and routing
then lost 22 ps of hold, against 3.5 ps in run top_route_5. The cause of that loss was not
looked into in this session.

Not run on this build: drc, lvs, IR, power and the function checks of sign-off, the
hand-off views, flat timing, power windows and the targets. The hand-off folder and the own
checks of the session come from run top_route_5.
