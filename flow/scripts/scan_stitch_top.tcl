source $::env(TPE_FLOW_DIR)/scripts/scan_stitch.tcl

# CONSTRAINTS ON THE CHAINS
# The SDC finds the scan ports' clocks and the scan paths between clock trees by tracing the chains, and the
# placement steps that follow start from the SDC of the floorplan, so they read it again (sdc_after_scan.tcl).
read_sdc $::env(TPE_SDC_FILE)
