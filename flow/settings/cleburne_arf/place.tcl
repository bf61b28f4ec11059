# placement
# the top logic is kept together near its pins rather than spread over the spine's free rows
set place_density 0.55
set clock_ports {clk pclk scan_clk}
set case_ports {test_mode scan_en}
set max_fanout 24
