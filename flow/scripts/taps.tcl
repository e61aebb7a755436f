# SUPPLY TAPS
# Each rail enters at TPE_TAPS taps on its northmost and on its southmost TopMetal2 strap, spread evenly
# along the strap.
set block [ord::get_db_block]
set tech [$block getTech]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set north "NULL"
  set south "NULL"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal2" } {
        continue
      }
      if { $north == "NULL" || [$box yMax] > [$north yMax] } {
        set north $box
      }
      if { $south == "NULL" || [$box yMin] < [$south yMin] } {
        set south $box
      }
    }
  }
  if { $north == "NULL" } {
    utl::error FLW 965 "$net_name has no TopMetal2 strap."
  }
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach strap [list $north $south] {
    set size [$strap getDY]
    for {set tap 0} {$tap < $::env(TPE_TAPS)} {incr tap} {
      # Pin edges must lie on the 5 nm drawing grid.
      set x [expr {[$strap xMin] + int(($tap + 0.5) * [$strap getDX] / $::env(TPE_TAPS))}]
      set x [expr {$x - $x % 10}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer TopMetal2] [expr {$x - $size / 2}] [$strap yMin] \
        [expr {$x + $size / 2}] [$strap yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
utl::info FLW 966 "Supply taps: $::env(TPE_TAPS) a rail on the north and south TopMetal2 straps."
