release_4: ``make signoff`` from an empty build folder on commit 39790db
=========================================================================

Commit 39790db was cloned afresh, its ``build`` linked to an empty folder, and ``make signoff``
run once (8 threads, as the settings pin). The partition came out as in run release_1, figure
for figure. The top, built for the first time on the partition with its clock port buffer and
with the tree's long-wire step (commit 10e08a5), went through every stage to its GDS and its
whole sign-off run, which ended in ``SIGNOFF FAIL`` on ``slack`` alone: setup -0.016 ps at SS on
one tensor write input of partition 7, and shift-mode hold -1.2 ps at FF on eight of partition
0's. ``make`` stopped there, so the own checks, the workload IR runs and the top's views were
then started by hand on the same build (below).

Partition
---------

``SIGNOFF PASS arf_partition: 25 passed``, with the figures of run release_1: setup +8.19 ps
at SS, hold +4.71 ps at FF, 7.7165 mW, IR drop 0.186% (VDD) and 0.194% (VSS), 17,924 cells,
utilization 0.519 at the route stage. ``runs/signoff.csv``'s partition rows were written again
unchanged.

Top: tree and global routing
----------------------------

The tree stage is run release_3's, to the picosecond (the same four long clock wires get a
buffer midway, ``cts_clock_wires.txt``), with setup -0.6 ps and hold -17.9 ps at FF. The shift
session put 22 delay buffers before the APB registers' ``scan_clk`` and read shift hold +6.6 ps
at SS and +0.2 ps at FF.

.. image:: release_4_congestion.png

Global routing (``grt_congestion.png``, scaled): no overflow, 21.66% of the resources used.
Setup -23.1 ps (TNS -11,560 ps), hold +4.8 ps. The worst setup endpoints are partition 3's scan
input and partition 0's tensor write inputs, each behind two hold buffers that the stage put in
(a BUFx2 in RVT and a BUFx4 in SLVT, 57 ps at SS). The pins' offsets after the registers' mean
(``grt_clock.txt``, SS / FF, ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS
     - 28.0
     - 29.7
     - 32.3
     - 32.2
     - 33.5
     - 31.9
     - 36.1
     - 40.4
   * - FF
     - 24.1
     - 22.1
     - 18.2
     - 23.7
     - 21.4
     - 20.3
     - 24.3
     - 30.1
   * - SS - FF
     - 3.9
     - 7.6
     - 14.1
     - 8.5
     - 12.1
     - 11.6
     - 11.8
     - 10.3

Against the tree stage, every window shrank by 0.8 to 1.5 ps: the registers' mean came 9.8 ps
later at SS and 1.6 ps at FF, while the partition pins' paths stayed within 2.5 ps (SS) and
9.2 ps (FF) of their tree-stage arrivals (a scratch session on ``5_1_cts.odb`` with the tree's
clock wire model and on ``5_2_grt.odb``, node by node). Partition 0 keeps the least window.

Detailed routing and ECO
------------------------

Detailed routing converged in its fifth pass (8,072, 839, 611, 9, 0 violations) in 30 minutes.
ECO stage::

   routed_wns_ps 6.0
   routed_hold_ps -10.8
   eco_wns_ps 6.0
   hold_swaps 1291
   eco_hold_ps -6.7
   slew_violations 3 to 1

(run release_2: +5.1 ps and -12.2 ps.)

Hold ECO
--------

Pass 1 read 1,340 endpoints, put in 1,262 delay cells and swapped 878 buffers; 1,266 endpoints
met both margins, 35 in part, 37 unchanged. Pass 2 read functional setup +1.68 ps at SS and
hold -2.40 ps at FF after it (run release_2: +2.58 and -4.61 ps), put in 48 delay cells and
swapped 130 buffers (219 met, 13 in part, 56 unchanged). Among the unchanged are 12 of
partition 0's tensor write inputs with hold -0.4 to -2.4 ps at FF (shift: down to -3.6 ps) and
setup +6.6 to +9.3 ps at SS: at the ECO's margins (hold 2 ps, setup 2 ps and the 2 ps route
allowance) no cell, swap or pair that it tries fits, since each costs setup at SS about 2.3
times the hold it gives at FF.

Sign-off
--------

``signoff run signoff/cleburne_arf.toml --out build/signoff/cleburne_arf --record``::

   FAIL  slack  28 of 30 items passed
     fail setup/func/SS: -1.6e-05 ns (at least 0), tc7_wr_data[128] to u_partition7/tc_wr_data[128]; 1 of 16195 endpoints miss
     fail hold/shift/FF: -0.001217 ns (at least 0), tc0_wr_data[23] to u_partition0/tc_wr_data[23]; 8 of 16131 endpoints miss, by 0.00623 ns in all
   pass hold/func/FF: 2.8e-05 ns, tc0_wr_data[23] to u_partition0/tc_wr_data[23]
   pass port_skew/func/SS/clk: 0.031925 ns (at most 0.04715); slew/func/TT: 39.697 ps (at most 60)
   pass drop/VDD: 1.0939 % (at most 2); drop/VSS: 1.2907 % (at most 2)
   pass total: 79.88 mW (TT, full-load window); die_area_um2: 67615 (at most 68000)
   SIGNOFF FAIL cleburne_arf (not signed off): 27 passed; failed: slack

