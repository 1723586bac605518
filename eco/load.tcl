# ECO database and timing scenes

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $eco_dir .. flow]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl
set build $::env(ECO_DIR)
set results $build/results
set reports $build/reports
set rc_rules $platform_dir/rcx_patterns.rules
file mkdir $results $reports

# Read a routed database with both corners, and the speed grade's constraints of both modes
proc load_eco {database} {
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
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_constraints $::env(ECO_CONSTRAINTS_DIR)/$mode.sdc $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  set_wire_values
}

# Write the timing of the four scenes, and the worst paths of each
proc report_eco {name title} {
  report_scenes $::reports/${name}_summary.txt $title
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $::reports/${name}_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $::reports/${name}_hold_$scene.txt
  }
}
