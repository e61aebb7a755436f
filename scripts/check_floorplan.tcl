# FLOORPLAN AND SCAN RULES
# Run in openroad from the repository root with TPE_LEVEL (partition or top), TPE_CONFIG (the level's
# flow configuration), TPE_ODB (a placed or routed database) and TPE_STAGE (placed or routed, which sets the
# partition's utilization band). Every rule is checked, then any failure fails.
set failures {}
set notes {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc pass { message } {
  puts "pass: $message"
}

foreach name {TPE_LEVEL TPE_CONFIG TPE_ODB TPE_STAGE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(TPE_LEVEL)
if { $level ni {partition top} } {
  puts "FAIL: unknown level $level"
  exit 1
}
set stage $::env(TPE_STAGE)
if { $stage ni {placed routed} } {
  puts "FAIL: unknown stage $stage"
  exit 1
}
foreach path [list $::env(TPE_CONFIG) $::env(TPE_ODB)] {
  if { ![file readable $path] } {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

# RULES
# The routed band is the outline's 52% with its margins. Placement holds about three points less than routing,
# before the tree, hold repair and diodes (run 022: 52.9% placed, 55.6% routed), so its band starts lower.
set util_band(routed) {0.505 0.535}
set util_band(placed) {0.48 0.535}
lassign $util_band($stage) util_low util_high
set aspect_low 1.45
set aspect_high 1.6
set sram_gap_min 40.0
set channel_max 40.0
set halo_rule {20 10}
set signal_top_layer Metal5
set supply_top_layer(partition) TopMetal1
set supply_top_layer(top) TopMetal2
set chains 8
set sram_orient(north) R0
set sram_orient(south) MX
set part_orient {0 R0 1 MX 2 MX 3 R0}
set part_quadrant {0 {west north} 1 {west south} 2 {east south} 3 {east north}}

# SETTINGS
# Only plain assignments are read; any other line fails, so that no setting goes unseen.
set settings [dict create TPE_ROOT [pwd]]
set source [open $::env(TPE_CONFIG) r]
set line_number 0
while { [gets $source line] >= 0 } {
  incr line_number

  # make's continuation lines join the next line
  while { [string index $line end] == "\\" && [gets $source next] >= 0 } {
    incr line_number
    set line "[string range $line 0 end-1] [string trim $next]"
  }
  if { [regexp {^\s*(#.*)?$} $line] } {
    continue
  }
  if { ![regexp {^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(=|\?=|:=)\s*(.*?)\s*$} $line -> key operator value] } {
    fail "$::env(TPE_CONFIG):$line_number: unparsed line '$line'"
    continue
  }
  if { $operator == ":=" && [string match {*$(abspath*} $value] } {
    continue
  }
  dict set settings $key $value
}
close $source

proc setting { key } {
  if { ![dict exists $::settings $key] } {
    fail "setting $key is missing from $::env(TPE_CONFIG)"
    return ""
  }
  set value [dict get $::settings $key]
  while { [regexp {\$\(([A-Z_][A-Z0-9_]*)\)} $value -> inner] } {
    if { ![dict exists $::settings $inner] } {
      fail "setting $key refers to unknown $inner"
      return ""
    }
    regsub "\\$\\($inner\\)" $value [dict get $::settings $inner] value
  }
  return $value
}

if { [setting MAX_ROUTING_LAYER] != $signal_top_layer } {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the rule is $signal_top_layer"
}
if { [setting TPE_SCAN_CHAINS] != $chains } {
  fail "TPE_SCAN_CHAINS is [setting TPE_SCAN_CHAINS], the rule is $chains"
}
if { $level == "partition" } {
  foreach {key rule} [list TPE_NORTH_ORIENT $sram_orient(north) TPE_SOUTH_ORIENT $sram_orient(south)] {
    if { [setting $key] != $rule } {
      fail "$key is [setting $key], the rule is $rule"
    }
  }
  foreach key {TPE_CORE_SITES TPE_CORE_ROWS} {
    if { ![string is integer -strict [setting $key]] } {
      fail "$key is '[setting $key]', the rule is a whole number"
    }
  }
  if { [setting TPE_MACRO_GAP_MIN] < $sram_gap_min } {
    fail "TPE_MACRO_GAP_MIN is [setting TPE_MACRO_GAP_MIN], the rule is at least $sram_gap_min"
  }
  lassign [setting TPE_MACRO_HALO] halo_x halo_y
  if { $halo_x == "" || $halo_x < [lindex $halo_rule 0] || $halo_y < [lindex $halo_rule 1] } {
    fail "TPE_MACRO_HALO is [setting TPE_MACRO_HALO], the rule is at least $halo_rule"
  }
} else {
  if { [setting TPE_CHANNEL] > $channel_max } {
    fail "TPE_CHANNEL is [setting TPE_CHANNEL], the rule is at most $channel_max"
  }
  foreach {index orient} $part_orient {
    if { [setting TPE_PART${index}_ORIENT] != $orient } {
      fail "TPE_PART${index}_ORIENT is [setting TPE_PART${index}_ORIENT], the rule is $orient"
    }
  }
}

# DESIGN
if { [catch { read_db $::env(TPE_ODB) } message] } {
  puts "FAIL: cannot read $::env(TPE_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL: $::env(TPE_ODB) holds no design"
  exit 1
}
proc um { value } {
  return [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif { ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
    if { ![$inst isPlaced] } {
      fail "[$inst getName] is not placed"
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "design: %s, die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%, aspect %.3f" \
  [$block getName] [um [$die dx]] [um [$die dy]] $cell_area $macro_area [expr {100 * $utilization}] $aspect]

# Cells overlapping a macro grown by its halo.
proc cells_in_halo { macro halo_x halo_y } {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  set inside 0
  foreach cell $::cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0 } {
      incr inside
    }
  }
  return $inside
}

# PARTITION FLOORPLAN
if { $level == "partition" } {
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  if { [$core dx] % $site_width || [$core dy] % $row_height } {
    fail [format "core %.2f x %.2f um is not whole sites and rows" [um [$core dx]] [um [$core dy]]]
  } else {
    pass [format "core of %d sites by %d rows" [expr {[$core dx] / $site_width}] [expr {[$core dy] / $row_height}]]
  }
  if { $utilization < $util_low || $utilization > $util_high } {
    fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
      [expr {100 * $util_low}] [expr {100 * $util_high}]]
  } else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
  }
  if { $aspect < $aspect_low || $aspect > $aspect_high } {
    fail [format "aspect %.3f is outside %.2f to %.2f" $aspect $aspect_low $aspect_high]
  } else {
    pass [format "aspect %.3f" $aspect]
  }
  if { [llength $macros] != 4 } {
    fail "[llength $macros] SRAMs, expected 4"
  }
  set before [llength $failures]
  set strip {}
  foreach macro $macros {
    set name [$macro getName]
    if { ![regexp {bank(\d)} $name -> bank] } {
      fail "SRAM $name has no bank number"
      continue
    }
    set box [$macro getBBox]
    set side [expr {$bank < 2 ? "north" : "south"}]
    if { [$macro getOrient] != $sram_orient($side) } {
      fail "SRAM $name is [$macro getOrient], the rule for the $side strip is $sram_orient($side)"
    }
    if { $side == "north" && [$box yMax] != [$core yMax] || $side == "south" && [$box yMin] != [$core yMin] } {
      fail "SRAM $name is not flush with the $side core edge"
    }
    dict lappend strip $side $macro
    set inside [cells_in_halo $macro {*}$halo_rule]
    if { $inside } {
      fail "$inside cells inside the halo of $name"
    }
  }
  foreach side {north south} {
    if { ![dict exists $strip $side] || [llength [dict get $strip $side]] != 2 } {
      fail "the $side strip does not hold two SRAMs"
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $strip $side]] west east
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if { $gap < $sram_gap_min } {
      fail "the $side strip's SRAMs are $gap um apart, the rule is at least $sram_gap_min"
    }
    if { [[$west getBBox] xMin] != [$core xMin] || [[$east getBBox] xMax] != [$core xMax] } {
      fail "the $side strip's SRAMs are not flush with the west and east core edges"
    }
    dict set strip ${side}_gap [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
    dict set strip ${side}_top [[$west getBBox] yMax]
  }
  if { [llength $failures] == $before } {
    pass "SRAM strips: orientations, flush edges, gaps of at least $sram_gap_min um and halos"
  }

}

# TOP FLOORPLAN
if { $level == "top" } {
  set parts {}
  foreach macro $macros {
    if { [regexp {part(\d)} [$macro getName] -> index] } {
      dict set parts $index $macro
    }
  }
  if { [dict size $parts] != 4 } {
    fail "[dict size $parts] partitions, expected 4"
  } else {
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    dict for {index macro} $parts {
      set box [$macro getBBox]
      lassign [dict get $part_quadrant $index] column row
      set at_column [expr {[$box xMax] <= $centre_x ? "west" : ([$box xMin] >= $centre_x ? "east" : "centre")}]
      set at_row [expr {[$box yMax] <= $centre_y ? "south" : ([$box yMin] >= $centre_y ? "north" : "centre")}]
      if { $at_column != $column || $at_row != $row } {
        fail "[$macro getName] is $at_column $at_row, the rule is $column $row"
      }
      if { [$macro getOrient] != [dict get $part_orient $index] } {
        fail "[$macro getName] is [$macro getOrient], the rule is [dict get $part_orient $index]"
      }
    }
    set channel [um [expr {[[[dict get $parts 3] getBBox] xMin] - [[[dict get $parts 0] getBBox] xMax]}]]
    if { $channel > $channel_max + 0.001 } {
      fail "column channel is $channel um, the rule is at most $channel_max"
    }
    set spine_low [[[dict get $parts 1] getBBox] yMax]
    set spine_high [[[dict get $parts 0] getBBox] yMin]
    set outside 0
    foreach cell $cells {
      set box [$cell getBBox]
      if { [$box yMin] < $spine_low || [$box yMax] > $spine_high } {
        incr outside
      }
    }
    if { $outside } {
      fail "$outside top cells lie outside the spine"
    }
    puts [format "top: spine %.1f um, channel %.1f um, top cell utilization of the spine %.1f%%" \
      [um [expr {$spine_high - $spine_low}]] $channel \
      [expr {100 * $cell_area / ([um [$core dx]] * [um [expr {$spine_high - $spine_low}]])}]]
  }
}

# PINS
set pin_file [setting TPE_PIN_FILE]
if { ![file readable $pin_file] } {
  fail "cannot read pin file $pin_file"
} else {
  set source [open $pin_file r]
  set expected {}
  while { [gets $source line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^(west|east|south|north) (\S+)$} $line -> edge pin] } {
      fail "$pin_file: unparsed line '$line'"
      continue
    }
    dict set expected $pin $edge
  }
  close $source
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 } {
      fail "port $name has no pin shape"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if { [[$block getTech] findLayer $layer] != "NULL" &&
         [[[$block getTech] findLayer $layer] getRoutingLevel] > [[[$block getTech] findLayer $signal_top_layer] getRoutingLevel] } {
      fail "port $name is on $layer, above $signal_top_layer"
    }
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" :
      ([$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "inside")))}]
    if { ![dict exists $expected $name] } {
      fail "port $name is not in $pin_file"
    } elseif { $edge != [dict get $expected $name] } {
      fail "port $name is on the $edge edge, the pin file says [dict get $expected $name]"
      incr misplaced
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if { $level == "partition" && [dict exists $strip south_top] } {
      # Side pins in the band just north of the south strip, south pins in the gap between its SRAMs.
      if { $edge in {west east} && ($y < [dict get $strip south_top] || $y > [dict get $strip south_top] + [ord::microns_to_dbu 150]) } {
        fail "port $name lies outside the band north of the south SRAM strip"
      }
      lassign [dict get $strip south_gap] gap_low gap_high
      if { $edge == "south" && ($x < $gap_low || $x > $gap_high) } {
        fail "port $name lies outside the gap between the south SRAMs"
      }
    }
    if { $level == "top" && [info exists spine_low] && $edge in {west east} && ($y < $spine_low || $y > $spine_high) } {
      fail "port $name lies outside the spine"
    }
  }
  if { !$misplaced } {
    pass "pin sides from $pin_file"
  }
}

# LAYERS
set tech [$block getTech]
set signal_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top_layer($level)] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $signal_level}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $limit } {
        fail "net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set above ""
    while { $above == "" && [$paths getNextPath $wire_path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $signal_level } {
          set above [[$shape getTechLayer] getName]
          break
        }
      }
    }
    if { $above != "" } {
      fail "net [$net getName] is routed on $above"
    }
  }
}
if { $level == "top" } {
  set uses_top 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox getTechLayer] != "NULL" && [[$sbox getTechLayer] getName] == "TopMetal2" } {
          set uses_top 1
        }
      }
    }
  }
  if { !$uses_top } {
    fail "the top grid has no TopMetal2"
  }
}

