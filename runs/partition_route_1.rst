partition_route_1: first global and detailed route
===================================================

The last tree of partition_cts_3 was routed by ``flow/route.tcl`` in a scratch build:
global routing on M2 to M6 with the platform's flat 0.25 adjustment and the clock on
M4 to M6, repair with global-route parasitics, then detailed routing.

Global routing had no overflow and met timing (WNS +17.1 ps at SS, hold +5.1 ps at
FF). It left the lower layers crowded and M6 nearly empty::

   M2              151994         81781           53.81%             0 /  0 /  0
   M3              209557        124779           59.54%             0 /  0 /  0
   M4              164846         56732           34.42%             0 /  0 /  0
   M5              152145         49125           32.29%             0 /  0 /  0
   M6              103755          3820            3.68%             0 /  0 /  0

The first pass of the detailed router took 20.5 minutes and left 8,370 violations,
most of them end-of-line keep-outs on M2 and spacing on M3. Two thirds of the 184 mm
of wire lay on M2 and M3, with 253,000 vias::

   [INFO DRT-0199]   Number of violations = 8370.
   eolKeepOut           0   2061      0    443      0    382      0     27      0      6
   [INFO DRT-0267] cpu time = 02:21:50, elapsed time = 00:20:32, memory = 7786.62 (MB)

The run was stopped in its second pass when the partition's reset and scan pins moved
to the west end of its inner edge (commit db074f3), which made its placement stale.
Global routing now reserves half of M2 and 40% of M3 and less of the layers above
(``layer_adjustments``), which moves wire onto M4 and M5 (partition_route_2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - overflow
     - 0
   * - WNS, TNS at SS (global route)
     - +17.1 ps, 0
   * - hold at FF (global route)
     - +5.1 ps
   * - router violations after the first pass
     - 8,370
   * - utilization
     - 49.2%

