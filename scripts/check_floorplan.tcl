# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
source $root/flow/settings/floorplan.tcl
source $root/flow/settings/place.tcl

# Read the placed layout, and spoil it or the settings first where CHECK_FAULTS names a script
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[info exists ::env(CHECK_FAULTS)]} {
  puts "Check: spoiling the layout with $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

set failed {}
proc verdict {name faults summary} {
  if {[llength $faults]} {
    puts "Check $name: FAIL $summary"
    foreach fault [lrange $faults 0 9] {
      puts "Check $name:   $fault"
    }
    if {[llength $faults] > 10} {
      puts "Check $name:   and [expr {[llength $faults] - 10}] more"
    }
    lappend ::failed $name
  } else {
    puts "Check $name: PASS $summary"
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Sort the instances
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $tap_master} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$area / ($core_width * $core_height)}]
set faults {}
if {$utilization < $core_utilization - 0.05 || $utilization > $core_utilization + 0.15} {
  lappend faults [format "%.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($core_utilization - 0.05)}] [expr {100 * ($core_utilization + 0.15)}]]
}
verdict utilization $faults [format "%.1f%% of a %.3f x %.3f um core, set for %.0f%% at the start" \
  [expr {100 * $utilization}] $core_width $core_height [expr {100 * $core_utilization}]]

# Aspect ratio and outline
set faults {}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / $core_aspect - 1) > 0.05} {
  lappend faults [format "width over height %.2f, not within 5%% of %.2f" $aspect $core_aspect]
}
if {[llength $core_size] == 2} {
  lassign $core_size width height
  if {abs($core_width - $width) > 0.06 || abs($core_height - $height) > 0.55} {
    lappend faults [format "core %.3f x %.3f um, not the frozen %.3f x %.3f um" $core_width $core_height $width $height]
  }
}
verdict aspect $faults [format "core width over height %.2f (height over width %.2f), set for %.2f" $aspect [expr {1 / $aspect}] $core_aspect]

# Halos: no cell in the keep-out around a macro
set faults {}
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend boxes [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  foreach keep_out $boxes {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "[$inst getName] lies in the halo of $name"
    }
  }
}
verdict halo $faults [format "%d cells and taps clear of %d macro halos of %s um" \
  [llength [concat $cells $taps]] [llength $macros] $macro_halo]

# Pins: sides, order and layers
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $bterm]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set faults {}
set listed {}
set counts {}
dict for {side plan} $pin_edges {
  set layers [dict get $plan layers]
  set index 0
  set previous {}
  foreach port [dict get $plan ports] {
    set bits [port_bits $port]
    if {![llength $bits]} {
      lappend faults "$port is not a port"
    }
    foreach bterm $bits {
      lappend listed [$bterm getName]
      set shape [pin_shape $bterm]
      if {![llength $shape]} {
        lappend faults "[$bterm getName] is not placed"
        continue
      }
      lassign $shape layer x0 y0 x1 y1
      set expected [lindex $layers [expr {$index % [llength $layers]}]]
      if {$layer ne $expected} {
        lappend faults "[$bterm getName] on $layer, not $expected"
      }
      # North and south edges run west to east, west and east edges north to south
      switch $side {
        north { set position [expr {($x0 + $x1) / 2}]; set on_edge [expr {$y1 == [$die yMax]}] }
        south { set position [expr {($x0 + $x1) / 2}]; set on_edge [expr {$y0 == [$die yMin]}] }
        west  { set position [expr {-($y0 + $y1) / 2}]; set on_edge [expr {$x0 == [$die xMin]}] }
        east  { set position [expr {-($y0 + $y1) / 2}]; set on_edge [expr {$x1 == [$die xMax]}] }
      }
      set in_order [expr {$previous eq "" || $position > $previous}]
      if {!$on_edge} {
        lappend faults "[$bterm getName] is not on the $side edge"
      }
      if {!$in_order} {
        lappend faults "[$bterm getName] is out of order on the $side edge"
      }
      set previous $position
      incr index
    }
  }
  dict set counts $side $index
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    lappend faults "[$bterm getName] has no side"
  }
}

