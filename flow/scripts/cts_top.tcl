# TREE BALANCE
# The tree builder balances no clock mux output against another, so the trees are balanced here, after
# the muxes, at the slow corner with late arrivals. Delay ahead of a mux would be lost in test mode, where
# the mux passes the scan clock.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# FANOUT
# The tree builder left the root of the tck tree driving 16 buffers, against the library's limit of 8.
source $::env(TPE_FLOW_DIR)/scripts/clock_fanout.tcl
estimate_parasitics -placement

# Hooks are sourced inside a proc, so what the procs below share is global.
set block [ord::get_db_block]
set ::corner slow
set ::tolerance 0.1e-9
set ::delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}

# Late arrival of a clock's rising edge at a pin, in seconds.
proc clock_arrival { pin clock corner } {
  set vertex [lindex [$pin vertices] 0]
  # The worst slack brings the arrival search up to date before the paths are read.
  sta::worst_slack_cmd max
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock] &&
         $path_corner == $corner && $path_clock == $clock } {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if { $arrival == "" } {
    utl::error FLW 980 "No $corner arrival of $clock at [get_full_name $pin]."
  }
  return $arrival
}

# Mean, earliest and latest arrival at the clock pins of a clock's flops, partitions left out.
set ::block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend ::block_masters [$master getName]
    }
  }
}

proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [[[$pin instance] cell] name] ni $::block_masters } {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_arrivals { clock corner } {
  set times {}
  foreach pin [register_clock_pins $clock] {
    lappend times [clock_arrival $pin $clock $corner]
  }
  if { [llength $times] == 0 } {
    utl::error FLW 981 "$clock reaches no register."
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc mean_arrival { clock corner } {
  return [lindex [register_arrivals $clock $corner] 0]
}

# The partition's own insertion delay from its slow view, in seconds.
set view $::env(TPE_PARTITION_VIEWS)/tpe_partition_slow.lib
if { ![file readable $view] } {
  utl::error FLW 982 "Cannot read $view."
}
set source [open $view r]
set text [read $source]
close $source
if { ![regexp {time_unit\s*:\s*"1ns"} $text] ||
     ![regexp {pin\("clk"\).*?timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
         $text -> insertion_ns] } {
  utl::error FLW 983 "No max_clock_tree_path on clk in $view."
}
set insertion [expr {$insertion_ns * 1e-9}]

# MUXES
set ::mux_outputs {}
foreach inst [$block getInsts] {
  if { [regexp {^u_clock_reset\.u_(core|ahb)_clock_mux\.} [$inst getName] -> key] } {
    dict set ::mux_outputs $key "[$inst getName]/X"
  } elseif { [regexp {^u_clock_reset\.g_part_clock\\?\[(\d)\\?\]\.u_part_clock_mux\.} [$inst getName] -> index] } {
    dict set ::mux_outputs part$index "[$inst getName]/X"
  }
}
if { [dict size $::mux_outputs] != 6 } {
  utl::error FLW 984 "Found the clock muxes [dict keys $::mux_outputs], expected six."
}

# DELAY AHEAD OF THE MUXES
# The tree builder still puts delay buffers of its own between core_clk and the muxes, seven ahead of the
# partitions' muxes in one run. Test mode bypasses them, which left the partitions' clocks 0.6 ns early against
# the top's in capture (hold -0.46 ns into the readout registers). They are removed, so that the balance below
# works after the muxes only.
set ahead {}
foreach output [dict values $::mux_outputs] {
  set net [[[$block findITerm $output] getInst] findITerm A0]
  set net [$net getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]] } {
      break
    }
    if { [string match {delaybuf_*} [$driver getName]] } {
      dict set ahead [$driver getName] 1
    }
    set net [[$driver findITerm A] getNet]
  }
}
set ahead [dict keys $ahead]
proc buffer_count { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
if { [llength $ahead] } {
  # remove_buffers with an empty or unmatched argument strips every buffer, the clock tree too, so the names are
  # passed one by one and the buffers are counted before and after.
  set before [buffer_count]
  remove_buffers {*}$ahead
  if { [buffer_count] != $before - [llength $ahead] } {
    utl::error FLW 993 "Removing [llength $ahead] delay buffers took the buffer count from $before to [buffer_count]."
  }
}
utl::info FLW 994 "Removed [llength $ahead] delay buffers ahead of the clock muxes."

# FAR SINKS
# The tree builder hung a readout register on a branch buffer 1 mm away, whose clock pin then saw 204 ps of slew
# at the typical corner. A register clock pin more than 150 um from its driver gets a buffer of its own beside it,
# of the driver's type where that is a buffer.
set far_sinks 0
set reach [ord::microns_to_dbu 150]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [regexp {^sg13g2_(s?df|dll)} [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    }
  }
  if { $driver == "NULL" } {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $sinks {
    set sink [$iterm getInst]
    lassign [$sink getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $reach } {
      continue
    }
    set cell [[$driver getMaster] getName]
    if { ![string match {sg13g2_buf_*} $cell] } {
      set cell sg13g2_buf_16
    }
    utl::info FLW 997 "[$sink getName] lies [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] um from [$driver getName]."
    insert_buffer -net [$net getName] -load_pins [get_pins [$sink getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_sink_buffer_$far_sinks
    incr far_sinks
  }
}
utl::info FLW 995 "Buffered $far_sinks register clock pins far from their tree."
estimate_parasitics -placement

# Delay cells go between a mux and its tree until the arrival at a probe behind the tree has moved by the
# target: a register of the tree, or the partition's clk pin. A probe at the tree's first pin would miss
# the slower slew that a delay cell hands on to the tree.
proc delay_branch { key target } {
  set block [ord::get_db_block]
  set mux [[$block findITerm [dict get $::mux_outputs $key]] getInst]
  set clock [expr {$key == "ahb" ? "hclk" : "core_clk"}]
  if { [regexp {^part(\d)$} $key -> index] } {
    set root [get_pins u_part$index/clk]
  } else {
    set root [lindex [register_clock_pins $clock] 0]
  }
  lassign [$mux getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set start [clock_arrival $root $clock $::corner]
  set added 0
  while { [clock_arrival $root $clock $::corner] - $start < $target - $::tolerance } {
    insert_buffer -buffer_cell [lindex $::delay_cells 0] -net [[[$mux findITerm X] getNet] getName] \
      -buffer_name clock_balance_$key -location $location
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if { [$iterm getInst] != $mux } {
        set cell [$iterm getInst]
      }
    }
    estimate_parasitics -placement
    # A cell that overshoots is swapped for the next smaller one.
    foreach smaller [lrange $::delay_cells 1 end] {
      if { [clock_arrival $root $clock $::corner] - $start <= $target + $::tolerance } {
        break
      }
      replace_cell [$cell getName] $smaller
      estimate_parasitics -placement
    }
    incr added
    if { $added > 40 } {
      utl::error FLW 985 "Branch $key still short after 40 delay cells."
    }
  }
  return $added
}

# BALANCE
# Each round corrects what it finds and measures again. The trees are balanced once a round finds nothing.
set balance_cells 0
set balanced 0
for {set round 0} {$round < 6 && !$balanced} {incr round} {
  set balanced 1
  set top_mean [mean_arrival core_clk $::corner]
  set late 0.0
  foreach index {0 1 2 3} {
    set partition($index) [expr {[clock_arrival [get_pins u_part$index/clk] core_clk $::corner] + $insertion}]
    set late [expr {max($late, $partition($index) - $top_mean)}]
  }
  if { $late > $::tolerance } {
    incr balance_cells [delay_branch core $late]
    set balanced 0
    continue
  }
  foreach index {0 1 2 3} {
    set early [expr {$top_mean - $partition($index)}]
    if { $early > $::tolerance } {
      incr balance_cells [delay_branch part$index $early]
      set balanced 0
    }
  }
  set core_tree [expr {$top_mean - [clock_arrival [get_pins [dict get $::mux_outputs core]] core_clk $::corner]}]
  set ahb_tree [expr {[mean_arrival hclk $::corner] - [clock_arrival [get_pins [dict get $::mux_outputs ahb]] hclk $::corner]}]
  if { $core_tree - $ahb_tree > $::tolerance } {
    incr balance_cells [delay_branch ahb [expr {$core_tree - $ahb_tree}]]
    set balanced 0
  } elseif { $ahb_tree - $core_tree > $::tolerance } {
    incr balance_cells [delay_branch core [expr {$ahb_tree - $core_tree}]]
    set balanced 0
  }
}
if { !$balanced } {
  utl::warn FLW 988 "Clock trees still apart after six rounds; see 4_cts_balance.rpt."
}
utl::info FLW 986 "Clock balance: $balance_cells delay cells."
detailed_placement

# REPORT
set report [open $::env(REPORTS_DIR)/4_cts_balance.rpt w]
puts $report "Clock arrivals at the slow corner, late, in ns. Partition insertion delay from its view: $insertion_ns"
foreach clock {core_clk hclk} {
  lassign [register_arrivals $clock $::corner] mean earliest latest
  puts $report [format "%-8s registers mean %.3f earliest %.3f latest %.3f spread %.3f" $clock \
    [expr {$mean * 1e9}] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
  set means($clock) $mean
}
foreach index {0 1 2 3} {
  set pin_arrival [clock_arrival [get_pins u_part$index/clk] core_clk $::corner]
  puts $report [format "u_part%d   clk pin %.3f plus insertion %.3f, %+.3f from the core mean" $index \
    [expr {$pin_arrival * 1e9}] [expr {($pin_arrival + $insertion) * 1e9}] \
    [expr {($pin_arrival + $insertion - $means(core_clk)) * 1e9}]]
}
set core_tree [expr {$means(core_clk) - [clock_arrival [get_pins [dict get $::mux_outputs core]] core_clk $::corner]}]
set ahb_tree [expr {$means(hclk) - [clock_arrival [get_pins [dict get $::mux_outputs ahb]] hclk $::corner]}]
puts $report [format "core tree from its mux %.3f, AHB tree from its mux %.3f, difference %+.3f" \
  [expr {$core_tree * 1e9}] [expr {$ahb_tree * 1e9}] [expr {($ahb_tree - $core_tree) * 1e9}]]

# Registers on port paths against their clock's mean. Scan, test and reset ports are left out, since
# every register is on their paths. The paths are traced through the netlist to the first register.
proc is_register { inst } {
  return [regexp {^sg13g2_(s?df|dll)} [[$inst getMaster] getName]]
}

proc port_registers { bterm } {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] == "INPUT"}]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $input != [$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [is_register $inst] } {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if { [$next isInputSignal] != $input && [$next getNet] != "NULL" && ![[$next getNet] isSpecial] } {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set registers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} ||
       [regexp {^(scan_en|test_mode|rst_n|hresetn|trst_n|core_clk|hclk|tck|scan_clk_.*)$} [$bterm getName]] } {
    continue
  }
  # The timer's names carry no escapes.
  foreach name [port_registers $bterm] {
    dict set registers [string map {\\ {}} $name] 1
  }
}
set worst 0.0
set worst_pin ""
set port_registers 0
foreach clock {core_clk hclk} {
  foreach pin [register_clock_pins $clock] {
    if { ![dict exists $registers [get_full_name [$pin instance]]] } {
      continue
    }
    incr port_registers
    set offset [expr {abs([clock_arrival $pin $clock $::corner] - $means($clock))}]
    if { $offset > $worst } {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "port registers %d, worst %.3f from the mean at %s" $port_registers [expr {$worst * 1e9}] $worst_pin]
close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts_balance.rpt]

# TIMING REPAIR
# The SDC is read again now that the tree exists, so that port budgets count from the mean arrival.
# scan_en stays free, so that the scan inputs get hold repair for shift too. Constant inputs get no
# buffers, so test_mode is freed while repair_design buffers its net and that of scan_en.
read_sdc $::env(TPE_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# REPORT ON THE BUILT TREE
# The flow's own report of this step comes before this hook, with the placement's constraints and no repair,
# so the built tree is reported here with the constraints read above.
estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_timing.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
sta::redirect_file_end