# SCAN CHAINS
# From each scan_in port the chain is followed through buffers to the next scan data pin, lockup
# latch, scan_out port or partition scan_in pin. A branch or a dead end fails.
proc scan_sinks { net } {
  set sinks {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" } {
        lappend sinks [list flop $inst]
      } elseif { $master == "sg13g2_dllrq_1" && $pin == "D" } {
        lappend sinks [list lockup $inst]
      } elseif { [[$inst getMaster] getType] == "BLOCK" && [string match scan_in* $pin] } {
        lappend sinks [list block $iterm]
      } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set lengths {}
set stitched 1
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fail "scan_in\[$chain\] is missing or unconnected"
    set stitched 0
    continue
  }
  set net [$port getNet]
  set flops 0
  set last_kind ""
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      if { $flops == 0 && [llength $sinks] == 0 } {
        set stitched 0
      } else {
        fail "chain $chain branches or ends after $flops flops ([llength $sinks] next pins)"
      }
      break
    }
    lassign [lindex $sinks 0] kind object
    if { $kind in {port block} } {
      if { $last_kind != "lockup" } {
        fail "chain $chain ends without a lockup latch"
      }
      break
    }
    if { $kind == "flop" } {
      incr flops
    }
    set last_kind $kind
    set net [[$object findITerm Q] getNet]
    if { $net == "NULL" || $flops > 1000000 } {
      fail "chain $chain stops at [$object getName]"
      break
    }
  }
  lappend lengths $flops
}
if { !$stitched } {
  fail "chains not stitched"
} elseif { [llength $lengths] == $chains } {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if { $spread > 1 } {
    fail "chain lengths [join $lengths {, }] differ by $spread flops"
  } else {
    pass "$chains chains of [join $lengths {, }] flops"
  }
}

if { [llength $failures] } {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: passed"
