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
