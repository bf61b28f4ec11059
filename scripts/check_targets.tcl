#!/usr/bin/env tclsh
package require json
cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/netlist_graph.tcl

# the stage of the netlists and of the partition's utilization, and that of the power figures
set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "signoff"}]
set power_stage [expr {[info exists env(POWER_STAGE)] ? $env(POWER_STAGE) : $stage}]
set partitions 8
set rows {}
set failures 0

# one line of the table, with the value unmeasured when it is empty
proc judge {target limit value unit holds source} {
  if {$value eq ""} {
    set verdict FAIL
    set shown "not found"
    incr ::failures
  } else {
    set verdict [expr {$holds ? "PASS" : "FAIL"}]
    set shown "$value$unit"
    if {!$holds} {
      incr ::failures
    }
  }
  lappend ::rows [list $target $limit $shown $verdict $source]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc report_figure {path pattern} {
  if {![file exists $path]} {
    return ""
  }
  if {![regexp -line $pattern [read_file $path] -> value]} {
    return ""
  }
  return $value
}

set signoff [expr {[info exists env(SIGNOFF_FOLDER)] ? $env(SIGNOFF_FOLDER) : "build/signoff"}]

proc signoff_report {level} {
  set path $::signoff/$level/report.json
  if {![file exists $path]} {
    return {}
  }
  return [json::json2dict [read_file $path]]
}

proc stage_netlist {level} {
  if {$::stage eq "signoff"} {
    return $::signoff/$level/layout/final.v
  }
  if {[file exists build/$level/$::stage.v]} {
    return build/$level/$::stage.v
  }
  return build/checks/netlists/$level.$::stage.v
}

# partition utilization
# the core is sized so that the routed cells fill 52% of it, and the target holds within half a
# point either way: less wastes outline, more crowds the array's wiring
if {$stage eq "signoff"} {
  set source $signoff/arf_partition/report.json
  set report [signoff_report arf_partition]
  set value [expr {[dict exists $report figures utilisation_pct] ? [dict get $report figures utilisation_pct] : ""}]
} else {
  set source build/arf_partition/reports/place_summary.txt
  set value [report_figure $source {^utilization\s+([0-9.]+)$}]
  if {$value ne ""} {
    set value [expr {100.0 * $value}]
  }
}
if {$value ne ""} {
  set value [format %.1f $value]
}
judge "partition utilization" "52% +- 0.5" $value % [expr {$value ne "" && abs($value - 52.0) <= 0.5}] $source

# channels and spine
set source [expr {[info exists env(FLOORPLAN_REPORT)] ? $env(FLOORPLAN_REPORT) : "build/cleburne_arf/reports/floorplan.txt"}]
set channel [report_figure $source {^channel_um\s+([0-9.]+)}]
judge "channel between partitions" "at most 12 um" $channel " um" [expr {$channel ne "" && $channel <= 12.0}] $source
set spine [report_figure $source {^spine_um\s+([0-9.]+)}]
set spine_min [report_figure $source {^spine_min_um\s+([0-9.]+)}]
judge "spine height" "at least ${spine_min} um" $spine " um" \
  [expr {$spine ne "" && $spine_min ne "" && $spine >= $spine_min}] $source

# netlists
if {[info exists env(NETLISTS)]} {
  set netlists $env(NETLISTS)
} else {
  set netlists [list [stage_netlist cleburne_arf] [stage_netlist arf_partition]]
}
set missing {}
foreach file $netlists {
  if {![file exists $file]} {
    lappend missing $file
  }
}
set have_netlists [expr {![llength $missing]}]
set missing [join $missing " and "]
if {$have_netlists} {
  foreach file $netlists {
    read_netlist $file
  }
  connect_netlist
}

# slvt share, each partition counted in all its instances
set source "[join $netlists { and }] ($stage)"
if {$have_netlists} {
  set counts {}
  foreach module {cleburne_arf arf_partition} {
    set cells 0
    set slvt 0
    foreach {instance cell} $module_cells($module) {
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
        incr cells
        if {$flavour eq "SL"} {
          incr slvt
        }
      }
    }
    dict set counts $module [list $cells $slvt]
  }
  lassign [dict get $counts cleburne_arf] top_cells top_slvt
  lassign [dict get $counts arf_partition] partition_cells partition_slvt
  set cells [expr {$top_cells + $partitions * $partition_cells}]
  set slvt [expr {$top_slvt + $partitions * $partition_slvt}]
  set share [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]
  puts [format "slvt cells: top %d of %d, partition %d of %d, macro %d of %d" $top_slvt $top_cells $partition_slvt \
    $partition_cells $slvt $cells]
  judge "SLVT cells" "at most 35%" $share % [expr {$cells > 0 && $share <= 35.0}] $source
} else {
  judge "SLVT cells" "at most 35%" "" "" 0 "missing $missing"
}

