# Placed cells by class

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
set threads 4
if {[info exists ::env(SIZE_THREADS)]} {
  set threads $::env(SIZE_THREADS)
}
set_thread_count $threads

set corner $::env(SIZE_CORNER)
set output $::env(SIZE_OUTPUT)
file mkdir $output

# Load the corner's Liberty and the final layout
foreach lib [corner_liberty $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SIZE_DEF)
set block [ord::get_db_block]
puts "Classes: [llength [$block getInsts]] instances read from $::env(SIZE_DEF)"

# Name the masters and instance prefixes of each class. Repair and the tree builder name the cells
# they add, while synthesis numbers its cells (_012345_) or names them after their register. Spare
# cells, tie cells and flops among them, go by their name (spare_*) ahead of every other rule.
set register_masters {DFF* SDF* DHL* DLL*}
set gate_masters {ICG*}
set inverter_masters {INV* CKINV*}
set buffer_masters {BUF* HB*}
set tie_masters {TIEHI* TIELO*}
set tree_prefixes {clkbuf clkload cts macro_clock_buffer}
set hold_prefixes {hold}
set repair_prefixes {rebuffer split input output load_slew wire max_length fanout place}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc prefix_of {name prefixes} {
  foreach prefix $prefixes {
    if {[string match ${prefix}* $name]} {
      return $prefix
    }
  }
  return ""
}

# Find the register output and D pins
set register_outputs {}
set register_data {}
foreach inst [$block getInsts] {
  if {![matches [[$inst getMaster] getName] $register_masters]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      dict set register_outputs [$net getName] 1
    } elseif {$pin eq "D"} {
      dict set register_data [$net getName] 1
    }
  }
}

# Inverters beside the registers: a synthesis inverter whose input net is driven by a register's
# output, or whose output net reaches a register's D pin, with nothing in between
proc flop_side {inst} {
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal] && [dict exists $::register_outputs [$net getName]]} {
      lappend sides output
    }
    if {[$iterm isOutputSignal] && [dict exists $::register_data [$net getName]]} {
      lappend sides input
    }
  }
  return $sides
}

# Classify every instance, first match first
set classes {{spare cells} registers {inverters beside registers} {hold buffers} {repair buffers} {clock tree} \
  {clock gates} {tie cells} logic}
foreach class [concat $classes {macros {taps and fill}}] {
  dict set count $class 0
  dict set area $class 0
}
set kinds {}
set prefixes {}
set sides {}
set members {}
set repair_beside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set kind [$master getType]
  if {[string match spare_* $name]} {
    set class {spare cells}
  } elseif {$kind in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
    set class {taps and fill}
  } elseif {[$master isBlock]} {
    set class macros
  } elseif {[matches $master_name $gate_masters]} {
    set class {clock gates}
  } elseif {[matches $master_name $register_masters]} {
    set class registers
    dict incr kinds [regsub {_ASAP7_75t_.*$} $master_name {}]
  } elseif {[prefix_of $name $tree_prefixes] ne ""} {
    set class {clock tree}
  } elseif {[prefix_of $name $hold_prefixes] ne ""} {
    set class {hold buffers}
  } elseif {[set prefix [prefix_of $name $repair_prefixes]] ne ""} {
    set class {repair buffers}
    dict incr prefixes $prefix
    if {[matches $master_name $inverter_masters] && [llength [flop_side $inst]]} {
      incr repair_beside
    }
  } elseif {[matches $master_name $inverter_masters] && [llength [set side [flop_side $inst]]]} {
    set class {inverters beside registers}
    dict incr sides [join [lsort -unique $side] " and "]
  } elseif {[matches $master_name $tie_masters]} {
    set class {tie cells}
  } else {
    set class logic
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  dict lappend members $class $inst
  dict set class_of $name $class
}

