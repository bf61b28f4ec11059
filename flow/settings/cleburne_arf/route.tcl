# routing
# the first detailed route left M2 to M4 with 8,684 violations after its first pass and M7 almost
# empty, so global routing reserves more of the lower layers
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.1}
set route_iterations 12
