proc fail {message} {
  puts "FAIL: flat_timing: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

foreach name {TPE_MODE TPE_CORNER TPE_TOP_NETLIST TPE_PARTITION_NETLIST TPE_PARTITION_SPEF TPE_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(TPE_MODE)
set corner $::env(TPE_CORNER)
set out $::env(TPE_OUT)
set sdc constraints/tpe_top.sdc
if {[info exists ::env(TPE_SDC)] && $::env(TPE_SDC) ne ""} {
  set sdc $::env(TPE_SDC)
}
set partitions {u_part0 u_part1 u_part2 u_part3}
set path_count 10
file mkdir $out

# TOP PARASITICS
# Before the top is routed its nets can only be estimated. That is allowed for development runs alone,
# and such a run never reports a pass.
set allow_no_top_spef [expr {[info exists ::env(TPE_ALLOW_NO_TOP_SPEF)] && $::env(TPE_ALLOW_NO_TOP_SPEF) eq "1"}]
set top_spef ""
if {[info exists ::env(TPE_TOP_SPEF)]} {
  set top_spef $::env(TPE_TOP_SPEF)
}
if {$allow_no_top_spef} {
  puts "WARNING: flat_timing: TPE_ALLOW_NO_TOP_SPEF=1, the top's nets carry no extracted parasitics"
} elseif {$top_spef eq ""} {
  fail "TPE_TOP_SPEF is not set"
}

# LIBRARIES
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
  slow {
    set libs [list $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "TPE_CORNER must be slow or fast, not '$corner'"
  }
}
foreach lib $libs {
  read_liberty [require_file $lib]
}

# NETLISTS
# The partition's netlist defines module tpe_partition, so the four instances are timed through.
read_verilog [require_file $::env(TPE_PARTITION_NETLIST)]
read_verilog [require_file $::env(TPE_TOP_NETLIST)]
link_design tpe_top
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "tpe_partition"} {
    fail "$instance is not an instance of tpe_partition"
  }
}
if {![llength [get_cells -quiet u_part0/*]]} {
  fail "tpe_partition has no cells, so the partition's netlist did not define it"
}

# PARASITICS
set partition_spef [require_file $::env(TPE_PARTITION_SPEF)]
if {$top_spef ne ""} {
  require_file $top_spef
}
proc read_parasitics {} {
  global top_spef partition_spef partitions
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc [require_file $sdc]

# The SDC sets port loads after the SPEF is read, and OpenSTA times a load set that late wrongly
# until the SPEF is read again.
read_parasitics

# ANNOTATION
# A driver whose net has no load (an unread input, a tree's dummy load) needs no parasitics. The loads
# are found through the hierarchy, since a net that crosses a partition pin is two nets in the netlist.
proc loads {name} {
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  if {![llength $driver]} {
    fail "the annotation report names $name, which is neither a port nor a pin"
  }
  return [lmap pin [get_fanout -from $driver -flat -pin_levels 1] {
    set load [get_full_name $pin]
    if {$load eq $name} continue
    set load
  }]
}

# Inside one partition instance, where the partition's own SPEF must cover the whole net.
proc inside_partition {names} {
  set instances [lsort -unique [lmap name $names { lindex [split $name /] 0 }]]
  return [expr {[llength $instances] == 1 && [string match u_part* [lindex $instances 0]]
                && [llength [split [lindex $names 0] /]] > 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set entries {}
set section ""
set seen 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section full
    incr seen
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
    incr seen
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend entries [list $section $name {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial" && [llength $entries]} {
    lset entries end 2 [concat [lindex $entries end 2] [list $name]]
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$seen != 2} {
  fail "the annotation report has no driver counts"
}

# A driver without parasitics counts with all its loads, a partly annotated one with the loads that
# the report lists.
set unannotated 0
set top_unannotated 0
foreach entry $entries {
  lassign $entry section name missing
  if {$section eq "full"} {
    set missing [loads $name]
    if {![llength $missing]} {
      continue
    }
  }
  if {$allow_no_top_spef && ![inside_partition [concat [list $name] $missing]]} {
    incr top_unannotated
    continue
  }
  incr unannotated
  if {$unannotated <= 10} {
    puts "flat_timing: net of $name $section unannotated, loads [join [lrange $missing 0 3] {, }]"
  }
}
if {$allow_no_top_spef} {
  puts "WARNING: flat_timing: $top_unannotated loaded nets that reach the top have no parasitics"
}

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
foreach value [list $setup_wns $hold_wns] {
  if {abs($value) > 1e-6} {
    fail "no constrained path in $mode at $corner"
  }
}

# BOUNDARY PATHS
# Every path through a pin of a partition instance crosses between the levels.
set boundary_pins [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]
set boundary {}
foreach side {max min} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [format %.3f [get_property $path_end slack]] \
                    [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]] \
                    [clock_name [get_property $path_end startpoint_clock]] \
                    [clock_name [get_property $path_end endpoint_clock]]]
  }
  if {![llength $rows]} {
    fail "no $side path passes a pin of a partition instance"
  }
  dict set boundary $side [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]
}

# REPORT
set name ${corner}_$mode
set report [open $out/$name.rpt w]
puts $report "Flat timing of tpe_top, mode $mode, corner $corner"
puts $report ""
puts $report "setup WNS [ns $setup_wns] ns, TNS [ns $setup_tns] ns"
puts $report "hold WNS [ns $hold_wns] ns, TNS [ns $hold_tns] ns"
puts $report "unannotated loaded nets $unannotated"
foreach side {max min} check {setup hold} {
  puts $report ""
  puts $report "Worst $check paths across a partition boundary (slack ns, startpoint, endpoint, clocks)"
  foreach row [dict get $boundary $side] {
    lassign $row slack from to launch capture
    puts $report [format "%9s  %s -> %s  (%s -> %s)" $slack $from $to $launch $capture]
  }
}
puts $report ""
close $report
sta::redirect_file_append_begin $out/$name.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pin} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin} -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
sta::redirect_file_end

# CLOCK ARRIVALS
# In shift every register's arrival of its clock's rising source edge is kept, early and late, for the
# launch separation check.
if {$mode eq "shift"} {
  set table [open $out/$name.arrivals w]
  puts $table "# clock pin early_ns late_ns"
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            dict lappend times "$clock $side" [$path arrival]
          }
        }
        $paths finish
      }
    }
    foreach clock [lsort -unique [lmap key [dict keys $times] { lindex $key 0 }]] {
      if {![dict exists $times "$clock min"] || ![dict exists $times "$clock max"]} {
        fail "no early and late arrival of $clock at [get_full_name $pin]"
      }
      set early [tcl::mathfunc::min {*}[dict get $times "$clock min"]]
      set late [tcl::mathfunc::max {*}[dict get $times "$clock max"]]
      puts $table "$clock [get_full_name $pin] [ns $early] [ns $late]"
    }
  }
  close $table
}

# VERDICT
set failures {}
if {$setup_wns < 0} {
  lappend failures "setup WNS [ns $setup_wns] ns"
}
if {$hold_wns < 0} {
  lappend failures "hold WNS [ns $hold_wns] ns"
}
if {$unannotated > 0} {
  lappend failures "$unannotated unannotated nets"
}
set summary "$corner $mode: setup WNS [ns $setup_wns] TNS [ns $setup_tns], hold WNS [ns $hold_wns] TNS [ns $hold_tns], unannotated $unannotated"
if {[llength $failures]} {
  set verdict "FAIL ([join $failures {, }])"
} elseif {$allow_no_top_spef} {
  set verdict "NO VERDICT (top parasitics not extracted)"
} else {
  set verdict PASS
}
set result [open $out/$name.result w]
puts $result "$summary: $verdict"
close $result
puts "flat_timing $summary: $verdict"
if {[llength $failures]} {
  puts "FAIL: flat_timing: $corner $mode: [join $failures {, }]"
  exit 1
}
if {$allow_no_top_spef} {
  puts "WARNING: flat_timing: $corner $mode is a development run and is not a pass"
}
