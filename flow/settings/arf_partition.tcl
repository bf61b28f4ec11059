set top arf_partition
set sdc_func constraints/arf_partition.func.sdc
set sdc_shift constraints/arf_partition.shift.sdc

# synthesis
set rtl_fallback {rtl/arf_pkg.sv rtl/arf_clock_gate.sv rtl/arf_partition.sv}
set blackboxes {}
set flatten 1
set abc_delay 943

# scan
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set scan_exclude {}
set scan_first_stages {}

# floorplan
# the core is sized for the routed cell area: scan netlist area times growth over utilization
set utilization 0.52
set growth 1.2
set aspect 1.0
set core_margin 1.08
set pin_layer M5
set pin_width 0.024
set pin_depth 0.192
set pin_order constraints/arf_partition.pins
set min_layer M1
set max_layer M6
set signal_layers M2-M6

# power grid
# M5 straps every 2.7 um leave no M2 rail more than 1.35 um from a strap, which keeps the
# partition's drop inside its 0.4% share; at 5.4 um an estimate read half as much again
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# placement
set density_margin 0.06
set max_fanout 24

# clock tree and repair
# the SDC already holds the 8 ps hold uncertainty; the hold margin covers the 4 to 6 ps by which
# hold inside the block reads worse in flat timing at the top
set setup_margin 20
set hold_margin 5
set hold_buffer_percent 30
# a delay chain of the tree loses its last buffer while its registers lie this far after the mean
set delay_trim 8
# slew and capacitance margins of electrical repair, in percent of the limits
set slew_margin 10
set cap_margin 10

# routing
# the clock keeps to the layers on which its tree was estimated, away from the array's data wiring
set clock_layers M4-M6

# the array's read trees crowd M2 and M3, which the first routes left at 54% and 59% of their
# tracks with M6 nearly empty, so global routing reserves more of the lower layers
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.1}
# detailed routing starts only from a global route whose slack lies above these
set grt_setup_floor -10
set grt_hold_floor -5
set route_iterations 40
