partition_route_5: the partition rebuilt from an empty build folder
===================================================================

The build folder was empty at the start of this run: every stage of the partition was
rebuilt by ``make LEVEL=arf_partition finish`` from the committed files, at commit
3bcf0ae, on 8 threads. No script or setting of the partition's stages from synthesis to
the finish had changed since run partition_route_4 (commit 1d42eb6); the commit changed
only the view stage (``flow/top/abstract.tcl``, ``flow/settings/arf_partition/views.tcl``),
which runs after it.

Synthesis to the tree took 3 minutes, global routing 2, detailed routing 28 and the finish
1 (34 minutes in all, where run partition_route_4 took 106 on another machine of the same
kind). The router's passes read the same counts as in run partition_route_4::

   [INFO DRT-0199]   Number of violations = 6777.
   [INFO DRT-0199]   Number of violations = 1403.
   [INFO DRT-0199]   Number of violations = 1015.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The final report (``build/arf_partition/reports/final_summary.txt``)::

   wns_ps 7.4
   tns_ps 0.0
   hold_ff_ps 4.3
   port_skew_ps 14.2
   cells 17899
   cell_area_um2 3067.4
   cells_LVT 17202
   cells_RVT 621
   cells_SLVT 76

Every figure equals run partition_route_4's: at a fixed thread count the flow repeats.

Sign-off
--------

``signoff run signoff/arf_partition.toml --record`` on this build (10 minutes beside the
top's runs)::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS arf_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures (setup +7.6 ps at SS, hold +4.3 ps at FF, 7.70 mW over the full-load window,
cell area 3,038.3 um2 by sign-off's count) are those of run partition_route_4: recording
them left ``runs/signoff.csv`` unchanged.

Timing views
------------

``make top-abstract ABSTRACT_SOURCE=6_final ABSTRACT_CLOCK=propagated`` wrote the LEF and
the three timing views from this build, each corner in a session of its own (10 minutes
each, side by side). Each view's input arcs are now tables over the transition at the
clock pin (20, 40, 80 and 120 ps) as well as the input transition (commit 3bcf0ae)::

   abstract: 27712 derated arcs, 433 pins rewritten, 0 pins given arcs they lacked, 256 arcs set by a clock gate's enable, 0 pins bounded by a maximum delay kept as written

The arcs of ``tc_wr_data[10]`` for rising data at 40 ps of input transition, from
``build/arf_partition/views/arf_partition_CORNER.arcs.txt`` (setup, then hold, in ps, at
20, 40, 80 and 120 ps at the clock pin)::

   SS  setup  -85.9  -89.1  -94.3  -98.6   hold  158.4  161.9  167.5  172.2
   TT  setup  -79.1  -81.4  -85.0  -87.8   hold  132.2  134.8  138.6  141.7
   FF  setup  -75.5  -77.2  -79.6  -81.5   hold  118.0  119.8  122.5  124.5

A partition whose clock pin sees 80 ps rather than 20 ps at SS thus needs 8.4 ps less
setup and 9.1 ps more hold at its inputs, which the former views left out. The clock tree
paths (max 288.1 ps rising at SS) and the output arcs are still written at 20 ps.

.. image:: partition_route_5.png
