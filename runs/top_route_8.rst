top_route_8: second pass of the hold ECO on the routed top of run top_route_7
=============================================================================

The routed database of run top_route_7 (the first pass of the hold ECO, kept as
``5_5_hold_pass1.odb``) taken through a second pass of the same stage and then finish and
GDS, on 8 threads, at commit 307d45c. The pass's three sessions were started by hand with
the make rule's environment and ``HOLD_PASS=2``; finish and GDS ran from make with
``-o build/cleburne_arf/5_5_hold.odb``. From a clean build, ``make top-hold`` runs both
passes; its first pass would also place the scan input's delay cell described below, which
the first pass of run top_route_7 did not try.

Diagnosis
---------

Sign-off of run top_route_7 missed shift-mode hold by 3.2 ps at FF on 53 of partition 4's
tensor write inputs and by 4.9 ps at SS on one scan input. Per pin, sign-off's setup at SS
and hold at FF in both modes were read in scratch sessions on its database and parasitics,
and set beside the flow's own sessions on the same layout.

- Sign-off read partition 4's shift hold 3.35 ps below its functional hold on every pin
  (``tc_wr_data[11]``: +0.17 ps in func, -3.18 ps in shift, both at FF). The shift clock
  reaches the top's reference register and the partition pin through scan_clk's port and
  the clock mux's second input, and the reference register is another one. The first
  pass had read that offset from a table taken before its cells went in.
- The flow's shift session agrees with sign-off within 0.36 ps on those pins (-2.83 against
  -3.18 ps on ``tc_wr_data[11]``), so a second pass that measures both modes again on the
  first pass's database can aim at sign-off's figure.
- Of the 53 pins, most had 10 to 14 ps of setup left at SS; the first pass had kept setup at
  2 ps, and its next delay cell was too large. Six pins had only 2.5 to 5 ps of setup, with
  setup and shift hold summing to 0.4 to 1.6 ps.
- A trial of the second pass on 13 of the worst pins, with every option's slacks printed,
  showed the steps: from one SLVT delay cell to the next, hold at FF moves by 4 to 6 ps and
  setup at SS by about twice that. The pins' own buffers in SLVT gained setup for little
  hold, and two small SLVT cells in series (BUFx2 with BUFx2 or HB1xp67) reached both
  margins in the flow's sessions where no single cell did.
- The scan input (``u_apb_regs.u_core_sync.stage1[1]`` SI) is timed only in shift mode, so
  the functional session could not try a cell for it.

Fix
---

The stage runs in passes (``hold_eco_passes 2`` in ``flow/settings/cleburne_arf/finish.tcl``),
each pass reading the database that the one before wrote:

- ``hold_table.tcl`` extracts the pass's database, writes the shift-mode table, and gives
  each scan input short of the hold margin in shift mode the first SLVT delay cell that
  brings it there at SS, TT and FF.
- ``hold_choose.tcl`` treats an earlier pass's delay cell before an endpoint as the cell to
  choose again, tries the buffers before it in SLVT, LVT or RVT, and lets setup fall to a
  floor of 0 ps in the second pass (2 ps in the first) so that a narrow window is shared
  between setup and hold. Where no option meets both margins, it also tries the delay cell
  in LVT and a second SLVT delay cell between it and the endpoint.
- ``hold_insert.tcl`` takes master changes of earlier delay cells, places a wider one again,
  inserts the new cells, and routes every signal net again as in the first pass.

Second pass
-----------

The table session read 2,415 shift-mode endpoints within 10 ps of a miss (worst -4.93 ps,
the scan input, which took a BUFx2 in SLVT for +6.68 ps at the worst corner). The
functional session read 2,416 endpoints, 340 of them short of a margin, and chose 247 new
delay cells (241 BUFx2 and 6 HB1xp67, all SLVT; 37 of them as a second cell after an
earlier one) and 390 master changes, 22 of them earlier delay cells taking a wider one::

   endpoints_met 318
   endpoints_partial 19
   endpoints_unchanged 3
   func_hold_ps -0.5 to 2.5
   func_setup_ps 1.1 to 0.6

Before routing, the choices were tried on sign-off's database and parasitics of run
top_route_7 in scratch sessions (new nets without parasitics): func setup +0.06 ps at SS,
func hold +3.74 ps at FF, shift hold +0.38 ps at FF and +1.24 ps at SS. Every signal net was
routed again (38,418 nets) and the router converged in its sixth pass in 1 h 12 min::

   [INFO DRT-0199]   Number of violations = 7583.
   [INFO DRT-0199]   Number of violations = 929.
   [INFO DRT-0199]   Number of violations = 539.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of the second pass
