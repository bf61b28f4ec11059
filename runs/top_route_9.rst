top_route_9: the top rebuilt from an empty build folder, with the clock-indexed partition views
==============================================================================================

The build folder was empty at the start: the partition was rebuilt first (run
partition_route_5), then its views, and then every stage of the top by
``make top-gds ABSTRACT_SOURCE=6_final ABSTRACT_CLOCK=propagated`` (the first step of
``make signoff-top``), on 8 threads. Runs top_route_6 to top_route_8 had been built stage by
stage, each stage from the scripts of its own day; this run takes every stage from one
checkout. Three faults came up on the way, each fixed at its cause before the stage ran again
(commits 965f229, 59ea974 and f2999a0 below); the stages before each fix were kept.

Partition views with a clock index
----------------------------------

Runs top_route_7 and top_route_8 delivered 29 to 105 ps of transition at SS to the
partitions' clock pins, where the views had been written at 20 ps with no index over it
(the cause given for the flat-timing difference in ``signoff/pending``). The views of run
partition_route_5 carry tables over the clock pin's transition (20, 40, 80 and 120 ps) as
well as the input transition (commit 3bcf0ae); at SS a pin at 80 ps needs 8.4 ps less setup
and 9.1 ps more hold than at 20 ps (``tc_wr_data[10]``).

Partition clock pins
--------------------

The tree stage's first attempt (commit 3bcf0ae's scripts) trimmed each partition pin with
one delay buffer of BUFx2 or BUFx3 in LVT or RVT, which drove the pin itself. A scratch
session on that tree's database (``5_0_tree.odb``, placement parasitics) read at the pins::

   corner  u_partition0..7 transition at the clock pin (ps)
   SS      84.7  84.7  72.1  104.8  105.3  84.9  84.9  106.3
   TT      56.6  56.6  46.3   66.9   67.3  56.5  56.5   67.6
   FF      42.0  42.0  33.1   47.5   47.8  42.2  42.2   48.4

Three pins stood over 60 ps at TT, the limit that sign-off holds the registers' clock pins
to (its check reads register clock pins only, not the partitions' pins), and all were far
from the 20 ps at which the view writes its clock tree paths and output arcs. On partition 4's
pin, other masters in place of its BUFx2 (RVT) gave at SS: BUFx4f SLVT 39.4 ps, BUFx6f LVT
32.4 ps, BUFx6f SLVT 28.4 ps, BUFx8 SLVT 25.9 ps.

Fix (commits 965f229 and 59ea974): each early pin first gets a driver of its own at the
pin (``clock_pin_driver``, BUFx6f in SLVT), kept if the pin is not late with it, and the
trims go before that driver. The first attempt at this kept the driver by the name given
to ``insert_buffer``, which appends a number to it: the next pin's removal found no cell,
and ``remove_buffers`` with an empty list stripped every buffer (offsets of 600 to 1,800
ps). The driver is now kept by the handle that ``insert_buffer`` returns. The tree stage's
report (``cts_partition_pins.txt``)::

   u_partition0 offset_ps -34.2 to -4.8 ..., pin driver: BUFx6f_ASAP7_75t_SL, added: BUFx2_ASAP7_75t_R, transition_ps 27.6
   u_partition3 offset_ps -33.1 to 3.9 ..., pin driver: BUFx6f_ASAP7_75t_SL, added: BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_SL, transition_ps 27.5
   u_partition7 offset_ps -41.1 to -0.3 ..., pin driver: BUFx6f_ASAP7_75t_SL, added: BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL, transition_ps 27.5

Every pin ends within 4.8 ps of its target with 27.5 to 27.6 ps at SS.

Shift session
-------------

The shift session stopped twice. First with the APB registers 66.9 ps late at SS and
15.7 ps early at FF after legalization: its trims moved the scan_clk delay chain only when
both corners lay on one side. The trims now move the worse corner towards the mean,
either way, and keep a step only if the worse corner comes nearer (commit 965f229). The
second attempt then removed a delay buffer for the first time, by the name it had given
to ``insert_buffer``; the name was not found (``[WARNING STA-0349] instance
'scan_clock_delay_23' not found``) and ``remove_buffers`` stripped 14,763 buffers. The
chain now keeps each buffer's own name and stops on a name that is not found (commit
f2999a0). The third attempt::

   scan_clk core_minus_apb_ps ss +412.4, ff +278.7 before, ss +1.2, ff +47.3 with 24 delay buffers by estimate, ss -66.9, ff +15.7 legalized, ss -24.4, ff +38.2 after 3 trims with 22 delay buffers at u_apb_clock_mux.u_mux/B1 (73 APB, 6266 core registers)
   shift ss setup_wns_ps 4200.7 hold_wns_ps 13.0
   shift ff setup_wns_ps 4470.4 hold_wns_ps 2.6

Global route
------------

No overflow (21.6% of the routing resources used). The stage ended at setup -18.2 ps
(TNS -3,519.5 ps) and hold +0.8 ps, all of the worst on partition 4's tensor write inputs
(run top_route_6: -24.8 ps, -5,158 ps and +4.1 ps). The partition pins lay 23 to 36 ps after
the registers' mean at SS and 14 to 27 ps at FF (``grt_clock.txt``).

