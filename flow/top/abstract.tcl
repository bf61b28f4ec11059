source flow/common.tcl
set view $::env(VIEW)
set stage $::env(ABSTRACT_SOURCE)
set clocking $::env(ABSTRACT_CLOCK)
set views $out/views
file mkdir $views

foreach lef [kit_lefs] {
  read_lef $lef
}

# abstract
if {$view eq "lef"} {
  read_db $out/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

foreach lib [kit_libs $view] {
  read_liberty $lib
}
if {[info exists partition]} {
  read_liberty $partition_views/${partition}_$view.lib
}
read_db $out/$stage.odb

# view constraints
# write_timing_model counts the input driver into every setup and hold arc, and the top has
# its own drivers there, so the functional SDC is read without set_driving_cell
set handle [open $sdc_func]
set lines [split [read $handle] \n]
close $handle
set view_sdc $views/$top.view.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
# in place of drivers, the transitions that the parent delivers: the clock's at every clock port,
# and the data inputs' limit, which the view sets on each pin
puts $handle "\n# transitions at the ports, in place of driving cells (flow/top/abstract.tcl)"
puts $handle "set_input_transition $view_clock_transition \[get_ports {$view_clock_ports}\]"
puts $handle "set_input_transition [lindex $view_input_transitions end] \[all_inputs -no_clocks\]"
close $handle
read_constraints $view_sdc

# parasitics
# a routed stage comes with its extracted SPEF, earlier stages are estimated from placement
set_layers
set spef $out/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# timing view
# once the partition has its clock tree the view carries its insertion delay, so that the top's
# tree can be balanced against it
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocking ne "ideal"} {
  error "ABSTRACT_CLOCK is $clocking, not ideal or propagated"
}
set lib $views/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $lib

# before the tree is built, write_timing_model still reports the unbuffered clock net as insertion
# delay (about 1.7 ns at 4_place), and under an ideal clock the top subtracts it from every output
# arc. The ideal view therefore takes zero insertion, as its arcs do.
if {$clocking eq "ideal"} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  if {[regsub -all $pattern $text {\10.00000\20.00000} text] != 2} {
    error "$lib: expected one min and one max clock tree path"
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
}

