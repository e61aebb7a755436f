source $::env(SCRIPTS_DIR)/synth.tcl

# SCAN REPLACEMENT
# Every flop becomes its mux-D twin in the netlist itself, with SCE on the scan enable port, so the
# SDC that later stages read already names the scan flops. Flops clocked straight from an excluded
# clock port (the TAP's tck) stay plain. SCD is left open for stitching after global placement.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set excluded [expr {[info exists ::env(TPE_SCAN_EXCLUDE_CLOCKS)] ? $::env(TPE_SCAN_EXCLUDE_CLOCKS) : ""}]
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set source [open $netlist r]
set lines [split [read $source] "\n"]
close $source

# CLOCK NETS OF EXCLUDED CLOCKS
# The TAP's tdo flop fires on the falling edge of tck, through an inverter, so every net that an inverter or
# buffer drives from an excluded clock is excluded as well.
set text [join $lines "\n"]
set added 1
while { $added } {
  set added 0
  foreach {match input output} [regexp -all -inline \
      {sg13g2_(?:inv|buf)_\d+\s+\S+\s*\(\s*\.A\(([^)]*)\),\s*\.[XY]\(([^)]*)\)\s*\);} $text] {
    set input [string trim $input]
    set output [string trim $output]
    if { $input in $excluded && $output ni $excluded } {
      lappend excluded $output
      set added 1
    }
  }
}
puts "Scan replacement: clock nets excluded: $excluded"

set output {}
set cell {}
set replaced 0
set kept 0
foreach line $lines {
  if { $cell == {} && [regexp {^(\s*)(sg13g2_\w+)(\s+.*\($)} $line -> indent master rest] &&
       [dict exists $scan_twins $master] } {
    set cell [list $line]
    continue
  }
  if { $cell == {} } {
    lappend output $line
    continue
  }
  lappend cell $line
  if { ![regexp {^\s*\);} $line] } {
    continue
  }
  regexp {^(\s*)(sg13g2_\w+)(\s+.*\($)} [lindex $cell 0] -> indent master rest
  set clock ""
  regexp {\.CLK\(([^)]*)\)} [join $cell " "] -> clock
  if { [string trim $clock] in $excluded } {
    lappend output {*}$cell
    incr kept
  } else {
    lappend output "$indent[dict get $scan_twins $master]$rest" "    .SCE($::env(TPE_SCAN_ENABLE)),"
    lappend output {*}[lrange $cell 1 end]
    incr replaced
  }
  set cell {}
}
if { $cell != {} } {
  error "Scan replacement: unterminated cell in $netlist."
}
set sink [open $netlist w]
puts -nonewline $sink [join $output "\n"]
close $sink
puts "Scan replacement: $replaced flops replaced, $kept kept on excluded clocks."
