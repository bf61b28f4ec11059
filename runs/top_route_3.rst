top_route_3: the top with its grid clear of the pin tracks and scan_clk balanced
================================================================================

``make top-gds`` on 6 threads, from a build folder emptied with the machine, with
the partition rebuilt by ``make LEVEL=arf_partition finish`` on 8 threads. The
partition came out as in partition_route_3, figure for figure (WNS +13.3 ps, hold
+4.7 ps, port skew 15.2 ps, 17,976 cells, 3,073.3 um2, 0 router violations), and its
whole sign-off run on this build ended::

   SIGNOFF PASS arf_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's views were written from that partition, one corner a session. The top
took the changes below, all made for causes that run top_route_2 showed.

Diagnosis from a scratch build
------------------------------

Before the top's own stages ran, its floorplan and grid were built in a scratch
folder with a LEF written from the partition's 3_pdn stage, and its placement with
timing views from 4_place (ideal clock). A script counted the vias on every M2 rail
of the top's grid::

   VDD rail y 83.691-83.709 x 0.00-363.37 vias 25
   VDD rail y 106.911-106.929 x 0.00-363.37 vias 25
   VSS rail y 0.261-0.279 x 0.00-363.37 vias 34
   VSS rail y 190.341-190.359 x 0.00-363.37 vias 34

The outermost rails of the spine lie on the edge of the partitions' halo, where
pdngen drops the M2-to-M5 vias, so those rails were fed only in the west region: the
flop at (338.1, 83.7) that top_route_2's sign-off named with 896 mV of drop sits in
the spine's first row. The rails on the core's north and south edges lost their vias
the same way (PDN-0195, 114 warnings). Above each partition the tensor pins stand
0.144 or 0.096 um apart on M5 along the whole edge (543 pins per partition), so no M5
strap fits in the strips there; 114 of the 120 strap pieces in the north strip lay
within 0.12 um of a pin.

Changes
-------

- Grid (``flow/top/pdn.tcl``): the M5 strap pieces in the strips over each
  partition's tensor pins are taken out with their vias (228 pieces, 2,052 vias); M3
  straps every 2.7 um join the strip rows to an M4 pair along each strip, which the M5
  straps over the channels, the west region and the east end feed; the first M5 strap
  stands one pitch inside the west edge; the grid reaches 0.135 um into the halo and
  to the die's edge on M3 and M5. Every spine and strip rail then has 100 vias or
  more (202 on the spine's outer rails), and the west region's short rails 31 to 38.
  pdngen also lays an M4 pair along the spine for the M3 straps there, which takes
  about 5% of the spine's M4 tracks.
- Floorplan: the west pins keep out of the strips, whose M4 straps reach the edge.
- Tree: test_mode's case analysis is lifted with scan_en's for the tree stage's
  ``repair_design``, so that repair sees the clock muxes' select nets. The test_mode
  port drives four pins at placement and after global routing alike; whether the
  slew at ``u_core_clock_mux.u_mux/A2`` (0.398 ns in top_route_2) is cleared shows
  only in a routed sign-off run, which this run did not reach.
- Shift session (``flow/top/shift.tcl``): in shift mode, delay buffers on the APB clock
  mux's scan input until the APB registers' mean arrival of scan_clk is within 10 ps
  of the core registers', then hold repair in shift mode.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - tree
     - shift session
     - global route
   * - WNS, TNS at SS (func)
     - +45.3 ps, 0
     - -9.7 ps, -15.1 ps
     -
     - -18.3 ps, -1,144.2 ps
   * - hold at FF (func)
     -
     - +1.4 ps
     -
     - +3.0 ps
   * - shift mode hold, SS / FF
     -
     -
     - +15.2 ps / +1.6 ps
     -
   * - cells
     - 25,093
     - 30,845
     -
     - 31,637

The shift session's own lines::

   scan_clk core_minus_apb_ps 338.3 to 5.9, 25 delay buffers at u_apb_clock_mux.u_mux/B1 (73 APB, 6266 core registers)
   shift before_repair setup_wns_ps 4466.3 hold_wns_ps -146.8
   shift ss setup_wns_ps 4377.6 hold_wns_ps 15.2
   shift ff setup_wns_ps 4635.8 hold_wns_ps 1.6

Two tries of that session failed first and are kept here. OpenSTA passes no edge
through a clock gate whose test enable is held at 1, so under sign-off's shift
constraints only 12 of the 73 APB registers and 206 core registers had a clock
arrival: the balance runs with scan_en left free. The first balance put in as many
buffers at once as the first buffer's delay called for and overshot to -237.6 ps (43
buffers); it now adds one at a time. With scan_en left free during hold repair,
2,147 endpoints missed hold, most of them functional inputs that shift mode never
clocks, and repair put in 2,241 delay cells; with scan_en held at 1, as sign-off holds
it, 1,115 endpoints missed and repair put in 1,121.

Global routing had no overflow after 9 extra iterations (M2 33.3%, M4 34.3%, M5
15.4%; ``runs/top_route_3_congestion.png``). Its setup misses are again the tensor
inputs of partitions 4 and 7 (``u_partition4/tc_wr_data[255]`` -18.3 ps, 20 of the
worst 20 endpoints on those two partitions). After global routing the scan enable
tree drives SE pins up to 47 ps over the 320 ps slew limit, since every repair runs
with scan_en under case analysis; the ECO stage now swaps the drivers of pins over
the limit to the next faster threshold voltage, where hold stays met.

