top_route_2: the top against the routed partition, to detailed route
====================================================================

``make top-gds`` took the top from synthesis through placement, tree, global route and
detailed route on 6 threads, with views written from the partition of
partition_route_3 (``ABSTRACT_SOURCE=6_final``, propagated clock, one corner a
session). The views give an insertion delay of 273.6 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - tree
     - global route
   * - WNS, TNS at SS
     - +36.2 ps, 0
     - -12.2 ps, -18.8 ps
     - -47.7 ps, -563.9 ps
   * - hold at FF
     -
     - -0.4 ps
     - +3.0 ps
   * - registers' mean arrival, skew at SS
     -
     - 622.0 ps, 98.1 ps
     - 631.7 ps, 97.6 ps
   * - worst port register from the mean (SS, limit 47.2 ps)
     -
     - 38.7 ps
     - 42.1 ps
   * - cells
     - 25,119
     - 30,567
     - 31,702

Global routing had no overflow with the per-layer reservations of top_route_1::

   M2              315144        106550           33.81%             0 /  0 /  0
   M4              431142        141918           32.92%             0 /  0 /  0
   M7              383166          3325            0.87%             0 /  0 /  0

Its setup misses are the load sequencer's two clock-gate enables (-47.7 and -37.8 ps),
a path of eleven cells from the scoreboard's command tile whose NOR2x1 drives 151 ps,
and the tensor write pins of partitions 4 and 0 (-16.2 ps). Those partitions' clock
pins lie 27 and 22 ps before the registers' mean once global-route repair has moved
the mean, and the 5% derates on about 630 ps of top latency take about 30 ps of the
40 ps that the specification leaves the top on a tensor input. The scan enable tree
left 29 clock-gate SE pins up to 15 ps over the slew limit.

The detailed router took 2 hours 3 minutes (12 passes, the cap) and stopped with 447
violations::

   8010 1341 1022 551 518 504 499 481 479 479 460 454 447

Every one of them lies at the die's edge, between a port's wire and the power grid:

.. list-table::
   :header-rows: 1

   * - Where
     - Layers
     - Count
   * - north and south edges, tensor pins against M5 straps
     - M5
     - 292
   * - west edge, VRF and APB pins against the via stacks of the M5 strap at the core's
       west edge
     - M3, M4, V3
     - 155

The M5 straps of the core grid run to the core's edge in the strips between the
partitions and the die's north and south edges, where each tensor pin is placed on
M5 straight above its partition pin, so every pin that falls within a strap's spacing
meets it. On the west edge, the first M5 strap and its M2-to-M5 via stacks stand where
the port wires leave their pins on M3 and M4. The router cannot move either. The fix
is in the floorplan and grid: keep the M5 straps out of the tensor pins' tracks in
the edge strips, and start the straps one pitch inside the west edge. Neither was
made in this run, so the top's routing and DRC stay open.

ECO and finish
--------------

The first ECO stage repaired the routed top on its extracted parasitics with buffers
and resizing (setup +1.3 to +7.0 ps, 106 hold buffers), then destroyed the wires of the
855 nets it touched and ran incremental global and detailed routing. The detailed
router's first pass over the whole routed top grew to 522,899 violations by half way
and was stopped::

   Completing 40% with 325024 violations.
   Completing 50% with 522899 violations.

The stage now changes threshold voltage alone, which keeps every footprint and pin and
so every wire: repair_timing with the sequence ``vt_swap`` for setup, and for each
missed hold capture the driving cell one step slower (SLVT to LVT, LVT to RVT) where
setup stays met. A cell swap made the global router's callback crash (signal 11 in
``GlobalRouter::addDirtyNet``) until its incremental mode was started::

   eco: setup 1.5 to 6.7 ps, hold -1.6 to 0.0 ps, 7 hold swaps

The finish stage then read the same parasitics with the constraints read after them
and reported setup -14.2 ps (TNS -1,028.8 ps) at SS and hold -9.5 ps at FF. The ECO
stage read its constraints before the parasitics, so the port budgets there counted
from a register chosen as nearest the mean without wires, about 20 ps off on the
tensor write pins of partition 4. Those pins are the remaining setup misses (-14.3 ps
at ``u_partition4/tc_wr_data[142]``), with one hold miss on ``u_transposer.fill_word[0]``
(-9.5 ps). The clock mux's select net, under case analysis in every repair, has 398 ps
of slew at ``u_core_clock_mux.u_mux/A2`` against 320 ps.

Sign-off
--------

