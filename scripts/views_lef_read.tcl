foreach name {VIEWS_TECH_LEF VIEWS_LEF VIEWS_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: views_lef_read: $name is not set"
    exit 1
  }
}
read_lef $::env(VIEWS_TECH_LEF)
read_lef -library $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $::env(VIEWS_LEVEL)]
if {$master eq "NULL"} {
  puts "FAIL: views_lef_read: $::env(VIEWS_LEF) has no macro $::env(VIEWS_LEVEL)"
  exit 1
}
set signal 0
set supply 0
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    incr supply
  } else {
    incr signal
  }
}
if {!$signal || !$supply} {
  puts "FAIL: views_lef_read: $::env(VIEWS_LEVEL) has $signal signal and $supply supply pins"
  exit 1
}
set obstructions [llength [$master getObstructions]]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "views_lef_read: %s read, %.1f x %.1f um, %d signal and %d supply pins, %d obstructions" \
        $::env(VIEWS_LEVEL) [expr {double([$master getWidth]) / $micron}] \
        [expr {double([$master getHeight]) / $micron}] \
        $signal $supply $obstructions]
