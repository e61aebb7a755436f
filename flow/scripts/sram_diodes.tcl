# ANTENNA DIODES AT SRAM INPUTS AND AT THE GATES THAT INPUT PINS DRIVE

# SRAM INPUT DIODES
# The SRAM's LEF gives each input pin a gate area of 0.20085 um2, while behind each of the three pins that broke the
# rule the kit's antenna deck measures 0.146 um2 of gate in the macro's GDS, and the LEF gives the pins up to 14 um2 of
# Metal2 inside the macro, which the deck counts too. A gate behind a long input net can thus pass the flow's check and
# still exceed the ratio of 200 in the GDS: the stricter copy of the deck showed three such gates in each partition
# of run 019, at 204 to 223 (Design review, row S11). Every SRAM input whose net spans more than TPE_SRAM_DIODE_SPAN
# gets an sg13g2_antennanp just off the pin edge, where the router joins it to the pin over a few microns of Metal2.
# At 0.146 um2 a gate allows 29 um2 of metal up to Metal3, 15 um2 after the macro's own, or about 75 um of a minimum
# Metal2 or Metal3 wire; a span of 50 um leaves room for the route's detours.
#
# sram_input_diodes PREFIX places the diodes (unplaced cells are legalized by the caller) and returns their count.
# A pin that already has a diode on its net within TPE_SRAM_DIODE_REACH of it gets none. A level without the
# SRAM (TPE_SRAM unset) gets none.
proc sram_input_diodes { prefix } {
  if { ![info exists ::env(TPE_SRAM)] || $::env(TPE_SRAM) == "" } {
    return 0
  }
  foreach name {TPE_SRAM_DIODE_SPAN TPE_SRAM_DIODE_REACH TPE_SRAM_DIODE_OFFSET} {
    if { ![info exists ::env($name)] } {
      utl::error FLW 980 "sram_input_diodes: $name is not set."
    }
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master == "NULL" } {
    utl::error FLW 981 "sram_input_diodes: no sg13g2_antennanp in the library."
  }
  set span [ord::microns_to_dbu $::env(TPE_SRAM_DIODE_SPAN)]
  set reach [ord::microns_to_dbu $::env(TPE_SRAM_DIODE_REACH)]
  set offset [ord::microns_to_dbu $::env(TPE_SRAM_DIODE_OFFSET)]
  set macros 0
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(TPE_SRAM) } {
      continue
    }
    incr macros
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set box [$net getTermBBox]
      if { [$box dx] + [$box dy] <= $span } {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set covered 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { [[$other_inst getMaster] getName] != "sg13g2_antennanp" } {
          continue
        }
        lassign [$other_inst getLocation] dx dy
        if { abs($dx - $x) + abs($dy - $y) <= $reach } {
          set covered 1
          break
        }
      }
      if { $covered } {
        continue
      }
      # The pins lie on the edge that faces the logic: the bottom one for R0, the top one for MX.
      if { $y <= ([$macro_box yMin] + [$macro_box yMax]) / 2 } {
        set dy [expr {[$macro_box yMin] - $offset - [$master getHeight]}]
      } else {
        set dy [expr {[$macro_box yMax] + $offset}]
      }
      set diode [odb::dbInst_create $block $master ${prefix}_$count]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {$x - [$master getWidth] / 2}] $dy
      $diode setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 982 "Placed $count diodes at the inputs of $macros SRAMs whose nets span more than\
    $::env(TPE_SRAM_DIODE_SPAN) um."
  return $count
}

# INPUT GATE DIODES
# The diode that port_diodes.tcl puts beside each input pin before global routing may end up joined to the pin's net
# only over Metal5 inside the partition. The partition's own GDS is then clean, but at the top the top's wire reaches
# the pin on Metal4, and a gate that the pin drives hangs on that wire with no diffusion up to Metal4: in run 021 the
# hold buffer beside the rd_req_valid pin of each partition copy read cumulative Metal4 ratios of 512 to 760 in the
# strict antenna check of the top's GDS. Every gate that an input pin drives therefore gets a diode beside it, which
# the router joins to the gate on the lowest metals. A gate with a diode of its net within TPE_INPUT_GATE_DIODE_REACH
# gets none. A level without that setting (the top, whose inputs are the chip's) gets none.
proc input_gate_diodes { prefix } {
  if { ![info exists ::env(TPE_INPUT_GATE_DIODE_REACH)] || $::env(TPE_INPUT_GATE_DIODE_REACH) == "" } {
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master == "NULL" } {
    utl::error FLW 983 "input_gate_diodes: no sg13g2_antennanp in the library."
  }
  set reach [ord::microns_to_dbu $::env(TPE_INPUT_GATE_DIODE_REACH)]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
        lappend diodes $inst
      } elseif { [$iterm isInputSignal] && [[$inst getMaster] getType] != "BLOCK" } {
        lappend gates $inst
      }
    }
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set covered 0
      foreach diode $diodes {
        lassign [$diode getLocation] dx dy
        if { abs($dx - $x) + abs($dy - $y) <= $reach } {
          set covered 1
          break
        }
      }
      if { $covered } {
        continue
      }
      set diode [odb::dbInst_create $block $master ${prefix}_$count]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend diodes $diode
      incr count
    }
  }
  utl::info FLW 984 "Placed $count diodes beside the gates that input pins drive."
  return $count
}