# The core clock enters on the floorplan's clock entry edge
set clock_side ""
dict for {side plan} $pin_edges {
  if {"clk_core" in [dict get $plan ports]} {
    set clock_side $side
  }
}
if {$clock_side ne $clock_entry} {
  lappend faults "clk_core is on the [expr {$clock_side eq "" ? "no" : $clock_side}] edge, not the $clock_entry edge of the settings"
}
set summary {}
foreach side {north west east south} {
  if {[dict exists $counts $side]} {
    lappend summary [format "%d %s pins on %s" [dict get $counts $side] $side [join [dict get $pin_edges $side layers] /]]
  } else {
    lappend summary "none $side"
  }
}
verdict pins $faults "[join $summary {, }]; clk_core enters on the $clock_entry edge"

# Macros: place in the south row (the base) or at the places of the arrangement, orientation,
# inside the core and clear of each other, pin channels
set faults {}
set store_macros {}
foreach macro $macros {
  set name [$macro getName]
  dict lappend store_macros [lindex [split $name .] 0] $name
}
set row {}
if {[llength $macro_row]} {
  set arrangement "in the south row"
  foreach {store position orientation before} $macro_row {
    if {![dict exists $store_macros $store] || $position >= [llength [dict get $store_macros $store]]} {
      lappend faults "no macro $position in $store"
      continue
    }
    lappend row [list [$block findInst [lindex [lsort -dictionary [dict get $store_macros $store]] $position]] $orientation {}]
  }
} else {
  set arrangement "at the places of arrangement $macro_arrangement"
  foreach {store position orientation x y} $macro_places {
    if {![dict exists $store_macros $store] || $position >= [llength [dict get $store_macros $store]]} {
      lappend faults "no macro $position in $store"
      continue
    }
    lappend row [list [$block findInst [lindex [lsort -dictionary [dict get $store_macros $store]] $position]] $orientation [list $x $y]]
  }
}
if {[llength $row] != [llength $macros]} {
  lappend faults "[llength $macros] macros, [llength $row] in the arrangement of the settings"
}
set previous_x -1
lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
foreach item $row {
  lassign $item macro orientation place
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend faults "$name is [$macro getOrient], neither R0 nor MY"
  } elseif {[$macro getOrient] ne $orientation} {
    lappend faults "$name is [$macro getOrient], not $orientation"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {![llength $place]} {
    if {[$box yMin] - [$core yMin] > 0.1 * $dbu} {
      lappend faults "$name is not on the south edge of the core"
    }
    if {[$box xMin] <= $previous_x} {
      lappend faults "$name is out of order in the row"
    }
    set previous_x [$box xMin]
  } else {
    # At its place: x exactly, y raised onto the M4 tracks by less than one track
    lassign $place x y
    set dx [expr {[$box xMin] - [$core xMin] - round($x * $dbu)}]
    set dy [expr {[$box yMin] - [$core yMin] - round($y * $dbu)}]
    if {$dx != 0 || $dy < 0 || $dy >= $track_step} {
      lappend faults [format "%s stands at %.3f %.3f in the core, not at its place %.3f %.3f" $name \
        [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] $x $y]
    }
  }
  lassign [$macro getOrigin] x y
  if {$x % 1 || $y % 1} {
    lappend faults "$name is off the manufacturing grid"
  }

  # The pin edge (left for R0, right for MY) must face a channel of cells
  if {[$macro getOrient] eq "MY"} {
    set edge [$box xMax]
    set room [expr {[$core xMax] - $edge}]
  } else {
    set edge [$box xMin]
    set room [expr {$edge - [$core xMin]}]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$macro getOrient] eq "MY" && [$other_box xMin] >= $edge} {
      set room [expr {min($room, [$other_box xMin] - $edge)}]
    }
    if {[$macro getOrient] ne "MY" && [$other_box xMax] <= $edge} {
      set room [expr {min($room, $edge - [$other_box xMax])}]
    }
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  if {[um $room] < $channel_width_min} {
    lappend faults [format "%s faces a channel of %.2f um, under %.1f um" $name [um $room] $channel_width_min]
  }
}
verdict macros $faults [format "%d macros %s, R0 or MY, inside the core, each pin edge on a channel of %.1f um or more" \
  [llength $macros] $arrangement $channel_width_min]

# Scan chains
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  set cell [[$inst getMaster] getName]
  expr {[string match BUF* $cell] || [string match INV* $cell] || [string match CKINV* $cell] ||
    [string match HB* $cell]}
}

# Scan inputs and scan_out ports that a net reaches through repeaters
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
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
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Spare flops stand outside the chains, their scan pins tied low
set flops {}
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set flops $inst [clock_port $inst]
  }
}

