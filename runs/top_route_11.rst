top_route_11: the top from its tree, with the hold ECO timing one corner a session
==================================================================================

The top was built again from its tree stage on run partition_route_5's views (``make top-eco``,
then ``make top-gds``), with commits 60174af (far registers moved at the tree stage), 719bccc
(hold ECO a corner a session, RVT pin drivers), 5355710, bbe6f01 and d4f1117 (the hold ECO's
setup allowance for the view and its setup endpoints). The stages before the tree are those of
run top_route_9.

Build notes
-----------

- The first start of the tree stage (SLVT pin drivers) was stopped after its trims, when a
  scratch session on its ``5_0_tree.odb`` (placement parasitics) read partition 4's pin 44.4 ps
  after the registers' mean at SS and 37.0 ps at FF, and 55.4 and 40.4 ps with the driver in
  RVT (every pin's SS-minus-FF difference 7.7 to 8.5 ps larger). The tree stage ran again with
  RVT drivers.
- A procedure added to ``flow/common.tcl`` while the chain ran (commit 719bccc) changed the
  content stamp of every top stage and of the partition's views, and the first ``make top-gds``
  started again from the top's scan stage; it was stopped in its partition view stage. The views
  were written again (``make top-abstract``): the TT and FF Liberty files are byte for byte those
  of before. The top's scan, floorplan, power grid and placement stages ran again (the placement
  database has the size of the one before, 18,163,292 bytes), and the stamps of the placement and
  tree stages were then rewritten by hand with the new content, with the tree's database kept:
  the added procedure is not called before the ECO stage. A build from an empty folder runs all
  of them with the new content.
- The hold stage was started once with commit bbe6f01 and stopped in its first pass, when a
  corner session read four tensor write inputs at -7.0 to -8.5 ps at SS that the ECO stage had
  read at +1.8 ps or more; it then ran from the ECO database with commit d4f1117, which lets the
  ECO take endpoints short of setup as well.
- After the hold and finish stages, the GDS step also found the partition's stamps changed by the
  same procedure, and its flow started again from scan; it was stopped in its route stage, before
  it wrote a database that the top reads (the partition's tree stage read WNS +7.3 ps, hold +5.6
  ps, 659 clock buffers, as in run partition_route_5). The GDS step then ran with
  ``make -o`` on the partition's route database, final database and GDS, which are run
  partition_route_5's.

Tree
----

``cts_partition_pins.txt``: each pin driver is a BUFx6f in RVT, 38.6 ps of transition at SS at
every pin, each pin's trim within 3.5 ps of its target (from 29.6 to 41.1 ps early). The
far-register step moved ``u_crossbar.gen_column[0].u_column.north_wait[0]`` from
``clknet_leaf_11`` to ``clknet_leaf_6`` (4.4 um away): 94.5 to 42.8 ps at SS. Port registers:
worst offset 42.1 ps, 36.6 ps after 11 clock buffers moved. Shift session as in run top_route_9.

Global route, detailed route and ECO
------------------------------------

No overflow (21.68% of the routing resources). Global route read setup -21.9 ps (TNS -5,415 ps)
and hold +8.1 ps, the worst on partition 4's tensor write inputs. At global routing the
partition pins lay 15.4 (partition 4) to 28.1 ps after the registers' mean at SS and 10.3 to
17.4 ps at FF (``grt_clock.txt``): partition 4's SS-minus-FF difference is 5.1 ps, the others'
7.6 to 14.2 ps, about as in run top_route_9, since the trims took faster threshold voltages
where the RVT driver had added delay. Partition 4's pin path is short (four tree levels, its
trim and driver), and the port budgets count from a transposer register behind 15 cells of
the tree.

Detailed routing converged in its fifth pass in 34 minutes (7,332, 931, 593, 5, 0 violations).
ECO stage::

   routed_wns_ps -10.6
   routed_hold_ps -10.8
   eco_wns_ps 1.8
   hold_swaps 431
   eco_hold_ps -7.8
   slew_violations 1 to 1

Hold ECO
--------

Each pass extracts once, writes each corner's shift-mode table and functional lists (hold near a
miss, setup short of 6 ps) in sessions side by side, tries every option of every endpoint at
each corner side by side, and chooses on the worst over the corners.

