# PARTITIONS
# u_part0 north-west and u_part3 north-east sit upright; u_part1 south-west and u_part2 south-east are
# mirrored, so every partition's south edge, with its slow pins, faces the spine.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin_x [ord::microns_to_dbu $::env(TPE_MARGIN_X)]
set margin_y [ord::microns_to_dbu $::env(TPE_MARGIN_Y)]
set channel [ord::microns_to_dbu $::env(TPE_CHANNEL)]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  if { ![regexp {part(\d)} [$inst getName] -> index] } {
    utl::error FLW 952 "Partition [$inst getName] has no index in its name."
  }
  set west [expr {$index == 0 || $index == 1}]
  set north [expr {$index == 0 || $index == 3}]
  set x [expr {$west ? [$die xMin] + $margin_x : [$die xMin] + $margin_x + [$master getWidth] + $channel}]
  set y [expr {$north ? [$die yMax] - $margin_y - [$master getHeight] : [$die yMin] + $margin_y}]
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $::env(TPE_PART${index}_ORIENT) -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if { $placed != 4 } {
  utl::error FLW 953 "Placed $placed partitions, expected four."
}

# PINS ON TRACKS
# The side pins carry the hit and readout buses down the margins and the column channel, and each must lie on
# one of the top's Metal3 tracks, or the detailed router reaches it off the grid (DRT-0419). The south pins
# on Metal2 are counted. Only one column can have them on the tracks, since the column pitch follows the
# partitions' supply straps.
set off_track {}
set south_off_track 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set layer "NULL"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
      }
    }
    if { $layer == "NULL" || [$layer getName] ni {Metal2 Metal3} } {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if { [$layer getDirection] == "VERTICAL" } {
      lassign [$grid getGridPatternX 0] origin count pitch
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count pitch
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if { ($centre - $origin) % $pitch == 0 } {
      continue
    }
    if { [$layer getName] == "Metal3" } {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      incr south_off_track
    }
  }
}
if { [llength $off_track] } {
  utl::error FLW 956 "[llength $off_track] partition side pins lie off the Metal3 tracks, first [lindex $off_track 0]."
}
utl::info FLW 957 "Every partition side pin lies on a Metal3 track; $south_off_track south pins lie off the Metal2 tracks."