Detailed routing
----------------

The detailed router took 1 hour 48 minutes (the first pass 33 minutes, beside a CI
run and a test session) and ended clean after five passes, where top_route_2 stopped
at the cap of 12 with 447 markers at the die's edge::

   7230 766 550 14 0

``check_antennas`` reported nothing. Moving the M5 straps off the tensor pins' tracks
and the first strap off the west pins cleared every marker that the router could not
mend in top_route_2.

ECO and finish
--------------

The ECO stage read the extracted parasitics of the routed top::

   eco: setup -10.3 to -10.3 ps, hold -2.1 to 0.3 ps, 2 hold swaps
   eco: 3 slew swaps, pins over the slew limit 5 to 1
   eco: 28 swaps made on the routed database, 14 left out for a different width

The finish stage reported setup -10.1 ps at SS (TNS -147.2 ps) and hold +0.3 ps at
FF, against -19.9 ps and 0.0 ps in top_route_2. The GDS was streamed with the
partition's GDS merged in (klayout: all LEF cells have matching GDS cells, no orphan
cells).

Sign-off
--------

The top's views of the partition in the TT corner, which ``make top-gds`` does not
write, were written by ``flow/top/abstract.tcl`` (VIEW=tt) after a first sign-off try
stopped on the missing file; the bump source points were made again from this grid
(``flow/top/bumps.tcl``), 0.405 um lower than the committed list. The whole sign-off
run on this build (``signoff run signoff/cleburne_arf.toml --record``)::

   PASS  lock, size, placement, structure, design, crossings, bench, equiv, coverage,
         grid, parasitics, corners, macros, gatesim, rtl, power, mutants
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_core_clock_mux.u_mux/B1 0.3438 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.009102 ns (at least 0), tc7_wr_data[255] to u_partition7/tc_wr_data[255]; 30 of 16195 endpoints miss, by 0.1093 ns in all
                      fail hold/shift/SS: -0.13914 ns (at least 0), u_transposer.gen_load_buffer[1].gen_word[1].stored_word[161]$_DFF_P_/QN to u_apb_regs.u_core_sync.stage1[0]$_DFF_P_/SI; 45 of 16195 endpoints miss, by 3.401 ns in all
                      fail hold/shift/TT: -0.070059 ns (at least 0), the same path; 34 of 16195 endpoints miss
                      fail hold/shift/FF: -0.052046 ns (at least 0), rst_n to u_core_reset_sync.u_sync.stage1$_DFF_P_/D; 46 of 16195 endpoints miss
   OPEN  ir           fail drop/VDD: 2.68 % (at most 2), 18.8 mV at hold13437 (324.081, 190.08)
                      fail drop/VSS: 2.3586 % (at most 2), 16.5 mV at hold14086 (324.621, 0.27)
   FAIL  routing      fail pending/*: nothing fails under the pending row cleburne_arf:routing: remove the row
   FAIL  lvs          fail pending/*: nothing fails under the pending row cleburne_arf:lvs: remove the row

Routing and lvs now pass; they failed only on their pending rows, which are removed.
The drop fell from 127.9% to 2.68%; its worst points are hold delay cells in the edge
strips midway between two channels, the furthest point from the M5 straps that feed
the strips' M4 pairs, so the strips want a stronger feed. Setup improved from -22.1
to -9.1 ps. Shift-mode hold improved from -460 to -139 ps at SS: the balance holds
on average, but the worst stitch runs from a core flop into an APB synchronizer flop
that the shift session did not repair, and rst_n into the core reset synchronizer is
timed for hold in shift mode and never repaired. The select slew of top_route_2 is
gone; the scan_clk port's own net is now over the limit at the core mux.

The run ended after 35 minutes, most of them in drc::

   PASS  exceptions, constrained, sdc, levels, goals
   FAIL  clocks       fail port_skew/func/SS/clk: 0.069815 ns (at most 0.04715), u_scoreboard.command_valid$_SDFF_PN0_/CLK at 0.6593, mean 0.5895; 15 of 553 port registers over
                      fail port_skew/func/TT/clk: 0.056109 ns (at most 0.04715), the same register; 2 of 553 port registers over
   FAIL  drc          fail pending/*: nothing fails under the pending row cleburne_arf:drc: remove the row
   SIGNOFF FAIL cleburne_arf (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc passes on the 148 windows that the deck ran (228 markers in top_route_2), and its
row is removed as well. clocks is a new miss: the scoreboard's command register, a
port register, sits 69.8 ps after the mean at SS, where the tree stage already put
it 72.9 ps away (42.1 ps at global route in top_route_2); it has a pending row. So
the top now misses setup by 9.1 ps, shift-mode hold, one slew, one port register's
skew and the IR budget, with routing, drc and lvs clean. The run wrote its figures to
``runs/signoff.csv`` (``--record``).

Own checks on this build: ``make flat-timing`` reads func setup -61.7 ps at SS
(``sb_owned[22]`` into partition 7's clock gate enable, 107 endpoints), func hold
-9.9 ps at FF, shift hold -57.5 ps at FF (rst_n into the core reset synchronizer) and
passes shift setup (top_route_2: -75.0, -7.8 and -319.4 ps). Power windows and the
target script were not run in this session.

.. image:: top_route_3.png

.. image:: top_route_3_congestion.png
