# shared by the hold ECO's sessions (hold_table.tcl, hold_choose.tcl, hold_insert.tcl)

# The ECO runs in passes (hold_eco_passes in the stage's settings), each of the three sessions once
# a pass; HOLD_PASS names the pass. A pass reads the database that the one before it wrote and
# measures again, on its own extraction, so that its choices start from the cells already in.
if {![info exists ::env(HOLD_PASS)] || ![string is integer -strict $::env(HOLD_PASS)] \
    || $::env(HOLD_PASS) < 1 || $::env(HOLD_PASS) > $hold_eco_passes} {
  error "HOLD_PASS must name a pass from 1 to $hold_eco_passes"
}
set hold_pass $::env(HOLD_PASS)

# The sessions that time the design load one corner each (HOLD_CORNER), as sign-off does. With
# several corners loaded, the port budgets take one reference register for all of them, the one
# nearest the mean arrival at every corner, where sign-off takes the register nearest the mean at
# its own corner: run top_route_10's choice sessions, with SS, TT and FF loaded, read that register
# 2.6 ps earlier at SS than sign-off did, and the chosen cells missed setup there by 4.6 ps.
proc hold_session_corner {} {
  if {![info exists ::env(HOLD_CORNER)] || $::env(HOLD_CORNER) ni $::hold_eco_corners} {
    error "HOLD_CORNER must name one of the corners $::hold_eco_corners"
  }
  return $::env(HOLD_CORNER)
}

# a session that times one corner: the corner's libraries, the pass's database and its extraction.
# Returns the corner.
proc open_corner_session {} {
  set corner [hold_session_corner]
  uplevel #0 [list set repair_corners [list $corner]]
  uplevel #0 {source flow/top/corners.tcl}
  read_db [hold_input_db]
  set_layers
  read_spef -corner $corner [hold_file $::out spef spef]
  return $corner
}

# the database that this pass starts from, and the checkpoint that it writes: the last pass writes
# the stage's own
proc hold_input_db {} {
  if {$::hold_pass == 1} {
    return $::out/5_4_eco.odb
  }
  return $::out/5_5_hold_pass[expr {$::hold_pass - 1}].odb
}
proc hold_checkpoint {} {
  if {$::hold_pass == $::hold_eco_passes} {
    return 5_5_hold
  }
  return 5_5_hold_pass$::hold_pass
}

# a file of this pass: FOLDER/hold_eco_NAME_pPASS.EXTENSION
proc hold_file {folder name {extension txt}} {
  return $folder/hold_eco_${name}_p$::hold_pass.$extension
}

# a table that each corner's session writes, one line a record, its fields split by tabs
proc write_records {file records} {
  set handle [open $file w]
  foreach record $records {
    puts $handle [join $record \t]
  }
  close $handle
}
proc read_records {file} {
  set records {}
  foreach line [read_lines $file] {
    lappend records [split $line \t]
  }
  return $records
}

# the endpoints whose cells the pass chooses: {name {hold shift setup}}, the worst functional and
# shift-mode hold slack and the worst setup slack over the corners' tables ('' where no corner lists
# the endpoint). The functional sessions must reach the hold margin, and more where shift mode reads
# less (hold_combine.tcl): with functional hold H, shift hold S and margin m, the target is
# m + max(0, H - S), which H reaches exactly when min(H, S) >= m. An endpoint is left alone where
# both hold slacks reach the margin and setup reaches its margin and the view's allowance.
proc hold_endpoints {} {
  set found {}
  foreach corner $::hold_eco_corners {
    foreach mode {func shift setup} {
      set file [hold_file $::out/reports ${mode}_$corner]
      foreach record [read_records $file] {
        lassign $record name slack
        if {[llength $record] != 2 || ![string is double -strict $slack]} {
          error "$file: cannot read '[join $record \t]'"
        }
        dict set found $name $mode [expr {[dict exists $found $name $mode] ? min($slack, [dict get $found $name $mode]) : $slack}]
      }
    }
  }
  set endpoints {}
  foreach name [lsort [dict keys $found]] {
    set slacks {}
    foreach mode {func shift setup} {
      lappend slacks [expr {[dict exists $found $name $mode] ? [dict get $found $name $mode] : ""}]
    }
    lassign $slacks hold shift setup
    set least 1e9
    foreach slack [list $hold $shift] {
      if {$slack ne ""} {
        set least [expr {min($least, $slack)}]
      }
    }
    if {$least < $::hold_eco_hold_margin || $setup ne ""} {
      dict set endpoints $name $slacks
    }
  }
  return $endpoints
}

# a delay cell's removal: the endpoint goes back on the net that it came from
proc remove_delay_cell {inst pin_iterm} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $pin_iterm disconnect
  $pin_iterm connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# a delay cell of the first master in the list before the endpoint pin, at the pin, as the sessions
# try it and as the routed database takes it
# (a slew repeater takes the prefix slew_repeater, so that a later pass does not take it for a delay
# cell whose master it may choose again)
proc insert_delay_cell {pin cell x y {prefix hold_eco}} {
  set iterm [sta::sta_to_db_pin $pin]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location [list $x $y] \
    -buffer_name $prefix -net_name ${prefix}_net
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]] \
      || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $cell]} {
    error "[get_full_name $pin] is not driven by the inserted $cell"
  }
  return [$driver getInst]
}

# the location of an endpoint pin in microns
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the buffer that scan_clk's port drives
proc scan_clock_input_buffer {} {
  set bterm [[ord::get_db_block] findBTerm scan_clk]
  if {$bterm eq "NULL"} {
    error "no port scan_clk"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "scan_clk drives [llength $loads] pins, not one input buffer"
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "scan_clk drives [$inst getName] ([[$inst getMaster] getName]), not a buffer"
  }
  return $inst
}

# the non-empty lines of a list that an earlier session wrote
proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}
