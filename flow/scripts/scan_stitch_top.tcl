source $::env(TPE_FLOW_DIR)/scripts/scan_stitch.tcl

# SCAN INPUT BUFFERS
# Stitching hands the input buffer of each scan_in to the end of the top's segment, on its way into
# partition 0, so the port would drive its first flop unbuffered. Each scan_in gets a buffer of its own.
# Stitching edits the netlist under the placement's parasitics, which the buffer insertion needs afresh.
estimate_parasitics -placement
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell $::env(TPE_PORT_BUFFER) \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name scan_in_buffer_$buffered -net_name scan_in_net_$buffered
  incr buffered
}
utl::info FLW 992 "Buffered $buffered scan inputs."

# CONSTRAINTS ON THE CHAINS
# The SDC finds the scan ports' clocks and the scan paths between clock trees by tracing the chains, and the
# placement steps that follow start from the SDC of the floorplan, so they read it again (sdc_after_scan.tcl).
read_sdc $::env(TPE_SDC_FILE)
