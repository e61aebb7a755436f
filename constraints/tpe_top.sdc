# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture bist}} {
  error "tpe_top.sdc: SIGNOFF_MODE must be func, shift, capture or bist, not '$mode'"
}
set test_mode_on [expr {$mode in {shift capture}}]

# CLOCKS
if {!$test_mode_on} {
  create_clock -name core_clk -period 8.51 [get_ports core_clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
}

create_clock -name tck -period 40.0 [get_ports tck]

if {$test_mode_on} {
  create_clock -name scan_clk_top -period 40.0 -waveform {0 20} [get_ports scan_clk_top]
  foreach part {0 1 2 3} {
    set rise 0
    if {$mode eq "shift"} {
      set rise [expr {8 * ($part + 1)}]
    }
    create_clock -name scan_clk_part$part -period 40.0 -waveform [list $rise [expr {$rise + 20}]] \
      [get_ports scan_clk_part$part]
  }
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
# test_mode selects the scan clocks at every clock mux and bypasses the reset synchronizers.
set_case_analysis $test_mode_on [get_ports test_mode]

if {$mode eq "shift"} {
  # Every flop takes its scan input while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "capture"} {
  # The chains are idle in functional operation and BIST.
  set_case_analysis 0 [get_ports scan_en]
}

if {$test_mode_on} {
  # The clock muxes select the scan clocks in test mode, so the functional clocks reach no register.
  set_case_analysis 0 [get_ports {core_clk hclk}]
} else {
  # The scan clocks are idle outside test mode and reach only the clock muxes.
  set_case_analysis 0 [get_ports {scan_clk_top scan_clk_part0 scan_clk_part1 scan_clk_part2 scan_clk_part3}]
}

if {$mode eq "shift"} {
  # The tester holds both resets released while it shifts, or the chains would be cleared.
  set_case_analysis 1 [get_ports {rst_n hresetn}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {line_req_ready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

source /opt/signoff/sdc.tcl

# Clocks of the registers and partition pins that a port's paths begin or end on.
proc port_clocks {port input} {
  if {$input} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set clocks {}
  foreach cell [get_cells -quiet -of_objects $pins] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] {
          dict set clocks [get_name $clock] 1
        }
      }
    }
  }
  return [dict keys $clocks]
}

if {!$test_mode_on} {
  set core [at_mean_arrival core_clk]
  set ahb [at_mean_arrival hclk]

  # SAMPLES
  set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
  set_input_delay {*}$core -max 3.4 $sample_inputs
  set_input_delay {*}$core -min 0.0 $sample_inputs
  set_output_delay {*}$core -max 3.4 [get_ports s_axis_tready]
  set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

  # LINE REQUESTS AND PIXELS
  set display_inputs [get_ports {line_req_valid line_req_y[*] m_axis_tready}]
  set display_outputs [get_ports {line_req_ready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
  set_input_delay {*}$core -max 4.3 $display_inputs
  set_input_delay {*}$core -min 0.0 $display_inputs
  set_output_delay {*}$core -max 4.3 $display_outputs
  set_output_delay {*}$core -min 0.0 $display_outputs

  # AHB-LITE
  # hresetn is released in step with hclk, so it is timed for recovery and removal like any AHB input.
  set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
  set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
  set_input_delay {*}$ahb -max 9.0 $ahb_inputs
  set_input_delay {*}$ahb -min 0.0 $ahb_inputs
  set_output_delay {*}$ahb -max 9.0 $ahb_outputs
  set_output_delay {*}$ahb -min 0.0 $ahb_outputs

  # SCAN PORTS
  # The library's scan-input check has no scan-enable condition, so with scan_en at 0 each scan_in is still timed
  # into the scan input of its chain's first flop, and chain 0 starts on an hclk flop. Each scan port is therefore
  # budgeted against the clock of the registers that it meets, found by tracing the netlist, with a quarter of that
  # clock's period. Before the chains are stitched a port may meet no register, and it is then budgeted against
  # core_clk.
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set input [expr {[get_property $port direction] eq "input"}]
    set clocks [port_clocks $port $input]
    if {![llength $clocks]} {
      set clocks core_clk
    }
    set add {}
    foreach clock $clocks {
      set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
      set reference [at_mean_arrival $clock]
      if {$input} {
        set_input_delay {*}$reference -max $budget {*}$add $port
        set_input_delay {*}$reference -min 0.0 -add_delay $port
      } else {
        set_output_delay {*}$reference -max $budget {*}$add $port
        set_output_delay {*}$reference -min 0.0 -add_delay $port
      }
      set add -add_delay
    }
  }

  # SCAN PATHS BETWEEN SEGMENTS
  # Where a chain leaves one segment for the next, it starts from a lockup latch that opens on the falling edge. With
  # every partition on core_clk these would be timed as half-cycle paths, but scan_en is 0 in func and bist, so the
  # flop at the far end never takes its scan input. The partitions' scan pins carry nothing else, which the chain
  # check shows. Shift mode times the same paths against the staggered scan clocks.
  set_false_path -through [get_pins {u_part*/scan_in[*]}]
  set_false_path -through [get_pins {u_part*/scan_out[*]}]

  # CORE RESET
  # rst_n is asserted asynchronously and released through the synchronizers at the top and in each partition, so it
  # is bounded to one core period instead of being timed to a clock edge.
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
} else {
  set top [at_mean_arrival scan_clk_top]
  set last_part [at_mean_arrival scan_clk_part3]

  # TESTER PORTS
  # In test mode every functional port is driven and strobed by the tester against the top's scan clock.
  set tester_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast line_req_valid line_req_y[*] m_axis_tready
    hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[*]}]
  set tester_outputs [get_ports {s_axis_tready line_req_ready m_axis_tvalid m_axis_tdata[*] m_axis_tlast hreadyout
    hresp hrdata[*]}]
  if {$mode eq "capture"} {
    lappend tester_inputs {*}[get_ports {scan_en rst_n hresetn}]
  }
  set_input_delay {*}$top -max 10.0 $tester_inputs
  set_input_delay {*}$top -min 0.0 $tester_inputs
  set_output_delay {*}$top -max 10.0 $tester_outputs
  set_output_delay {*}$top -min 0.0 $tester_outputs

  # The chains end in partition 3, so the tester strobes scan_out against that partition's clock.
  set_output_delay {*}$last_part -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$last_part -min 0.0 [get_ports {scan_out[*]}]
}

