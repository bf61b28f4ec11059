# eco
# the routed top is repaired once more on its extracted parasitics
set eco_setup_margin 5
set eco_hold_margin 3