proc captures_across {inst depth} {
  set domain [dict get $::flops $inst]
  set pins [list [$inst findITerm D]]
  for {set level 0} {$level < $depth && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $::flops $driver]} {
          if {[dict get $::flops $driver] ne $domain} {
            return 1
          }
        } elseif {![[$driver getMaster] isBlock] && [[$driver getMaster] findMTerm CLK] eq "NULL"} {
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

set faults {}
set stitched {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set domain [expr {$chain == $scan_fabric_chain ? [lindex $scan_domains 1] : [lindex $scan_domains 0]}]
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend faults "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $sinks] scan sinks"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      if {$sink ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $sink"
      }
      break
    }
    if {[dict exists $stitched $sink]} {
      lappend faults "[$sink getName] is in chains [dict get $stitched $sink] and $chain"
      break
    }
    dict set stitched $sink $chain
    if {[dict get $flops $sink] ne $domain} {
      lappend faults "[$sink getName] of [dict get $flops $sink] is in chain $chain of $domain"
    }
    incr length
    set last $sink
    set net [[$sink findITerm QN] getNet]
  }
  if {$last ne "" && [captures_across $last $scan_capture_depth]} {
    lappend faults "chain $chain ends on [$last getName], which captures from the other domain"
  }
  lappend lengths $length
}
dict for {inst domain} $flops {
  if {![dict exists $stitched $inst]} {
    lappend faults "[$inst getName] is in no chain"
  }
}

# The scan enable reaches every SE pin through a tree of buffers
set scan_enable_pins 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $flops $inst]} {
      incr scan_enable_pins
    } elseif {[is_repeater $inst]} {
      lappend nets [[output_of $inst] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$scan_enable_pins != [dict size $flops]} {
  lappend faults "scan_en reaches $scan_enable_pins of [dict size $flops] scan flops"
}
if {$widest > $scan_enable_fanout_max} {
  lappend faults "a net of the scan_en tree drives $widest pins, over $scan_enable_fanout_max"
}
set asynchronous 0
foreach inst $cells {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    incr asynchronous
  }
}
verdict chains $faults [format "%d chains of %s flops, chain %d on %s, %d synchronizer flops with asynchronous reset left out, scan_en tree fanout %d" \
  [llength $lengths] [join $lengths /] $scan_fabric_chain [lindex $scan_domains 1] $asynchronous $widest]

# Routing layers: signals on M1 to M7, M8 and M9 for the grid alone
set faults {}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach layer [concat $signal_layers $clock_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
    lappend faults "signals may route on $layer"
  }
}
if {$power_layers ne {M8 M9}} {
  lappend faults "the grid is set on $power_layers"
}
set power_levels [lmap layer {M8 M9} { [$tech findLayer $layer] getRoutingLevel }]
set grid_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] in $power_levels} {
        if {!$supply} {
          lappend faults "[$net getName] has a wire on [$layer getName]"
        }
        dict set grid_layers [$layer getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set shape [pin_shape $bterm]
  if {[llength $shape] && [[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_signal &&
      [$bterm getSigType] ni {POWER GROUND}} {
    lappend faults "[$bterm getName] has its pin on [lindex $shape 0]"
  }
}
foreach layer {M8 M9} {
  if {![dict exists $grid_layers $layer]} {
    lappend faults "the grid has no straps on $layer"
  }
}
verdict layers $faults "signals on [join $signal_layers -], clocks on [join $clock_layers -], grid straps on [join [dict keys $grid_layers] /]"

# Taps: every cell within reach of a tap on its row
set faults {}
set row_taps {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend row_taps $y [expr {$x + [[$tap getMaster] getWidth] / 2}]
}
dict for {y xs} $row_taps {
  dict set row_taps $y [lsort -integer $xs]
}
set reach [expr {round($tap_reach * $dbu)}]
set farthest 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
  if {![dict exists $row_taps $y]} {
    lappend faults "[$inst getName] stands on a row without taps"
    continue
  }
  set nearest [expr {2 * $reach + 1}]
  foreach tap_x [dict get $row_taps $y] {
    set nearest [expr {min($nearest, abs($tap_x - $centre))}]
    if {$tap_x > $centre} break
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $reach} {
    lappend faults [format "%s lies %.1f um from a tap" [$inst getName] [um $nearest]]
  }
}
verdict taps $faults [format "%d taps, every cell within %.1f um of one on its row (rule %.0f um)" \
  [llength $taps] [um $farthest] $tap_reach]

if {[llength $failed]} {
  error "Check failed: [join $failed {, }]"
}
puts "Check: all floorplan and scan targets met"
