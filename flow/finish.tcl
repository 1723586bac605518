# Fill, final checks and hand-off files

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set rc_rules $platform_dir/rcx_patterns.rules

# Read the routed design
set ::clock_tree_built 1
load_scenes $results/5_2_route.odb
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_wire_values
set block [ord::get_db_block]

# Fill the rows and connect the fill cells' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 0

# Count the router's markers on the final wiring, and fail on any
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set channel [open $reports/6_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Final: $markers router markers"
if {$markers} {
  error "$markers router markers on the final wiring, see $reports/6_final_drc.rpt"
}

# Write the final database, DEF and netlist before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
foreach mode {func shift} {
  write_sdc -mode $mode $results/6_final_$mode.sdc
}

# Report timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $rc_rules
report_scenes $reports/6_final_summary.txt "Final, extracted parasitics"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/6_final_hold_$scene.txt
}
report_clock_skew -digits 1 > $reports/6_final_skew.txt

# Count cells by threshold flavour, without fill, taps and macros
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  dict incr counts $flavour
  incr cells
}
set channel [open $reports/6_final_summary.txt a]
puts $channel "Router markers: $markers"
puts $channel [format "Cells: %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
close $channel
report_design_area >> $reports/6_final_summary.txt
