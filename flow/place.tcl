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
read_constraints $flow_dir/../constraints/func.sdc
source $platform_dir/setRC.tcl
dict for {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use [concat $dont_use_cells $place_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Thin out the cells in each RAM's pin channel and at its mouth while the cells are spread, where
# the RAM's 523 pins leave on every M4 track of its edge. The limits go before legalization, which
# would otherwise count the taps in the channel against them.
set channel_blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $channel_density [$master getName]]} continue
  set box [$inst getBBox]
  set channel_start [$block getCoreArea]
  set channel_start [$channel_start xMin]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $inst} continue
    set edge [[$other getBBox] xMax]
    if {$edge <= [$box xMin] && $edge > $channel_start} {
      set channel_start $edge
    }
  }
  set region [list [expr {$channel_start / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + $channel_mouth_depth}]]
  lappend channel_blockages [create_blockage -region $region -max_density [dict get $channel_density [$master getName]]]
  puts [format "Place: channel %.2f %.2f %.2f %.2f held to %d%% of cells" {*}$region [dict get $channel_density [$master getName]]]
}

# Place
global_placement -timing_driven -routability_driven -density $place_density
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

# Sort the scan flops by domain
set flops {}
foreach inst [$block getInsts] {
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

# Order the flops of a chain as a snake through bands of the core
proc snake_order {insts band_height} {
  set dbu [[ord::get_db_block] getDefUnits]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }
}

# Split the core flops into columns of equal count, west to east
set core_flops {}
set fabric_flops {}
dict for {inst domain} $flops {
  if {$domain eq [lindex $scan_domains 1]} {
    lappend fabric_flops $inst
  } else {
    lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
  }
}
set core_flops [lmap item [lsort -index 0 -integer $core_flops] { lindex $item 1 }]
set core_chains [expr {$scan_chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  dict set chains $chain [snake_order [lrange $core_flops $first $last] $scan_band_height]
}
dict set chains $scan_fabric_chain [snake_order $fabric_flops $scan_band_height]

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
read_constraints $flow_dir/../constraints/shift.sdc
