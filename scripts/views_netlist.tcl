proc fail {message} {
  puts "FAIL: views_netlist: $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_OUT VIEWS_CDL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(VIEWS_ODB) $::env(VIEWS_CDL)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# DEVICE-FREE CELLS
# A cell whose subcircuit in the kit's CDL holds no device line has nothing for LVS to compare. Every other
# physical cell stays, antenna diodes and decaps included.
set empty {}
set cdl [open $::env(VIEWS_CDL)]
set subcircuit ""
while {[gets $cdl line] >= 0} {
  set line [string trim $line]
  if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> name]} {
    set subcircuit $name
    set devices 0
  } elseif {[regexp -nocase {^\.ends} $line]} {
    if {$subcircuit ne "" && !$devices} {
      lappend empty $subcircuit
    }
    set subcircuit ""
  } elseif {$subcircuit ne "" && [regexp {^[A-Za-z]} $line]} {
    incr devices
  }
}
close $cdl

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]

set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] in $empty} {
      lappend removed [$master getName]
    }
  }
}
set kept 0
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $removed} {
    incr dropped
  } else {
    incr kept
  }
}

# NETLISTS
# The timing netlist keeps the diodes, because the extracted nets load their pins.
write_verilog -remove_cells $removed $::env(VIEWS_OUT)/$design.v
write_verilog -include_pwr_gnd -remove_cells $removed $::env(VIEWS_OUT)/${design}_lvs.v
puts "views_netlist: $design keeps $kept instances, leaves out $dropped of the device-free cells [lsort $removed]"
