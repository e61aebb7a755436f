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
  exit
}
set annotate $::env(TPE_ROOT)/flow/scripts/lef_antenna.tcl
if {![file readable $annotate]} {
  fail "cannot read $annotate"
}
source $annotate
lef_antenna_annotate $::env(VIEWS_LEF) $::env(VIEWS_CELL_LEFS)
puts "views_lef: [file tail $::env(VIEWS_LEF)] written with antenna data"
