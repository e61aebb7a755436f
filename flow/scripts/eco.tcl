source $::env(SCRIPTS_DIR)/load.tcl

# A test-mode pass (TPE_ECO_MODE) repairs only hold, in that mode alone, on the database that the functional
# pass wrote. The flow times func only, so the paths that exist only in test mode, such as the clock crossings
# that test mode puts on one scan clock, are repaired here. The SDC written beside the database stays func's.
if { [info exists ::env(TPE_ECO_MODE)] } {
  set source_db 6_1_fill
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$source_db.odb
  set ::SIGNOFF_MODE $::env(TPE_ECO_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(TPE_SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  set source_db 5_route
  load_design $source_db.odb $source_db.sdc
}
source $::env(TPE_FLOW_DIR)/scripts/clock_report.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set setup_margin $::env(TPE_ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# EXTRACTED PARASITICS
# Each corner reads its own file, with the capacitance that sign-off gives that corner (extract_spef.tcl).
proc read_extracted { odb name } {
  set ::env(TPE_EXTRACT_ODB) $odb
  set ::env(TPE_EXTRACT_SPEF) $::env(RESULTS_DIR)/$name
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(TPE_FLOW_DIR)/scripts/extract_spef.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TPE_EXTRACT_SPEF)_$corner.spef
  }
}

# Antenna diodes do not count as loads for the fanout limit.
proc fanout_violations { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp" } {
        incr loads
      }
    }
    if { $loads > $::env(TPE_MAX_FANOUT) } {
      incr count
    }
  }
  return $count
}

