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

.. image:: top_route_3_congestion.png
