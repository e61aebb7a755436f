# PORT DIODES
# The partition's abstract carries no antenna values, so the top cannot see the gates behind an
# input pin when it checks its own wires. A diode beside each input pin protects them. The SRAM inputs get theirs
# from sram_diodes.tcl.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 2]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
  set diode [odb::dbInst_create $block $master port_diode_$count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}
utl::info FLW 955 "Placed $count diodes at the input pins."
source $::env(TPE_FLOW_DIR)/scripts/sram_diodes.tcl
sram_input_diodes sram_diode
global_connect
detailed_placement
check_placement
