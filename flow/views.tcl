# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/checks.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set rc_rules $platform_dir/rcx_patterns.rules
file mkdir $views

# Read one corner's Liberty, or the slow one for the views that hold no timing
set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
foreach lib [corner_liberty $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_db $results/6_final.odb
source $platform_dir/setRC.tcl
dict for {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Drop the input drivers from a copy of the functional constraints. A timing model would count the
# driving cell of the clock port into every arc, which would make hold at the next level look better.
set text [open $flow_dir/../constraints/func.sdc]
set lines [split [read $text] \n]
close $text
set copy [open $views/func_no_drivers.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $copy

if {$view eq "common"} {
  # Abstract, netlist, parasitics and constraints of the routed block
  write_abstract_lef -bloat_occupied_layers $views/maltese_c2c.lef
  write_verilog -remove_cells $fill_cells $views/maltese_c2c.v
  extract_parasitics -ext_model_file $rc_rules
  write_spef $views/maltese_c2c.spef
  set ::clock_tree_built 1
  read_constraints $flow_dir/../constraints/func.sdc
  write_sdc $views/maltese_c2c_func.sdc
  puts "Views: LEF, netlist, SPEF and SDC written"
  exit
}

# Timing model of one corner on extracted parasitics, from the constraints without drivers
extract_parasitics -for_timing -ext_model_file $rc_rules
set ::clock_tree_built 1
read_constraints $views/func_no_drivers.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name maltese_c2c_$view $views/maltese_c2c_$view.lib
puts "Views: timing model at $view written"
