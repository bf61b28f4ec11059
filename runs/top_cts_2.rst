top_cts_2: the top's tree against the routed partition's insertion delay
=======================================================================

The tree stage was run again in a scratch build on the placed top of top_place_1,
with timing views written by ``flow/top/abstract.tcl`` from a scratch routed partition
(propagated clock, its extracted SPEF). That partition's tree gives an insertion delay
of 270 ps at SS and 171 ps at FF, where the placed views gave zero. The LEF stayed the
placed one, so the partition pins are where top_place_1 put them.

The tree builder reads the insertion delay from the views and balances the partition
pins against it by delaying the top's registers instead (147 delay buffers), so the
registers' mean arrival rises from 475 to 610 ps at SS. Every partition pin plus its
insertion delay then lies within 9 ps of that mean, and the trim has nothing to do::

   u_partition1 offset_ps -7.4 to -7.4, 0 delay buffers removed, 0 added
   u_partition2 offset_ps -8.9 to -8.9, 0 delay buffers removed, 0 added

The clock gates sit near the root and now see their clock about 200 ps before the
registers, so every enable path loses that much. With the wrapper's ICGx1 the
transposer's input gate missed by 133 ps. Each gate is now swapped for the kit's ICGx4
before the tree, as in the partition, and the tree builder then moves the gate's own
clock later by the delay that the larger cell saves::

   u_transposer.u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)   -133.14 (VIOLATED)
   u_transposer.u_output_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)  -38.56 (VIOLATED)

The output gate's miss comes from two HB4 delay cells that hold repair put on
``vrf_rd_ready`` ahead of the branch to the gate. They give its hold path to
``vrf_rd_valid`` 37 ps more than it needs. One more pass of setup repair after the
delay cells, tried on that database, took the enable to +55.6 ps and left hold at
-3.6 ps, which plain buffers then close. Both stages now end with that pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed views (top_cts_1)
     - routed partition views
   * - mean arrival, skew at SS
     - 475.2 ps, 72.6 ps
     - 609.6 ps, 64.9 ps
   * - mean arrival, skew at FF
     - 290.1 ps, 46.2 ps
     - 376.4 ps, 43.5 ps
   * - worst port register from the mean, SS (limit 47.2 ps)
     - 40.3 ps
     - 39.6 ps
   * - worst partition pin from the mean
     - -16.4 ps
     - -8.9 ps
   * - hold cells
     - 8,079
     - 2,438
   * - hold WNS at FF
     - -18.8 ps
     - +0.1 ps
   * - WNS at SS
     - -123.8 ps
     - -253.9 ps

Hold now closes, because the routed views carry the partition's own input paths. The
setup miss is still ``scan_in[4]`` into ``clear_mask[3]/SI`` (top_cts_1), which grows
with the mean arrival, and the partitions' ``scan_in`` pins (-80 ps), which the
partition's new pin positions are meant to cure once the top is placed against its
new LEF. Routing, extraction and sign-off were not run on this database.
