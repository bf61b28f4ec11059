source flow/common.tcl
load_kit
read_db $out/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# grid
# M5 straps run north to south with the bit columns, and the M6 straps across them are the
# block's supply pins, which the top reaches from M7
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -starts_with POWER
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# supply checks
check_supplies

write_checkpoint 3_pdn
