# INPUT PIN DIODES
source $::env(TPE_FLOW_DIR)/scripts/pin_diodes.tcl
pin_diodes_connect

# PARTITION OUTPUT DIODES
# A top gate driven from a partition output can hang on a long top wire until an upper metal reaches the driver
# inside the block, which the abstract's diffusion area on the pin hides from check_antennas. Each such gate gets a
# diode beside it. The partition's inputs are covered by the diodes beside its own input pins.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if { ![$pin isOutputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if { ![$load isInputSignal] || [[$gate getMaster] getType] == "BLOCK" } {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
      [$diode findITerm A] connect $net
      lassign [$gate getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
utl::info FLW 991 "Placed $diodes diodes beside the gates that partition outputs drive."
global_connect
detailed_placement
check_placement

# ROUTING ADJUSTMENTS
source $::env(FASTROUTE_TCL)
