# SCAN CHAIN RULES
set chains 8
set spread_limit 0.02
set failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc stop { message } {
  puts "FAIL: $message"
  puts "check_chains: failed"
  exit 1
}

# INPUTS
# TPE_SHIFT_CLOCKS lists the shift clock ports in the tester's order, and TPE_PARTITION_ODB is needed
# at the top only, where the chains are followed on into the partition's database.
foreach name {TPE_ODB TPE_SHIFT_CLOCKS TPE_CHAIN_MAP} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set shift_clocks $::env(TPE_SHIFT_CLOCKS)

proc open_block { path } {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    stop "cannot parse $path: $message"
  }
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    stop "$path holds no design"
  }
  return [$chip getBlock]
}

# A partition is a block with scan ports, which tells it from an SRAM.
proc is_partition { master } {
  return [expr {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] != "NULL"}]
}

set top_block [open_block $::env(TPE_ODB)]
set partitions {}
foreach inst [$top_block getInsts] {
  if { [is_partition [$inst getMaster]] } {
    lappend partitions $inst
  }
}
if { [llength $partitions] } {
  if { ![info exists ::env(TPE_PARTITION_ODB)] || $::env(TPE_PARTITION_ODB) == "" } {
    stop "the top holds partitions, but TPE_PARTITION_ODB is not set"
  }
  set partition_block [open_block $::env(TPE_PARTITION_ODB)]
  foreach inst $partitions {
    if { [[$inst getMaster] getName] != [$partition_block getName] } {
      stop "[$inst getName] is a [[$inst getMaster] getName], not a [$partition_block getName]"
    }
  }
}
puts "check_chains: [$top_block getName] from $::env(TPE_ODB)"

# CONTEXTS
# A context is a block with the instance that holds it (NULL at the level itself) and a name prefix.
set top_context [list $top_block NULL ""]

proc inner_context { inst } {
  return [list $::partition_block $inst "[$inst getName]/"]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Buffers and delay cells pass a bit, inverters invert it.
proc cell_kind { master } {
  set name [$master getName]
  switch -regexp -- $name {
    {^sg13g2_(buf|dlygate)} { return buffer }
    {^sg13g2_inv_} { return inverter }
    {^sg13g2_s?lgcp} { return clock_gate }
    {^sg13g2_mux2_} { return mux }
    {^sg13g2_dl} { return latch }
  }
  if { [$master findMTerm SCD] != "NULL" } {
    return scan_flop
  }
  if { [$master findMTerm CLK] != "NULL" } {
    return flop
  }
  return other
}

# FORWARD TRACE
# Every scan pin that a net reaches through buffers and inverters, with the inversion on the way.
proc scan_sinks { net } {
  set sinks {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net parity
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend sinks [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_partition [$inst getMaster]] } {
        if { [string match scan_in* $pin] } {
          lappend sinks [list block $iterm $parity]
        }
        continue
      }
      switch -- [cell_kind [$inst getMaster]] {
        buffer -
        inverter {
          set next [output_net $inst]
          if { $next != "NULL" } {
            set flip [expr {[cell_kind [$inst getMaster]] == "inverter"}]
            lappend queue [list $next [expr {$parity ^ $flip}]]
          }
        }
        scan_flop {
          if { $pin == "SCD" } {
            lappend sinks [list flop $inst $parity]
          }
        }
        latch {
          if { $pin == "D" } {
            lappend sinks [list latch $inst $parity]
          }
        }
      }
    }
  }
  return $sinks
}

# CLOCK DOMAINS
# The shift domain of a clock pin is the port that clocks it in test mode and the clock mux on the
# way, which tells the top's AHB tree from its core tree.
proc clock_domain { context iterm } {
  lassign $context block holder prefix
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return [list "" "unconnected clock at [$iterm getName]"]
  }
  set start "$prefix[$net getName]"
  if { ![info exists ::domain_cache($start)] } {
    set ::domain_cache($start) [trace_clock $context $net]
  }
  return $::domain_cache($start)
}

proc input_bterm { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return "NULL"
}

