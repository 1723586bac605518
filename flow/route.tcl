# Global and detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(FLOW_STEP)
set rc_rules $platform_dir/rcx_patterns.rules

# Read the design with the port budgets against the built tree
set ::clock_tree_built 1
if {$step eq "global"} {
  load_scenes $results/4_cts.odb
} else {
  load_scenes $results/5_1_grt.odb
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Give the SRAM clock pins a larger hold uncertainty while hold is repaired, and take it off
# again for the reports. Sign-off extracts the SRAM clock nets a few ps later than this flow does.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend sram_clock_pins [get_pins [$inst getName]/$pin]
    }
  }
}
proc sram_hold_uncertainty {value} {
  foreach mode {func shift} {
    set_mode $mode
    if {$value eq ""} {
      unset_clock_uncertainty -hold $::sram_clock_pins
    } else {
      set_clock_uncertainty -hold $value $::sram_clock_pins
    }
  }
  set_mode func
}

if {$step eq "global"} {
  # Route on the gcell grid, which fails on any overflow
  global_route -verbose
  estimate_parasitics -global_routing
  report_scenes $reports/5_1_grt_before_repair.txt "Before repair, global route parasitics"

  # Repair on global route parasitics, then route again around the moved cells
  repair_design
  repair_test_nets
  repair_timing -setup -setup_margin $route_setup_margin
  sram_hold_uncertainty $sram_hold_uncertainty
  if {$global_route_hold_margin ne ""} {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $global_route_hold_margin
    set_dont_use $hold_delay_cells
  }
  sram_hold_uncertainty ""
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -verbose

  estimate_parasitics -global_routing
  report_scenes $reports/5_1_grt_summary.txt "After repair, global route parasitics"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/5_1_grt_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/5_1_grt_hold_$scene.txt
  }
  report_design_area >> $reports/5_1_grt_summary.txt
  write_db $results/5_1_grt.odb
  exit
}

# Route the guides again, so the detailed route reads the guides of this session
global_route

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# Run the place and route tool's own steps after the detailed route, where the make include names
# them: mending of markers and timing repair on extracted parasitics
sram_hold_uncertainty $sram_hold_uncertainty
unset_dont_use $hold_delay_cells
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_dont_use $hold_delay_cells
sram_hold_uncertainty ""
global_connect

# Count the markers that the router's check finds, and keep the database before extraction,
# which drops the router's patches
detailed_route -check_only -output_drc $reports/5_2_route_drc.rpt
write_db $results/5_2_route.odb

# Report timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $rc_rules
report_scenes $reports/5_2_route_summary.txt "After routing, extracted parasitics"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/5_2_route_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/5_2_route_hold_$scene.txt
}
report_design_area >> $reports/5_2_route_summary.txt
