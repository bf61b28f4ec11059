# power grid
# M5 straps every 2.7 um leave no M2 rail more than 1.35 um from a strap, which keeps the
# partition's drop inside its 0.4% share; at 5.4 um an estimate read half as much again
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
