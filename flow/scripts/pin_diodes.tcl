# INPUT PIN DIODES
# Each input pin gets an sg13g2_antennanp on the free site nearest to it, fixed at the floorplan while the rows are
# still empty, so the placer can't push it away from the pin, and left unconnected until port buffering, the tree and
# hold repair are done. A diode joined to the pin's net before then moves behind the port buffer with the other loads,
# and the pin's net is left with one gate and no diode (Design review, row 17). The diode names its pin in the
# property tpe_pin.

# Free intervals of each row, from every placed cell but the macros.
proc diode_rows { } {
  set block [ord::get_db_block]
  set rows {}
  set taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
    dict set taken $row {}
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    foreach entry $rows {
      lassign $entry row x0 y0 x1 y1
      if { [$box yMin] < $y1 && [$box yMax] > $y0 } {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken]
}

# A diode named NAME on the free site nearest to the point (X, Y), fixed there; ROWS is what diode_rows returned, and
# the site is marked taken in it. Returns the diode, or NULL when no row has room.
proc diode_at { rows_name name x y } {
  upvar $rows_name state
  lassign $state rows taken
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master == "NULL" } {
    utl::error FLW 985 "No sg13g2_antennanp in the library."
  }
  set width [$master getWidth]
  set best ""
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 site
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if { $best != "" && $dy >= [lindex $best 0] } {
      continue
    }
    set start [expr {$x0 + int(round(double($x - $width / 2 - $x0) / $site)) * $site}]
    set start [expr {min(max($start, $x0), $x1 - $width)}]
    set found ""
    for {set step 0} {$step < 400 && $found == ""} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if { $candidate < $x0 || $candidate + $width > $x1 } {
          continue
        }
        set free 1
        foreach interval [dict get $taken $row] {
          if { $candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0] } {
            set free 0
            break
          }
        }
        if { $free } {
          set found $candidate
          break
        }
      }
    }
    if { $found == "" } {
      continue
    }
    set distance [expr {abs($found + $width / 2 - $x) + $dy}]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $row $found $y0]
    }
  }
  if { $best == "" } {
    return "NULL"
  }
  lassign $best distance row site_x site_y
  set diode [odb::dbInst_create $block $master $name]
  $diode setOrient [$row getOrient]
  $diode setLocation $site_x $site_y
  $diode setPlacementStatus FIRM
  dict lappend taken $row [list $site_x [expr {$site_x + $width}]]
  set state [list $rows $taken]
  return $diode
}

proc pin_diodes_reserve { } {
  set block [ord::get_db_block]
  set state [diode_rows]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$bterm getBBox]
    set diode [diode_at state pin_diode_$count [expr {([$pin xMin] + [$pin xMax]) / 2}] \
      [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if { $diode == "NULL" } {
      utl::error FLW 986 "No free site for the diode of input pin [$bterm getName]."
    }
    odb::dbStringProperty_create $diode tpe_pin [$bterm getName]
    incr count
  }
  utl::info FLW 987 "Reserved $count diode sites beside the input pins."
}

# Each reserved diode is joined to its pin's net, and every input pin whose net reaches a gate must then have a diode
# of that net within TPE_PIN_DIODE_REACH of the pin.
proc pin_diodes_connect { } {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst tpe_pin]
    if { $property == "NULL" } {
      continue
    }
    set bterm [$block findBTerm [$property getValue]]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      utl::error FLW 988 "Diode [$inst getName] names input pin [$property getValue], which has no net."
    }
    set iterm [$inst findITerm A]
    if { [$iterm getNet] != [$bterm getNet] } {
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect [$bterm getNet]
      incr joined
    }
  }
  utl::info FLW 989 "Joined $joined reserved diodes to their input pins' nets."

  set reach [ord::microns_to_dbu $::env(TPE_PIN_DIODE_REACH)]
  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gates 0
    set near 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if { $distance <= $reach } {
          set near 1
        }
      } elseif { [$iterm isInputSignal] } {
        incr gates
      }
    }
    if { $gates && !$near } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] } {
    utl::error FLW 990 "[llength $missing] input pins have no diode within $::env(TPE_PIN_DIODE_REACH) um: [lrange $missing 0 9]"
  }
  utl::info FLW 992 "Every input pin that drives a gate has a diode within $::env(TPE_PIN_DIODE_REACH) um."
}
