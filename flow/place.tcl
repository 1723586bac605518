# Global placement, scan stitching and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the design and constraints
foreach lib [corner_liberty SS {LVT RVT SLVT}] { read_liberty $lib }
read_db $results/2_2_pdn.odb
read_constraints $constraints_dir/func.sdc
source $platform_dir/setRC.tcl
dict for {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use [concat $dont_use_cells $place_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Thin out the cells in each RAM's pin channel (west of an R0 RAM, east of an MY one, up to the next
# macro beside it or the core's edge) and at its mouth while the cells are spread, where the RAM's
# 523 pins leave on every M4 track of its edge. The limits go before legalization, which
# would otherwise count the taps in the channel against them.
set channel_blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $channel_density [$master getName]]} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set channel_start [expr {$mirrored ? [[$block getCoreArea] xMax] : [[$block getCoreArea] xMin]}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$mirrored} {
      set edge [$other_box xMin]
      if {$edge >= [$box xMax] && $edge < $channel_start} {
        set channel_start $edge
      }
    } else {
      set edge [$other_box xMax]
      if {$edge <= [$box xMin] && $edge > $channel_start} {
        set channel_start $edge
      }
    }
  }
  set channel_end [expr {$mirrored ? [$box xMax] : [$box xMin]}]
  set region [list [expr {min($channel_start, $channel_end) / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {max($channel_start, $channel_end) / double($dbu)}] [expr {[$box yMax] / double($dbu) + $channel_mouth_depth}]]
  lappend channel_blockages [create_blockage -region $region -max_density [dict get $channel_density [$master getName]]]
  puts [format "Place: channel %.2f %.2f %.2f %.2f held to %d%% of cells" {*}$region [dict get $channel_density [$master getName]]]
}

# Place
global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/spares.tcl
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Walk back from a pin through buffers, inverters and clock gates to the port or register that drives it
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell] || [string match INV* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

proc clock_domain {inst} {
  lassign [source_of [$inst findITerm CLK]] kind name
  if {$kind ne "port"} {
    error "no clock port reaches [$inst getName]"
  }
  return $name
}

# Sort the scan flops by domain. Spare flops have tied inputs and no clock, and stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops $inst [clock_domain $inst]
  }
}

# Find the flops that capture from the other domain within a few gates of their data pin: the
# first stage of each synchronizer, and the flops of a bus that a synchronized handshake qualifies.
# No chain may end on one of them.
proc captures_across {inst flops depth} {
  set domain [dict get $flops $inst]
  set pins [list [$inst findITerm D]]
  for {set level 0} {$level < $depth && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $flops $driver]} {
          if {[dict get $flops $driver] ne $domain} {
            return 1
          }
        } elseif {![[$driver getMaster] isBlock] && ![string match DFF* [[$driver getMaster] getName]]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set pins $next
  }
  return 0
}
set first_stages {}
foreach inst [dict keys $flops] {
  if {[captures_across $inst $flops $scan_capture_depth]} {
    lappend first_stages $inst
  }
}
puts "Scan: [dict size $flops] flops, [llength $first_stages] capture from the other domain"

# Order a group of flops as a snake through bands along its longer side, from a point. Each band
# is run from the end nearer to the last flop. Bands of height sqrt(3 A / N) give about the
# shortest such path through N flops spread over an area A.
proc snake_order {insts from} {
  set dbu [[ord::get_db_block] getDefUnits]
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set band_height [expr {max($dbu, sqrt(3.0 * ($width + $dbu) * ($height + $dbu) / [llength $insts]))}]
  set bands {}
  foreach inst $insts x $xs y $ys {
    if {$width >= $height} {
      dict lappend bands [expr {int(($y - $y_min) / $band_height)}] [list $x $x $y $inst]
    } else {
      dict lappend bands [expr {int(($x - $x_min) / $band_height)}] [list $y $x $y $inst]
    }
  }
  set best {}
  set best_length -1
  foreach direction {-increasing -decreasing} {
    lassign $from last_x last_y
    set length 0
    set order {}
    foreach band [lsort -integer $direction [dict keys $bands]] {
      set row [lsort -integer -index 0 [dict get $bands $band]]
      lassign [lindex $row 0] along first_x first_y
      lassign [lindex $row end] along end_x end_y
      if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
        set row [lreverse $row]
      }
      foreach item $row {
        lassign $item along x y inst
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        lappend order $inst
      }
    }
    if {$best_length < 0 || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  return $best
}

# Find the clock gate behind a flop's clock pin, through buffers and inverters, or the clock port
# where it has none
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return [$driver getName]
    }
    if {![string match BUF* $cell] && ![string match INV* $cell]} break
    set net [[$driver findITerm A] getNet]
  }
  error "no clock gate or clock port reaches [$inst getName]"
}