``make signoff-top`` ran the whole sign-off on this build. Its first reports::

   PASS  design, structure, equiv, bench, coverage, grid, corners, crossings, macros,
         gatesim, rtl, mutants, size, lock
   FAIL  placement    fail pending/*: nothing fails under the pending row cleburne_arf:placement: remove the row
   FAIL  parasitics   fail SS: 19 of 34358 loaded nets have no or partial parasitics (unrouted or open?): _07248_, net3916, net6847, tc4_wr_data[107], tc4_wr_data[117] and 14 more
   FAIL  electrical   fail slew/func/SS: 3 pins over; worst u_core_clock_mux.u_mux/A2 0.3975 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.013109 ns (at least 0), tc4_wr_data[142] to u_partition4/tc_wr_data[142]
                      fail hold/func/FF: -0.007803 ns (at least 0), vrf_wr_valid to u_transposer.fill_word[0]$_SDFFE_PN0P_/D
                      fail hold/shift/SS: -0.45975 ns (at least 0), u_apb_regs.u_core_sync.stage1[1]$_DFF_P_/QN to u_status.u_request_sync.stage1$_DFF_P_/SI
                      fail output_hold/shift/SS: -0.28286 ns (at least 0), pslverr$_SDFF_PN0_/QN to pslverr
   FAIL  power        fail pending/*: nothing fails under the pending row cleburne_arf:power: remove the row
   OPEN  ir           fail drop/VDD: 127.93 % (at most 2), 896 mV at col_wr_data[482]$_DFF_P_ (338.121, 83.7)
                      fail drop/VSS: 13.158 % (at most 2), 92.1 mV at output7503 (239.895, 190.35)

The shift-mode hold misses come from chain 4, which passes from APB flops into core
flops: in shift mode both trees carry ``scan_clk``, and the pclk tree reaches its 73
flops about 500 ps before the core tree reaches its own. The flow repairs hold in the
functional mode alone, so it never saw them. The fix is a pclk tree balanced to the
core tree's latency (which costs nothing at 100 MHz) or lockup latches where the
chain changes tree. The IR result points to a supply open or a very long feed in the
spine's east end, which was not diagnosed in this session. The rows in
``signoff/pending`` carry these figures.

Second ECO and the sign-off run of record
-----------------------------------------

Two faults of that ECO showed in the first run. Its database was written after
extraction, which drops the router's patches, so sign-off found 19 open nets, 17,251
V1 enclosure and 2,478 corner-spacing markers inside the die that the router had
mended. And it read the constraints before the parasitics, so it repaired against
budgets about 20 ps off. The stage now reads the parasitics first, writes its swaps to
a list, and ``flow/top/eco_apply.tcl`` makes them on the routed database in a session
of its own. 33 of its 318 swaps were left out, since those cells are wider in the
other threshold voltage (the first try put 28 port buffers over their neighbours,
DPL-0033 at the finish)::

   eco: setup -19.9 to -5.9 ps, hold -1.6 to 0.0 ps, 7 hold swaps
   eco: 285 swaps made on the routed database, 33 left out for a different width

The finish reported setup -19.9 ps (TNS -207.4 ps) and hold 0.0 ps. The whole
sign-off run on this build (``signoff run signoff/cleburne_arf.toml --record``)::

   PASS  lock, size, design, structure, equiv, bench, placement, coverage, grid,
         crossings, corners, macros, gatesim, power, rtl, mutants
   FAIL  parasitics   fail pending/*: nothing fails under the pending row cleburne_arf:parasitics: remove the row
   OPEN  electrical   fail slew/func/SS: 3 pins over; worst u_core_clock_mux.u_mux/A2 0.3975 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.022072 ns (at least 0), tc4_wr_data[227] to u_partition4/tc_wr_data[227]; 49 of 16195 endpoints miss
                      fail hold/shift/SS: -0.45974 ns (at least 0), u_apb_regs.u_core_sync.stage1[1]$_DFF_P_/QN to u_status.u_request_sync.stage1$_DFF_P_/SI
                      fail output_hold/shift/SS: -0.28305 ns (at least 0), pslverr$_SDFF_PN0_/QN to pslverr
   OPEN  ir           fail drop/VDD: 127.93 % (at most 2), 896 mV at col_wr_data[482]$_DFF_P_ (338.121, 83.7)
   OPEN  routing      the 447 die-edge markers, and no other
   OPEN  lvs          fail shorts: 2 shorts: VDD to prdata[19] to prdata[30] to prdata[8], VSS to net12891 to tc0_rd_data[112] to tc0_rd_data[134]

The run ended after 36 minutes, most of them in drc::

   PASS  exceptions, clocks, constrained, sdc, levels, goals
   OPEN  drc          fail rule/M4.AUX.3: 88 of 'M4 may not bend' at (0.25, 68.59) in cleburne_arf
                      fail rule/M5.AUX.3: 48, rule/M5.S.2: 40, rule/M4.S.1: 30, rule/V3.S.2: 12, rule/V3.S.1: 3, rule/V3.W.1: 2
   SIGNOFF FAIL cleburne_arf (not signed off): 22 passed; failed: parasitics; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The parasitics item failed only on its stale pending row, which is now removed. The
functional hold misses of the first run are gone. Every drc marker lies at the die's
edge with the routing markers. Sign-off read 78.97 mW over the full-load window, 62.35
mW of it in the eight partitions at their own run's 7.79 mW each, and a clock latency
of 722 ps. The run wrote the top's figures to ``runs/signoff.csv`` (``--record``).

Own checks on the same build (``make checks`` with the sign-off netlists and
parasitics): the four-state run and the scan shift of every chain at both levels
pass. Flat timing fails: func setup -75.0 ps at SS on ``sb_owned[21]`` into partition
7's gate enable (147 endpoints), func hold -7.8 ps at FF, shift hold -319.4 ps at FF.
The top's sign-off times the partition by its Liberty view and does not report the
first of these; why the view misses it was not found in this session. Flat timing at
first failed on 3,169 unloaded outputs (the trees' dummy clock loads) that have no
parasitics; it now counts those apart.

.. image:: top_route_2.png

.. image:: top_route_2_congestion.png