proc trace_clock { context net } {
  lassign $context block holder prefix
  set tree ""
  set inverted 0
  for {set step 0} {$step < 1000} {incr step} {
    if { $net == "NULL" } {
      return [list "" "unconnected clock net in $prefix"]
    }
    set key "$prefix[$net getName]"
    if { [input_bterm $net] != "NULL" } {
      set name [[input_bterm $net] getName]
      if { $holder == "NULL" } {
        return [list $name $tree $inverted]
      }
      set net [[$holder findITerm $name] getNet]
      set context $::top_context
      lassign $context block holder prefix
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list "" "undriven clock net $key"]
    }
    set inst [$driver getInst]
    switch -- [cell_kind [$inst getMaster]] {
      buffer { set net [[$inst findITerm A] getNet] }
      inverter {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      clock_gate { set net [[$inst findITerm CLK] getNet] }
      mux {
        set select [lindex [clock_domain $context [$inst findITerm S]] 0]
        if { $select != "test_mode" } {
          return [list "" "clock mux $prefix[$inst getName] is not selected by test_mode"]
        }
        if { $tree == "" } {
          set tree "$prefix[$inst getName]"
        }
        set net [[$inst findITerm A1] getNet]
      }
      default {
        return [list "" "clock net $key is driven by $prefix[$inst getName]"]
      }
    }
  }
  return [list "" "clock trace from $key does not end"]
}

proc domain_of { context inst pin } {
  set result [clock_domain $context [$inst findITerm $pin]]
  lassign $result port tree inverted
  if { $port == "" } {
    fail "[lindex $context 2][$inst getName]: $tree"
    return [list ? ? 0]
  }
  if { $port ni $::shift_clocks } {
    fail "[lindex $context 2][$inst getName] is clocked by $port, which is no shift clock"
  } elseif { $inverted } {
    fail "[lindex $context 2][$inst getName] is clocked by an inverted $port"
  }
  return [list $port $tree $inverted]
}

# SOURCE OF A CAPTURED BIT
# A flop whose D pin is a buffered copy of a scan flop or of an input port captures a value that the
# shift simulation can predict. Anything else is left unchecked there.
proc data_source { context inst } {
  lassign $context block holder prefix
  set net [[$inst findITerm D] getNet]
  set parity 0
  for {set step 0} {$step < 1000} {incr step} {
    if { $net == "NULL" } {
      return none
    }
    set bterm [input_bterm $net]
    if { $bterm != "NULL" } {
      if { $holder == "NULL" } {
        return [list port [$bterm getName] $parity]
      }
      set net [[$holder findITerm [$bterm getName]] getNet]
      set context $::top_context
      lassign $context block holder prefix
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return none
    }
    set inst [$driver getInst]
    if { [is_partition [$inst getMaster]] } {
      set context [inner_context $inst]
      lassign $context block holder prefix
      set net [[$block findBTerm [[$driver getMTerm] getName]] getNet]
      continue
    }
    switch -- [cell_kind [$inst getMaster]] {
      buffer { set net [[$inst findITerm A] getNet] }
      inverter {
        set net [[$inst findITerm A] getNet]
        set parity [expr {!$parity}]
      }
      scan_flop {
        if { [[$driver getMTerm] getName] == "Q_N" } {
          set parity [expr {!$parity}]
        }
        return [list flop "$prefix[$inst getName]" $parity]
      }
      default { return none }
    }
  }
  return none
}

# CHAINS
# Each chain is a list of elements {kind name domain parity level context inst}, where parity is the
# inversion from the previous element and level is the context's prefix.
proc is_first_stage { name } {
  return [regexp {sync[^./]*\.stage1\M} $name]
}