# Group the core flops by clock gate and strip of the core, and the ungated ones also by tile. The
# two clocks of a link inside a group part only after the gate, so such a link needs no hold
# buffer, while the tree gives each gate a subtree of its own and one across gates often does.
set core_flops {}
set fabric_flops {}
dict for {inst domain} $flops {
  if {$domain eq [lindex $scan_domains 1]} {
    lappend fabric_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set strip [expr {$scan_group_width * $dbu}]
set tile [expr {$scan_ungated_tile_height * $dbu}]
set groups {}
foreach inst $core_flops {
  lassign [$inst getLocation] x y
  set gate [clock_gate $inst]
  set key [list $gate [expr {int($x / $strip)}]]
  if {[$block findBTerm $gate] ne "NULL"} {
    lappend key [expr {int($y / $tile)}]
  }
  dict lappend groups $key $inst
}

# Order the groups by their centres through the strips, west to east, northward in even strips
# and southward in odd ones
set keyed {}
dict for {key insts} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set column [expr {int($sum_x / [llength $insts] / $strip)}]
  set centre_y [expr {$sum_y / [llength $insts]}]
  lappend keyed [list $column [expr {$column % 2 ? -$centre_y : $centre_y}] $key]
}
set sequence {}
set end {0 0}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
  set order [snake_order [dict get $groups [lindex $item 2]] $end]
  lappend sequence {*}$order
  set end [[lindex $order end] getLocation]
}
puts "Scan: [dict size $groups] groups of [llength $core_flops] core flops by clock gate and location"

# Cut the sequence into chains of equal length
set core_chains [expr {$scan_chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $sequence] / $core_chains}]
  set last [expr {($chain + 1) * [llength $sequence] / $core_chains - 1}]
  dict set chains $chain [lrange $sequence $first $last]
}
dict set chains $scan_fabric_chain [snake_order $fabric_flops {0 0}]

# Stitch each chain from scan_in to scan_out, so that none ends on a synchronizer's first stage
set report [open $reports/scan_chains.txt w]
dict for {chain insts} $chains {
  set end [expr {[llength $insts] - 1}]
  while {$end > 0 && [lindex $insts $end] in $first_stages} {
    incr end -1
  }
  if {[lindex $insts $end] in $first_stages} {
    error "scan chain $chain holds only flops that capture from the other domain"
  }
  set insts [concat [lreplace $insts $end $end] [list [lindex $insts $end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Move scan_out from its tie cell to the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq ""} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  puts $report [format "chain %2d  %-10s %5d flops  first %s  last %s" $chain \
    [dict get $flops [lindex $insts 0]] [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $report
puts "Scan: [dict size $chains] chains stitched"

# Buffer the ports and repair slew, load and fanout, which builds the scan_en tree
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Keep the nets between the data ports and their buffers, so that no later setup repair takes a
# port's buffer out. Sign-off wants a buffer at each port that switches, and the first base of
# release 3.0 lost two at the clock tree's repair. The buffers themselves may still be resized.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_full_name $port] in {test_mode scan_en}} continue
  lappend port_nets {*}[get_nets -quiet -of_objects $port]
}
set_dont_touch $port_nets
puts "Ports: [llength $port_nets] port nets kept from buffer removal"
detailed_placement
global_connect
check_placement -verbose

# Check supplies and constraints on the placed netlist
check_supplies 0
estimate_parasitics -placement
check_constraints $reports/3_place_check_setup.txt

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
set summary [open $reports/3_place_summary.txt w]
puts $summary "Worst setup endpoints, slow corner, ideal clocks, placement parasitics"
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
  lappend ends [list [$end slack] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
  lassign $end slack from to
  puts $summary [format "  %7.1f ps  %s -> %s" [expr {$slack * 1e12}] $from $to]
}
puts $summary [format "Worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
close $summary
report_design_area >> $reports/3_place_summary.txt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# Estimate congestion by a global route that is not kept
global_route -verbose -allow_congestion

# Check that every query of the shift mode constraints finds its object in the placed netlist
read_constraints $constraints_dir/shift.sdc
