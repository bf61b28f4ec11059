partition_port_buffer_1: a clock port buffer in the partition, tried in a scratch build
=======================================================================================

Flat timing reads each tensor input of a partition about 4 ps worse than the top's
sign-off, since the partition's view gives its clock pin the port net's whole capacitance
as one lumped load (run top_route_9). In run partition_route_5 the ``clk`` port drives a
delay buffer beside the port and the tree's root buffer (``clkbuf_0_clk``) 52 um into the
block, and its extracted net reads 8.71 fF, nearly all wire.

This run is a scratch build of the partition from commit bbe6f01 with one uncommitted edit to
``flow/cts.tcl``: after the tree and the trim of its delay chains, every load of the clock port
moves behind one BUFx16f in LVT placed 2 um inside the port. It ran in a separate checkout and
build folder, with the thread count at 4 (the committed flow uses 8), so it does not repeat
run partition_route_5's figures exactly. The edit::

   @@ -31,6 +31,22 @@ foreach inst [[ord::get_db_block] getInsts] {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
    set_propagated_clock [all_clocks]
    trim_delay_chains clk $delay_trim
   +
   +# clock port buffer
   +# the port drives one buffer beside it, so that the parent's driver sees that buffer's input and a
   +# short wire as the port's load, rather than the wire to the root buffer in the middle of the block
   +set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
   +set clock_loads {}
   +foreach iterm [$clock_net getITerms] {
   +  if {[$iterm isInputSignal]} {
   +    lappend clock_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
   +  }
   +}
   +set port_box [[[ord::get_db_block] findBTerm clk] getBBox]
   +set dbu [[ord::get_db_block] getDbUnitsPerMicron]
   +set port_buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$clock_root_buffer] 0] -load_pins $clock_loads \
   +  -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 2.0}]] \
   +  -buffer_name clock_port_buffer -net_name clock_port_net]
    detailed_placement
    
    # scan order by clock leaf

Results (``make LEVEL=arf_partition finish``, then ``signoff run signoff/arf_partition.toml``
with a folder of its own):

- The port net ``clk`` now reads 0.26 fF in the extracted SPEF (8.71 fF in run
  partition_route_5); the view's pin capacitance would then be the buffer's input pin.
- Tree stage: WNS +7.4 ps, hold +5.6 ps, register mean arrival 289.5 ps at SS and 178.8 ps at
  FF, 659 clock buffers (run partition_route_5's tree stage: +7.3 ps, +5.6 ps, 659).
- Final: WNS +8.0 ps, hold +4.7 ps at FF, port skew 14.8 ps, 17,924 cells (utilization 0.519 at the route stage)
  (run partition_route_5: +7.4 ps, +4.3 ps, 14.2 ps, 17,899 cells).
- Sign-off::

     SIGNOFF PASS arf_partition: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
     setup_slack_ns=0.008192 hold_slack_ns=0.004711 power_mw=7.7165

Not done: the partition's views were not written from this build, and no top was built on
it, so the flat-against-sign-off difference with the port buffer has not been measured. The
edit is not committed, since the top in this checkout (run top_route_11) was built on run
partition_route_5's views; taking it changes the partition and so every top stage.
