# Clock tree and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/checks.tcl
source $flow_dir/scenes.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the placed design in all four scenes
load_scenes $results/3_place.odb
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the SRAM clock pins off their nets. The tree builder would put the macros on a tree of
# their own, clocked well ahead of the registers that they exchange data with.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins taken off the tree"

# Build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -max_sink_slew $cts_max_slew

# Walk back from a net through buffers and inverters alone, and return the input port that
# drives it, or nothing where a clock gate or other cell stands in the way
proc ungated_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the leaf buffers of the ungated tree of each clock: buffers that drive register clock pins
# and trace back to the clock port through buffers alone
set leaves {}
foreach net [$block getNets] {
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set port [ungated_port $net]
  if {$port ne ""} {
    lassign [$driver getLocation] x y
    dict lappend leaves $port [list $driver $x $y]
  }
}

# Give each macro a leaf buffer of its own: a copy of the nearest ungated leaf buffer, driven from
# the same branch net and placed at the macro's clock pins, so that the macro is clocked with the
# registers around it and no leaf net runs far
set macro_pins {}
foreach item $macro_clocks {
  lassign $item iterm port
  dict lappend macro_pins [list [$iterm getInst] $port] $iterm
}
set index 0
dict for {key iterms} $macro_pins {
  lassign $key macro port
  if {![dict exists $leaves $port]} {
    error "no leaf buffer of the $port tree for [$macro getName]"
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $port] {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + $dbu}]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$index]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "Clock tree: %s on its own copy of %s, which stands %.1f um away" [$macro getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement
global_connect

# Clock arrival at a pin in one scene, midway between early and late as the port budgets take it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $scene]}]
  }
  expr {$total / [llength $pins]}
}

# Find the clock gates whose registers capture the mesh and adapter inputs
set ::clock_tree_built 1
set_mode func
estimate_parasitics -placement
set input_registers {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" {mesh_* d2d_*}] -endpoints_only] {
  if {[$pin is_top_level_port] || [get_name [$pin port]] ni {D SI}} continue
  dict set input_registers [get_full_name [$pin instance]] 1
}
set port_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set registers {}
  set captured 0
  foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    lappend registers $pin
    if {[dict exists $input_registers [get_full_name [$pin instance]]]} {
      incr captured
    }
  }
  if {$captured > [llength $registers] / 2} {
    dict set port_gates [get_full_name $gate] $registers
  }
}

# Move each of those gates to the ungated tree net nearby that brings its registers closest to
# the lead asked for at the fast corner, where their hold binds. The port budgets count from the
# mean arrival, and a port path has no common clock path to credit, so a register at the mean
# sees the whole early and late derate of its clock as skew on its input.
set mean_fast [mean_clock_arrival clk_core func_fast]
set mean_slow [mean_clock_arrival clk_core func_slow]
dict for {name registers} $port_gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  lassign [$gate getLocation] gate_x gate_y
  set offset [expr {[mean_arrival $registers func_fast] - $mean_fast}]
  set target [expr {[clock_arrival [get_pins $name/CLK] func_fast] - $cts_port_register_lead - $offset}]

  # Rank the tree nets nearby by their driver's arrival against the target, and time the best few
  set candidates {}
  foreach net [$block getNets] {
    if {$net eq $old_net || ![string match clknet_* [$net getName]] || [ungated_port $net] ne "clk_core"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $cts_port_gate_reach * $dbu} continue
      set arrival [clock_arrival [get_pins [$driver getName]/Y] func_fast]
      lappend candidates [list [expr {abs($arrival - $target)}] $net]
    }
  }
  set best [list $old_net $offset [expr {[mean_arrival $registers func_slow] - $mean_slow}]]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $cts_port_gate_tries-1] {
    set net [lindex $candidate 1]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set fast [expr {[mean_arrival $registers func_fast] - $mean_fast}]
    set slow [expr {[mean_arrival $registers func_slow] - $mean_slow}]
    if {$slow < -$cts_port_register_lead_max} continue
    if {abs($fast + $cts_port_register_lead) < abs([lindex $best 1] + $cts_port_register_lead)} {
      set best [list $net $fast $slow]
    }
  }
  lassign $best net fast slow
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "Clock tree: %s on %s, its %d registers %.1f ps from the mean at the fast corner (%.1f before), %.1f at the slow" \
    $name [$net getName] [llength $registers] $fast $offset $slow]

  # Take out tree buffers that no longer drive anything
  while {$old_net ne $net && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set above [[$driver findITerm A] getNet]
    puts "Clock tree: [$driver getName] drives nothing now and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $above
  }
}
estimate_parasitics -placement

# Time against the built tree. The port budgets count from the registers' mean clock arrival,
# so the constraints are read again now that the tree is there.
read_mode_constraints
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
source $flow_dir/scan_order.tcl
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_scenes $reports/4_cts_before_repair.txt "Before repair, placement parasitics, propagated clocks"

# Repair slew, load and fanout, then setup in every scene, and hold where the settings give a margin
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_hold_margin ne ""} {
  repair_timing -hold -hold_margin $cts_hold_margin
}
repair_test_nets
detailed_placement
check_placement -verbose
global_connect
check_supplies 0

# Report the tree and the timing
estimate_parasitics -placement
report_clock_skew -digits 1 >> $reports/4_cts_skew.txt
report_scenes $reports/4_cts_summary.txt "After repair, placement parasitics, propagated clocks"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/4_cts_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/4_cts_hold_$scene.txt
}
report_design_area >> $reports/4_cts_summary.txt

write_db $results/4_cts.odb
