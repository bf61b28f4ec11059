partition_route_4: the partition sized from its measured growth, to 51.8% after routing
=======================================================================================

Run partition_route_3 sized the core for 20% growth from the scan netlist to the routed
block; the cells grew 17.2% (2,622.7 to 3,073.3 um2), and sign-off read 50.6% against the
specification's 52%. The growth setting is now that measured figure, 1.172
(``flow/settings/arf_partition/floorplan.tcl``), and the target script judges 52% within
half a point either way rather than as a ceiling.

``make LEVEL=arf_partition finish`` rebuilt the partition from synthesis in the build folder,
at the scripts of commit 1d42eb6, on 8 threads: synthesis to the tree in 7 minutes, global
routing and detailed routing 97 minutes, the finish 2. The router converged in its seventh
pass::

   [INFO DRT-0199]   Number of violations = 6777.
   [INFO DRT-0199]   Number of violations = 1403.
   [INFO DRT-0199]   Number of violations = 1015.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition_route_3
     - partition_route_4
   * - core
     - 77.814 x 78.030 um (6,071.9 um2)
     - 76.896 x 76.950 um (5,917.1 um2)
   * - WNS at SS: tree, global route, final
     - +24.7, +23.7, +13.3 ps
     - +7.3, +2.2 (+3.5 after its repair), +7.4 ps
   * - hold at FF, final
     - +4.7 ps
     - +4.3 ps
   * - worst port register from the mean (SS)
     - 15.2 ps
     - 14.2 ps
   * - cells, cell area
     - 17,976, 3,073.3 um2
     - 17,899, 3,067.4 um2
   * - SLVT cells
     - 54
     - 76
   * - utilization after routing (sign-off)
     - 50.6%
     - 51.8%

The denser core cost 6 ps of setup slack at the final stage and none of hold.

Sign-off
--------

``signoff run signoff/arf_partition.toml --record`` on this build::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS arf_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off read utilization 51.84%, setup +7.6 ps at SS and hold +4.3 ps at FF, port skew
14.2 ps, 7.70 mW over the full-load window, and a static IR drop of 0.19% against the
partition's 0.4% share. ``runs/signoff.csv`` holds its figures. The die is 79.056 x 79.110
um, which the top's floorplan takes from the abstract.

.. image:: partition_route_4.png
