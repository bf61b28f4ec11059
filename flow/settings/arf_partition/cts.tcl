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
