# Writes the tiny block's Liberty view the way the top's views are written, and a copy whose setup arc on
# hit_in is 50 ps shorter than the layout needs.
read_liberty $::env(VIEWS_CELL_LIB)
read_verilog $::env(VIEWS_CASES)/views_tiny.v
link_design views_tiny
read_spef $::env(VIEWS_CASES)/views_tiny.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CASES)/views_tiny.sdc
set_clock_latency -source 0 [all_clocks]
set_load 0 [all_outputs]
write_timing_model -library_name views_tiny -cell_name views_tiny $::env(VIEWS_CASE_OUT)/views_tiny.lib

set view [open $::env(VIEWS_CASE_OUT)/views_tiny.lib]
set text [read $view]
close $view
if {![regexp {timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> setup]} {
  puts "FAIL: views_tiny_view: no setup arc in the view"
  exit 1
}
set shorter [format %.5f [expr {$setup - 0.050}]]
regsub "values\\(\"$setup\"\\)" $text "values(\"$shorter\")" text
set bad [open $::env(VIEWS_CASE_OUT)/views_tiny_optimistic.lib w]
puts -nonewline $bad $text
close $bad
puts "views_tiny_view: setup of hit_in rise moved from $setup to $shorter ns"
