release_5: the clock threshold-voltage step by window, ``make signoff`` on commit 6c92fe8
=========================================================================================

``make signoff``'s steps on an empty build folder of the working checkout, 8 threads: the
partition's whole sign-off run and its views were started on commit 6ef7b4f, and the top's
(``make signoff-top``, then ``make -k checks`` and ``make workload-ir``) on commit 6c92fe8.
The commits between change documents and the top's tree stage alone, so the partition's
stages and views are those of 6c92fe8 (their content stamps did not change). Two earlier
starts of the top's tree, on commits a0e6554 and 79fff6a, were stopped during the tree stage
when their new step's report showed a limit that stopped it at every leaf (a0e6554) and a swap
refused for 0.11 ps of setup (79fff6a); their reports are described below. The top was
stopped during the hold ECO's second pass (below).

Partition
---------

``SIGNOFF PASS arf_partition: 26 passed``, figure for figure run release_4's: setup +8.19 ps
at SS, hold +4.71 ps at FF, 7.7165 mW. ``runs/signoff.csv``'s partition rows were written
again unchanged.

Top: tree and global routing
----------------------------

New in the tree stage (``flow/top/cts.tcl``, clock threshold voltage by window, since
reverted): after the port-register step, each partition pin whose arrival after the
registers' mean came less than 15 ps later at SS than at FF (its window) had the LVT and SLVT
buffers on its path swapped to RVT, one at a time from the pin up, below buffers clocking at
most 160 top registers. ``cts_clock_vt.txt`` (excerpt)::

   u_partition0: clkbuf_leaf_8_core_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, window 4.5 to 10.2 ps (partitions below: u_partition0; 128 top registers)
   u_partition0: clock_wire_011200 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, window 10.2 to 16.3 ps (partitions below: u_partition0; 128 top registers)
   u_partition5: clkbuf_leaf_24_core_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, window 11.8 to 17.2 ps (partitions below: u_partition5; 133 top registers), not kept: setup -29.9 to -39.8 ps
   u_partition0 window_ps 4.5 to 15.8 (floor 15.0)
   u_partition5 window_ps 12.4 to 11.7 (floor 15.0)
   clock buffers swapped to RVT: 10; worst port offset 32.2 ps

Ten buffers were swapped (four leaves, the long-wire buffer of partition 0, five trim
buffers); the windows went from 4.5 to 14.5 ps to 11.7 to 21.3 ps. On commit a0e6554 the
register limit of 100 stopped every walk at the leaf (128 to 137 registers each); on commit
79fff6a partition 0's long-wire buffer was refused for 0.11 ps of setup that its load change
took from partition 1's inputs before the stage's repair.

Tree stage: setup +10.7 ps, hold -21.3 ps at FF (run release_4: -0.6 and -17.9 ps). Global
routing (``grt_congestion.png``, scaled, below): no overflow, 21.81% of the resources used;
setup -13.5 ps (TNS -2,905 ps; run release_4: -23.1 ps, TNS -11,560 ps), hold -1.9 ps, on
partition 0's tensor write inputs. Windows at global routing (``grt_clock.txt``, offset after
the registers' mean at SS less that at FF, ps):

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
   * - release_5
     - 16.3
     - 16.0
     - 18.7
     - 21.0
     - 15.6
     - 10.6
     - 16.2
     - 15.1
   * - release_4
     - 3.9
     - 7.6
     - 14.1
     - 8.5
     - 12.1
     - 11.6
     - 11.8
     - 10.3

.. image:: release_5_congestion.png

Detailed routing, ECO and the hold ECO
--------------------------------------

Detailed routing converged in its fifth pass (7,788, 923, 592, 2, 0 violations). ECO stage::

   routed_wns_ps 11.6
   routed_hold_ps -25.0
   eco_wns_ps 11.6
   hold_swaps 907
   eco_hold_ps -21.8

