create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# test_mode is high for the whole test, so both clock muxes pass scan_clk to every flop
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift, so every flop takes its scan input and every gate is open
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets released and the APB bus idle for the whole shift (specification,
# Clocks and modes): rst_n and presetn stay high, so the reset synchronizers' first stages
# take a constant, and psel and penable stay low, so no APB transfer starts and the APB inputs'
# paths end at registers whose loads are held off
set_case_analysis 1 [get_ports {rst_n presetn}]
set_case_analysis 0 [get_ports {psel penable}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 5000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
