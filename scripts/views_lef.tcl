proc fail {message} {
  puts "FAIL: views_lef: $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_LEF VIEWS_CELL_LEFS TPE_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
read_db $::env(VIEWS_ODB)

# The partition's abstract comes from the flow (abstract.tcl) and is copied beforehand. The top's is
# written here the same way.
if {![file exists $::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# ANTENNA DATA
# abstract.tcl annotates the partition's abstract itself. One from a flow run before that gets its data here.
set stream [open $::env(VIEWS_LEF)]
set annotated [regexp {\mANTENNA} [read $stream]]
close $stream
if {$annotated} {
  puts "views_lef: [file tail $::env(VIEWS_LEF)] carries antenna data from the flow"
} else {
  set annotate $::env(TPE_ROOT)/flow/scripts/lef_antenna.tcl
  if {![file readable $annotate]} {
    fail "cannot read $annotate"
  }
  source $annotate
  lef_antenna_annotate $::env(VIEWS_LEF) $::env(VIEWS_CELL_LEFS)
  puts "views_lef: [file tail $::env(VIEWS_LEF)] written with antenna data"
}

# PINS WITHOUT A WIRE
# lef_antenna_annotate takes the metal of a pin from its net's wire, and a pin whose net has no wire inside the
# block (htrans[0] and hwdata[31:16] on run 022's top) is left without ANTENNAPARTIALMETALAREA. Its own shapes are the
# metal that the level above joins, so they are given instead.
set block [ord::get_db_block]
set stream [open $::env(VIEWS_LEF)]
set lines [split [read $stream] \n]
close $stream
set output {}
set pin ""
set added {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set block_lines [list $line]
    continue
  }
  if {$pin eq ""} {
    lappend output $line
    continue
  }
  lappend block_lines $line
  if {[regsub -all {\s+} [string trim $line] " "] ne "END $pin"} {
    continue
  }
  set text [join $block_lines \n]
  if {[regexp {\mUSE\s+SIGNAL\M} $text] && ![regexp {\mANTENNAPARTIALMETALAREA\M} $text]} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail "pin $pin of $::env(VIEWS_LEF) is not in the database"
    }
    set metal {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        dict set metal $layer [expr {([dict exists $metal $layer] ? [dict get $metal $layer] : 0.0) + $area}]
      }
    }
    set shapes {}
    dict for {layer area} $metal {
      lappend shapes [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
    }
    if {![llength $shapes]} {
      fail "pin $pin has no shape in the database"
    }
    set index [lsearch -regexp $block_lines {^\s*USE\s+SIGNAL\s*;}]
    set block_lines [linsert $block_lines [expr {$index + 1}] {*}$shapes]
    lappend added $pin
  }
  lappend output {*}$block_lines
  set pin ""
}
if {$pin ne ""} {
  fail "pin $pin of $::env(VIEWS_LEF) has no END"
}
if {[llength $added]} {
  set stream [open $::env(VIEWS_LEF) w]
  puts -nonewline $stream [join $output \n]
  close $stream
  puts "views_lef: [llength $added] pins without a wire get the metal of their own shapes: [join $added]"
}
