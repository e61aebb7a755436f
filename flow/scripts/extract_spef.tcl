# PARASITIC EXTRACTION
# Run in a session of its own, because extract_parasitics drops the router's patches from the
# database that it works on.
foreach name {TPE_EXTRACT_ODB TPE_EXTRACT_SPEF RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(TPE_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# CORNERS
# The kit's rules are nominal. Sign-off times the slow corner with 12% more capacitance and the fast one with
# 12% less, resistance unchanged (its SPEF files carry C_UNIT 1.12 and 0.88 PF; read in run 017). Timing the
# ECO on nominal capacitance read +0.288 ns of setup on the top where sign-off read -0.240 ns. One file is
# written for each corner; each adjust_rc scales the extracted values, not the previous adjustment.
# TPE_EXTRACT_SPEF is the path without the corner and the extension.
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(TPE_EXTRACT_SPEF)_$corner.spef
}
