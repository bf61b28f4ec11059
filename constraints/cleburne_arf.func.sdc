create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# test_mode is low in functional use, so both clock muxes pass clk and pclk and scan_clk reaches no register
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so shift paths and the gates' test enables are not timed as functional paths
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# tensor cores
set tensor_inputs [get_ports {tc?_rd_sel* tc?_wr_sel* tc?_wr_data* tc?_acq_valid tc?_acq_tile* tc?_rel_valid tc?_rel_tile*}]
set tensor_outputs [get_ports {tc?_rd_data* tc?_acq_grant}]
set_input_delay {*}$core -max 613 $tensor_inputs
set_input_delay {*}$core -min 0 $tensor_inputs
set_output_delay {*}$core -max 613 $tensor_outputs
set_output_delay {*}$core -min 0 $tensor_outputs

# vector register file
set vrf_inputs [get_ports {vrf_cmd_valid vrf_cmd_op vrf_cmd_tile* vrf_cmd_vreg* vrf_rd_ready vrf_wr_valid vrf_wr_data*}]
set vrf_outputs [get_ports {vrf_cmd_ready vrf_rd_valid vrf_rd_data* vrf_rd_vreg* vrf_wr_ready}]
set_input_delay {*}$core -max 425 $vrf_inputs
set_input_delay {*}$core -min 0 $vrf_inputs
set_output_delay {*}$core -max 425 $vrf_outputs
set_output_delay {*}$core -min 0 $vrf_outputs

# apb
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports
set_input_delay {*}$core -max 472 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 472 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
# rst_n and presetn may change at any time and enter only the two-flop reset synchronizers, so their input delay is zero
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# the reset synchronizers resolve any arrival time, so only the wire to their first stage is bounded, by one core period
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# hold is not checked on an asynchronous input, as for the bound above
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# the core and APB sides exchange only a snapshot and a clear mask, each held stable by a request and
# acknowledge handshake through two-flop synchronizers until the other side sees the synchronized
# request or acknowledge. Each crossing is bounded by one core period, so the data settles before that
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold is not checked between the asynchronous clocks, as for the bounds above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
