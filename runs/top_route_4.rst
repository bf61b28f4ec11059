top_route_4: strip feeds, partition clock lead, port register balance
=====================================================================

``make -o build/cleburne_arf/2_floorplan.odb top-place``, then ``make top-tree`` and
``make top-gds`` with the same ``-o`` flags for 2_floorplan to 5_0_tree, on 6 threads,
from the scripts of commit c9962fc. The partition is the build of run top_route_3
(signed off there, unchanged). The floorplan and synthesis were not redone: their
inputs changed only in settings that neither reads, and ``make`` would otherwise have
run them again for the settings file's date. Each change below answers a miss of run
top_route_3's sign-off.

Changes
-------

- Grid (``flow/top/pdn.tcl``): in the edge strips the tensor pins stand every third
  M5 track (0.144 um on the 0.048 um pitch), so the track beside a pin is free. Every
  fourth pin, a 0.024 um M5 strap on that track joins the strip's M6 pair (fed by M7
  every 10.8 um) to its M4 pair, alternately VDD and VSS, with the kit's single-cut
  VIA45 and VIA56 48 nm apart::

     pdn: 1072 M5 feed straps with 8576 cuts across the strips

  Before the run, the same straps were added to run top_route_3's routed layout and
  sign-off's own IR script was run on it (scratch): VDD drop 2.68% became 1.08%. The
  drop along the north strip had been about 1.7% beside the channels and 2.68% midway
  between them, against 0.5% in the west region where M5 straps cross the strip.
- Tree (``flow/top/cts.tcl``): each partition clock pin is trimmed to 10 ps after the
  top's mean arrival (partition 7's tensor inputs had missed setup by 9.1 ps with the
  pin 12.6 ps early, while its outputs had 58 ps), and each added delay buffer is the
  one of four sizes and threshold voltages that lands nearest::

     u_partition3 offset_ps -10.2 to 8.3 from a lead of 10.0, 0 delay buffers removed, added: BUFx2_ASAP7_75t_SL
     u_partition7 offset_ps -19.8 to 2.8 from a lead of 10.0, 0 delay buffers removed, added: BUFx2_ASAP7_75t_SL

  Port registers: the tree had left ``clkbuf_1_0_0_core_clk_regs`` driving 14 leaves
  over 107 um, and the port registers on the west leaves came 60 to 72 ps after the
  mean. Clock buffers that drive a wide spread move to the middle of their loads where
  that helps (9 moved), and late port registers are clocked one level higher::

     port registers 554, worst offset 71.5 ps, 63.7 ps after 9 clock buffers moved
     u_scoreboard.command_valid$_SDFF_PN0_/CLK +63.7 to -6.7 ps, clocked from clknet_1_0_0_core_clk_regs
     ...
     worst port offset 32.3 ps: 20 registers clocked one level higher, 0 delayed

- Shift session (``flow/top/shift.tcl``): scan_en is held at the scan flops' SE pins
  instead of the port, so that the clock gates pass scan_clk and the stitches from
  gated registers are timed and repaired (top_route_3 missed hold there by 139 ps); a
  repeater midway on the scan_clk net to the core clock mux (0.344 ns of slew there in
  top_route_3); a second hold pass after legalization.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - tree
     - global route
     - routed (ECO)
     - finish
   * - WNS, TNS at SS (func)
     - +45.3 ps, 0
     - +11.9 ps, 0
     - -30.9 ps, -269.8 ps
     - +2.7 ps, then +4.7 ps
     - +4.7 ps, 0
   * - hold at FF (func)
     -
     - +0.8 ps
     - +3.0 ps
     - -1.8 ps, then +0.5 ps
     - +0.5 ps
   * - cells (without fill)
     - 25,093
     - 30,913
     - 31,620
     -
     -

Stage times: pdn 1.5 min, placement 3, tree 22, shift 10, global route 16, detailed
route 2 h 12 min, ECO 2.5, finish 2.5, GDS 2.

