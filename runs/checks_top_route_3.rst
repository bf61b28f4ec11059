checks_top_route_3: power windows and targets on the final netlists of run top_route_3
=====================================================================================

``make power-windows`` and ``make check-targets`` (``CHECK_STAGE=signoff``, the
default) on the outputs of the whole sign-off runs of run top_route_3: the final
netlists that sign-off wrote for both levels (``build/signoff/*/layout/final.v``) and
its TT parasitics of both levels. Until this run both scripts had only read the
synthesized netlist, without a clock tree or parasitics.

Power windows
-------------

The three testbench workloads ran on the two final netlists in Verilator (zero-delay,
so glitches are not counted); each window's activity then went to OpenSTA at TT with
both SPEFs. The script's own lines::

   power_windows: workload window full from 176.057 to 478.137 ns
   power_windows: idle window idle from 143.017 to 520.617 ns
   power_windows: quarter window quarter from 74.105 to 451.705 ns
   power_windows: idle 5.4549 mW, 100.0% of pins annotated from the dump
   power_windows: quarter 19.3587 mW, 100.0% of pins annotated from the dump
   power_windows: full 78.1070 mW, idle 5.4549 mW (7.0% of full, limit 15%), quarter 19.3587 mW (24.8% of full, limit 38%)
   power_windows PASS

The full-load window, by group (W)::

   Sequential             1.84e-02   3.67e-03   1.07e-04   2.22e-02  28.4%
   Combinational          1.27e-02   2.28e-02   1.32e-04   3.57e-02  45.7%
   Clock                  1.24e-02   7.76e-03   7.30e-05   2.02e-02  25.9%
   Total                  4.35e-02   3.43e-02   3.12e-04   7.81e-02 100.0%

The synthesized-netlist estimate had given 1.6% and 18.8%: the clock tree, which
runs in every window, raises both ratios on the final netlists. The build of the
bench on the two netlists took most of the 18.6 minutes.

Targets
-------

::

   slvt cells: top 1477 of 29172, partition 54 of 16962, macro 1909 of 164868
   gated flops: top 6121 of 6339, partition 3852 of 3887, macro 36937 of 37435
   partition utilization          at most 52%      50.6%     PASS
   channel between partitions     at most 12 um    2.538 um  PASS
   spine height                   at least 24.29 um 24.300 um PASS
   SLVT cells                     at most 35%      1.2%      PASS
   flops behind clock gates       at least 95%     98.7%     PASS
   idle power over full load      at most 15.0%    7.0%      PASS
   quarter power over full load   at most 38.0%    24.8%     PASS
   static IR drop on VDD          at most 3%       3.58%     FAIL  1.25 x (2.68% top + 0.18014% partition)
   static IR drop on VSS          at most 3%       3.21%     FAIL  1.25 x (2.3586% top + 0.20614% partition)
   collector round trip           at most 6 cycles 5 cycles  PASS
   check_targets FAIL: 2 of 10 targets missed or not found

The script does not judge what sign-off measures (timing, routing layers, throughput
and each level's own IR share). The partition counts 16,962 cells here against
17,976 in the flow's report, since sign-off's netlist has no fill or tap cells. Only
the combined IR drop is missed, from the top's drop in the edge strips (run
top_route_3).
