# Timing scenes of the layout stages

# Read both corners' Liberty and the constraints of both modes, and time every mode at the slow
# and the fast corner. The SRAM macros have one view, which serves both corners.
proc load_scenes {database} {
  set slow [corner_liberty SS {LVT RVT SLVT}]
  set fast [corner_liberty FF {LVT RVT SLVT}]
  foreach lib [lsort -unique [concat $slow $fast]] {
    read_liberty $lib
  }
  read_db $database
  foreach mode {func shift} {
    set_mode $mode
  }
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  read_mode_constraints
}

# Read the constraints of both modes again, as the port budgets follow the tree once it is built
proc read_mode_constraints {} {
  set constraints $::constraints_dir
  foreach mode {func shift} {
    read_constraints $constraints/$mode.sdc $mode
  }
  set_mode func
}

# Set the wire values of the estimates. Clock wires are estimated on M5, where the tree is routed.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  dict for {layer resistance} $::power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::clock_estimate_layer
}

# Write the timing summary of a stage: worst setup and hold slack and total negative slack per scene
proc report_scenes {file title} {
  set channel [open $file w]
  puts $channel $title
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $channel [format "%-11s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $channel
}

# Repair slew and load on the nets of the test ports. Under case analysis the timer gives these
# nets no transition, while sign-off checks their slew all the same, so the cases are lifted for
# this repair and the constraints read again after it.
proc repair_test_nets {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  set_mode func
  repair_design -case_ports
  read_mode_constraints
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