(run release_4: +6.0 / -10.8 ps routed.) The hold misses are partition 0's tensor write
inputs: ``tc_wr_data[19]`` read -21.7 ps at FF and +45.9 ps at SS. Its clock pin came 21 ps
later at FF after detailed routing than at global routing (212.9 to 234.0 ps; partition 2's
13.7 ps), with 34.2 ps (the long-wire buffer) and 46.8 ps (the leaf, wire included) at FF
on its path.

Each hold delay cell costs about 2.3 ps of setup at SS for each ps of hold at FF, so an input
can be closed only if its setup at SS plus 2.3 times its hold at FF (F below) covers the
margins. From the hold ECO's first reading (``hold_eco_endpoints_p1.txt``), the worst F of
each partition's tensor inputs, ps:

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
   * - worst F
     - -15.1
     - 16.2
     - 29.1
     - 9.9
     - 17.4
     - 26.0
     - 18.1
     - -1.5

A scratch session on ``5_4_eco.odb`` with the pass's parasitics (one corner a session,
functional mode) swapped partition 0's two buffers back to LVT::

   ff none: p0 -21.675301 ... pin 233.951782
   ff +clock_wire_011200 to BUFx12f_ASAP7_75t_L: p0 -16.861845 ... pin 229.138458
   ff +clkbuf_leaf_8_core_clk to BUFx8_ASAP7_75t_L: p0 -10.587004 ... pin 222.867645
   ss none: p0 9.128254 ... pin 390.224640
   ss +clock_wire_011200 to BUFx12f_ASAP7_75t_L: p0 -0.679012 ... pin 378.825653
   ss +clkbuf_leaf_8_core_clk to BUFx8_ASAP7_75t_L: p0 -12.53575 ... pin 365.334137

Each swap moved the pin 11.4 and 13.5 ps at SS against 4.8 and 6.3 ps at FF, 2.4 and 2.1
times: about the trade of a delay cell, so the swaps gave the hold ECO nothing. Run release_4's
scratch reading of 12 to 17 ps of setup for each ps of hold came from a session whose FF
reading was already found unexplained there; it does not stand.

Hold ECO
--------

Pass 1 read 1,614 endpoints, put in 1,608 delay cells and swapped 871 buffers (1,398 met both
margins, 214 in part, none unchanged); its ECO route ended with 0 violations. Pass 2 read
functional hold -5.70 ps at FF and setup +0.96 ps at SS after it (run release_4: -2.40 and
+1.68 ps), shift hold -7.35 ps at FF, all on partition 0's tensor write inputs, with partition
7's next (-1.8 ps, shift -3.5 ps). Pass 2 put in 227 delay cells and swapped 417 buffers (233
met, 116 in part, 20 unchanged); its own estimate left 26 endpoints below zero hold at FF, the
worst partition 0's ``tc_wr_data[1]`` at -3.3 ps with +4.4 ps of setup.

The run was stopped during pass 2's ECO route, at the end of the session, so this run has no
final database, sign-off run, own checks or views; the figures above are the flow's own
readings.

What this run shows
-------------------

- The clock threshold-voltage step widened the pins' SS-minus-FF windows as designed (partition
  0: 3.9 ps at global routing in run release_4, 16.3 ps here), but the window is not what the
  hold ECO needs. What it needs is setup at SS plus 2.3 times hold at FF, the trade of a delay
  cell, and a swapped clock buffer trades at 2.1 to 2.4 on the routed top, so the swaps moved
  partition 0's inputs along the same line as delay cells would. Partition 0 ended the first
  pass of the hold ECO 3.3 ps further off than in run release_4 (-5.70 against -2.40 ps).
- Partition 0's clock pin came 21 ps later at FF after detailed routing than at global routing,
  against 13.7 ps for partition 2: its path carries the long wire that the long-wire buffer
  splits (34.2 and 46.8 ps at FF through that buffer and the leaf, wire included, and 44.5 and
  63.1 ps at SS, 1.3 times), while the registers' mean grows 1.64 times from FF to SS. Moving wire delay off that path, not cell threshold voltage,
  is the lever left; it was not tried.
- The step was taken out of the flow after this run (the tree is run release_4's again).
