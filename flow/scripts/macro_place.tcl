# SRAM STRIPS
# Banks 0 and 1 form the north strip, pins facing south; banks 2 and 3 the south strip, mirrored so
# their pins face north. Each strip sits flush with its core edge and with the west and east core edges, the lower
# bank number to the west, so the width of the core beyond the two macros is the gap between them.
set block [ord::get_db_block]
set core [$block getCoreArea]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != $::env(TPE_SRAM) } {
    continue
  }
  if { ![regexp {bank(\d)} [$inst getName] -> bank] } {
    utl::error FLW 920 "SRAM [$inst getName] has no bank number in its name."
  }
  set column [expr {$bank % 2}]
  set x [expr {$column ? [$core xMax] - [$master getWidth] : [$core xMin]}]
  if { $bank < 2 } {
    set y [expr {[$core yMax] - [$master getHeight]}]
    set orient $::env(TPE_NORTH_ORIENT)
  } else {
    set y [$core yMin]
    set orient $::env(TPE_SOUTH_ORIENT)
  }
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if { $placed != 4 } {
  utl::error FLW 921 "Placed $placed SRAMs, expected four."
}
