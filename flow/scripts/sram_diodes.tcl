# SRAM INPUT DIODES
# The SRAM's LEF gives each input pin a gate area of 0.20085 um2, while the gates behind the pins that the kit's
# antenna deck measures in the macro's GDS are 0.146 um2, and the pins carry up to 14 um2 of Metal2 inside the macro,
# which the flow's antenna check does not add. A gate behind a long input net can thus pass the flow's check and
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
