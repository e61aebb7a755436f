# SCAN STITCHING
# Flops are split into equal vertical slices, one segment each. A segment runs north through the west
# half of its slice and back south through the east half, so both of its ends lie near the south edge.
# A lockup latch ends every segment, and another is put wherever the segment changes clock domain.
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(TPE_SCAN_CHAINS)
# Hooks are sourced inside a proc, so what the procs below share is global.
set ::scan_band [ord::microns_to_dbu 20]
set ::latch_master [$db findMaster sg13g2_dllrq_1]
set ::tie_master [$db findMaster sg13g2_tiehi]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of { iterm_or_bterm name } {
  set net [$iterm_or_bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# The domain is the first driver back from the clock pin that is not a buffer, inverter or clock gate.
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return [$net getName]
    }
    switch -regexp -- [[$driver getMaster] getName] {
      {^sg13g2_(buf|inv|dlygate)} { set net [[$driver findITerm A] getNet] }
      {^sg13g2_s?lgcp} { set net [[$driver findITerm CLK] getNet] }
      default { return [$driver getName] }
    }
  }
  return ""
}

proc add_lockup { name data_net clock_net near } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::latch_master $name]
  set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  lassign [centre $near] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [$latch findITerm Q]
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if { $scan_data == "NULL" || [[$inst getMaster] getName] == "sg13g2_sdfbbp_1" } {
    continue
  }
  if { [$scan_data getNet] != "NULL" } {
    utl::error FLW 930 "[$inst getName] is already stitched."
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y [clock_domain $inst]]
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 931 "Only $count scan flops for $chains chains."
}

# ORDER
proc serpentine { flops direction } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $::scan_band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] [expr {$direction * $along}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Flops are grouped by clock domain first, so that a segment changes domain at most once or twice.
set flops [lsort -index 3 [lsort -integer -index 1 $flops]]
set segments {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set slice [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $slice $half end] -1]]
  set order [lmap flop $order { lindex $flop 0 }]

  # A chain must not end on a synchronizer's first stage.
  set last [llength $order]
  while { [incr last -1] > 0 && [regexp $::env(TPE_SCAN_NOT_LAST) [[lindex $order $last] getName]] } { }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend segments $order
  incr start $length
}

# CONNECTIONS
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 932 "Ports scan_in\[$chain\] and scan_out\[$chain\] are both needed."
  }
  set head [net_of $scan_in scan_in_$chain]

  # Where the segment ends: the loads of scan_in in the RTL (a top's path into its partitions),
  # or else the scan_out port. An RTL lockup latch found there serves as the segment's own.
  set sink_latch "NULL"
  set moved_loads {}
  foreach iterm [$head getITerms] {
    if { [$iterm isInputSignal] } {
      if { [[[$iterm getInst] getMaster] getName] == "sg13g2_dllrq_1" && [[$iterm getMTerm] getName] == "D" } {
        set sink_latch [$iterm getInst]
      } else {
        lappend moved_loads $iterm
      }
    }
  }
  if { $sink_latch == "NULL" && [llength $moved_loads] == 0 && [$scan_out getNet] != "NULL" } {
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == "sg13g2_dllrq_1" } {
        set sink_latch [$iterm getInst]
      }
    }
    if { $sink_latch == "NULL" } {
      $scan_out disconnect
      if { [llength [$out_net getBTerms]] == 0 && [llength [$out_net getITerms]] == 1 } {
        set tie [[lindex [$out_net getITerms] 0] getInst]
        if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $out_net
        }
      }
      $scan_out connect [odb::dbNet_create $block scan_out_$chain]
    }
  }

  set previous_net $head
  set previous_domain {}
  set previous_flop "NULL"
  foreach flop [lindex $segments $chain] {
    set domain [clock_domain $flop]
    if { $previous_flop != "NULL" && $domain != $previous_domain } {
      set q [add_lockup scan_lockup_${chain}_$lockups $previous_net \
        [[$previous_flop findITerm CLK] getNet] $previous_flop]
      set previous_net [net_of $q scan_lockup_${chain}_${lockups}_q]
      incr lockups
    }
    [$flop findITerm SCD] connect $previous_net
    set previous_net [net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    set previous_domain $domain
    set previous_flop $flop
  }

  if { $sink_latch != "NULL" } {
    set latch_data [$sink_latch findITerm D]
    $latch_data disconnect
    $latch_data connect $previous_net
  } else {
    set q [add_lockup scan_lockup_${chain}_end $previous_net [[$previous_flop findITerm CLK] getNet] $previous_flop]
    if { [llength $moved_loads] } {
      set end_net [net_of $q scan_end_$chain]
      foreach iterm $moved_loads {
        $iterm disconnect
        $iterm connect $end_net
      }
    } else {
      $q connect [$scan_out getNet]
    }
    incr lockups
  }
}
set lengths [lmap segment $segments { llength $segment }]
utl::info FLW 933 "Scan: $count flops in $chains chains of [join $lengths {, }], $lockups lockup latches added."
global_connect

# SCAN INPUT BUFFERS
# Each scan_in would drive its first flop unbuffered: at the top stitching hands the port's input buffer to the end
# of the top's segment on its way into partition 0, and in the partition the port reaches the flop directly, where
# only a hold buffer, if one was needed, stood between them (scan_in[0] of run 023 had none). Each scan_in gets a
# buffer of its own. Stitching edits the netlist under the placement's parasitics, which the insertion needs afresh.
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