Every other check passed, drc and lvs among them. ``runs/signoff.csv`` holds the top's figures
of this run (setup -0.000016 ns, hold -0.001217 ns).

.. image:: release_4.png

The final layout (``final.png``, scaled).

Diagnosis and the next fix
--------------------------

The eight shift-hold misses and the functional hold at +0.03 ps lie on partition 0's tensor
write inputs, the pin with the least window between setup at SS and hold at FF. A scratch
session on pass 1's database with pass 2's parasitics (one corner a session, functional mode,
the flow's own reading) swapped the two LVT buffers on partition 0's clock path below the
quadrant buffer, ``clock_wire_011200`` (BUFx12f) and ``clkbuf_leaf_8_core_clk`` (BUFx8), to
RVT, which needs no new routing, and read partition 0's worst input::

   swap                 setup at SS   hold at FF
   none                 +1.96 ps      -2.40 ps
   leaf buffer          +10.72 ps     -2.92 ps
   long-wire buffer     +11.82 ps     -3.11 ps
   both                 +20.79 ps     -3.64 ps

In these libraries an RVT buffer is much slower than its LVT twin at SS and barely at FF, so
each swap gives 12 to 17 ps of setup at SS for each ps of hold that it takes at FF, where a delay
cell gives about 2.3 ps of setup for each ps of hold. The leaf buffer also clocks ``delaybuf_37_clk`` and the top registers behind it. A second
scratch session with both swaps read the other endpoints' worst setup at SS unchanged (+1.68 ps,
partition 7's ``tc_wr_data[133]``); its FF reading of the other endpoints moved from -0.69 to
+4.59 ps on endpoints that no swapped buffer clocks, which is not explained, so their hold
under the swaps is not judged here. The trim cells that the tree adds before partitions 3 and 6
are SLVT, the other way. Not tried in this run: choosing the threshold voltage of the pins'
clock path by window, at the tree stage or before the hold ECO, so that the ECO then has room
at partition 0.

Own checks and workload runs on this build
------------------------------------------

``make signoff`` stopped at the top's sign-off failure, so ``make checks``, ``make
workload-ir`` and ``make handoff HANDOFF_RUN=release_4`` were then run by hand in the same
clone on the same build (``make checks`` stops at its first failing check, so its last two
targets, ``power-windows`` and ``check-targets``, were run again with ``make -k``).

- ``partition-bench``, ``gating-bench``, ``four-state-sim`` and ``scan-shift-sim`` pass (five
  chains, 7,774 flops in each of four and 6,339 in the fifth, each with as many inversions).
- ``flat-timing`` (both netlists, sign-off's parasitics, each partition instance on its own
  SPEF) fails::

     flat_timing func SS setup wns_ps -1.4 tns_ps -1.7 failing 3 of 80758 endpoints
     flat_timing func FF hold wns_ps 0.0 tns_ps 0.0 failing 0 of 80758 endpoints
     flat_timing shift SS setup wns_ps 0.0 tns_ps 0.0 failing 0 of 80761 endpoints
     flat_timing shift FF hold wns_ps -1.8 tns_ps -11.2 failing 11 of 80761 endpoints

  The setup misses are partition 7's ``wr_data_q[128]`` (-1.43 ps) and ``wr_data_q[2]``, and
  partition 3's ``wr_data_q[0]``; the hold misses are partition 0's ``wr_data_q`` registers
  behind ``tc0_wr_data[23]``, ``[20]``, ``[21]``, ``[6]`` and seven more. These are the
  endpoints that sign-off reads at -0.016 ps and -1.2 ps: with the clock port buffer the
  partition view and flat timing agree within 1.4 ps, where run top_route_11 read flat setup up
  to 5 ps worse than sign-off on the same pins.
- ``workload-ir`` passes at both levels (sign-off's power and IR checks over the idle and
  quarter-load windows, each with its own ``--out``; TT):

  .. list-table::
     :header-rows: 1

     * - Window
       - Partition power
       - Partition drop VDD / VSS
       - Top power
       - Top drop VDD / VSS
     * - full load (sign-off runs)
       - 7.717 mW
       - 0.186% / 0.194%
       - 79.88 mW
       - 1.094% / 1.291%
     * - idle
       - 0.363 mW
       - 0.122% / 0.092%
       - 5.918 mW
       - 0.352% / 0.403%
     * - quarter load
       - 6.933 mW
       - 0.182% / 0.192%
       - 59.62 mW
       - 0.758% / 0.821%

  The top's figures count each partition instance with its own run's power over the same
  window, as sign-off's power check does.
- ``power-windows`` passes: full load 78.73 mW, idle 5.92 mW (7.5%), quarter load 19.97 mW
  (25.4%) at TT, from the final netlists and sign-off's TT parasitics (by group in the
  specification's power plan).
- ``check-targets`` passes: partition utilization 51.9%, channels 2.16 um, spine 24.30 um, SLVT
  2.8% of cells, 98.7% of flops behind clock gates, idle 7.5% and quarter 25.4% of full load,
  IR drop at 1.25 times full load 1.60% (VDD) and 1.86% (VSS), collector round trip 5 cycles.
- ``make handoff``: ``handoff PASS: 22 files in build/handoff``, from this build, which is not
  signed off.
