# synthesis
# the partitions are hardened apart and stay black boxes here
set rtl_fallback [concat rtl/arf_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/arf_pkg.sv]]
set blackboxes {arf_partition}
set flatten 1
set abc_delay 943

# scan
# chains 0 to 3 pass only through the partitions, chain 4 is the top logic
set scan_enable scan_en
set scan_input {scan_in[4]}
set scan_output {scan_out[4]}
set scan_exclude {}
set scan_first_stages {*.stage1*}