Shift session::

   scan_clk core_minus_apb_ps 333.9 to -0.8, 25 delay buffers at u_apb_clock_mux.u_mux/B1 (73 APB, 6266 core registers)
   shift before_repair setup_wns_ps 4487.7 hold_wns_ps -112.5
   shift ss setup_wns_ps 4490.1 hold_wns_ps 15.2
   shift ff setup_wns_ps 4664.7 hold_wns_ps -2.0

A trial of this session on top_route_3's tree (scratch) repaired 1,048 hold endpoints,
most of them the scan flops' D inputs, which the case analysis on the SE pins leaves
timed; the committed session then made them false paths, taking sign-off's port case
to remove them. That was wrong: sign-off times D in shift mode (below). The first
repair pass ended at +3.0 ps and legalization then cost up to 18 ps, which the second
pass (5 cells) mended but for -2.0 ps at FF.

Global routing had no overflow (M2 33.2%, M4 34.2%, M5 15.6%;
``runs/top_route_4_congestion.png``). Its worst path, -30.9 ps, runs from the
vrf_wr_valid input into ``u_transposer.input_valid``, one of the registers that the
port step clocked 41 ps earlier, through an input buffer with 190 ps of slew and a
hold delay cell of 290 ps at SS; the tensor inputs of partition 4 followed at -12.6
ps. The detailed router ended clean after seven passes (7338, 814, 524, 10, 2, 2, 0
violations) and the routed top read +2.7 ps, so the global router's estimate was 33 ps
pessimistic there::

   eco: setup 2.7 to 4.7 ps, hold -1.8 to 0.5 ps, 16 hold swaps
   eco: 0 slew swaps, pins over the slew limit 0 to 0
   eco: 17 swaps made on the routed database, 0 left out for a different width

Sign-off
--------

