# Spare cells

# Sourced by the placement script after global placement, with its block, dbu and reports
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the boxes that no cluster may sit on: the macros and, while they stand, the RAM pin
# channels of global placement
set spare_keep_off {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spare_keep_off [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend spare_keep_off [$blockage getBBox]
}

# Move a centre that falls on a kept-off box to just north of it, where the rows are free, or to
# just south of it where north of it lies outside the core
proc spare_clear_centre {x y} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::spare_keep_off {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set north [expr {[$box yMax] + round($::spare_clearance * $::dbu)}]
        if {$north < [$::core yMax] - 2 * $::row_height} {
          set y $north
        } else {
          set y [expr {[$box yMin] - round($::spare_clearance * $::dbu)}]
        }
        set moved 1
      }
    }
  }
  list $x $y
}

# Find the grid clusters: the centroid of the placed cells of each tile that holds enough of them
lassign $spare_grid columns rows
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]
set tile_cells {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  incr placed
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict lappend tile_cells "tile_${column}_$row" [list $x $y]
}
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name "tile_${column}_$row"
    if {![dict exists $tile_cells $name] || [llength [dict get $tile_cells $name]] < $spare_tile_min_cells} {
      puts "Spares: $name skipped, [expr {[dict exists $tile_cells $name] ? [llength [dict get $tile_cells $name]] : 0}] placed cells"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point [dict get $tile_cells $name] {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [dict get $tile_cells $name]]
    lappend clusters [list $name {*}[spare_clear_centre [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $spare_grid_kit]
  }
}

# Find the focus clusters: the centroid of each region's registers, failing where a region is gone
dict for {name patterns} $spare_focus_regions {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "Spares: no instance of region $name matches $patterns"
  }
  lappend clusters [list $name {*}[spare_clear_centre [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $spare_focus_kit]
}

# Make a cluster's cells in an array of rows around its centre, tie every input but a flop's clock
# to a tie cell of the cluster and leave every output open. Returns the count of each kind, tie
# cells included.
proc spare_cluster {name centre_x centre_y kit} {
  set db [ord::get_db]
  set cells {}
  dict for {kind count} $kit {
    set master [$db findMaster [dict get $::spare_masters $kind]]
    if {$master eq "NULL"} {
      error "Spares: no master [dict get $::spare_masters $kind]"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $kind [odb::dbInst_create $::block $master spare_${name}_${kind}_$n]]
    }
  }

  # Place the array, rows of about one and a half times the square root of the count
  set per_row [expr {int(ceil(1.5 * sqrt([llength $cells])))}]
  set array_rows [expr {int(ceil([llength $cells] / double($per_row)))}]
  set pitch [expr {round($::spare_pitch * $::dbu)}]
  set step [expr {$::spare_row_step * $::row_height}]
  set index 0
  foreach item $cells {
    set inst [lindex $item 1]
    set x [expr {$centre_x + round(($index % $per_row - ($per_row - 1) / 2.0) * $pitch)}]
    set y [expr {$centre_y + round(($index / $per_row - ($array_rows - 1) / 2.0) * $step)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }

  # Tie the inputs, with a new tie cell each time one reaches its fanout
  set counts [dict create]
  set ties {high {} low {}}
  set loads {high 0 low 0}
  foreach item $cells {
    lassign $item kind inst
    dict incr counts $kind
    set level [expr {$kind in $::spare_tied_high ? "high" : "low"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect $::spare_clock_net
        continue
      }
      if {[dict get $ties $level] eq "" || [dict get $loads $level] >= $::spare_tie_fanout} {
        set number [expr {[dict exists $counts tie$level] ? [dict get $counts tie$level] : 0}]
        set master [$db findMaster [expr {$level eq "high" ? $::spare_tie_high : $::spare_tie_low}]]
        set tie [odb::dbInst_create $::block $master spare_${name}_tie${level}_$number]
        $tie setLocation [expr {$centre_x + $number * $pitch}] [expr {$centre_y + ($level eq "high" ? $step : -$step)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $::block spare_${name}_${level}_$number]
        foreach term [$tie getITerms] {
          if {[$term isOutputSignal]} {
            $term connect $net
          }
        }
        dict set ties $level $net
        dict set loads $level 0
        dict incr counts tie$level
        lappend ::spare_ties $tie
        lappend ::spare_tie_nets $net
      }
      $iterm connect [dict get $ties $level]
      dict incr loads $level
    }
    if {$kind ne "flop"} {
      lappend ::spare_gates $inst
    }
  }
  return $counts
}

# Make the clusters. A flop's clock pin is on the core clock, so that the flop is a sink of the
# tree like any other, because the timing checks reject a register without a clock.
set spare_clock_net [[$block findBTerm $spare_flop_clock] getNet]
set spare_gates {}
set spare_ties {}
set spare_tie_nets {}
set spare_table {}
foreach cluster $clusters {
  lassign $cluster name x y kit
  lappend spare_table [list $name $x $y [spare_cluster $name $x $y $kit]]
}

# Keep repair off the gates, tie cells and tie nets. The flops stay free, because the tree
# builder stops on a flop that it may not touch.
set_dont_touch [get_cells [lmap inst [concat $spare_gates $spare_ties] { $inst getName }]]
set_dont_touch [get_nets [lmap net $spare_tie_nets { $net getName }]]

# Report the clusters, in um from the die's lower left corner
set kinds [concat [dict keys $spare_masters] tiehigh tielow]
set report [open $reports/3_place_spares.txt w]
set header [format "%-12s %7s %7s %5s" cluster x y cells]
foreach kind $kinds {
  append header [format " %5s" $kind]
}
foreach channel [list stdout $report] {
  puts $channel "Spares: $header"
}
set totals [dict create]
set total 0
foreach row $spare_table {
  lassign $row name x y counts
  set cells 0
  set line ""
  foreach kind $kinds {
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    append line [format " %5d" $number]
    dict incr totals $kind $number
    incr cells $number
  }
  incr total $cells
  set line [format "%-12s %7.2f %7.2f %5d%s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cells $line]
  foreach channel [list stdout $report] {
    puts $channel "Spares: $line"
  }
}
set line [format "%-12s %7s %7s %5d" total "" "" $total]
foreach kind $kinds {
  append line [format " %5d" [dict get $totals $kind]]
}
foreach channel [list stdout $report] {
  puts $channel "Spares: $line"
  puts $channel [format "Spares: %d cells in %d clusters, %.2f%% over the %d placed cells of global placement" \
    $total [llength $spare_table] [expr {100.0 * $total / $placed}] $placed]
}
close $report
