proc fail {message} {
  puts "FAIL: views_arcs: $message"
  exit 1
}

foreach name {VIEWS_LEVEL VIEWS_CORNER VIEWS_LIBS VIEWS_NETLIST VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set view [expr {[info exists ::env(VIEWS_VIEW)] && $::env(VIEWS_VIEW) ne ""}]
if {$view} {
  foreach name {VIEWS_HOLD_VIEW VIEWS_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set inputs [list $::env(VIEWS_VIEW) $::env(VIEWS_HOLD_VIEW) $::env(VIEWS_REFERENCE)]
} else {
  set inputs [list $::env(VIEWS_SPEF) $::env(VIEWS_SDC)]
}
set setup_libs [expr {[info exists ::env(VIEWS_SETUP_LIBS)] ? $::env(VIEWS_SETUP_LIBS) : {}}]
set hold_libs [expr {[info exists ::env(VIEWS_HOLD_LIBS)] ? $::env(VIEWS_HOLD_LIBS) : {}}]
if {[llength $setup_libs] != [llength $hold_libs]} {
  fail "VIEWS_SETUP_LIBS and VIEWS_HOLD_LIBS differ in length"
}
foreach path [concat $::env(VIEWS_LIBS) $setup_libs $hold_libs [list $::env(VIEWS_NETLIST)] $inputs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set corner $::env(VIEWS_CORNER)
set level $::env(VIEWS_LEVEL)
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $lib
}

# Partition views, setup for the latest paths and hold for the earliest
foreach setup_lib $setup_libs hold_lib $hold_libs {
  read_liberty -corner $corner -max $setup_lib
  read_liberty -corner $corner -min $hold_lib
}

if {$view} {
  # VIEW
  # The Liberty cell stands alone in a wrapper with the level's own ports, and the clocks and loads are those
  # of the layout's run. No input driver is set, because the arcs already hold the one that the layout had.
  read_liberty -corner $corner -max $::env(VIEWS_VIEW)
  read_liberty -corner $corner -min $::env(VIEWS_HOLD_VIEW)
  set netlist [open $::env(VIEWS_NETLIST)]
  set header {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(module|input|output|inout)\s} $line] || [llength $header] && ![regexp {;\s*$} [lindex $header end]]} {
      lappend header $line
    } elseif {[llength $header] && [regexp {^\s*(wire|\S+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $netlist
  set ports {}
  foreach line $header {
    if {[regexp {^\s*(input|output)\s+(\[[^]]*\]\s*)?(\S+);} $line -> direction range port]} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    fail "no ports in the header of $::env(VIEWS_NETLIST)"
  }
  set connections {}
  foreach port $ports {
    lappend connections ".$port\($port\)"
  }
  set wrapper [file rootname $::env(VIEWS_OUT)].v
  set handle [open $wrapper w]
  puts $handle [regsub "module $level\\M" [join $header \n] "module ${level}_view"]
  puts $handle " $level view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${level}_view

  set reference [open $::env(VIEWS_REFERENCE)]
  gets $reference
  while {[gets $reference line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "clock"} {
      lassign $fields - name source period rise fall
      create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $source]
    } elseif {[lindex $fields 0] eq "output"} {
      set ::loads([lindex $fields 1]) [lindex $fields 7]
    }
  }
  close $reference
  foreach {port load} [array get ::loads] {
    set_load $load [get_ports $port]
  }

  # The clock-to-output arcs hold the insertion delay, which the timer takes away again from an ideal clock.
  set_propagated_clock [all_clocks]
} else {
  # LAYOUT
  read_verilog $::env(VIEWS_NETLIST)
  link_design $level
  read_spef -corner $corner $::env(VIEWS_SPEF)

  # Constraints as the view was written. write_timing_model sets aside port delays and derates, and the clock
  # drivers were dropped from the SDC when the views were written. Clock uncertainty never enters the arcs.
  # The loads are kept, and recorded for the view's run.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set data_ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend data_ports $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
  }

  rename set_load sdc_set_load
  proc set_load {args} {
    foreach port [lindex $args end] {
      set ::loads([get_full_name $port]) [lindex $args end-1]
    }
    sdc_set_load {*}$args
  }

  # Every clock becomes its own asynchronous group as soon as it is created. A boundary arc pairs an input or an
  # output with one clock, so no path between two clocks enters an arc. Without the groups, the port budgets of the
  # top's SDC time the crossings before their exceptions are read, OpenSTA finds no common period between core_clk
  # and hclk or tck, and warns on every later path search.
  set ::clock_groups 0
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    sdc_create_clock {*}$args
    if {[llength [all_clocks]] < 2} {
      return
    }
    if {$::clock_groups} {
      unset_clock_groups -asynchronous -name views_arcs
    }
    set groups {}
    foreach clock [all_clocks] {
      lappend groups -group $clock
    }
    set_clock_groups -asynchronous -name views_arcs {*}$groups
    set ::clock_groups 1
  }

  set set_aside {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty}
  foreach command $set_aside {
    rename $command sdc_$command
    proc $command {args} {}
  }

  set ::clock_tree_built 1
  if {[info exists ::env(VIEWS_TIMING_VIEW)]} {
    set ::env(TIMING_VIEW) $::env(VIEWS_TIMING_VIEW)
  }
  read_sdc $::env(VIEWS_SDC)

  foreach command [concat $set_aside create_clock set_driving_cell set_load] {
    rename $command {}
    rename sdc_$command $command
  }
  set_clock_latency -source 0 [all_clocks]

  # The hold view is made from a run at zero output load, the load that write_timing_model builds the setup view at.
  if {[info exists ::env(VIEWS_OUTPUT_LOAD)]} {
    set_load $::env(VIEWS_OUTPUT_LOAD) [all_outputs]
    foreach port [all_outputs] {
      set ::loads([get_full_name $port]) $::env(VIEWS_OUTPUT_LOAD)
    }
  }
}

