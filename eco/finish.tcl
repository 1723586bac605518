# ECO fill, final checks and hand-off files

source [file join [file dirname [file normalize [info script]]] load.tcl]
load_eco $::env(ECO_START)
set block [ord::get_db_block]

# Fill the gaps that the rounds left and connect the fill cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 0

# Count the router's markers on the final wiring, and fail on any
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set channel [open $reports/eco_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ECO final: $markers router markers"
if {$markers} {
  error "$markers router markers on the final wiring, see $reports/eco_final_drc.rpt"
}

# Write the final database, DEF, netlist and constraints before extraction
write_db $results/eco_final.odb
write_def $results/eco_final.def
write_verilog -remove_cells $fill_cells $results/eco_final.v
foreach mode {func shift} {
  write_sdc -mode $mode $results/eco_final_$mode.sdc
}

# Report timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $rc_rules
report_eco eco_final "ECO final, extracted parasitics"
report_design_area >> $reports/eco_final_summary.txt