proc tied_high { context inst } {
  set net [[$inst findITerm RESET_B] getNet]
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if { $master == "sg13g2_tiehi" } {
      return 1
    }
    if { [cell_kind [$driver_inst getMaster]] != "buffer" } {
      return 0
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

set all_chains {}
set exit_parity {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set elements {}
  set context $top_context
  set port [$top_block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fail "chain $chain: scan_in\[$chain\] is missing or unconnected"
    lappend all_chains {}
    lappend exit_parity 0
    continue
  }
  set net [$port getNet]
  set ended 0
  set final_parity 0
  set seen {}
  while { !$ended } {
    lassign $context block holder prefix
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      set names [lmap sink $sinks { [lindex $sink 1] getName }]
      if { [llength $sinks] == 0 } {
        fail "chain $chain: net $prefix[$net getName] reaches no scan pin after [llength $elements] elements"
      } else {
        fail "chain $chain: net $prefix[$net getName] branches to $prefix[join $names " $prefix"]"
      }
      break
    }
    lassign [lindex $sinks 0] kind object parity
    switch -- $kind {
      flop -
      latch {
        set name "$prefix[$object getName]"
        if { [dict exists $seen $name] } {
          fail "chain $chain: loops back to $name"
          break
        }
        dict set seen $name 1
        set pin [expr {$kind == "flop" ? "CLK" : "GATE_N"}]
        lassign [domain_of $context $object $pin] domain_port domain_tree
        lappend elements [list $kind $name "$domain_port $domain_tree" $parity $prefix $context $object]
        set net [[$object findITerm Q] getNet]
        if { $net == "NULL" } {
          fail "chain $chain: $name has no Q net"
          break
        }
      }
      block {
        set pin [[$object getMTerm] getName]
        set inst [$object getInst]
        if { $pin != "scan_in\[$chain\]" } {
          fail "chain $chain: enters [$inst getName] at $pin"
          break
        }
        set context [inner_context $inst]
        set inner_port [$partition_block findBTerm $pin]
        if { $inner_port == "NULL" || [$inner_port getNet] == "NULL" } {
          fail "chain $chain: $pin of [$inst getName] is unconnected inside"
          break
        }
        lappend elements [list enter [$inst getName] "" $parity [lindex $context 2] $context NULL]
        set net [$inner_port getNet]
      }
      port {
        set name [$object getName]
        if { $name != "scan_out\[$chain\]" } {
          fail "chain $chain: reaches $prefix$name"
          break
        }
        if { $holder == "NULL" } {
          set final_parity $parity
          set ended 1
        } else {
          lappend elements [list leave [$holder getName] "" $parity $prefix $context NULL]
          set net [[$holder findITerm $name] getNet]
          set context $top_context
          if { $net == "NULL" } {
            fail "chain $chain: $name of [$holder getName] is unconnected"
            break
          }
        }
      }
    }
  }
  if { !$ended } {
    lappend all_chains {}
    lappend exit_parity 0
    continue
  }
  lappend all_chains $elements
  lappend exit_parity $final_parity
}

# RULES
set lengths {}
set position_of [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set elements [lindex $all_chains $chain]
  if { [llength $elements] == 0 } {
    lappend lengths 0
    continue
  }
  set flops 0
  set latches {}
  set levels {}
  set last_flop {}
  set latches_since {}
  set segment_last {}
  foreach element $elements {
    lassign $element kind name domain parity prefix context inst
    switch -- $kind {
      flop {
        if { $last_flop != {} } {
          lassign $last_flop last_name last_domain
          if { $domain != $last_domain } {
            set held 0
            foreach latch $latches_since {
              if { [lindex $latch 2] == $last_domain } {
                set held 1
              }
            }
            if { !$held } {
              fail "chain $chain: no lockup latch from $last_name ($last_domain) to $name ($domain)"
            }
          }
        }
        dict set position_of $name [list $chain $flops]
        set last_flop [list $name $domain]
        set latches_since {}
        set segment_last $name
        incr flops
      }
      latch {
        set cell [[$inst getMaster] getName]
        if { $cell != "sg13g2_dllrq_1" || ![string match scan_lockup_* [$inst getName]] } {
          fail "chain $chain: latch $name is a $cell, not a scan_lockup_* sg13g2_dllrq_1"
        } elseif { ![tied_high $context $inst] } {
          fail "chain $chain: lockup latch $name has RESET_B not tied high"
        }
        lappend latches $name
        lappend latches_since [list $kind $name $domain]
      }
      enter -
      leave {
        # A level's segment ends here: it must end on a lockup latch and not on a synchronizer.
        if { $segment_last != {} && [is_first_stage $segment_last] } {
          fail "chain $chain: the segment before $kind $name ends on synchronizer stage $segment_last"
        }
        if { $last_flop != {} && [llength $latches_since] == 0 } {
          fail "chain $chain: no lockup latch after [lindex $last_flop 0] at the boundary of $name"
        }
        set segment_last {}
        lappend levels "$kind $name"
      }
    }
  }
  if { $segment_last != {} && [is_first_stage $segment_last] } {
    fail "chain $chain: ends on synchronizer stage $segment_last"
  }
  if { $last_flop == {} } {
    fail "chain $chain: holds no flop"
  } else {
    set held 0
    foreach latch $latches_since {
      if { [lindex $latch 2] == [lindex $last_flop 1] } {
        set held 1
      }
    }
    if { !$held } {
      fail "chain $chain: no lockup latch clocked like its last flop [lindex $last_flop 0] before scan_out"
    }
  }
  set domains [lsort -unique [lmap element $elements {
    if { [lindex $element 0] != "flop" } continue
    lindex $element 2
  }]]
  lappend lengths $flops
  puts [format "chain %d: %d flops, %d lockup latches, %d domains, scan_in\[%d\] to scan_out\[%d\]" \
    $chain $flops [llength $latches] [llength $domains] $chain $chain]
  puts "  lockups: [join $latches { }]"
  puts "  domains: [join [lmap domain $domains { string trim $domain }] {, }]"
}

# Every scan flop of the design belongs to exactly one chain.
proc count_unchained { context } {
  lassign $context block holder prefix
  set missing {}
  foreach inst [$block getInsts] {
    if { [cell_kind [$inst getMaster]] == "scan_flop" && ![dict exists $::position_of "$prefix[$inst getName]"] } {
      lappend missing "$prefix[$inst getName]"
    }
  }
  return $missing
}
set unchained [count_unchained $top_context]
foreach inst $partitions {
  lappend unchained {*}[count_unchained [inner_context $inst]]
}
if { [llength $unchained] } {
  fail "[llength $unchained] scan flops are on no chain, among them [lrange $unchained 0 4]"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $shortest == 0 } {
  fail "only [llength [lsearch -all -not $lengths 0]] of $chains chains run from scan_in to scan_out"
} elseif { $longest > (1.0 + $spread_limit) * $shortest } {
  fail [format "chain lengths %s differ by %.2f%%, over %.0f%%" [join $lengths {, }] \
    [expr {100.0 * ($longest - $shortest) / $shortest}] [expr {100 * $spread_limit}]]
} else {
  puts [format "lengths %s, spread %.2f%%" [join $lengths {, }] [expr {100.0 * ($longest - $shortest) / $shortest}]]
}

# CHAIN MAP
# One line a chain and one a flop, in the order the shift simulation reads them:
#   chain CHAIN LENGTH EXIT_PARITY
#   flop CHAIN POSITION DOMAIN PARITY SOURCE INSTANCE, where SOURCE is "none",
#   "flop CHAIN POSITION PARITY" or "port NAME BIT PARITY", and DOMAIN indexes TPE_SHIFT_CLOCKS
#   (-1 for any other clock).
# It is written whenever every chain could be followed, so that a rule failure can still be simulated.
if { [lsearch -exact $lengths 0] < 0 } {
  set map [open $::env(TPE_CHAIN_MAP) w]
  set predicted 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set lines {}
    set position 0
    set parity 0
    foreach element [lindex $all_chains $chain] {
      lassign $element kind name domain step_parity prefix context inst
      set parity [expr {$parity ^ $step_parity}]
      if { $kind != "flop" } {
        continue
      }
      set index [lsearch -exact $shift_clocks [lindex $domain 0]]
      set source [data_source $context $inst]
      switch -- [lindex $source 0] {
        flop {
          lassign $source kind source_name source_parity
          if { [dict exists $position_of $source_name] } {
            set source "flop [dict get $position_of $source_name] $source_parity"
            incr predicted
          } else {
            set source none
          }
        }
        port {
          lassign $source kind port_name source_parity
          if { [regexp {^(\w+)\[(\d+)\]$} $port_name -> base bit] } {
            set source "port $base $bit $source_parity"
          } else {
            set source "port $port_name 0 $source_parity"
          }
          incr predicted
        }
      }
      lappend lines "flop $chain $position $index $parity $source $name"
      set parity 0
      incr position
    }
    set parity [expr {$parity ^ [lindex $exit_parity $chain]}]
    puts $map "chain $chain [lindex $lengths $chain] $parity"
    puts $map [join $lines "\n"]
  }
  close $map
  puts "map: $::env(TPE_CHAIN_MAP), $predicted of [dict size $position_of] captured values predictable"
}