# BOUNDARY PATHS
# Inputs arrive unclocked at time 0, as write_timing_model launches them. Outputs are read as unconstrained
# endpoints, because an output delay would pair unrelated clocks with no common period.
sta::set_use_default_arrival_clock 1
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set_input_delay 0 $inputs

set out [open $::env(VIEWS_OUT) w]
puts $out "kind\tport\ttransition\tclock\tedge\trole\tvalue_ns\tload_pf"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "clock\t[get_name $clock]\t[get_full_name $source]\t[get_property $clock period]\t[join [lmap time [sta::Clock_waveform $clock] {format %.4f [expr {$time * 1e9}]}] \t]"
  }
}

# Setup and hold margins relative to the clock port's edge, exactly as write_timing_model forms them.
foreach port $inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach {delay role} {max setup min hold} {
          set worst ""
          foreach end [find_timing_paths -${transition}_from $port -${edge}_to $clock -path_delay $delay \
                         -group_path_count 20 -endpoint_path_count 1] {
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set check [$end margin]
            if {$role eq "setup"} {
              set margin [expr {$arrival - $latency + $check}]
            } else {
              set margin [expr {$latency - $arrival + $check}]
            }
            if {$worst eq "" || $margin > $worst} {
              set worst $margin
            }
          }
          if {$worst ne ""} {
            puts $out [format "input\t%s\t%s\t%s\t%s\t%s\t%.5f\t" $name $transition [get_name $clock] $edge $role \
                         [expr {$worst * 1e9}]]
          }
        }
      }
    }
  }
}

# Clock to output, longest and shortest, from each launching edge.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[info exists ::loads($name)] ? $::loads($name) : 0.0}]
  foreach transition {rise fall} {
    foreach clock [all_clocks] {
      set waveform [sta::Clock_waveform $clock]
      foreach edge {rise fall} edge_time $waveform {
        foreach {delay role} {max max min min} {
          set found ""
          foreach end [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $delay \
                         -unconstrained -group_path_count 20 -endpoint_path_count 1] {
            set arrival [expr {[$end data_arrival_time] - $edge_time}]
            if {$found eq "" || ($role eq "max" && $arrival > $found) || ($role eq "min" && $arrival < $found)} {
              set found $arrival
            }
          }
          if {$found ne ""} {
            puts $out [format "output\t%s\t%s\t%s\t%s\t%s\t%.5f\t%s" $name $transition [get_name $clock] $edge $role \
                         [expr {$found * 1e9}] $load]
          }
        }
      }
    }
  }
}
close $out
puts "views_arcs: $level $corner boundary timing [expr {$view ? "of the view" : "of the layout"}] written to $::env(VIEWS_OUT)"
