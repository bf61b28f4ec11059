create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_en is low in functional use, so shift paths and the gates' test enables are not timed as functional paths
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# tensor core
# the macro gives the tensor core 613 ps at each tc port, and the top's port buffer
# and its wire to this pin take 40 ps more (BUFx4 at SS into 6 fF), so 653 ps lie outside
set tensor_inputs [get_ports {tc_rd_sel* tc_wr_sel* tc_wr_data* tc_acq_valid tc_acq_tile* tc_rel_valid tc_rel_tile*}]
set tensor_outputs [get_ports {tc_rd_data* tc_acq_grant}]
set_input_delay {*}$core -max 653 $tensor_inputs
set_input_delay {*}$core -min 0 $tensor_inputs
set_output_delay {*}$core -max 653 $tensor_outputs
set_output_delay {*}$core -min 0 $tensor_outputs

# collector spine
# each col port meets a spine register in this partition's column. The top's share is a
# clock-to-output (47 ps), a repeater with up to 60 um of wire (about 50 ps) and 30 ps of
# skew between the two trees, and 236 ps (a quarter period) covers it with margin
set collector_inputs [get_ports {col_rd_valid col_rd_addr* col_wr_valid col_wr_addr* col_wr_data*}]
set collector_outputs [get_ports {col_rd_data*}]
set_input_delay {*}$core -max 236 $collector_inputs
set_input_delay {*}$core -min 0 $collector_inputs
set_output_delay {*}$core -max 236 $collector_outputs
set_output_delay {*}$core -min 0 $collector_outputs

# scoreboard sideband
# the sb inputs come from scoreboard registers in the spine, like the col inputs. The sb
# outputs leave registers here and feed the scoreboard's decision in the same cycle, so
# the top keeps 60% of the period for the wire and that logic
set scoreboard_inputs [get_ports {sb_acq_grant sb_owned* sb_busy}]
set scoreboard_outputs [get_ports {sb_acq_valid sb_acq_tile* sb_rel_valid sb_rel_tile* sb_error}]
set_input_delay {*}$core -max 236 $scoreboard_inputs
set_input_delay {*}$core -min 0 $scoreboard_inputs
set_output_delay {*}$core -max 566 $scoreboard_outputs
set_output_delay {*}$core -min 0 $scoreboard_outputs

# reset
# rst_n leaves the top's reset synchronizer at the west end and crosses the macro
# through repeaters to all eight partitions, so it gets half the period outside
set_input_delay {*}$core -max 472 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan ports
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max 472 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 472 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
