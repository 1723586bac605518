# Placed netlist for eqcheck, without the scan outputs

read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    # Free the port's net first: placement keeps port nets from buffer removal
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
# Leave out the fill of a finished layout, which has no function
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] && $master ni $fill_masters} {
    lappend fill_masters $master
  }
}
write_verilog -remove_cells $fill_masters $::env(EQCHECK_NETLIST)
