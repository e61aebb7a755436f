# INPUT PIN DIODES
# The diodes reserved beside the input pins at the floorplan join their pins' nets now, after port buffering, the
# tree and hold repair. The SRAM inputs get theirs from sram_diodes.tcl.
source $::env(TPE_FLOW_DIR)/scripts/pin_diodes.tcl
pin_diodes_connect
source $::env(TPE_FLOW_DIR)/scripts/sram_diodes.tcl
sram_input_diodes sram_diode
global_connect
detailed_placement
check_placement