# JTAG
# trst_n is released with tms high, and is timed for recovery and removal against tck.
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 10.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$jtag -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$jtag -max 10.0 [get_ports tdo]
set_output_delay {*}$jtag -min 0.0 [get_ports tdo]

# CROSSINGS
# Every crossing between core_clk, hclk and tck is bounded to one core period with the clock latencies left out, which
# keeps each wire into a synchronizer or a held register short. Unrelated clocks have no edge to hold against, so hold
# is cut on the same paths.
proc crossing_registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "tpe_top.sdc: no register matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

proc first_stage_inputs {patterns} {
  return [get_pins -of_objects [crossing_registers $patterns] -filter {lib_pin_name == D}]
}

set crossing_bound 8.51
set core_domain core_clk
if {$test_mode_on} {
  set core_domain scan_clk_top
}

if {!$test_mode_on} {
  # HCLK TO CORE_CLK
  # Requests of the configuration snapshot and of the AHB BIST command enter two-stage synchronizers.
  set ahb_requests [first_stage_inputs {u_cdc_config.u_sync_request.stage1*
    u_cdc_bist.u_ahb_command.u_sync_request.stage1*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $ahb_requests
  set_false_path -hold -from [get_clocks hclk] -to $ahb_requests

  # The hold registers are loaded at the edge that raises the request, or one hclk period before it for the
  # configuration, and stay unchanged until the acknowledge returns. The core side copies them only after its
  # synchronized request has risen, at its third edge after the request or later, so one core_clk period bounds them.
  set ahb_held [crossing_registers {u_cdc_config.hold_offset_* u_cdc_config.hold_gain_* u_cdc_config.hold_shift*
    u_cdc_config.hold_decay* u_cdc_bist.u_ahb_command.hold_start* u_cdc_bist.u_ahb_command.hold_abort*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $ahb_held -to [get_clocks core_clk]
  set_false_path -hold -from $ahb_held -to [get_clocks core_clk]

  # CORE_CLK TO HCLK
  # Acknowledges of the two handshakes, the snapshot flag and the BIST status bits enter two-stage synchronizers. The
  # status copy changes its fail bits only while done is 0 and at least 8 core_clk cycles apart from a change of done,
  # also at a core reset, which clears done at once and leaves the fail bits. The gap covers this bound plus one
  # period of the destination, so done never reads 1 without its fail bits.
  set ahb_returns [first_stage_inputs {u_cdc_config.u_sync_acknowledge.stage1* u_cdc_config.u_sync_core_valid.stage1*
    u_cdc_bist.u_ahb_command.u_sync_acknowledge.stage1* u_cdc_bist.g_status*u_sync_ahb.stage1*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ahb_returns
  set_false_path -hold -from [get_clocks core_clk] -to $ahb_returns
}

# TCK TO CORE_CLK
# In test mode the core side runs on scan_clk_top and the TAP stays on tck, so these crossings remain.
set tap_requests [first_stage_inputs {u_cdc_bist.u_tap_command.u_sync_request.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $tap_requests
set_false_path -hold -from [get_clocks tck] -to $tap_requests

# The TAP's command bits are held like the AHB ones.
set tap_held [crossing_registers {u_cdc_bist.u_tap_command.hold_start* u_cdc_bist.u_tap_command.hold_abort*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $tap_held -to [get_clocks $core_domain]
set_false_path -hold -from $tap_held -to [get_clocks $core_domain]

# CORE_CLK TO TCK
# The TAP command's acknowledge and the BIST status bits enter two-stage synchronizers, the status bits with the same
# 8-cycle gap as into hclk.
set tap_returns [first_stage_inputs {u_cdc_bist.u_tap_command.u_sync_acknowledge.stage1*
  u_cdc_bist.g_status*u_sync_tap.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $core_domain] -to $tap_returns
set_false_path -hold -from [get_clocks $core_domain] -to $tap_returns

# SCAN PATHS BETWEEN UNRELATED CLOCKS
# Where a chain passes from one clock tree to another, the lockup latch and the next flop sit on different clocks. The
# library's scan-input checks have no scan-enable condition, so these paths are timed even while scan_en is 0, and they
# get the same bound as every other crossing. A pair of clocks that no chain joins gets no exception.
proc scan_inputs_between {from to} {
  set targets [get_pins -quiet -of_objects [all_registers -clock $to -cells] -filter {lib_pin_name == SCD}]
  if {![llength $targets]} {
    return {}
  }
  set launching {}
  foreach cell [all_registers -clock $from -cells] {
    dict set launching [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $targets -flat -startpoints_only -only_cells] {
    if {[dict exists $launching [get_full_name $cell]]} {
      return $targets
    }
  }
  return {}
}

set unrelated_clocks {core_clk hclk tck}
if {$test_mode_on} {
  set unrelated_clocks {scan_clk_top tck}
}
foreach from $unrelated_clocks {
  foreach to $unrelated_clocks {
    if {$from eq $to} continue
    set scan_inputs [scan_inputs_between $from $to]
    if {![llength $scan_inputs]} continue
    # Scan path from a lockup latch on one clock tree into a flop on an unrelated clock.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to $scan_inputs
    set_false_path -hold -from [get_clocks $from] -to $scan_inputs
  }
}
