top_route_7: hold ECO with delay cells on the routed top of run top_route_6
============================================================================

The routed database of run top_route_6 (``5_4_eco.odb``) taken through the new hold ECO
stage (``flow/top/hold_table.tcl``, ``hold_choose.tcl`` and ``hold_insert.tcl``, make target
``top-hold``, commits 8fd1afe for the table and the choice and 551dff9 for the insertion and
routing) and then finish and GDS, on 8 threads. The ECO's three sessions were started by
hand with the make rule's environment, since the stage's settings file also feeds the earlier
ECO stage, whose database they left as it was; finish and GDS ran from make with
``-o build/cleburne_arf/5_5_hold.odb``.

Diagnosis
---------

Per tensor input pin, sign-off's setup slack at SS and hold slack at FF were read in scratch
sessions on the sign-off database of run top_route_6, each with sign-off's own parasitics and
the specification's constraints, together with the same figures after changing threshold
voltages: of the buffers between each port and its partition pin, and of each partition's
clock trim cells.

- Every tensor input is timed as a path of clock: the port's budget counts from the top
  register nearest the mean arrival (derated late for setup, early for hold) and ends at the
  partition pin (derated the other way), with no reconvergence credit for the shared tree.
  A delay anywhere on the data side moves setup at SS by about twice what it moves hold at
  FF, with the derates and both edges counted (kit tables, SLVT delay cells: 2.3 to 2.5;
  LVT: 2.6 to 2.7; the RVT hold buffers that global routing used: up to 2.5 for the one on
  ``tc4_wr_data[15]``, 17.2 ps at FF against 42.2 ps at SS).
- Per pin, the window left after the clock offset was positive on every partition but 4,
  and partition 4's pins had the least of it (-0.3 ps summed on the worst pin). Moving a
  partition's clock by its trim cells changes all its pins at once, with the same kind of
  ratio, so no threshold voltage of the trims closes the window: the best assignment left
  partition 4 at -16.6 ps.
- With the buffers before a pin in SLVT, and a continuous delay of SLVT cells added at the
  pin, every pin could reach both margins: partition 4 by 1.5 ps at a ratio of 2.0, the
  others by 4 to 9 ps. Without the SLVT swap, partition 4 stays short (-1.3 ps).
- In shift mode, scan_clk's input buffer (BUFx2) drove 27 fF at 83 ps of slew, and its
  delay is on both sides of every shift path: a BUFx6f in SLVT gave the tensor inputs
  2.2 ps of hold at FF and the worst SS endpoint 3.0 ps. A faster repeater or clock mux made
  the APB-to-core paths worse (-24 ps at SS) and was left out.

Fix
---

A new stage between the ECO and finish (``make top-hold``):

- ``hold_table.tcl`` extracts the routed database, gives scan_clk's input buffer its larger
  cell (BUFx6f in SLVT), and writes the shift-mode hold slack at SS, TT and FF of every
  endpoint within 10 ps of a miss, with the flow's shift constraints (scan_en held at the
  flops' SE pins).
- ``hold_choose.tcl`` reads the functional constraints at SS, TT and FF on the same
  parasitics. For each endpoint near a miss in either mode it asks for hold of 2 ps plus
  the amount by which shift mode reads less than func, and tries: the buffers that lead to
  that endpoint alone as they are, in SLVT or in RVT, each with no delay cell or with
  BUFx2, HB1xp67, HB2xp67, HB3xp67 or HB4xp67 in SLVT inserted at the endpoint. Setup may
  not fall below 2 ps or below where it was; of the rest, the option with the largest
  lesser margin is taken.
- ``hold_insert.tcl`` makes those swaps and insertions on the routed database, legalizes
  only the new and resized cells, and routes again.

ECO sessions
------------

