source flow/common.tcl
load_kit
read_db $out/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard-cell grid
# M1 and M2 rails join M5 and M6 straps as in a partition. M7 runs over the whole macro and joins
# those straps and the partitions' M6 pins, and M8 and M9 bring the supply down from the bumps.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -starts_with POWER
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -starts_with POWER
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -starts_with POWER
add_pdn_stripe -grid core -layer M8 {*}$strap_m8 -starts_with POWER
add_pdn_stripe -grid core -layer M9 {*}$strap_m9 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions
# the grid keeps out of the halo that the floorplan left around each partition, half a channel wide
set block [ord::get_db_block]
set west_box [[$block findInst [lindex $north_row 0]] getBBox]
set east_box [[$block findInst [lindex $north_row 1]] getBBox]
set halo_x [expr {([$east_box xMin] - [$west_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
define_pdn_grid -name partitions -voltage_domains Core -macro -cells $partition \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

check_supplies
write_checkpoint 3_pdn
