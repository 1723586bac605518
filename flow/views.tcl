# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/checks.tcl
set database $::env(VIEWS_DB)
set constraints $::env(VIEWS_CONSTRAINTS)
set views $::env(VIEWS_DIR)
set name $::env(VIEWS_NAME)
set view $::env(VIEW)
set rc_rules $platform_dir/rcx_patterns.rules
if {$view ni {common SS TT FF}} {
  error "VIEW is $view, not one of common, SS, TT, FF"
}
file mkdir $views
puts "Views: $view of $database as $name"

# Read one corner's Liberty, or the slow one for the views that hold no timing
set corner [expr {$view eq "common" ? "SS" : $view}]
set liberty [corner_liberty $corner {LVT RVT SLVT}]
foreach lib $liberty {
  read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl
dict for {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

if {$view eq "common"} {
  # Write the abstract and the netlist
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells $fill_cells $views/$name.v

  # Write the constraints of both modes. The port budgets follow the built tree, so the reference
  # pins of the written delays come from the extracted routing at the slow corner.
  extract_parasitics -for_timing -ext_model_file $rc_rules
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
  }
  foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty $liberty
    read_constraints $constraints/$mode.sdc $mode
  }
  foreach mode {func shift} {
    write_sdc -mode $mode $views/${name}_$mode.sdc
  }
  puts "Views: LEF, netlist and the SDC of func and shift written"
  exit
}

# Take the driver off the clock ports in a copy of the functional constraints, so that no model
# counts a clock port's driving cell into its arcs and hides hold at the next level. The data inputs
# keep theirs, as in sign-off.
set model_constraints [file join [file dirname $views] model_constraints]
file mkdir $model_constraints
set channel [open $constraints/func.sdc]
set text [read $channel]
close $channel
set rewritten 0
set lines {}
foreach line [split $text \n] {
  if {[string match {set_driving_cell *\[all_inputs\]*} $line]} {
    set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
    incr rewritten
  } elseif {[string match "set_driving_cell *" $line]} {
    error "$constraints/func.sdc: driving cell not on all inputs, left as is: $line"
  }
  lappend lines $line
}
if {$rewritten != 1} {
  error "$constraints/func.sdc: $rewritten driving cell lines on all inputs, expected 1"
}
set model_sdc $model_constraints/func_$view.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $lines \n]
close $channel

# Extract this corner's parasitics and time the model on the file that is handed off. The kit has
# one set of RC rules, so every corner's SPEF carries the same net capacitances.
extract_parasitics -ext_model_file $rc_rules
write_spef $views/${name}_$view.spef
read_spef $views/${name}_$view.spef
puts "Views: SPEF at $view written"

# Read the model's constraints on the built tree
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# Check that exactly the clock ports lost their driver
set driven [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set undriven {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $driven} {
    lappend undriven [get_full_name $port]
  }
}
puts "Views: inputs without a driving cell in the model: $undriven"
if {[lsort $undriven] ne {clk_core clk_fabric}} {
  error "the model's undriven inputs are $undriven, not the clock ports"
}

# Write the timing model of this corner
write_timing_model -library_name ${name}_$view $views/${name}_$view.lib
puts "Views: timing model at $view written"
