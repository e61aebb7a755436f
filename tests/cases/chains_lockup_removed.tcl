# The partition database with the lockup latch at the end of chain 3 bypassed: check_chains must
# reject it. Reads TPE_ODB and writes TPE_BAD_ODB.
read_db $::env(TPE_ODB)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_3_end]
if { $latch == "NULL" } {
  puts "FAIL: scan_lockup_3_end is not in $::env(TPE_ODB)"
  exit 1
}

set data_net [[$latch findITerm D] getNet]
set out_net [[$latch findITerm Q] getNet]
foreach iterm [$out_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $data_net
  }
}
foreach bterm [$out_net getBTerms] {
  $bterm disconnect
  $bterm connect $data_net
}
odb::dbInst_destroy $latch
write_db $::env(TPE_BAD_ODB)