# Report the classes
set placed 0
set placed_area 0.0
foreach class $classes {
  incr placed [dict get $count $class]
  set placed_area [expr {$placed_area + [dict get $area $class]}]
}
set report [open $output/classes_$corner.txt w]
proc line {channel text} {
  puts $text
  puts $channel $text
}
line $report [format "%-28s %8s %7s %12s %7s" class cells share "area (um2)" share]
foreach class $classes {
  line $report [format "%-28s %8d %6.1f%% %12.2f %6.1f%%" $class [dict get $count $class] \
    [expr {100.0 * [dict get $count $class] / $placed}] [dict get $area $class] \
    [expr {100.0 * [dict get $area $class] / $placed_area}]]
}
line $report [format "%-28s %8d %7s %12.2f" "placed cells" $placed "" $placed_area]
foreach class {macros {taps and fill}} {
  line $report [format "%-28s %8d %7s %12.2f  (not placed cells)" $class [dict get $count $class] "" [dict get $area $class]]
}
line $report ""
dict for {kind number} $kinds {
  line $report [format "register %-19s %8d" $kind $number]
}
dict for {side number} $sides {
  line $report [format "inverter on the %-12s side %6d" $side $number]
}
dict for {prefix number} $prefixes {
  line $report [format "repair prefix %-14s %8d" $prefix $number]
}
line $report [format "repair inverters that also touch a register %d" $repair_beside]

# Hold buffers whose output reaches a macro pin
set macro_hold 0
foreach inst [dict get $members {hold buffers}] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        incr macro_hold
        break
      }
    }
  }
}
line $report [format "hold buffers on a macro input %d" $macro_hold]
close $report

# Parasitics and constraints of the functional mode
read_spef $::env(SIZE_SPEF)
# Mark the tree as built, so that the port budgets count from the mean clock arrival as in sign-off
set ::clock_tree_built 1
cd $root
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "Classes: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps at $corner"

# Sum the power of each class on the workload's activity
if {[info exists ::env(SIZE_ACTIVITY)]} {
  namespace eval ::so {}
  source $::env(SIZE_ACTIVITY)
  set scene [lindex [sta::scenes] 0]
  foreach class [concat $classes macros] {
    set sums($class) {0.0 0.0 0.0 0.0}
  }
  foreach inst [get_cells *] {
    set class [dict get $class_of [[sta::sta_to_db_inst $inst] getName]]
    if {$class eq {taps and fill}} continue
    set sums($class) [lmap sum $sums($class) value [sta::instance_power $inst $scene] { expr {$sum + $value * 1e3} }]
  }
  set report [open $output/power_$corner.txt w]
  set total 0.0
  line $report [format "%-28s %10s %10s %10s %10s" class internal switching leakage "total (mW)"]
  foreach class [concat $classes macros] {
    set total [expr {$total + [lindex $sums($class) 3]}]
    line $report [format "%-28s %10.3f %10.3f %10.4f %10.3f" $class {*}$sums($class)]
  }
  line $report [format "%-28s %43.3f" total $total]
  report_power > $output/report_power_$corner.txt
  close $report
}

# Delay of the inverters beside the registers on the ten worst setup paths
set beside {}
foreach inst [dict get $members {inverters beside registers}] {
  dict set beside [$inst getName] 1
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format json \
  > $output/worst_$corner.json
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew} -digits 1 > $output/worst_$corner.txt
package require json
set channel [open $output/worst_$corner.json]
set checks [dict get [json::json2dict [read $channel]] checks]
close $channel
set checks [lrange [lsort -real -index 1 [lmap check $checks { list $check [dict get $check slack] }]] 0 9]
set report [open $output/paths_$corner.txt w]
line $report [format "%-60s %10s %8s %14s" endpoint "slack (ps)" inverters "their delay (ps)"]
foreach item $checks {
  set check [lindex $item 0]
  set arrivals {}
  foreach point [dict get $check source_path] {
    dict set arrivals [dict get $point pin] [dict get $point arrival]
  }
  set number 0
  set delay 0.0
  dict for {pin arrival} $arrivals {
    regexp {^(.*)/([^/]+)$} $pin -> inst port
    if {![dict exists $beside $inst] || $port ne "Y" || ![dict exists $arrivals $inst/A]} continue
    incr number
    set delay [expr {$delay + $arrival - [dict get $arrivals $inst/A]}]
  }
  line $report [format "%-60s %10.1f %8d %14.1f" [dict get $check endpoint] [expr {[dict get $check slack] * 1e12}] \
    $number [expr {$delay * 1e12}]]
}
close $report
puts "Classes: done, reports in $output"
