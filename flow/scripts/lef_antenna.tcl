# ABSTRACT ANTENNA DATA
# write_abstract_lef writes no antenna data, so the level above can't see what hangs on its wires at a pin.
# lef_antenna_annotate PATH CELL_LEFS rewrites the abstract at PATH from the loaded block. Every signal pin gets the
# metal of its net inside the block by layer, the diffusion of the drivers and diodes on the net, and the gate area
# of the inputs on it, the last two summed from the cells' own LEF (CELL_LEFS, with the partition's abstract at the
# top). The gate area is given from Metal1 up, so the level above counts every gate at every layer. The diffusion is
# given from the pin's own layer up, which holds where the diode sits beside the pin (pin_diodes.tcl) or the driver
# is the port's own register or buffer.
proc lef_antenna_annotate { path cell_lefs } {
  set gate_area {}
  set diff_area {}
  foreach lef $cell_lefs {
    set stream [open $lef]
    set macro ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        set pin ""
      } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      } elseif { $pin != "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $pin } {
        set pin ""
      } elseif { $pin != "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value] } {
        set key "$macro/$pin"
        set table [expr {$kind == "GATE" ? "gate_area" : "diff_area"}]
        if { ![dict exists [set $table] $key] || [dict get [set $table] $key] < $value } {
          dict set $table $key $value
        }
      }
    }
    close $stream
  }
  if { [dict size $gate_area] == 0 } {
    utl::error FLW 993 "lef_antenna_annotate: no gate areas in $cell_lefs."
  }

  # areas of each signal pin
  set block [ord::get_db_block]
  set lines {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set gate 0.0
    set diff 0.0
    set metal {}
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if { [dict exists $gate_area $key] } {
          set gate [expr {$gate + [dict get $gate_area $key]}]
        }
        if { [dict exists $diff_area $key] } {
          set diff [expr {$diff + [dict get $diff_area $key]}]
        }
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        set paths [odb::dbWirePathItr]
        set wire_path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while { [$paths getNextPath $wire_path] } {
          while { [$paths getNextShape $path_shape] } {
            set shape [$path_shape cget -shape]
            if { [$shape isVia] } {
              continue
            }
            set name [[$shape getTechLayer] getName]
            set area [expr {[ord::dbu_to_microns [expr {[$shape xMax] - [$shape xMin]}]] *
                            [ord::dbu_to_microns [expr {[$shape yMax] - [$shape yMin]}]]}]
            dict set metal $name [expr {([dict exists $metal $name] ? [dict get $metal $name] : 0.0) + $area}]
          }
        }
      }
    }
    set text {}
    dict for {name area} $metal {
      lappend text [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $name]
    }
    if { $diff > 0 } {
      lappend text [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    lappend text "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER Metal1 ;" $gate]
    dict set lines [$bterm getName] $text
  }

  # the lines go after each pin's USE statement
  set stream [open $path]
  set source [split [read $stream] "\n"]
  close $stream
  set output {}
  set pin ""
  set done 0
  foreach line $source {
    lappend output $line
    if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      continue
    }
    if { $pin != "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $lines $pin] } {
      lappend output {*}[dict get $lines $pin]
      incr done
      set pin ""
    }
  }
  if { $done != [dict size $lines] } {
    utl::error FLW 994 "lef_antenna_annotate: $done of [dict size $lines] signal pins of $path annotated."
  }
  set stream [open $path w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  utl::info FLW 995 "Antenna data on $done signal pins of $path."
}
