# Verilog netlist of a layout database, without fill, for the ECO's cone patch

read_db $::env(NETLIST_DATABASE)
set fill_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] && $master ni $fill_masters} {
    lappend fill_masters $master
  }
}
write_verilog -remove_cells $fill_masters $::env(NETLIST_FILE)