# SRAM inputs whose slew comes within the flow's margin of the macro's limit. A level without SRAMs has none.
proc sram_slew_pins { } {
  if { ![info exists ::env(TPE_SRAM)] } {
    return {}
  }
  set limit [expr {$::env(TPE_SRAM_MAX_SLEW) * (1 - $::env(SLEW_MARGIN) / 100.0)}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $::env(TPE_SRAM) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if { [get_property $pin slew_max] > $limit } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Slew and capacitance count as missed within the flow's margins.
proc electrical_misses { } {
  set misses [expr {[fanout_violations] + [llength [sram_slew_pins]]}]
  if { [sta::max_slew_check_slack_limit] < $::env(SLEW_MARGIN) / 100.0 } {
    incr misses
  }
  if { [sta::max_capacitance_check_slack_limit] < $::env(CAP_MARGIN) / 100.0 } {
    incr misses
  }
  return $misses
}

proc slack_summary { } {
  set electrical [electrical_misses]
  set summary [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] $electrical]
  utl::info FLW 960 [format "Setup WNS %.3f ns, hold WNS %.3f ns, slew within %.1f%% of its limit, %d electrical misses." \
    [expr {[lindex $summary 0] * 1e9}] [expr {[lindex $summary 1] * 1e9}] \
    [expr {100 * [sta::max_slew_check_slack_limit]}] $electrical]
  return $summary
}

# SETUP GUARD
# The test-mode passes time only their own mode, so a hold buffer that they put on a net shared with a tight func
# path costs func setup that nothing checks again: in run 031 the capture pass put a dlygate4sd3 (0.60 ns slow) on
# line_req_valid and the path to u_readout.request_ready missed by 0.039 ns at sign-off. With TPE_ECO_GUARD_NS set,
# the func pass writes the nets whose func setup slack is under that figure, and the test-mode passes keep their
# hold buffers off them, so the repair takes the branches nearer its endpoints.
proc write_setup_guard { } {
  set path $::env(RESULTS_DIR)/6_1_fill.setup_guard
  set stream [open $path w]
  set count 0
  set guard $::env(TPE_ECO_GUARD_NS)
  foreach pin [get_pins -filter "direction == output" */*] {
    set slack [get_property $pin slack_max]
    if { $slack eq "" || $slack eq "INF" || $slack >= $guard } {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      puts $stream [get_full_name $net]
      incr count
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    set slack [get_property $port slack_max]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if { $slack eq "" || $slack eq "INF" || $slack >= $guard || $net == "NULL" } {
      continue
    }
    puts $stream [$net getName]
    incr count
  }
  close $stream
  utl::info FLW 978 "Wrote $count nets with func setup slack under $::env(TPE_ECO_GUARD_NS) ns to $path."
}

proc setup_guard_nets { } {
  set path $::env(RESULTS_DIR)/6_1_fill.setup_guard
  if { ![file exists $path] } {
    utl::error FLW 979 "No setup guard list at $path: the func pass writes it."
  }
  set nets {}
  set stream [open $path]
  # Instance nets are listed by their timing names and port nets by their database names.
  while { [gets $stream name] >= 0 } {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      set found [get_nets -quiet $name]
      if { [llength $found] != 1 } {
        utl::error FLW 979 "The setup guard list names a net that the block lacks: $name"
      }
      set net [sta::sta_to_db_net $found]
    }
    lappend nets $net
  }
  close $stream
  return $nets
}

proc report_clocks { } {
  report_clock_arrivals
  if { [info exists ::env(TPE_SRAM)] } {
    report_sram_leads
  }
}

read_extracted $::env(RESULTS_DIR)/$source_db.odb 5_4_eco_before
report_clocks
lassign [slack_summary] setup hold electrical
if { [info exists ::env(TPE_ECO_MODE)] } {
  set setup [expr {$setup_margin * 1e-9}]
  set electrical 0
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if { $setup * 1e9 >= $setup_margin && $hold * 1e9 >= $hold_margin && $electrical == 0 } {
  utl::info FLW 961 "Nothing to fix, the routed database is kept as it is."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  if { ![info exists ::env(TPE_ECO_MODE)] } {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    if { [info exists ::env(TPE_ECO_GUARD_NS)] } {
      write_setup_guard
    }
  }
  exit
}

# SNAPSHOT
# Masters and pins of every instance and net, so that only what the repair changed moves and is rerouted.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins [$net getName] [net_pins $net]
  }
}

# REPAIR
# The routing settings are read again, since region adjustments are not kept in the database.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if { $electrical > 0 } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
}

# SRAM INPUT SLEW
# repair_design leaves some weak drivers a hundred microns from an SRAM pin close to the macro's
# 0.595 ns limit, which sign-off's larger capacitance then breaks. Such a pin gets a buffer of its own
# just off the pin edge.
set mended 0
foreach iterm [sram_slew_pins] {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set offset [ord::microns_to_dbu 12]
  if { [$pin_box yMin] <= [$macro_box yMin] } {
    set y [expr {[$pin_box yMin] - $offset}]
  } else {
    set y [expr {[$pin_box yMax] + $offset}]
  }
  insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -buffer_cell $::env(TPE_SRAM_PIN_BUFFER) -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_pin_buffer_$mended -net_name sram_pin_net_$mended
  incr mended
}
utl::info FLW 965 "Buffered $mended SRAM inputs near their slew limit."
if { $setup * 1e9 < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose
}
set guarded {}
if { [info exists ::env(TPE_ECO_MODE)] && [info exists ::env(TPE_ECO_GUARD_NS)] } {
  set guarded [setup_guard_nets]
  foreach net $guarded {
    $net setDoNotTouch 1
  }
  utl::info FLW 980 "Hold repair keeps off [llength $guarded] nets of the setup guard."
}
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
foreach net $guarded {
  $net setDoNotTouch 0
}

# PARTITION OUTPUT GATES
# Before global routing every gate that a partition output drives gets a diode beside it (route_top_pre.tcl), since
# the partition's driver can join the pin's net only above the top's wire. The gates that this repair puts on such
# nets are collected here and get their diodes once the new cells are legal (below). A level without partitions has
# no such net.
set pass_name [expr {[info exists ::env(TPE_ECO_MODE)] ? $::env(TPE_ECO_MODE) : "func"}]
set partition_gates {}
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
      if { ![$load isInputSignal] || [[$gate getMaster] getType] == "BLOCK" || [dict exists $masters [$gate getName]] } {
        continue
      }
      lappend partition_gates [list $net $gate]
    }
  }
}

# SRAM INPUT AND INPUT GATE DIODES
# A repair that moves an SRAM input to a new net leaves the diode that routing gave the pin (sram_diodes.tcl) on the
# old one; such a pin gets a diode of its own here. Each gate that an input pin drives, the repair's new ones too, gets
# a diode beside it (sram_diodes.tcl).
source $::env(TPE_FLOW_DIR)/scripts/sram_diodes.tcl
sram_input_diodes eco_sram_diode_$pass_name
input_gate_diodes eco_input_diode_$pass_name

# INPUT PIN DIODES
# A repair that buffers an input pin's net can move the pin's diode behind the buffer; it joins the pin's net again.
source $::env(TPE_FLOW_DIR)/scripts/pin_diodes.tcl
pin_diodes_connect

# LEGALIZE
# Cells that the repair did not touch are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] \
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# PARTITION OUTPUT DIODES
# Each new gate on a net that a partition output drives gets a diode on the free site nearest to it, fixed there. In
# run 018 the legalizer took such diodes far enough away that the router joined them over Metal3, and in run 024 the
# capture pass's hold buffer behind u_part0's rd_rsp_data[46] kept a cumulative Metal3 ratio of 235.4 in the strict
# antenna check with its diode 35 um off.
set eco_diodes 0
if { [llength $partition_gates] } {
  set rows [diode_rows]
}
foreach pair $partition_gates {
  lassign $pair net gate
  set box [$gate getBBox]
  set diode [diode_at rows eco_partition_diode_${pass_name}_$eco_diodes \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if { $diode == "NULL" } {
    utl::error FLW 968 "No free site for a diode beside [$gate getName]."
  }
  [$diode findITerm A] connect $net
  incr eco_diodes
}
utl::info FLW 968 "Placed $eco_diodes diodes beside the new gates that partition outputs drive."
global_connect
check_placement -verbose

# REROUTE
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins $name] || [dict get $pins $name] != [net_pins $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 962 "Rerouting $rerouted nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
detailed_route {*}$route_args

# ANTENNA MARGIN
# The flow's check reads the cells' LEF gate areas and passes a gate that the strict deck, measuring the GDS,
# puts just over the ratio (run 023: an a22oi input behind 870 um of wire from a buf_1, 200.3 against 200). Gates
# within TPE_ANTENNA_MARGIN percent of the ratio get a diode first.
repair_antennas -ratio_margin $::env(TPE_ANTENNA_MARGIN)
detailed_route {*}$route_args

# Each round's diodes and reroute can leave a new violation elsewhere. Four rounds are run; the third treats the
# violating nets by their driver. A net that a partition output drives gets a buffer beside the partition's pin:
# the partition's abstract has no diffusion, so a gate reached from its pin only over a long Metal2 run has nothing
# to protect it, and the diodes beside it do not help where the router joins them to the net over Metal3 (run 018:
# rd_rsp_data[126], [73] and [89], whose capture-mode hold buffers sat 290 um north of the pin, kept ratios of
# 456 to 535 through diodes and fresh routing). With the buffer, the pin's net is a few microns long and the long
# run is driven by the buffer's drain. The other violating nets are routed afresh: their wires are destroyed, global
# routing gives them new guides and the detailed router routes them again. The last round repairs what is left with
# diodes. A pass that converges stops at its first clean check, so the passes that needed one round are unchanged.
# check_antennas writes only the violating nets to its report; one call for the block replaces a call for each net.
proc antenna_violators { } {
  set report $::env(REPORTS_DIR)/eco_antenna.rpt
  file delete $report
  check_antennas -report_file $report
  if { ![file exists $report] } {
    utl::error FLW 970 "check_antennas wrote no report to $report."
  }
  set found {}
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net: (.*)$} $line -> name] } {
      set net [[ord::get_db_block] findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 971 "The antenna report names a net that the block lacks: $name"
      }
      lappend found $net
    }
  }
  close $stream
  return $found
}
# The output pin of a partition that drives the net, or nothing.
proc partition_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      return $iterm
    }
  }
  return ""
}
# A point a few microns outside the partition, level with the pin, for the legalizer to start from.
proc beside_pin { iterm } {
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set offset [ord::microns_to_dbu 4]
  if { [$pin xMax] >= [$box xMax] } {
    set x [expr {[$box xMax] + $offset}]
  } elseif { [$pin xMin] <= [$box xMin] } {
    set x [expr {[$box xMin] - $offset}]
  } elseif { [$pin yMax] >= [$box yMax] } {
    set y [expr {[$box yMax] + $offset}]
  } else {
    set y [expr {[$box yMin] - $offset}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set pin_buffers 0
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  if { $round == 2 } {
    set violators [antenna_violators]
    utl::info FLW 966 "Treating [llength $violators] nets with antenna violations:\
      [lmap net $violators { $net getName }]"
    global_route -start_incremental
    set unlock {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend unlock $inst
      }
    }
    set reroute {}
    foreach net $violators {
      set driver [partition_driver $net]
      lappend reroute $net
      if { $driver == "" } {
        continue
      }
      set name partition_pin_buffer_${pass_name}_$pin_buffers
      insert_buffer -net [$net getName] -buffer_cell $::env(TPE_PARTITION_PIN_BUFFER) -location [beside_pin $driver] \
        -buffer_name $name -net_name partition_pin_net_${pass_name}_$pin_buffers
      lappend reroute [$driver getNet]
      utl::info FLW 969 "[$net getName]: a buffer beside [[$driver getInst] getName]/[[$driver getMTerm] getName]\
        drives the loads, and the pin's net is [[$driver getNet] getName]."
      incr pin_buffers
    }
    detailed_placement
    foreach inst $unlock {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $reroute {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  } else {
    repair_antennas
  }
  detailed_route {*}$route_args
}
# Nets still over the antenna ratio are named, and the database is written with them: sign-off's antenna check
# judges them, and they stand there as a miss.
if { [check_antennas] } {
  utl::warn FLW 967 "Antenna violations remain after the ECO on: [lmap net [antenna_violators] { $net getName }]"
}
if { [detailed_route_num_drvs] > 0 } {
  utl::error FLW 964 "The ECO's detailed route left [detailed_route_num_drvs] violations."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
if { ![info exists ::env(TPE_ECO_MODE)] } {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

read_extracted $::env(RESULTS_DIR)/6_1_fill.odb 5_4_eco_after

# CAPACITANCE AFTER ROUTING
# repair_design sizes the buffers that it adds on wire-load estimates, since their nets carry no extraction yet, and a
# routed net can come out at its driver's limit: in run 024 the top's new buf_2 on cfg_decay[3], driving three
# partition pins across the spine, read 600.3 fF against 600 at sign-off, and the ECO's own extraction, whose coupling
# differs, read it just under. A buffer within TPE_ECO_CAP_MARGIN percent of its limit on the extracted database takes
# the next stronger one, one at a time from the worst, its nets are routed afresh, and the database is written again.
set report $::env(REPORTS_DIR)/eco_max_capacitance.rpt
set upsized {}
for {set round 0} {$round < 20} {incr round} {
  report_check_types -max_capacitance > $report
  set stream [open $report]
  set worst ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name pin limit load] } {
      set worst [list $name $pin $limit $load]
    }
  }
  close $stream
  if { $worst == "" } {
    break
  }
  lassign $worst name pin limit load
  if { $load < $limit * (1 - $::env(TPE_ECO_CAP_MARGIN) / 100.0) } {
    break
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || $pin != "X" || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength]
       || $strength >= 16 } {
    if { $load > $limit } {
      utl::error FLW 974 "Capacitance over the limit at $name/$pin, which is not a buffer that can grow."
    }
    utl::warn FLW 977 "Capacitance at $name/$pin is within $::env(TPE_ECO_CAP_MARGIN)% of its limit and is kept."
    break
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$strength * 2}]]
  lappend upsized $inst
}
if { [llength $upsized] } {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $upsized {
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 975 "[$inst getName] at its capacitance limit becomes [[$inst getMaster] getName]."
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route {*}$route_args
  if { [detailed_route_num_drvs] > 0 } {
    utl::error FLW 976 "The capacitance repair's detailed route left [detailed_route_num_drvs] violations."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  if { ![info exists ::env(TPE_ECO_MODE)] } {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  }
  read_extracted $::env(RESULTS_DIR)/6_1_fill.odb 5_4_eco_after
}
report_clocks
slack_summary
if { ![info exists ::env(TPE_ECO_MODE)] && [info exists ::env(TPE_ECO_GUARD_NS)] } {
  write_setup_guard
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