Detailed route and ECO
----------------------

Detailed routing converged in its fifth pass in 35 minutes::

   [INFO DRT-0199]   Number of violations = 7590.
   [INFO DRT-0199]   Number of violations = 964.
   [INFO DRT-0199]   Number of violations = 619.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage (``eco_summary.txt``)::

   routed_wns_ps -16.2
   routed_hold_ps -16.6
   eco_wns_ps 5.0
   hold_swaps 775
   eco_hold_ps -14.0
   slew_swaps 1
   slew_violations 2 to 1

The one slew miss left is partition 3's ``scan_in``: 101 ps at SS against the view's
``max_transition`` of 80 ps, from a BUFx6f in SLVT (``place5893``) over 25.7 fF of wire, 95.3
ps at the pin on its rising edge (scratch session on ``5_4_eco.odb`` and the routed SPEF).
The ECO's threshold voltage swaps cannot shorten a wire, and no stage after it repaired slew.
The hold ECO's choice session now lists each instance input over its transition limit with
a repeater midway from its driver (``hold_eco_slew_repeater``, BUFx6f in SLVT), which the
insertion session puts in before the pin's delay cell (commit 0483ecc). The first attempt
at the hold ECO was stopped in its first routing for this, and the stage ran again from
the ECO (whose settings file it shares, with the same result).

Partition 4's window
--------------------

Partition 4's tensor write inputs read the least window again. ``tc_wr_data[26]``, in the
scratch session on the ECO's database: setup +23.2 ps at SS and hold -12.6 ps at FF before
the hold ECO. Its budget counts from the transposer register nearest the mean,
``stored_word[36]`` of load buffer 1, which sign-off derates late over 637.5 ps of clock
path at SS; 220 ps of that path are eleven BUFx16f delay buffers (``delaybuf_136`` to
``delaybuf_146``) that the tree builder put on one level-1 branch to balance it with the
branch of the gated transposer clocks. Partition 4's pin is reached in 332 ps, derated
early. At global routing (``grt_clock.txt``), partition 4's pin came 24.9 ps after the registers'
mean at SS and 20.4 ps at FF, the smallest difference of the eight (4.5 ps, against 6.7 to
13.6 ps): the setup at SS and the hold at FF that its inputs share is the narrowest there.
In a scratch session, partition 4's pin driver in RVT (BUFx6f) in place of SLVT moved the
worst setup of its tensor inputs at SS from +1.5 to +14.0 ps and their worst hold at FF from
-13.9 to -18.1 ps, a ratio of 3.0, where the hold ECO's SLVT delay cells trade at 2.3 to 2.5;
that is worth about 1 ps on each side, and was not made in this run.

Hold ECO
--------

Two passes, each of three sessions, the first pass from the ECO's database (commit 0483ecc's
scripts, with the routing allowance of commit 3bcf0ae: an option with a new delay cell counts
its setup 2 ps lower). The choice sessions' summaries::

   pass 1: endpoints_read 2120, delay_cells 1042, buffer_swaps 811, endpoints_met 921,
           endpoints_partial 122, slew_repeaters 1, func_hold_ps -14.0 to -4.7, func_setup_ps 1.6 to 4.0
   pass 2: endpoints_read 2120, delay_cells 78, buffer_swaps 157, endpoints_met 78,
           endpoints_partial 49, slew_repeaters 0, func_hold_ps -4.2 to -0.6, func_setup_ps 2.0 to 1.4

The repeater went in at ``u_partition3/scan_in`` (BUFx6f in SLVT at 222.6, 105.3 um). Each
pass removed the wires of every net but supply nets, clock nets included, and routed them
again: the first pass converged in its seventh pass (7,470, 1,032, 661, 17, 3, 3, 0
violations) in 33 minutes, the second in its fifth (7,584, 1,115, 607, 12, 0) in 35.

The final report read setup -6.9 ps (TNS -196.8 ps) and hold +1.8 ps, the setup misses on the
tensor write inputs of partitions 3 and 7. On ``u_partition7/tc_wr_data[12]`` the second pass
had put the buffer before the pin (``hold17823``, BUFx4) from LVT to RVT and read setup +1.4 ps
and hold +3.8 ps on the first pass's routing. On that routing partition 7's clock pin came
318.8 ps after the edge at SS; after the second pass's routing, 309.3 ps: the leaf buffer
``clkbuf_leaf_25_core_clk`` went from 53.6 to 47.2 ps and the level-1 buffer from 29.0 to 26.1
ps, with the clock nets routed again (scratch sessions with three corners loaded, as in the
choice session, on ``5_5_hold_pass1.odb`` with the second pass's SPEF and on ``6_final.odb``
with its own). The choices of a pass rest on the clock of the routing it read, so the
insertion session now keeps the wires of every clock net that the ECO did not touch
(commit 9fb6d09, after this run).

.. image:: top_route_9.png