The shift-mode table held 2,462 endpoints within 10 ps of a miss (worst -16.05 ps in the
flow's session; sign-off had read -19.8 ps before the larger scan_clk buffer). The
functional session read 2,463 endpoints in all and chose 1,452 delay cells (1,184 BUFx2,
150 HB1xp67 and 118 HB2xp67, all SLVT) and 795 buffer swaps to SLVT or RVT::

   endpoints_met 1355
   endpoints_partial 97
   endpoints_not_handled 4
     clear_mask[11]$_SDFF_PN0_/SI no functional hold path
     u_apb_regs.u_core_sync.stage1[0]$_DFF_P_/D no functional hold path
     u_apb_regs.u_core_sync.stage1[0]$_DFF_P_/SI no functional hold path
     u_apb_regs.u_core_sync.stage1[1]$_DFF_P_/SI no functional hold path
   func_hold_ps -14.3 to -0.7
   func_setup_ps 5.7 to 2.0

A first choice that took, where no option met both margins, the one with the lesser miss
whatever the setup, read -5.2 ps of hold and -6.5 ps of setup, and was not used. Before
routing, the choices were tried on the sign-off database of run top_route_6 in scratch
sessions (new nets without parasitics): func setup +3.4 ps at SS, func hold -1.3 ps at
FF (13 endpoints), shift hold -4.0 ps at FF (81) and -2.8 ps at SS (1).

The legalizer moved the new cells by 1.2 um at most. The first routing attempt rerouted
only the 1,454 nets whose pins had changed; the router kept 504 metal spacing violations
(M1 180, M2 323, M3 1) through its second and third passes, unchanged, and was stopped.
The second attempt removed the wires of every signal net (36,966) and routed them again on
their guides, which global routing had renewed for the changed nets. It converged in its
sixth pass in 1 h 37 min::

   [INFO DRT-0199]   Number of violations = 7382.
   [INFO DRT-0199]   Number of violations = 1046.
   [INFO DRT-0199]   Number of violations = 638.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The final report read setup +1.1 ps and hold -0.5 ps (TNS -1.5 ps), 1,452 delay cells,
utilization 81.6% of the top's rows.

.. image:: top_route_7.png

Sign-off
--------

``signoff run signoff/cleburne_arf.toml --only parasitics,corners,slack,clocks,electrical,routing``
with a folder of its own, and the whole run ``signoff run signoff/cleburne_arf.toml --record``
on the same build, with the bump sources and the ``[power]`` table unchanged (same grid)::

   OPEN  slack        28 of 30 items passed
           fail hold/shift/SS: -0.004925 ns (at least 0), u_transposer.gen_load_buffer[0].gen_word[2].stored_word[188]$_DFF_P_/QN to u_apb_regs.u_core_sync.stage1[1]$_DFF_P_/SI; 1 of 16131 endpoints miss
           fail hold/shift/FF: -0.003181 ns (at least 0), tc4_wr_data[11] to u_partition4/tc_wr_data[11]; 53 of 16131 endpoints miss

The worst slack of each mode and corner, from sign-off's reports of the timing run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +0.5 ps
     - +7.6 ps
   * - func TT
     - +101.7 ps
     - +5.3 ps
   * - func FF
     - +150.3 ps
     - +0.2 ps
   * - shift SS
     - +4.18 ns
     - -4.9 ps (1 endpoint)
   * - shift TT
     - +4.38 ns
     - +2.2 ps
   * - shift FF
     - +4.49 ns
     - -3.2 ps (53 endpoints)

.. list-table:: Worst slack on the tensor inputs by partition, read in scratch sessions on sign-off's database and parasitics of this run (ps)
   :header-rows: 1

   * - Partition
     - Setup at SS
     - Hold at FF, func
     - Hold at FF, shift
   * - 0
     - +7.0
     - +4.1
     - +0.7
   * - 1
     - +3.1
     - +3.9
     - +0.5
   * - 2
     - +3.3
     - +3.7
     - +0.3
   * - 3
     - +9.3
     - +3.8
     - +0.4
   * - 4
     - +0.5
     - +0.2
     - -3.2 (53 pins)
   * - 5
     - +1.9
     - +3.9
     - +0.5
   * - 6
     - +1.5
     - +3.6
     - +0.3
   * - 7
     - +2.7
     - +3.8
     - +0.5

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_6
     - top_route_7
   * - func setup at SS
     - +7.1 ps
     - +0.5 ps
   * - func hold at FF
     - -14.9 ps, 766 endpoints
     - +0.2 ps
   * - shift hold at FF
     - -19.8 ps, 1,740 endpoints
     - -3.2 ps, 53 endpoints (partition 4's write inputs)
   * - shift hold at SS
     - -5.8 ps, 46 endpoints
     - -4.9 ps, 1 endpoint (a reset synchronizer's scan input)

The whole run on the same build (``--record``, 61 minutes beside other runs)::

   PASS  lock, size, structure, design, equiv, bench, placement, coverage, crossings, grid,
         parasitics, electrical, corners, macros, gatesim, rtl, power, mutants, routing,
         ir, lvs, exceptions, clocks, constrained, sdc, drc, levels, goals
   OPEN  slack        28 of 30 items passed (the same two misses)
   SIGNOFF OPEN cleburne_arf (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: outline 67,615 um2 (goal 68,000), IR drop 1.00% on VDD and 1.15% on VSS
(limit 2%), clock slew 57.2 ps at TT (limit 60), functional port skew 37.3 ps at SS (limit
47.2), power 79.9 mW, wire length 293,854 um. ``--record`` renewed ``runs/signoff.csv``.

Flat timing
-----------

``STAGE=signoff CHECK_FOLDER=build/checks/flat_timing/top_route_7 scripts/flat_timing.sh``
on the whole run's final netlists and parasitics (commit 551dff9)::

   flat_timing func SS setup wns_ps -1.4 tns_ps -1.4 failing 1 of 80796 endpoints, stage signoff
   flat_timing func FF hold wns_ps 0.0 tns_ps 0.0 failing 0 of 80796 endpoints, stage signoff
   flat_timing func FF hold worst_slack_ps 0.4
   flat_timing shift SS setup worst_slack_ps 4179.5
   flat_timing shift FF hold wns_ps -3.0 tns_ps -46.9 failing 47 of 80799 endpoints, stage signoff
   flat_timing FAIL: see build/checks/flat_timing/top_route_7

The setup miss is one tensor input of partition 6 (``tc6_wr_data[10]`` into
``u_partition6/wr_data_q[10]``), where sign-off's view-based run read +1.5 ps on that
partition's tensor inputs; the shift hold misses are partition 4's write registers, as in
sign-off (-3.2 ps on 53 pins). Flat func hold passes (+0.4 ps), where run top_route_5 read
-1.1 ps.

Diagnosis and next step
-----------------------

Partition 4's write inputs have no window left for both checks under sign-off's model. In
scratch sessions on this run's sign-off database, each of its 256 write inputs was timed
with its delay cell in SLVT, LVT or RVT and with its other buffers in each threshold
voltage: on the worst pins setup at SS and shift hold at FF sum to 0.8 to 1.6 ps (for
example ``tc_wr_data[1]``, +3.2 and -2.4 ps), while a delay costs about twice at SS what
it gives at FF. The best option on each pin fixed 37 of the 53 and left -2.3 ps. The other
seven partitions keep +0.3 to +0.7 ps of shift hold and +1.5 to +9.3 ps of setup.
Closing partition 4 needs more window, not another split of it: less clock on both sides
of the tensor paths (about 0.1 ps of window for each ps of shared tree up to the
reference register and the partition pin), or a partition pin with more lead than the
others only where its setup allows it, since partition 4's pin is 7 to 13 ps later at FF
than the others' after routing.

The synchronizer's scan input is timed only in shift mode, so the functional session that
chose the cells could not try it; the next round takes such endpoints in the shift-mode
session, where setup has microseconds to spare.

The ECO rerouted every signal net, which took 1 h 37 min. Not run on this build: the
hand-off folder, the four-state and scan shift runs, and the power windows and targets
(their run had not ended when the session's landing time came); the macro's timing views
were being written again when it ended.
