proc fail {message} {
  puts "FAIL: views_sdc: $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_SDC VIEWS_MODE VIEWS_OUT VIEWS_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Every corner is loaded with its parasitics, because the port budgets count from the register nearest the
# mean clock arrival at all corners together, as sign-off reads them.
read_db $::env(VIEWS_ODB)
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  foreach setup_lib $::env(VIEWS_SETUP_LIBS_$corner) hold_lib $::env(VIEWS_HOLD_LIBS_$corner) {
    read_liberty -corner $corner -max $setup_lib
    read_liberty -corner $corner -min $hold_lib
  }
}
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set design [[ord::get_db_block] getName]
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)/${design}_$::env(VIEWS_MODE).sdc
puts "views_sdc: ${design}_$::env(VIEWS_MODE).sdc written"