---------------------------

The whole run (``signoff run signoff/cleburne_arf.toml --out build/signoff/cleburne_arf
--record``, 54 min) on finish and GDS of the second pass::

   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.000598 ns (at least 0), tc4_wr_data[7] to u_partition4/tc_wr_data[7]; 3 of 16195 endpoints miss, by 0.000801 ns in all
   PASS  lock, size, placement, design, structure, equiv, bench, coverage, grid, parasitics,
         electrical, corners, macros, crossings, gatesim, rtl, power, mutants, routing, ir,
         lvs, drc, exceptions, clocks, constrained, sdc, levels, goals
   SIGNOFF OPEN cleburne_arf (not signed off): 28 passed; open: slack

The worst slack of each mode and corner, from sign-off's reports of the run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - -0.6 ps (3 endpoints)
     - +8.4 ps
   * - func TT
     - +101.1 ps
     - +7.7 ps
   * - func FF
     - +149.5 ps
     - +3.3 ps
   * - shift SS
     - +4.18 ns
     - +3.9 ps
   * - shift TT
     - +4.38 ns
     - +4.4 ps
   * - shift FF
     - +4.49 ns
     - +1.2 ps

Every hold check passed, shift mode's included. The three setup misses are
partition 4's ``tc_wr_data[7]`` (-0.6 ps), ``[10]`` and ``[18]`` (-0.1 ps each), where the
pass had read +0.9, +1.6 and +0.7 ps with its new nets unrouted: their routed nets cost
about 2 ps at SS. Its figures: IR drop 1.00% on VDD and 1.15% on VSS, clock slew 57.4 ps at
TT, functional port skew 37.8 ps at SS, power 79.9 mW, outline 67,615 um2.

.. image:: top_route_8.png

A third pass, tried and stopped
-------------------------------

To win the last 0.6 ps without new cells, a third pass (commit 8f36e77) read the second
pass's routed nets, also took endpoints short of setup, and could give the buffers before
an endpoint a narrower master in place (``tc_wr_data[7]``: BUFx4f to BUFx3 in SLVT). It
chose 31 master changes. Tried on sign-off's database of the second pass, they read func
setup +0.01 ps at SS, func hold +3.16 ps at FF and shift hold +0.56 ps at FF. Only the
46 nets of the narrowed buffers lost their wires, and the router held 481 spacing
violations (M1 173, M2 308) unchanged through its first two passes, as the first pass's
touched-only attempt of run top_route_7 had held 504. It was stopped and reverted (commit
0ebccb0). Routing every net again takes over an hour, and its +0.01 ps left no margin for
the narrowed buffers' new wires, so the stage keeps two passes and this build stays at the
second.

Own checks and hand-off
-----------------------

The project's checks on this build's final netlists and parasitics are in run
checks_top_route_8: flat timing meets hold in both modes and misses func setup by 1.0 ps on
three partition 6 inputs; power windows, targets, four-state, scan shift and both benches
pass. The macro's views were written again from this build's final database, and
``scripts/handoff.sh`` gathered the hand-off folder from it (``HANDOFF_RUN=top_route_8``, at commit
64948ff: 22 files in ``build/handoff``, ``handoff PASS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_7
     - top_route_8
   * - func setup at SS
     - +0.5 ps
     - -0.6 ps, 3 endpoints (partition 4's write inputs)
   * - func hold at FF
     - +0.2 ps
     - +3.3 ps
   * - shift hold at FF
     - -3.2 ps, 53 endpoints
     - +1.2 ps
   * - shift hold at SS
     - -4.9 ps, 1 endpoint
     - +3.9 ps
   * - flat func setup at SS
     - -1.4 ps, 1 endpoint
     - -1.0 ps, 3 endpoints (partition 6)
   * - flat shift hold at FF
     - -3.0 ps, 47 endpoints
     - +2.4 ps
   * - delay cells
     - 1,452
     - 1,699

Next step
---------

Partition 4's three pins need about 1 ps more setup at SS with 3 to 5 ps of shift hold to
spare. The options that keep every cell in place were used up; the one that would close
them replaces the second pass's HB1xp67 after the first cell by a BUFx2, which is wider, so
the pass must route every net again, and its choices should be read with the new nets'
wires estimated, since the unrouted nets cost about 2 ps at SS here. Why the router cannot
clear the spacing violations when only some nets lose their wires was not found.
