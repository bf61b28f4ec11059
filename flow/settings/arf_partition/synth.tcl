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