# gated flops
# a flop is gated when its clock pin reaches the GCLK of an ICG through buffers and inverters alone;
# a trace that ends at the partition's clk port continues at the pin of each instance
proc clock_source {module net} {
  set key $module,$net
  if {[info exists ::clock_memo($key)]} {
    return $::clock_memo($key)
  }
  set result ""
  set steps 0
  while {$result eq ""} {
    if {[is_input_port $module $net]} {
      set result [list port $net]
    } elseif {![info exists ::drivers($module,$net)] || [incr steps] > 10000} {
      set result [list none $net]
    } else {
      lassign $::drivers($module,$net) instance pin
      if {$instance eq ""} {
        set net $pin
        continue
      }
      set cell [cell_of $module $instance]
      if {[string match ICG* $cell] && $pin eq "GCLK"} {
        set result [list gate $instance]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set net [pin_net $module $instance A]
      } else {
        set result [list cell $cell]
      }
    }
  }
  set ::clock_memo($key) $result
  return $result
}

if {$have_netlists} {
  set totals {}
  foreach module {cleburne_arf arf_partition} {
    set flops 0
    set gated 0
    set at_port 0
    foreach {instance cell} $module_cells($module) {
      if {![regexp {^(DFF|SDF)} $cell]} {
        continue
      }
      incr flops
      lassign [clock_source $module [pin_net $module $instance CLK]] kind
      if {$kind eq "gate"} {
        incr gated
      } elseif {$kind eq "port"} {
        incr at_port
      }
    }
    dict set totals $module [list $flops $gated $at_port]
  }
  lassign [dict get $totals cleburne_arf] top_flops top_gated
  lassign [dict get $totals arf_partition] partition_flops partition_gated partition_at_port
  set flops [expr {$top_flops + $partitions * $partition_flops}]
  set gated [expr {$top_gated + $partitions * $partition_gated}]
  set instances 0
  foreach {instance cell} $module_cells(cleburne_arf) {
    if {$cell ne "arf_partition"} {
      continue
    }
    incr instances
    lassign [clock_source cleburne_arf [pin_net cleburne_arf $instance clk]] kind
    if {$kind eq "gate"} {
      incr gated $partition_at_port
    }
  }
  set share [format %.1f [expr {100.0 * $gated / max(1, $flops)}]]
  puts [format "gated flops: top %d of %d, partition %d of %d, macro %d of %d" $top_gated $top_flops $partition_gated \
    $partition_flops $gated $flops]
  if {$instances != $partitions} {
    set share ""
    set source "$instances partition instances in [lindex $netlists 0], not $partitions"
  }
  judge "flops behind clock gates" "at least 95%" $share % [expr {$share ne "" && $share >= 95.0}] $source
} else {
  judge "flops behind clock gates" "at least 95%" "" "" 0 "missing $missing"
}

# power
set source [expr {[info exists env(POWER_SUMMARY)] ? $env(POWER_SUMMARY) : "build/checks/power/$power_stage/power.txt"}]
set full [report_figure $source {^full_mw\s+([0-9.eE+-]+)$}]
foreach {window limit} {idle 15.0 quarter 38.0} {
  set value [report_figure $source "^${window}_mw\\s+(\[0-9.eE+-\]+)\$"]
  if {$value ne "" && $full ne "" && $full > 0} {
    set ratio [format %.1f [expr {100.0 * $value / $full}]]
  } else {
    set ratio ""
  }
  judge "$window power over full load" "at most $limit%" $ratio % [expr {$ratio ne "" && $ratio <= $limit}] $source
}

# static ir drop at 1.25 times full load, the top's share and the partition's added on each rail
set drops {}
set source "$signoff/cleburne_arf/report.json and $signoff/arf_partition/report.json"
foreach level {cleburne_arf arf_partition} {
  set report [signoff_report $level]
  if {![dict exists $report checks ir items]} {
    continue
  }
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> net] && [regexp {^([0-9.eE+-]+) %} [dict get $item text] -> pct]} {
      dict set drops $net $level $pct
    }
  }
}
foreach net {VDD VSS} {
  if {[dict exists $drops $net cleburne_arf] && [dict exists $drops $net arf_partition]} {
    set top [dict get $drops $net cleburne_arf]
    set partition [dict get $drops $net arf_partition]
    set value [format %.2f [expr {1.25 * ($top + $partition)}]]
    set detail "1.25 x ($top% top + $partition% partition) from $source"
  } else {
    set value ""
    set detail "no ir drop/$net item in $source"
  }
  judge "static IR drop on $net" "at most 3%" $value % [expr {$value ne "" && $value <= 3.0}] $detail
}

# collector round trip, the drain latency less the six cycles outside the round trip
set source [expr {[info exists env(WORKLOAD_LOG)] ? $env(WORKLOAD_LOG) : "build/checks/power/$power_stage/workload.log"}]
set latency [report_figure $source {^FIGURE drain_latency_cycles\s+([0-9]+)}]
set trip [expr {$latency eq "" ? "" : $latency - 6}]
judge "collector round trip" "at most 6 cycles" $trip " cycles" [expr {$trip ne "" && $trip <= 6}] $source

# table
puts [format "%-30s %-28s %-12s %-7s %s" target limit measured verdict source]
foreach row $rows {
  puts [format "%-30s %-28s %-12s %-7s %s" {*}$row]
}
puts "check_targets read stage $stage for the netlists and utilization and $power_stage for power"
puts "check_targets did not judge what sign-off measures: timing, routing layers, throughput and each level's own IR share"
if {$failures} {
  puts "check_targets FAIL: $failures of [llength $rows] targets missed or not found"
  exit 1
}
puts "check_targets PASS"
