# ROWS
# All top cells live in the spine: rows in the margins, the channel and under the partitions go.
# Rows also stay 15 um clear of the partitions, where the TopMetal1 straps stop short of their
# edges and the Metal1 rails would be left without a via.
set block [ord::get_db_block]
set spine_low ""
set spine_high ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [regexp {part[03]} [$inst getName]] } {
    if { $spine_high == "" || [$box yMin] < $spine_high } {
      set spine_high [$box yMin]
    }
  } elseif { $spine_low == "" || [$box yMax] > $spine_low } {
    set spine_low [$box yMax]
  }
}
set clearance [ord::microns_to_dbu 15]
set spine_low [expr {$spine_low + $clearance}]
set spine_high [expr {$spine_high - $clearance}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $spine_low || [$box yMax] > $spine_high } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 954 "Removed $removed rows outside the spine, [llength [$block getRows]] left."

# INPUT PIN DIODES
source $::env(TPE_FLOW_DIR)/scripts/pin_diodes.tcl
pin_diodes_reserve
