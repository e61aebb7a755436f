# CONSTRAINTS
# The step starts from the SDC of the floorplan, written before the chains were stitched.
read_sdc $::env(TPE_SDC_FILE)

# LATENCY BALANCE
# The tree builder's own balance puts its delay ahead of the clock muxes, where test mode bypasses it, and
# with the placed partition's view it asked for 12 ns there. It is turned off, and cts_top.tcl balances the
# trees after the muxes instead.
set_cts_config -delay_buffer_derate 0

# PARTITION CLOCK WIRES
# The tree builder skips a net with a single sink, so the wire of about 1 mm from each partition's clock
# mux to its clk pin gets a clock buffer at each end: one beside the pin, outside the partition, and one
# beside the mux.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 20]
set buffered 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_clock_reset\.g_part_clock\\?\[(\d)\\?\]\.u_part_clock_mux\.} [$inst getName] -> index] } {
    continue
  }
  set partition [$block findInst u_part$index]
  if { $partition == "NULL" } {
    utl::error FLW 975 "No partition u_part$index for [$inst getName]."
  }
  set net [[$inst findITerm X] getNet]
  set pin [[$partition findITerm clk] getBBox]
  set box [$partition getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$partition getOrient] == "R0" ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -buffer_name u_part${index}_clock_pin_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$inst findITerm X] getNet] getName] \
    -buffer_name u_part${index}_clock_mux_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr buffered
}
if { $buffered != 4 } {
  utl::error FLW 976 "Buffered $buffered partition clock wires, expected four."
}
utl::info FLW 977 "Partition clock wires buffered at both ends."

# SCAN CLOCK PORTS
# buffer_ports skips the scan clock ports, which func holds at 0, so each drove its muxes in the middle of the
# spine over about 1.7 mm of bare wire (0.6 ns of slew at the muxes). Each gets a buffer beside its pin and one
# beside its first mux, as the partition clock wires do.
set core [$block getCoreArea]
set scan_clocks 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_clk_*} [$bterm getName]] } {
    continue
  }
  set mux "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set mux [$iterm getInst]
      set mux_pin [[$iterm getMTerm] getName]
    }
  }
  if { $mux == "NULL" } {
    utl::error FLW 978 "[$bterm getName] drives no clock mux."
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$bterm getNet] getName] -buffer_name [$bterm getName]_port_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$mux findITerm $mux_pin] getNet] getName] \
    -buffer_name [$bterm getName]_mux_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr scan_clocks
}
if { $scan_clocks != 5 } {
  utl::error FLW 979 "Buffered $scan_clocks scan clock ports, expected five."
}
utl::info FLW 989 "Scan clock ports buffered at both ends."
