release_6: ``make signoff`` from an empty build folder on commit 219df78
=========================================================================

Commit 219df78, whose flow files are run release_4's, was run once more with ``make signoff``
from an empty build folder (8 threads, as the settings pin), on a machine with 15 cores
(``lscpu``: AMD EPYC). A clean-checkout run of the same commit had been reported from two
other machines with the top's sign-off failing on ``hold/func/FF`` (-1.6 ps at FF on five of
partition 0's tensor write inputs, worst ``tc0_wr_data[0]``), an item that passed in run
release_4 by +0.028 ps and had no row in ``signoff/pending``. This run was stopped in the hold
ECO's second pass to land in time: it has no final database, sign-off run of the top, own
checks or views.

Partition
---------

``SIGNOFF PASS arf_partition: 26 passed``, figure for figure run release_4's: setup +8.192 ps
at SS, hold +4.711 ps at FF, 7.7165 mW; ``--record`` left ``runs/signoff.csv`` unchanged.

Top against run release_4, on the same inputs
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release_4
     - release_6
   * - tree: setup / hold
     - -0.6 / -17.9 ps
     - -0.8 / -17.8 ps
   * - shift session: delay buffers before the APB registers' ``scan_clk``
     - 22
     - 24
   * - global routing: setup (TNS) / hold
     - -23.1 ps (-11,560 ps) / +4.8 ps
     - -6.6 ps (-1,164 ps) / -8.2 ps
   * - partition 0's pin after the mean, SS / FF (``grt_clock.txt``)
     - 28.0 / 24.1 ps
     - 39.8 / 34.5 ps
   * - detailed routing: violations by pass
     - 8,072, 839, 611, 9, 0
     - 8,388, 911, 542, 17, 1, 1, 0
   * - routed: setup / hold
     - +6.0 / -10.8 ps
     - +11.6 / -23.8 ps
   * - after the hold ECO's first pass: functional hold at FF / setup at SS
     - -2.40 / +1.68 ps
     - -6.14 / +0.60 ps

The partition repeats to the last figure, and so does the top's tree builder on one machine
(run release_7 started from this run's placement, and its ``cts_clock_built.txt`` is this
run's, line for line); but from the tree on the top's figures differ from run release_4's on
the same inputs and thread count, by 16.5 ps of setup at global routing. Which step first
differs was not found: run release_4's intermediate reports were not kept, and its machine was
not recorded. A figure of the top from one machine is therefore not a figure of another, and
the hold ECO's narrow windows (below) decide whether ``hold/func/FF`` passes.

Hold ECO
--------

Pass 1 read 2,082 endpoints, put in 2,072 delay cells and swapped 1,485 buffers (1,602 met
both margins, 476 in part, none unchanged); its ECO route ended with 0 violations. Pass 2
read, on pass 1's database, functional hold -6.14 ps at FF and setup +0.60 ps at SS; 109 of
2,174 functional endpoints read below zero hold at FF. The worst hold at FF of each
partition's tensor write inputs after pass 1, functional and shift mode, ps:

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
   * - func
     - -6.1
     - 0.0
     - 4.2
     - -0.3
     - 2.1
     - 4.4
     - 3.2
     - -1.6
   * - shift
     - -8.4
     - -2.2
     - 2.0
     - -2.5
     - -0.1
     - 2.1
     - 1.0
     - -3.8

Each delay cell costs about 2.3 ps of setup at SS for each ps of hold at FF, so an input can
be closed only while its setup at SS plus 2.3 times its hold at FF (F) covers the margins. From
pass 1's reading (``hold_eco_endpoints_p1.txt``), the worst F of each partition's tensor write
inputs, ps:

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
     - -14.7
     - 3.9
     - 14.6
     - 1.2
     - 17.0
     - 22.4
     - 7.0
     - -2.1

Partition 0's -14.7 ps is run release_5's -15.1 ps almost to the figure, although run
release_5 carried the tree's clock threshold-voltage step and this run does not: the step's
comparison with run release_4 (-5.70 against -2.40 ps after the first pass) set side by side
two runs whose top figures need not repeat from one session's machine to the next (release_4's
and release_5's machines were not recorded), and does not show what the step did. What stands from run release_5 is its own
scratch reading on one database, that each swap moved partition 0's pin 2.1 to 2.4 times as
much at SS as at FF.

.. image:: release_6_congestion.png

Global routing (``grt_congestion.png``, scaled): no overflow, 21.71% of the resources used.

What this run shows
-------------------

- With F at -14.7 ps, no choice of the hold ECO meets both setup and hold on partition 0's
  tensor write inputs: ``hold/func/FF`` on the committed flow of 219df78 fails on this
  machine by several ps, as the report from two other machines found by 1.6 ps.
  ``signoff/pending`` now holds the item, with these figures.
- Partition 0's pin takes its clock from a level-2 buffer across the die, the cause that run
  release_7 addresses. A scratch session on this run's tree (placement parasitics)
  read its path: the level-2 buffer ``clkbuf_2_3__f_core_clk`` at x = 211 um, 13.8 ps of wire
  at FF to the long-wire buffer at x = 149 um, 7.6 ps more to the leaf at x = 87 um, and the
  pin at x = 75 um; the left half's level-2 buffer ``clkbuf_2_0__f_core_clk`` stands 17 um
  from the pin. The pin came 40.3 ps after the registers' mean at SS and 34.9 ps at FF (view
  insertion counted), a window of 5.4 ps, against 9.1 to 15.4 ps for the others.
