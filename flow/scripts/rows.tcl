# ROWS
# Rows are cut around each macro by its halo. The 40 um gaps between SRAMs are left empty this way.
lassign $::env(TPE_MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# INPUT PIN DIODES
source $::env(TPE_FLOW_DIR)/scripts/pin_diodes.tcl
pin_diodes_reserve