# derated input constraints
# write_timing_model leaves the derates out of the setup and hold arcs, and gives each a single
# value for one input transition. With the 5% derates on the partition's 170 ps of clock latency,
# the FF view's hold arc of tc_wr_data[112] read 118.8 ps where this session's own path gives
# 130.1 ps; flat timing of run top_route_4 missed hold there by 10.1 ps where the top's sign-off
# read +10.0 ps. And a partition input that meets a hold delay cell first slows with the transition
# that the top delivers: sb_owned[0]'s delay cell took 295 ps at SS behind 128 ps of transition,
# against about 115 ps in the partition's own session, and flat timing missed that clock gate's
# enable by 57.6 ps, which the scalar arc could not show. The capture clock's latency in turn
# follows the transition at the clock pin: the top delivered 29 to 105 ps at SS to the partitions'
# clock pins in run top_route_7, where the view had been written at 20 ps alone, and flat timing of
# run top_route_8 read the tensor inputs of partition 4 (the slowest clock pin) 2.2 ps better than
# the view and those of partition 6 (the fastest) 2.9 ps worse. Each input's setup and hold arcs
# are therefore written again from this session's paths, as tables over the clock pin's transition
# (view_clock_transitions) and the input transition, for rising and falling data and each
# capturing clock, clock gate enables included:
#   setup = data delay from the pin (late) - capture clock latency (early) + setup time
#   hold  = capture clock latency (late) + hold time - data delay from the pin (early)
# Both leave out the uncertainty, which the parent adds, as write_timing_model does. Each input
# pin with arcs carries the largest transition of the table as its max_transition.
if {$clocking eq "propagated"} {
  proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
  }
  set arcs {}
  set gated {}
  set bounded {}
  foreach clock_transition $view_clock_transitions {
    set_input_transition $clock_transition [get_ports $view_clock_ports]
    foreach transition $view_input_transitions {
      set_input_transition $transition [all_inputs -no_clocks]
      foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach side {max min} {
          foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1] {
              if {[$end is_path_delay]} {
                dict set bounded $name 1
              }
              if {![$end is_check]} {
                continue
              }
              set start [[$end path] start_path]
              if {[get_full_name [$start pin]] ne $name} {
                continue
              }
              set delay [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
              set latency [ps [$end target_clk_delay]]
              set margin [ps [$end margin]]
              set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency + $margin - $delay}]
              set clock [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
              set key [list $name $clock $side $edge $transition $clock_transition]
              if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
                dict set arcs $key $value
                set end_cell [get_cells -of_objects [[$end path] pin]]
                if {[$end is_gated_clock] || [string match ICG* [get_property $end_cell ref_name]]} {
                  dict set gated $key 1
                } elseif {[dict exists $gated $key]} {
                  dict unset gated $key
                }
              }
            }
          }
        }
      }
    }
  }

  # the Liberty text: a template over the clock pin's transition and the constrained pin's, then
  # each input pin's setup_rising and hold_rising groups replaced by tables on it
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set clock_index [join [lmap transition $view_clock_transitions {format %.5f $transition}] ", "]
  set transition_index [join [lmap transition $view_input_transitions {format %.5f $transition}] ", "]
  set template "  lu_table_template(clock_input_transition) \{\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n    index_1(\"$clock_index\");\n    index_2(\"$transition_index\");\n  \}\n"
  set anchor [string first "  lu_table_template(" $text]
  if {$anchor < 0} {
    error "$lib has no table template to put the input transition's beside"
  }
  set text [string range $text 0 [expr {$anchor - 1}]]$template[string range $text $anchor end]
  set pins {}
  dict for {key value} $arcs {
    lassign $key name clock side edge transition clock_transition
    dict set pins $name $clock $side $edge $clock_transition $transition $value
  }
  set rewritten 0
  set added 0
  set kept_bounded 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set head "pin(\"$name\") \{"
    set first [string first $head $text]
    if {$first < 0} {
      error "$lib has no pin $name"
    }
    # the pin's group ends at the brace that closes its opening one
    set depth 0
    for {set index [expr {$first + [string length $head] - 1}]} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set body [string range $text $first $index]
    # the groups that write_timing_model wrote, each closed before the next opens
    set kept {}
    set old 0
    foreach group [regexp -all -inline {timing\(\) \{[^\{\}]*(?:\{[^\{\}]*\}[^\{\}]*)*\}} $body] {
      if {[regexp {timing_type : (setup|hold)_rising;} $group]} {
        incr old
      } else {
        lappend kept $group
      }
    }
    set groups {}
    if {[dict exists $pins $name]} {
      dict for {clock sides} [dict get $pins $name] {
        foreach side {min max} type {hold_rising setup_rising} {
          if {![dict exists $sides $side]} {
            continue
          }
          set tables {}
          foreach edge {rise fall} {
            set rows {}
            foreach clock_transition $view_clock_transitions {
              set values {}
              foreach transition $view_input_transitions {
                if {![dict exists $sides $side $edge $clock_transition $transition]} {
                  error "$name: no $type path to $clock for $edge data at $transition ps with $clock_transition ps at the clock"
                }
                lappend values [format %.5f [dict get $sides $side $edge $clock_transition $transition]]
              }
              lappend rows "\"[join $values ", "]\""
            }
            lappend tables [format "        %s_constraint(clock_input_transition) \{\n          index_1(\"%s\");\n          index_2(\"%s\");\n          values(%s);\n        \}" \
              $edge $clock_index $transition_index [join $rows ", \\\n            "]]
          }
          lappend groups [format "timing() \{\n        related_pin : \"%s\";\n        timing_type : %s;\n%s\n      \}" \
            $clock $type [join $tables \n]]
        }
      }
    }
    # an input that only a maximum delay bounds, such as the top's reset pins into their
    # synchronizers, keeps the arcs that write_timing_model made from that bound
    if {$old && ![llength $groups]} {
      if {![dict exists $bounded $name]} {
        error "$name had $old setup and hold arcs and this session found no path from it"
      }
      set kept [regexp -all -inline {timing\(\) \{[^\{\}]*(?:\{[^\{\}]*\}[^\{\}]*)*\}} $body]
      incr kept_bounded
    }
    if {!$old && [llength $groups]} {
      incr added
    }
    incr rewritten [expr {$old > 0}]
    if {![regexp {^pin\("[^"]*"\) \{\s*direction : input;\s*capacitance : [0-9.]+;} $body lead]} {
      error "$lib: pin $name does not open with its direction and capacitance"
    }
    # only a pin with arcs has a table range to keep: a pin under case analysis, such as scan_en,
    # keeps the kit's limits (in run top_route_5 the top drove scan_en with 267 ps at SS, which
    # times nothing)
    set new $lead
    if {[llength $groups]} {
      append new "\n      max_transition : [format %.5f [lindex $view_input_transitions end]];"
    }
    foreach group [concat $kept $groups] {
      append new "\n      $group"
    }
    append new "\n    \}"
    set text [string replace $text $first $index $new]
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle

  # a record of every arc written, and of those that a clock gate's enable sets
  set handle [open $views/${top}_$view.arcs.txt w]
  puts $handle "# pin clock side edge input_transition_ps clock_transition_ps value_ps (gate: a clock gate's enable), written by flow/top/abstract.tcl"
  dict for {key value} $arcs {
    puts $handle [format "%s %.1f%s" $key $value [expr {[dict exists $gated $key] ? " gate" : ""}]]
  }
  close $handle
  puts "abstract: [dict size $arcs] derated arcs, $rewritten pins rewritten, $added pins given arcs they lacked,\
    [dict size $gated] arcs set by a clock gate's enable, $kept_bounded pins bounded by a maximum delay kept as written"
}
puts "abstract: $lib from $stage, $clocking clock"
