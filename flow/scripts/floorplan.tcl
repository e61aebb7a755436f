# AREAS
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if { [llength $srams] != 4 } {
  utl::error FLW 903 "Expected four SRAMs, found [llength $srams]."
}

# OUTLINE
# The core is fixed in whole sites and rows (Implementation plan, section Outline at RTL freeze); the netlist's area
# is only reported against it.
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {$::env(TPE_CORE_SITES) * $site_width}]
set core_height [expr {$::env(TPE_CORE_ROWS) * $row_height}]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
if { $core_width < 2 * $sram_width + $::env(TPE_MACRO_GAP_MIN) } {
  utl::error FLW 905 "A core of $core_width um leaves less than $::env(TPE_MACRO_GAP_MIN) um between the SRAMs of a strip."
}
set die_width [expr {$core_width + 2 * $::env(TPE_MARGIN_X)}]
set die_height [expr {$core_height + 2 * $::env(TPE_MARGIN_Y)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::env(TPE_MARGIN_X) $::env(TPE_MARGIN_Y) \
  [expr {$::env(TPE_MARGIN_X) + $core_width}] [expr {$::env(TPE_MARGIN_Y) + $core_height}]]
utl::info FLW 904 [format "Cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um, aspect %.3f." \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
