# Placed netlist for eqcheck, without the scan outputs

read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQCHECK_NETLIST)
