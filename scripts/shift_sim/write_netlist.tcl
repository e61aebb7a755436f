# NETLIST FOR SIMULATION
foreach name {TPE_ODB TPE_NETLIST} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(TPE_ODB)] } {
  puts "FAIL: cannot read $::env(TPE_ODB)"
  exit 1
}
read_db $::env(TPE_ODB)
write_verilog $::env(TPE_NETLIST)
