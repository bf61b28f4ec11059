top_views_1: why the partition's timing view and flat timing disagreed, and the view that agrees
================================================================================================

Scratch analysis on the layout of run top_route_4 (its sign-off netlists and SS and FF
parasitics, and the partition of run partition_route_3). Nothing was rerouted. Each figure
below comes from an OpenSTA session on those files: the top with the partition's Liberty view,
as sign-off times it, or flat, with both netlists and the partition's parasitics in each of its
eight instances, as ``scripts/flat_timing.tcl`` times it.

The misses
----------

Flat timing of run top_route_4 missed func hold by 10.1 ps at FF, on 700 tensor write data
registers of partition 4, where the top's sign-off read +10.0 ps at the same partition pin. It
missed func setup by 57.6 ps at SS, on partition 3's clock gate enable behind ``sb_owned[0]`` and
on ``scan_in`` into three partitions, where sign-off read +55.1 ps and +38.3 ps. The two figures
came apart in four ways.

1. The view's setup and hold arcs leave out the derates. ``write_timing_model`` computes them
   without the 5% early and late derates of the constraints. In the partition's own FF session,
   the path from ``tc_wr_data[112]`` to its register has 178.7 ps of late clock latency and
   53.3 ps of early data delay; the hold arc it needs is 178.7 + 4.7 - 53.3 = 130.1 ps, and the
   view held 118.8 ps. That is 170.2 + 4.7 - 56.1, the same path with no derate. The view was
   11.3 ps short on hold there.
2. The view is written with no driver on the clock port, so its clock arrives with no
   transition; at the top it arrives with 18.7 ps, and the partition's first clock buffer takes
   4.8 ps more (19.1 against 23.9 ps).
3. The arcs are scalars, valid for the transition of the partition's own session. At the top the
   pin of ``sb_owned[0]`` on partition 3 saw 128.5 ps of transition at SS behind a long wire, and
   the partition's hold delay cell there took 295.3 ps, where it takes about 115 ps in the
   partition's session. The three ``scan_in`` pins saw 73 to 240 ps. The view did carry the gate
   enable's setup: 300.6 ps at SS on ``sb_owned[0]``, which is the clock gate's path.
4. Flat timing counted the port budgets from a different register. Sign-off's top session takes
   the mean clock arrival over the top's own registers, since the partitions are macros there;
   flat, the partitions' 31,000 registers join the mean, and the reference register moved 5.8 ps
   earlier at FF.

The fixes
---------

- ``flow/top/abstract.tcl`` writes each input's setup and hold arcs again from the session's own
  paths, with the derates: setup as the late data delay less the early capture latency plus the
  setup time, hold as the late capture latency plus the hold time less the early data delay, for
  rising and falling data and each capturing clock, clock gate enables included. Each arc is a
  table over the input transition (5, 20, 40 and 80 ps), and each input pin carries the largest
  as its ``max_transition``, so the top's repair and sign-off's electrical check hold the pins to
  the range in which the tables were found. The view's clock port gets 20 ps of transition.
  ``flow/top/check_view.tcl`` reads each rewritten view back; it fails on a truncated Liberty
  file (seen once).
- ``scripts/flat_timing.tcl`` narrows the mean of the sign-off helper that the constraints source
  to the top's own registers, as sign-off's top session has it.

Before and after
----------------

The rewritten views were written from the partition of run partition_route_3 (tables at 5, 20
and 40 ps in this trial) and timed on the same top layout. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Top, old view
     - Flat, old reference
     - Top, new view
     - Flat, top's reference
   * - hold at FF, ``u_partition4/tc_wr_data[112]``
     - +9.9
     - -10.1
     - -2.8
     - -4.3
   * - setup at SS, ``u_partition6/tc_wr_data[255]``
     - +6.0
     - -6.6
     - -12.6
     - -13.2
   * - setup at SS, ``u_partition3/sb_owned[0]`` (clock gate enable)
     - +55.1
     - -57.6
     - -51.8
     - -57.7
   * - setup at SS, ``u_partition3/scan_in``
     - +38.3
     - -47.5
     - -47.4
     - -54.1
   * - setup at SS, ``u_partition2/scan_in``
     - +26.2
     - -7.9
     - -13.1
     - -14.5

Within the tables' range the top and flat timing now agree within 1.5 ps. The ``sb_owned`` and
``scan_in`` pins lie far outside it (128 to 240 ps against 40 in this trial), where the view
extrapolates, and there they agree within 7 ps. With the pins' new limit, 89 partition pins of
this layout break ``max_transition`` at FF and 1,151 at SS (1,024 of them the collector write
data, at a median of 64 ps and 77 ps at the 90th percentile, up to 328 ps on ``sb_owned[0]``);
the limit was therefore raised to 80 ps, with a fourth table point there, and the top's repair
buffers the rest.

What stays open
---------------

The tensor write inputs of the partitions miss setup at SS by about 13 ps in both views of this
layout. The top has nothing to repair there (a port, one strip buffer, the partition pin). The
partition's registers come about 13 ps before the top's mean at SS and about 16 ps after it at
FF, since the partition's own tree scales less from FF to SS (1.40) than the top's (1.63), and
the 5% derates on about 600 ps of clock latency at the top take about 30 ps more than the
partition's session allows for. This is recorded in ``signoff/pending`` and is for the partition's
tensor input budget.