Sign-off
--------

``signoff run signoff/cleburne_arf.toml --record`` on this build (the bump sources and the
``[power]`` table written again by ``make top-bumps top-power-sources``, unchanged)::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        28 of 30 items passed
           fail setup/func/SS: -0.009483 ns (at least 0), tc7_wr_data[12] to u_partition7/tc_wr_data[12]; 285 of 16195 endpoints miss, by 0.6538 ns in all
           fail hold/shift/FF: -0.00196 ns (at least 0), tc4_wr_data[11] to u_partition4/tc_wr_data[11]; 16 of 16131 endpoints miss, by 0.009671 ns in all
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 119.66 ps (at most 60), u_crossbar.gen_column[0].u_column.north_wait[0]$_SDFF_PN0_/CLK; 1 of 6339 pins over
           fail slew/shift/TT: 119.66 ps (at most 60), u_crossbar.gen_column[0].u_column.north_wait[0]$_SDFF_PN0_/CLK; 1 of 6310 pins over
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL cleburne_arf (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The worst slack of each mode and corner (sign-off's items): func setup -9.5 ps at SS, +93.2
at TT, +143.4 at FF; func hold +20.2 ps at SS, +10.8 at TT, +1.8 at FF; shift hold +16.5 ps
at SS, +9.9 at TT, -2.0 at FF. Electrical passes: the worst input transition is
``u_partition0/scan_in`` at 76.3 ps at SS (limit 80), partition 3's ``scan_in`` no longer
among the worst. Port skew 34.3 ps at SS (limit 47.15), IR drop 1.03% on VDD and 1.15% on
VSS (limit 2%), 79.6 mW over the full-load window, outline 67,615 um2.

The clock slew miss is one register of column 0 of the crossbar: the tree builder hung it on
``clknet_leaf_11_core_clk_regs``, whose leaf buffer stands at x = 188.4 um among the other
ten sinks (x = 197 to 205 um), while the register stands at x = 85.5 um. It read 84.5 ps at
TT on placement parasitics after the tree stage and 119.7 ps after routing (scratch sessions
on ``5_0_tree.odb`` and ``5_4_eco.odb``); no stage after the tree judges register clock slew.
It was the only register over 60 ps at SS after the tree stage (the next read 52.8 ps). The
tree stage now moves such a register to the nearest leaf of the same tree that clocks
registers alone, if the transition there and the register's and port registers' distance
from the mean stay inside their limits (commit 60174af). A scratch run of the
tree stage with it, on this build's placement (``/tmp`` folder, not kept)::

   u_crossbar.gen_column[0].u_column.north_wait[0]$_SDFF_PN0_/CLK 94.5 to 42.8 ps, moved from clknet_leaf_11_core_clk_regs to clknet_leaf_6_core_clk_regs (4.4 um away)
   registers over the clock slew limit of 60 ps at the worst corner loaded: 1

The stages after the tree were not run on it.

Own checks
----------

On the final netlists and sign-off's parasitics of this run (``build/checks``)::

   PARTITION_BENCH PASS, GATING_BENCH PASS, FOUR_STATE PASS (rtl and signoff), SCAN PASS (both levels)
   flat_timing func SS setup wns_ps -13.4 tns_ps -2658.7 failing 735 of 80789 endpoints, stage signoff
   flat_timing func FF hold worst_slack_ps 3.1
   flat_timing shift SS setup worst_slack_ps 4265.1
   flat_timing shift FF hold worst_slack_ps 2.7
   power_windows: full 78.4085 mW, idle 5.7688 mW (7.4% of full, limit 15%), quarter 19.6739 mW (25.1% of full, limit 38%)
   check_targets PASS (utilization 51.8%, SLVT 2.4%, gated flops 98.7%, IR at 1.25 x full load 1.53% on VDD and 1.68% on VSS, round trip 5 cycles)

Flat timing and sign-off now disagree in one direction: flat reads partition 7's
``wr_data_q[12]`` -13.4 ps where sign-off reads its pin -9.5 ps. Component by component (a
scratch flat session with the flat check's own loading, and a partition session at 28.6 ps
of clock and 17.9 ps of input transition): the partition's own data delay agrees (171.7 ps
alone, 172.0 ps flat), as do its clock buffers from the root on (34.4 and 35.5 ps at the
root). The difference is the top's pin driver ``clock_pin_driver_1611274``: 21.9 ps with the
view's pin capacitance as a lumped load (13.5 fF on the net) against 18.2 ps in flat timing,
where it drives the wire into the partition as a network (12.3 fF), so the flat clock reaches
the partition's root 3.9 ps earlier. The partition's clock port net carries 12.0 fF in the
partition's own session, most of it wire to the root buffer (a BUFx16f), which a lumped
capacitance overstates at the driver. The difference lies in the capture clock, so it applies
to every input of a partition; a clock pin whose load is mostly a gate (a root buffer at the
pin) would make the two readings agree, which was not tried.

Not run on this build: ``make handoff`` and the idle and quarter-load IR runs
(``scripts/workload_ir.sh``).
