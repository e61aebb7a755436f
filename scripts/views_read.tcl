proc fail {message} {
  puts "FAIL: views_read: $message"
  exit 1
}

foreach name {VIEWS_LEVEL VIEWS_CORNER VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set setup_libs [expr {[info exists ::env(VIEWS_SETUP_LIBS)] ? $::env(VIEWS_SETUP_LIBS) : {}}]
set hold_libs [expr {[info exists ::env(VIEWS_HOLD_LIBS)] ? $::env(VIEWS_HOLD_LIBS) : {}}]
if {[llength $setup_libs] != [llength $hold_libs]} {
  fail "VIEWS_SETUP_LIBS and VIEWS_HOLD_LIBS differ in length"
}
foreach path [concat $::env(VIEWS_LIBS) $setup_libs $hold_libs \
                [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set corner $::env(VIEWS_CORNER)
set label "$::env(VIEWS_LEVEL) $corner [file tail $::env(VIEWS_SDC)]"

define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
  if {[catch {read_liberty -corner $corner $lib} message]} {
    fail "$lib: $message"
  }
}
foreach setup_lib $setup_libs hold_lib $hold_libs {
  if {[catch {read_liberty -corner $corner -max $setup_lib} message]} {
    fail "$setup_lib: $message"
  }
  if {[catch {read_liberty -corner $corner -min $hold_lib} message]} {
    fail "$hold_lib: $message"
  }
}
if {[catch {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_LEVEL)
  read_spef -corner $corner $::env(VIEWS_SPEF)
} message]} {
  fail "$label: $message"
}

# ANNOTATION
# A driver without parasitics is allowed only where its pin has no net or a net with nothing to drive (the
# clock tree's dummy loads).
with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
set bare 0
foreach line [split $report \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $pin_name]
  }
  if {![llength $pin]} {
    fail "$label: cannot read '$pin_name' in the annotation report"
  }
  if {[llength [get_pins -quiet $pin_name]]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $pin_name]
  }
  if {![llength $net] || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "FAIL: views_read: $label: net [get_full_name $net] of $pin_name has no parasitics"
    incr bare
  }
}
if {$bare} {
  exit 1
}

if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
  fail "$label: $message"
}
puts "views_read: $label read, every loaded net annotated"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
