# placement
set density_margin 0.06
set max_fanout 24