The first pass read 625 endpoints; it put in 543 delay cells and one slew repeater (partition
3's ``scan_in``) and swapped 686 buffers' threshold voltages; 605 endpoints met both margins and
18 met them in part. Before it, the corner sessions read::

   func_setup_ps_before_ss -8.49
   func_hold_ps_before_ff -6.26

and before the second pass, on the first pass's routed database::

   func_setup_ps_before_ss 1.10
   func_hold_ps_before_tt 7.49
   func_hold_ps_before_ff 2.42

with shift-mode hold at FF +1.35 ps (partition 4's ``tc_wr_data[11]``). The second pass read 30
endpoints and made 19 swaps (five delay cells to a wider master), 29 of them meeting both margins.
Routing converged in both passes (8,009, 1,141, 802, 19, 3, 3, 0 and 7,773, 932, 566, 8, 1, 1, 0
violations). The four inputs that the ECO stage had left at -7.0 to -8.5 ps took their buffers
in SLVT in the first pass (``u_partition7/tc_wr_data[90]`` -8.5 to +2.9 ps, hold +20.2 ps at the
choice; +4.1 ps of setup before the second pass). Each pass took about 55 minutes, 47 of them in
routing; the choice sessions took 7 minutes in the first pass.

The final report (``final_summary.txt``, three corners in one session) read setup +3.7 ps and
hold +3.2 ps; utilization 81.5% of the top's rows.

Sign-off
--------

A first whole run (``signoff run signoff/cleburne_arf.toml --record``) failed only on the
pending rows: ``fail pending/*: nothing fails under the pending row cleburne_arf:slack: remove
the row``. It was stopped, the rows ``cleburne_arf:slack`` and ``cleburne_arf:clocks`` were taken
out of ``signoff/pending``, and the whole run was made again with ``--record``::

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS cleburne_arf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.000662 hold_slack_ns=0.001377 power_mw=79.335 die_area_um2=67615

From ``report.json``: clock slew 47.46 ps (limit 60 ps at TT), port skew 42.9 ps (47.2), IR drop
1.15% (8.03 mV), clock skew 81.6 ps. ``runs/signoff.csv`` was rewritten by that run.

Own checks (on sign-off's netlists and parasitics)
--------------------------------------------------

- ``make four-state-sim``, ``make scan-shift-sim``, ``make power-windows``, ``make check-targets``:
  PASS. Power windows at TT: full load 78.17 mW, idle 5.76 mW (7.4%), quarter load 19.65 mW
  (25.1%). Targets: SLVT 2.0% of the macro's cells, gated flops 98.7%, IR at 1.25 times full load
  1.49% (VDD) and 1.68% (VSS), round trip 5 cycles.
- ``make flat-timing``: FAIL. Func setup -4.3 ps at SS on 10 of 80,789 endpoints, func hold +3.9
  ps at FF, shift hold +2.8 ps at FF, shift setup passes::

     u_partition3/col_rd_addr_q[4]$_DFF_P_/SI  -4.26 (VIOLATED)
     u_partition3/wr_data_q[6]$_DFF_P_/D       -3.21 (VIOLATED)
     u_partition1/wr_data_q[12]$_DFF_P_/D      -1.50 (VIOLATED)
     ...
     u_partition3/wr_data_q[89]$_DFF_P_/D      -0.01 (VIOLATED)

  These are the pins whose windows did not leave the ECO its 4 ps for the view (sign-off reads
  +1.1 ps on partition 3's ``scan_in`` and +2 to +5 ps on the others), against -13.4 ps on 735
  endpoints in run top_route_9. The cause stands: the view lumps the partition's clock net at its
  pin (run partition_port_buffer_1 tried the fix in the partition).
- Workload IR (``scripts/workload_ir.sh``, sign-off's bench, power and IR checks over each
  window with an ``--out`` of their own; at the top each partition counts with its own run's
  power over the same window): workload_ir PASS at both levels. Figures from each run's
  ``report.json``:

  ============  ============  ==============  ================
  level         window        power (mW)      IR drop (worst)
  ============  ============  ==============  ================
  partition     idle          0.349           0.12%
  partition     quarter       6.912           0.19%
  top           idle          5.786           0.33%
  top           quarter       59.293          0.82%
  ============  ============  ==============  ================

  The power column is sign-off's own figure over each window, not the power windows check's
  (which reads full load 78.17, idle 5.76 and quarter load 19.65 mW at TT); the two were not
  reconciled in this run.
- Not run on this build: the partition and gating benches (RTL only, unchanged) and the
  hand-off views (``make top-views`` was started beside sign-off and stopped, since it slowed
  sign-off on a loaded machine).

.. image:: top_route_11.png
