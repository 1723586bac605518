# Failing setup endpoints by class of path at another core period

# Inputs: CLASSES_DB (a placed or routed database), CLASSES_PARASITICS (placement or extracted),
# CLASSES_OUTPUT (report file), FLOW_CONSTRAINTS (the bin's constraints, read by the scenes) and
# CLASSES_SLACK_PS (optional: endpoints below this slack are listed too, default 0)
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $root/flow
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl
set database $::env(CLASSES_DB)
set parasitics $::env(CLASSES_PARASITICS)
set output $::env(CLASSES_OUTPUT)
set slack_limit 0.0
if {[info exists ::env(CLASSES_SLACK_PS)]} {
  set slack_limit $::env(CLASSES_SLACK_PS)
}
if {![file readable $database]} {
  error "Classes: no database $database"
}
if {$parasitics ni {placement extracted}} {
  error "Classes: CLASSES_PARASITICS is $parasitics, expected placement or extracted"
}

# Load the database with the bin's constraints. On a routed database the port budgets count from
# the built tree, as in sign-off.
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
}
load_scenes $database
set_wire_values
if {$parasitics eq "extracted"} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk_core] period]

# Name the group of a path's start or end: a port's prefix, or a register's or macro's unit with
# bit indices folded
proc pin_group {pin} {
  if {[get_property $pin is_port]} {
    regexp {^([a-z0-9]+)_} [get_full_name $pin] -> prefix
    return "ports $prefix"
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set instance [regsub {\$.*$} $instance ""]
  set instance [regsub -all {\[[0-9]+\]} $instance {[*]}]
  set parts [split $instance .]
  if {[llength $parts] == 1} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_macro]} {
    return macro
  }
  return register
}

# Collect every endpoint of the slow functional scene below the slack limit
set ends [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_limit]
set classes [dict create]
foreach end $ends {
  set path [$end path]
  set start_pin [[$path start_path] pin]
  set end_pin [$end pin]
  set class "[pin_kind $start_pin] [pin_group $start_pin] -> [pin_kind $end_pin] [pin_group $end_pin]"
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 failing 0 wns 0.0 tns 0.0 worst {}]
  }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $wns || $worst eq ""} {
      set wns $slack
      set worst $end
    }
    if {$slack < 0} {
      incr failing
    }
  }
}

# Describe the worst path of a class: its cells by master, its stages and its clock arrivals
proc describe_path {end} {
  set masters [dict create]
  set stages 0
  foreach point [$end points] {
    set pin [$point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict incr masters $master
    incr stages
  }
  set launch [expr {[[lindex [$end points] 0] arrival] * 1e12}]
  # The launch clock's arrival at the start register's clock pin (at the slow corner), in ps
  set start_pin [[[$end path] start_path] pin]
  set launch_clock ""
  if {![get_property $start_pin is_port]} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
      if {[get_property $pin is_register_clock]} {
        set launch_clock [get_property $pin arrival_max_rise]
      }
    }
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set cells {}
  foreach master [lsort [dict keys $masters]] {
    lappend cells "[dict get $masters $master] [regsub {_ASAP7_75t} $master ""]"
  }
  set start [get_full_name [[[$end path] start_path] pin]]
  return [list $start [get_full_name [$end pin]] $stages $launch $capture [join $cells ", "] $launch_clock]
}

# Write the classes, worst first
set channel [open $output w]
puts $channel [format "Setup endpoints below %.1f ps of slack at %.0f ps, slow corner, %s parasitics, %s" \
  $slack_limit $period $parasitics [file tail $database]]
puts $channel [format "Worst slack %.1f ps, total negative slack %.1f ps, %d endpoints, %d classes" \
  [worst_slack -max -scene func_slow] [total_negative_slack -max -scene func_slow] [llength $ends] \
  [dict size $classes]]
set order {}
dict for {class data} $classes {
  lappend order [list $class [dict get $data wns]]
}
foreach entry [lsort -real -index 1 $order] {
  set class [lindex $entry 0]
  set data [dict get $classes $class]
  lassign [describe_path [dict get $data worst]] start finish stages launch capture cells launch_clock
  puts $channel ""
  puts $channel "Class: $class"
  puts $channel [format "  endpoints %d, failing %d  worst slack %.1f ps  TNS %.1f ps" [dict get $data count] \
    [dict get $data failing] [dict get $data wns] [dict get $data tns]]
  puts $channel "  worst: $start -> $finish"
  puts $channel [format "  %d stages, first arrival %.1f ps (launch clock and its register), capture clock %.1f ps" \
    $stages $launch $capture]
  if {$launch_clock ne ""} {
    puts $channel [format "  clock arrivals: launch %.1f ps, capture %.1f ps, launch later by %.1f ps" \
      $launch_clock $capture [expr {$launch_clock - $capture}]]
  }
  puts $channel "  cells: $cells"
}
close $channel
puts "Classes: [llength $ends] endpoints in [dict size $classes] classes, written to $output"