# SCAN PINS CARRY ONLY THE CHAIN
# The top's constraints cut the paths through the partitions' scan pins in func and bist, which holds only
# while a lockup latch and the partitions' scan pins feed nothing but the next scan input.
proc other_loads { net } {
  set others {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [string match sg13g2_antenna* [$master getName]] } {
        continue
      }
      if { [is_partition $master] } {
        if { ![string match scan_in* $pin] } {
          lappend others "[$inst getName]/$pin"
        }
        continue
      }
      switch -- [cell_kind $master] {
        buffer -
        inverter {
          set next [output_net $inst]
          if { $next != "NULL" } {
            lappend queue $next
          }
        }
        scan_flop {
          if { $pin != "SCD" } {
            lappend others "[$inst getName]/$pin"
          }
        }
        latch {
          if { $pin != "D" } {
            lappend others "[$inst getName]/$pin"
          }
        }
        default {
          lappend others "[$inst getName]/$pin"
        }
      }
    }
  }
  return $others
}

proc check_lockup_loads { block prefix } {
  set checked 0
  foreach inst [$block getInsts] {
    if { [cell_kind [$inst getMaster]] != "latch" || ![string match scan_lockup_* [$inst getName]] } {
      continue
    }
    set net [output_net $inst]
    if { $net == "NULL" } {
      fail "lockup latch $prefix[$inst getName] drives nothing"
      continue
    }
    set others [other_loads $net]
    if { [llength $others] } {
      fail "lockup latch $prefix[$inst getName] also drives [lrange $others 0 4]"
    }
    incr checked
  }
  return $checked
}

