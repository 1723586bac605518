# Nets over the macros and along the channels of a floorplan, counted before placement
#
# The netlist joins macro pins: the write register drives each write pin of all four write-data
# RAMs, and the read multiplexer takes each read pin of all four; the request store's banks
# likewise. Each such group of pins is routed here as a spanning tree over the pin edges, each link horizontal at its first pin's height and
# then vertical at the second's edge. A horizontal link counts against the M6 tracks over every
# macro that it passes over (M6 is the only horizontal layer there), and a vertical link that
# runs outside the macros counts against the vertical tracks (M3, M5, M7) of the channel that it
# runs in. Capacities take the layer adjustments of the routing settings, as global routing does.
# The count is a plan, not a route: it shows where an arrangement makes the buses cross a macro.
#
# CHECK_DEF: a floorplan DEF (macros placed); MACRO_CROSSINGS: the report to write

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
source $root/flow/settings/floorplan.tcl
source $root/flow/settings/route.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# Tracks per um of a layer, after the routing settings' adjustment
proc tracks_per_um {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set adjustment [expr {[dict exists $::routing_layer_adjustment $layer] ? [dict get $::routing_layer_adjustment $layer] : 0.0}]
  expr {(1.0 - $adjustment) * $::dbu / $step}
}
set m6_per_um [tracks_per_um M6 y]
set vertical_per_um [expr {[tracks_per_um M3 x] + [tracks_per_um M5 x] + [tracks_per_um M7 x]}]

# Macros, and the groups of macro pins that the netlist joins: input pins on one net (a write
# register driving the same pin of several macros), and output pins that feed one cell (a read
# multiplexer). Each pin stands at its macro's pin edge (west for R0, east for MY), at its height.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
  list $x [expr {([$box yMin] + [$box yMax]) / 2}] [regsub {\[.*} [[$iterm getMTerm] getName] {}]
}
set groups {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      dict lappend groups "net [$net getName]" [pin_point $iterm]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          dict lappend groups "cell [[$load getInst] getName]" [pin_point $iterm]
        }
      }
    }
  }
}

# Spanning tree of a pin's points by Manhattan distance (Prim)
proc spanning_links {points} {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set links {}
  while {[llength $outside]} {
    set best {}
    foreach a $inside {
      foreach b $outside {
        set d [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {![llength $best] || $d < [lindex $best 0]} {
          set best [list $d $a $b]
        }
      }
    }
    lassign $best d a b
    lappend links [list $a $b]
    lappend inside $b
    set outside [lsearch -all -inline -not -exact $outside $b]
  }
  return $links
}

# Count each link: the macros that its horizontal run passes over, and the vertical run outside
# the macros, by channel (the x of the run, to the nearest um)
set crossing {}
set vertical {}
set nets 0
dict for {key points} $groups {
  set points [lsort -unique $points]
  if {[llength $points] < 2} continue
  incr nets
  foreach link [spanning_links $points] {
    lassign $link a b
    lassign $a x0 y0 bus
    lassign $b x1 y1
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$y0 > [$box yMin] && $y0 < [$box yMax] && $left < [$box xMax] && $right > [$box xMin] && $right > $left} {
        dict lappend crossing [$macro getName] [list $bus $y0]
      }
    }
    set over 0
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x1 > [$box xMin] && $x1 < [$box xMax] && $y1 > [$box yMin] && $y1 < [$box yMax]} {
        set over 1
      }
    }
    if {!$over && $y0 != $y1} {
      # The channel of the run: from the nearest macro edge or core edge on either side, among the
      # macros beside the run
      set low [expr {min($y0, $y1)}]
      set high [expr {max($y0, $y1)}]
      set west [$core xMin]
      set east [$core xMax]
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$box yMax] <= $low || [$box yMin] >= $high} continue
        if {[$box xMax] <= $x1} { set west [expr {max($west, [$box xMax])}] }
        if {[$box xMin] >= $x1} { set east [expr {min($east, [$box xMin])}] }
      }
      dict lappend vertical [list $west $east] [list $low $high]
    }
  }
}

set out [open $::env(MACRO_CROSSINGS) w]
proc say {line} {
  puts $::out $line
  puts "Crossings: $line"
}
say "floorplan $floorplan[expr {[llength $macro_row] ? "" : ", arrangement $macro_arrangement"}]: $nets nets or cells joining macro pins"
say [format "capacity: M6 %.2f tracks per um over a macro; M3, M5 and M7 %.2f tracks per um of channel width" $m6_per_um $vertical_per_um]

# Over each macro: nets whose horizontal run passes over it, by the macro pin bus that they join,
# against the M6 tracks over the band of heights at which that bus crosses; the worst bus counts
set worst 0.0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$macro getName]
  if {![dict exists $crossing $name]} {
    say [format "%-46s    0 nets over it" $name]
    continue
  }
  set buses {}
  foreach item [dict get $crossing $name] {
    dict lappend buses [lindex $item 0] [lindex $item 1]
  }
  set line {}
  set macro_worst 0.0
  dict for {bus ys} $buses {
    set ys [lsort -integer $ys]
    set band [expr {max(1.0, [um [expr {[lindex $ys end] - [lindex $ys 0]}]])}]
    set capacity [expr {$band * $m6_per_um}]
    set share [expr {100.0 * [llength $ys] / $capacity}]
    set macro_worst [expr {max($macro_worst, $share)}]
    lappend line [format "%s %d in %.1f um (%.0f tracks, %.0f%%)" $bus [llength $ys] $band $capacity $share]
  }
  set worst [expr {max($worst, $macro_worst)}]
  say [format "%-46s %4d nets over it: %s" $name [llength [dict get $crossing $name]] [join $line {; }]]
}

# Along each channel: the most nets side by side at any height, against its vertical tracks
set worst_channel 0.0
dict for {bounds runs} $vertical {
  lassign $bounds west east
  set events {}
  foreach run $runs {
    lassign $run low high
    lappend events [list $low 1] [list $high -1]
  }
  set level 0
  set most 0
  foreach event [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $events]] {
    incr level [lindex $event 1]
    set most [expr {max($most, $level)}]
  }
  set width [um [expr {$east - $west}]]
  set capacity [expr {max(1.0, $width * $vertical_per_um)}]
  set share [expr {100.0 * $most / $capacity}]
  set worst_channel [expr {max($worst_channel, $share)}]
  say [format "channel from x %.2f to %.2f um (%.1f um): %4d nets side by side, %5.0f vertical tracks: %4.0f%%" \
    [um $west] [um $east] $width $most $capacity $share]
}
say [format "worst macro crossing: %.0f%% of its M6 tracks; worst channel: %.0f%% of its vertical tracks" $worst $worst_channel]
close $out
