proc fail {message} {
  puts "FAIL: extract_level: $message"
  exit 1
}

foreach name {TPE_ODB TPE_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $platform/rcx_patterns.rules
foreach path [list $::env(TPE_ODB) $rules] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set out $::env(TPE_OUT)
file mkdir $out
file delete -force $out/netlist.v $out/slow.spef $out/fast.spef $out/estimate.spef

read_db $::env(TPE_ODB)
set block [ord::get_db_block]

# NETLIST
# Fill cells have no function and are left out. Antenna diodes stay, because the extraction loads
# their pins.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $out/netlist.v

# ROUTING
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

if {$routed == 0} {
  # Placement estimate, for a level whose routing does not exist yet.
  if {![info exists ::env(TPE_ALLOW_NO_TOP_SPEF)] || $::env(TPE_ALLOW_NO_TOP_SPEF) ne "1"} {
    fail "[$block getName] in $::env(TPE_ODB) has no routed net"
  }
  puts "WARNING: extract_level: [$block getName] is not routed, so its parasitics are a placement estimate"
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/estimate.spef
  exit
}

# EXTRACTION
# The kit's rules describe the nominal corner only. Resistance and both capacitances are scaled by 12%,
# up for the slow corner and down for the fast one. Each adjust_rc scales the extracted values, not
# the previous adjustment.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/slow.spef

adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/fast.spef
puts "extract_level: $routed routed nets of [$block getName] written to $out"