set lockups_checked [check_lockup_loads $top_block ""]
set scan_pins_checked 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![string match scan_out* $pin] || $net == "NULL" } {
      continue
    }
    set others [other_loads $net]
    if { [llength $others] } {
      fail "[$inst getName]/$pin also drives [lrange $others 0 4]"
    }
    incr scan_pins_checked
  }
}
if { [llength $partitions] } {
  incr lockups_checked [check_lockup_loads $partition_block "tpe_partition/"]
  foreach bterm [$partition_block getBTerms] {
    if { [string match scan_in* [$bterm getName]] && [$bterm getNet] != "NULL" } {
      set others [other_loads [$bterm getNet]]
      if { [llength $others] } {
        fail "tpe_partition port [$bterm getName] also drives [lrange $others 0 4]"
      }
      incr scan_pins_checked
    }
  }
} else {
  foreach bterm [$top_block getBTerms] {
    if { [string match scan_in* [$bterm getName]] && [$bterm getNet] != "NULL" } {
      set others [other_loads [$bterm getNet]]
      if { [llength $others] } {
        fail "port [$bterm getName] also drives [lrange $others 0 4]"
      }
      incr scan_pins_checked
    }
  }
}
puts "scan-only loads: $lockups_checked lockup latches and $scan_pins_checked scan pins feed only scan inputs"

if { $failures } {
  puts "check_chains: $failures failures"
  exit 1
}
puts "check_chains: passed"
