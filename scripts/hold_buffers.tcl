proc fail {message} {
  puts "FAIL: hold_buffers: $message"
  exit 1
}

foreach name {TPE_ODB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set path $::env(TPE_ODB)
if {![file readable $path]} {
  fail "cannot read $path"
}

# A DEF is read with the kit's LEFs, so that a small placed case can stand in for a database.
if {[file extension $path] eq ".def"} {
  set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $lef/sg13g2_tech.lef
  read_lef $lef/sg13g2_stdcell.lef
  read_def $path
} else {
  read_db $path
}
set block [ord::get_db_block]
set level [$block getName]

# Liberty gives the timing graph that the classes are traced on.
if {![info exists ::env(TPE_LIBS)] || [llength $::env(TPE_LIBS)] == 0} {
  fail "TPE_LIBS is not set"
}
foreach lib $::env(TPE_LIBS) {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}

# The requirement's limit on hold buffer area, in percent of the standard-cell area
set limit 10.0

# CELL AREA
# Standard cells only: fill cells and macros (SRAMs, hardened partitions) are left out.
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $inst]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
if {$cell_area <= 0} {
  fail "$level has no standard cells"
}

# HOLD BUFFERS
# repair_timing -hold names every buffer it adds holdN, in the flow and in the ECO alike, and may
# resize it later, so the name and not the master marks one.
proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# CLASSES
# A hold buffer is classed by the timing endpoints that its output reaches, the first class that any of
# them matches winning, and by the startpoints that feed it for the boundary class.
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [list port $name]
  }
  set cell [get_cells -of_objects $pin]
  return [list [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

proc memory {master} {
  return [string match RM_IHPSG13_* $master]
}

proc partition {master} {
  return [expr {$master eq "tpe_partition"}]
}

proc classify {inst} {
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set ends [lmap pin [get_fanout -from $output -flat -endpoints_only] { pin_kind $pin }]
  set starts [lmap pin [get_fanin -to $input -flat -startpoints_only] { pin_kind $pin }]
  foreach end $ends {
    if {[memory [lindex $end 0]]} {
      return sram
    }
  }
  foreach end $ends {
    lassign $end master pin
    if {$pin eq "SCD" || ([partition $master] && [string match scan_in* $pin])
        || ($master eq "port" && [string match scan_out* $pin])} {
      return scan
    }
  }
  foreach point [concat $ends $starts] {
    lassign $point master pin
    if {$master eq "port" || [partition $master]} {
      return boundary
    }
  }
  return other
}

set classes {sram scan boundary other}
set labels {sram "SRAM inputs" scan "scan paths" boundary "boundary paths" other other}
foreach class $classes {
  dict set count $class 0
  dict set class_area $class 0.0
}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set class [classify $inst]
  dict incr count $class
  dict set class_area $class [expr {[dict get $class_area $class] + [area $inst]}]
}

# REPORT
set hold_count [tcl::mathop::+ {*}[dict values $count]]
set hold_area [tcl::mathop::+ {*}[dict values $class_area]]
set share [expr {100.0 * $hold_area / $cell_area}]
puts "hold_buffers: $level from $path"
puts [format "  standard-cell area %.1f um2 (fill and %.1f um2 of macros left out)" $cell_area $macro_area]
puts [format "  %-16s %8s %12s %8s" class buffers "area um2" "% cells"]
foreach class $classes {
  puts [format "  %-16s %8d %12.1f %8.2f" [dict get $labels $class] [dict get $count $class] \
    [dict get $class_area $class] [expr {100.0 * [dict get $class_area $class] / $cell_area}]]
}
puts [format "  %-16s %8d %12.1f %8.2f" total $hold_count $hold_area $share]
if {$share > $limit} {
  fail [format "%s hold buffers take %.2f%% of the standard-cell area, over %.0f%%" $level $share $limit]
}
puts [format "hold_buffers: PASS, %s at %.2f%% of the standard-cell area" $level $share]
