# PARTITION VIEWS
# One corner a session: with several loaded, the fast view gets the slow clock-to-output. The SDC is
# read afresh with TIMING_VIEW set, which leaves test_mode and scan_en free and clk without a driver.
foreach name {TPE_CORNER TPE_ODB TPE_SDC TPE_LIBS TPE_OUT TPE_CELL_LEFS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set ::env(TIMING_VIEW) 1
read_db $::env(TPE_ODB)
define_corners $::env(TPE_CORNER)
foreach lib $::env(TPE_LIBS) {
  read_liberty -corner $::env(TPE_CORNER) $lib
}
# The stage number of the database says whether the tree is built (4) and the nets routed (5).
regexp {^(\d)_} [file tail $::env(TPE_ODB)] -> stage
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(TPE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $stage >= 5 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  # The kit's rules are nominal: the slow view gets 12% more capacitance and the fast one 12% less, as sign-off
  # times those corners (see extract_spef.tcl).
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(TPE_CORNER)]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  # The extracted values reach the timer only through a SPEF; read from the database alone, every net had no
  # wire load, and the views of runs up to 023 were that far off their layout.
  set spef $::env(TPE_OUT)/view_$::env(TPE_CORNER).spef
  write_spef $spef
  read_spef -corner $::env(TPE_CORNER) $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the arcs, and builds each output table on top of the SDC's output
# load, which the level above then adds again.
set_clock_latency -source 0 [all_clocks]
set_load 0 [all_outputs]
set design [[ord::get_db_block] getName]

# Each corner's library gets a name of its own. With one name for all three, OpenSTA keeps only the
# first view that the top reads and drops the others (STA-1140), so the fast corner went untimed.
write_timing_model -scene $::env(TPE_CORNER) -library_name ${design}_$::env(TPE_CORNER) -cell_name $design \
  $::env(TPE_OUT)/${design}_$::env(TPE_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(TPE_OUT)/$design.lef
source [file dirname [info script]]/lef_antenna.tcl
lef_antenna_annotate $::env(TPE_OUT)/$design.lef $::env(TPE_CELL_LEFS)
