# The partition database with one more load on the lockup latch at the end of chain 5: the input of the
# first buffer found on a functional net. check_chains must reject it. Reads TPE_ODB and writes TPE_BAD_ODB.
read_db $::env(TPE_ODB)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_5_end]
if { $latch == "NULL" } {
  puts "FAIL: scan_lockup_5_end is not in $::env(TPE_ODB)"
  exit 1
}

set out_net [[$latch findITerm Q] getNet]
foreach inst [$block getInsts] {
  if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match *scan* [$inst getName]] } {
    set load [$inst findITerm A]
    $load disconnect
    $load connect $out_net
    puts "chains_lockup_extra_load: [$inst getName]/A moved onto [$out_net getName]"
    break
  }
}
write_db $::env(TPE_BAD_ODB)
