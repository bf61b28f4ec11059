# shared by the hold ECO's sessions (hold_table.tcl, hold_choose.tcl, hold_insert.tcl)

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

# a table of lines 'endpoint value ...', read into a dictionary of lists. Endpoint names carry
# backslashes, so each line is split at its spaces from the end.
proc read_hold_table {file columns} {
  set table {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] < $columns + 1} {
      error "$file: cannot read '$line'"
    }
    set name [join [lrange $fields 0 end-$columns] " "]
    set values [lrange $fields end-[expr {$columns - 1}] end]
    foreach value $values {
      if {![string is double -strict $value]} {
        error "$file: cannot read '$line'"
      }
    }
    dict set table $name $values
  }
  close $handle
  return $table
}

# the non-empty lines of a list that an earlier session wrote
proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}
