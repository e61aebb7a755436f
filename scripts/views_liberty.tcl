proc fail {message} {
  puts "FAIL: views_liberty: $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_LIBS VIEWS_SETUP_LIBS VIEWS_HOLD_LIBS VIEWS_SDC VIEWS_SPEF VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)

# One corner a session, as for the partition (flow/scripts/abstract.tcl).
read_db $::env(VIEWS_ODB)
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $lib
}
foreach setup_lib $::env(VIEWS_SETUP_LIBS) hold_lib $::env(VIEWS_HOLD_LIBS) {
  read_liberty -corner $corner -max $setup_lib
  read_liberty -corner $corner -min $hold_lib
}
set ::clock_tree_built 1

# The SDC drives every input with an sg13g2_buf_4, clocks included, and write_timing_model would add the
# clock driver's delay to every arc. The clock ports are dropped from set_driving_cell while it is read.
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
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The corner's own SPEF of the views. Parasitics extracted in this session would reach the timer only through
# the database, which leaves every net without wire load.
read_spef -corner $corner $::env(VIEWS_SPEF)

set_clock_latency -source 0 [all_clocks]

# write_timing_model keeps the SDC's output loads in the delay that it builds each output table on, and the
# timer adds the user's load again, which made every clock-to-output arc 5 to 40 ps long (and so optimistic
# for hold at the receiver) on run 022's partition. The loads are cleared first.
set_load 0 [all_outputs]
set design [[ord::get_db_block] getName]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $::env(VIEWS_OUT)/${design}_$corner.lib
puts "views_liberty: ${design}_$corner.lib written"
