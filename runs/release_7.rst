release_7: the tree's far-branch step, on run release_6's placement
===================================================================

The flow of commit 6da2cfa (the tree's far-branch step, ``flow/top/cts.tcl``), run on the same
machine as run release_6 from a copy of its build folder: the partition, its views and the
top's stages up to placement are release_6's, whose inputs are the same file for file, so that
``make`` took them as built (the stages are stamped by the content of their inputs). From the
tree on, ``make top-tree``, ``make top-grt`` and ``make signoff-top`` ran in this folder, 8
threads, beside run release_6. The run's ``flow/top/cts.tcl`` and
``flow/settings/cleburne_arf/cts.tcl`` differ from the commit's in comments alone; the next
commit, 617d8ee, reads the pin's clock path through one procedure, and a scratch tree stage on
this placement wrote the same branch, wire, trim and summary reports with it (its final clock
report differed by 0.1 ps in three figures). The run was stopped in the hold ECO's first pass
(below) to land in time: it has no final database, sign-off run, own checks or views.

Tree
----

Two earlier trials of the step on this placement were stopped and changed before this one:
fed from the nearest level-2 buffer, partition 0's pin came 160 ps later at SS and 84 ps at FF,
since that buffer (``clkbuf_2_1__f_core_clk``, 8 um away) stands behind the tree builder's
balancing delay buffers; the step therefore tries the nearest few buffers and measures each. A
trial on all buffers within 40 um ran over 20 minutes (each trial times the whole top again),
hence three trials a pin; and the version without the bound on the lead fed partition 1 from a
delay buffer 14 um away that brought its pin 75 ps earlier at FF. A fault of the step's own
(EST-0104 after ``remove_buffers`` on a reconnected trial buffer) stopped one trial run.

``cts_clock_branches.txt``::

   u_partition0: 33.1 ps of wire at FF at most on its path; 3 buffers tried; fed from clkbuf_2_0__f_core_clk, 17 um away: pin -15.6 ps at SS and -21.3 ps at FF, gain 26.9 ps by BUFx6f_ASAP7_75t_R clock_branch_011200
   u_partition1: 26.3 ps of wire at FF at most on its path; 3 buffers tried, none gains over 2.0 ps
   partition pins fed from a nearer tree buffer: 1

``cts_clock_wires.txt``: partitions 1, 3 and 7 keep their long-wire buffers (26.3, 15.6 and
16.5 ps of wire at FF). Partition 1's wire read 11.3 ps in run release_6, where partition 0's
long-wire buffer sat on the same level-2 net and took its load off the shared trunk.

The pins after the registers' mean, view insertion counted, SS / FF and their difference, at
the end of the tree stage (scratch session, placement parasitics), ps:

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
   * - release_6
     - 40.3 / 34.9 (5.4)
     - 40.3 / 31.2 (9.1)
     - 42.9 / 27.5 (15.4)
     - 42.2 / 32.5 (9.7)
     - 42.8 / 29.4 (13.4)
     - 41.4 / 27.9 (13.5)
     - 46.1 / 32.5 (13.6)
     - 45.2 / 34.1 (11.1)
   * - release_7
     - 44.0 / 27.2 (16.8)
     - 42.5 / 35.4 (7.1)
     - 42.7 / 27.6 (15.1)
     - 35.3 / 28.0 (7.3)
     - 40.3 / 28.7 (11.6)
     - 40.0 / 27.0 (13.0)
     - 44.7 / 31.6 (13.1)
     - 43.8 / 33.2 (10.6)

Tree stage: setup -5.5 ps, hold -17.0 ps at FF (release_6: -0.8 / -17.8).

Global routing, detailed routing, ECO
-------------------------------------

.. image:: release_7_congestion.png

Global routing (``grt_congestion.png``, scaled): no overflow, 21.63% of the resources used.
Setup -23.7 ps (TNS -5,575 ps), hold +3.9 ps (release_6: -6.6 ps, -1,164 ps, -8.2 ps); the
worst setup endpoints are partition 3's ``scan_in`` and the ``tc_acq_valid``, ``tc_wr_sel``
and ``tc_rd_sel`` inputs of partitions 3 and 4, whose pins came earlier at SS (partition 3:
23.2 ps after the mean, release_6 38.1 ps). Partition 0's pin came 30.7 ps after the mean at
SS and 15.7 ps at FF (release_6: 39.8 and 34.5 ps).

Detailed routing converged in its seventh pass (7,939, 948, 622, 30, 2, 2, 0 violations).
ECO stage::

   routed_wns_ps 9.9
   routed_hold_ps -24.2
   eco_wns_ps 9.9
   hold_swaps 1311
   eco_hold_ps -20.1
   slew_violations 2 to 0

(release_6: +11.6 / -23.8 ps routed, -21.3 ps after the ECO stage.)

Hold ECO
--------

Pass 1 read 2,120 endpoints, put in 2,080 delay cells and swapped 1,218 buffers (1,804 met
both margins, 312 in part, none unchanged). Its reading before the cells, worst hold at FF and
worst F (setup at SS plus 2.3 times hold at FF) of each partition's tensor write inputs, ps:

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
   * - hold, release_6
     - -21.2
     - -10.8
     - -9.6
     - -12.9
     - -6.5
     - -6.5
     - -11.6
     - -13.7
   * - hold, release_7
     - -7.4
     - -20.2
     - -12.3
     - -14.0
     - -8.9
     - -8.9
     - -13.9
     - -12.9
   * - F, release_6
     - -14.7
     - 3.9
     - 14.6
     - 1.2
     - 17.0
     - 22.4
     - 7.0
     - -2.1
   * - F, release_7
     - 24.7
     - -8.5
     - 16.9
     - 4.8
     - 17.5
     - 15.7
     - 11.6
     - -0.4

The run was stopped during pass 1's ECO route, so the hold ECO's reading after its cells is
not known.

What this run shows
-------------------

- Feeding partition 0 from the left half's tree took 39 ps onto its tensor inputs' F, the
  measure that decides whether the hold ECO can meet setup and hold together, and the top's
  worst F went from -14.7 ps (partition 0) to -8.5 ps (partition 1).
- Partition 1 lost 12.4 ps of F: its own long wire on the right half's level-2 net grew from
  11.3 to 26.3 ps at FF once partition 0's long-wire buffer left that net, and the step found
  no source within its bounds for it. Its wire, split once, is the next thing to take off (the
  long-wire split's depth, or a source with a longer lead and more trims).
- With F below zero on partition 1 (and partition 7 at -0.4 ps), the top still cannot meet
  ``hold/func/FF`` with this flow; the sign-off figure of this flow is not known.