``signoff run signoff/cleburne_arf.toml --out build/signoff/cleburne_arf --record``,
46 minutes::

   PASS  lock, size, design, structure, bench, placement, coverage, equiv, parasitics,
         corners, crossings, grid, macros, gatesim, rtl, power, mutants, routing, lvs,
         exceptions, constrained, sdc, drc, levels, goals
   FAIL  electrical   fail pending/*: nothing fails under the pending row cleburne_arf:electrical: remove the row
   FAIL  ir           fail pending/*: nothing fails under the pending row cleburne_arf:ir: remove the row
   OPEN  slack        fail hold/shift/SS: -0.19703 ns (at least 0), presetn to u_apb_reset_sync.u_sync.stage1$_DFF_P_/D; 62 of 16195 endpoints miss, by 4.324 ns in all
                      fail hold/shift/TT: -0.11947 ns, the same path; 39 endpoints miss
                      fail hold/shift/FF: -0.077888 ns, the same path; 54 endpoints miss
   OPEN  clocks       fail slew/func/TT: 163.03 ps (at most 60), vrf_cmd_ready$_SDFF_PN0_/CLK; 17 of 6339 pins over
                      fail slew/shift/TT: the same
   SIGNOFF FAIL cleburne_arf (not signed off): 25 passed; failed: ir, electrical; open: slack, clocks

What passed that had failed in top_route_3:

- slack, func: setup +6.7 ps at SS (``tc6_wr_data[255]``; top_route_3 -9.1 ps), hold
  +0.5 ps at FF, output setup +62.3 ps.
- ir: 1.04% on VDD and 1.05% on VSS (2.68% and 2.36%); the row is removed.
- electrical: no pin over the slew limit (worst 0.312 ns of 0.32); the row is removed.
- clocks, port skew: 24.2 ps at SS against 47.2 ps (69.8 ps).
- drc on the 148 windows that the deck ran, with the feed straps in.

What missed:

- Shift-mode hold, at every corner, on the APB inputs (presetn, pwrite, paddr,
  pwdata into clear_mask), rst_n, psel, and core-to-APB paths into prdata: all D
  inputs or clock gate enables, which the shift session had taken out, and with the
  APB registers after the mean. The shift session's false paths on D are removed from
  the scripts (``flow/top/shift_constraints.tcl``, which the session and the ECO below
  share).
- Clock slew on the 17 port registers that the port step clocked from
  ``clknet_1_0_0_core_clk_regs``: that net crosses about 100 um of the spine, and its
  far end has 163 ps of slew at TT against 60. The step judged offsets only; it now
  also keeps a register's data setup slack (``port_move_setup_floor``) and moves only
  registers beyond 45 ps, but it does not judge slew, so a rerun would still miss. A
  trial that gave each moved register a buffer of its own on that net and held the
  slew at the pin to 60 ps (scratch, tree stage from this run's placement) stopped
  twice in ``estimate_parasitics`` (EST-0104, inconsistent parasitics state) after the
  buffers were put in and taken out, and is not in the scripts.

.. image:: top_route_4.png

.. image:: top_route_4_congestion.png

Own checks
----------

On the outputs of that sign-off run, before the shift-mode ECO below:

``make flat-timing`` (4 minutes)::

   flat_timing func SS setup wns_ps -57.6 tns_ps -192.7 failing 20 of 80682 endpoints, stage signoff
   flat_timing func FF hold wns_ps -10.1 tns_ps -2336.9 failing 700 of 80682 endpoints, stage signoff
   flat_timing shift SS setup wns_ps 0.0 tns_ps 0.0 failing 0 of 80682 endpoints, stage signoff
   flat_timing shift FF hold wns_ps -82.8 tns_ps -6496.0 failing 1133 of 80682 endpoints, stage signoff

The func setup misses are into partition 3's and partition 7's clock gate enables and
from scan_in[3] into partition scan inputs, paths that the top's sign-off does not
see through the partition's Liberty view; the func hold misses are partition 4's
tensor write data registers; the shift hold misses are the APB and reset inputs that
sign-off also found.

``make power-windows`` and ``make check-targets``::

   power_windows: full 77.5613 mW, idle 5.4334 mW (7.0% of full, limit 15%), quarter 19.2544 mW (24.8% of full, limit 38%)
   SLVT cells                     at most 35%      0.7%      PASS
   flops behind clock gates       at least 95%     98.7%     PASS
   static IR drop on VDD          at most 3%       1.52%     PASS  1.25 x (1.0384% top + 0.18014% partition)
   static IR drop on VSS          at most 3%       1.57%     PASS  1.25 x (1.0506% top + 0.20614% partition)
   collector round trip           at most 6 cycles 5 cycles  PASS
   check_targets PASS

Every target of the script now passes; the combined IR row is removed from
``signoff/pending``.

Shift-mode hold ECO (not finished)
----------------------------------

A scripted ECO for the shift-mode misses was written and run by hand on this build
(``flow/top/eco_shift.tcl`` and ``flow/top/eco_shift_apply.tcl``, not yet a make stage).
Its timing session reads the routed top with its extracted parasitics under the shift
session's constraints (now with D timed) and repairs hold with the kit's delay cells;
it read the same worst path as sign-off::

   eco_shift: shift hold -196.2 to 3.0 ps with 219 delay cells

(A first try ran without the flow's dont_use list and chose 194 RVT delay cells; the
session now reads the list.) The routing session puts the cells in where the timing
session placed them, legalizes them with every other cell locked, takes the wires off
the nets whose pins changed and routes them again. Two tries stopped on its own
bookkeeping (insert_buffer numbers the names it is given). The third legalized the
219 cells (at most 5.7 um of displacement) and started the detailed router on the
routed top; its first pass, over the whole die, took 38 minutes and left 648
violations, most of them M1 and M2 spacing and shorts in the west region where the
cells went in::

   [INFO DRT-0199]   Number of violations = 648.

The second pass was under way when this record was written, so the stage is not in
``make`` and the misses above stand. The cure at the source is in the shift session,
which no longer takes D out; the ECO is for a routed top that still misses.
