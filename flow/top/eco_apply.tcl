source flow/common.tcl
load_kit
read_db $out/5_3_route.odb
set block [ord::get_db_block]

# threshold voltage swaps
# the global router's callback on a swap needs its incremental mode, which is never ended, so no
# guide or wire changes
global_route -start_incremental
set handle [open $out/eco_swaps.txt]
set count 0
set kept 0
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  # instance names carry backslashes, so the line is split at its last space, not read as a list
  set split [string last " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  set master [string range $line [expr {$split + 1}] end]
  set inst [$block findInst $name]
  set replacement [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $replacement eq "NULL"} {
    error "eco swap $line: no such cell or master"
  }
  # a few cells are wider in one threshold voltage than in another, and those keep their master
  if {[$replacement getWidth] != [[$inst getMaster] getWidth]} {
    incr kept
    continue
  }
  $inst swapMaster $replacement
  incr count
}
close $handle
puts "eco: $count swaps made on the routed database, $kept left out for a different width"
write_checkpoint 5_4_eco
