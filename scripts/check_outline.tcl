# Starting utilization and outline check

# The floorplan's starting utilization (the specification's 50%) within 5 points, and its outline
# ratio (the base's 2.5 width over height, the tall derivative's 2.5 height over width) within the
# range of its settings. Cells and macros count, taps and other cells without logic do not.
set physical {TAPCELL* FILLER* DECAP*}

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $root/flow/settings/platform.tcl
source $root/flow/settings/floorplan.tcl
set utilization_range [list [expr {100 * $core_utilization - 5}] [expr {100 * $core_utilization + 5}]]
lassign $outline_ratio ratio_name ratio_low ratio_high

set def [lindex $argv 0]
if {$def eq ""} {
  puts stderr "usage: check_outline.tcl FLOORPLAN_DEF"
  exit 2
}

proc fail {message} {
  puts "Outline: $message"
  puts "Outline: FAIL"
  exit 1
}

if {![file exists $def]} {
  fail "no DEF $def"
}

# Read the sizes of sites, cells and macros
set sizes {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(?:MACRO|SITE)\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
      set macro ""
    }
  }
  close $channel
}
puts "Outline: [dict size $sizes] site, cell and macro sizes read from the kit's LEF"

# Read the die, the rows and the components. The core is the bounding box of the rows.
puts "Outline: reading $def"
set dbu ""
set die {}
set core {}
set masters {}
set sites {}
set inside 0
set channel [open $def]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} {
  } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*DIEAREA\s} $line]} {
    fail "the die is not a rectangle"
  } elseif {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line -> site x y columns lines step_x step_y]} {
    if {$site ni $sites} {
      lappend sites $site
    }
    lassign [expr {[llength $core] ? $core : [list $x $y $x $y]}] left bottom right top
    set width [expr {$columns * $step_x}]
    set height [expr {($lines - 1) * $step_y}]
    set core [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x + $width)}] [expr {max($top, $y + $height)}]]
  } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    dict incr masters $master
  }
}
close $channel
if {$dbu eq "" || ![llength $die]} {
  fail "no units or die area in $def"
}
if {![llength $core]} {
  fail "no rows in $def"
}

# Add the height of the top row, which the row records leave out
set row_height 0.0
foreach site $sites {
  if {[dict exists $sizes $site]} {
    set row_height [expr {max($row_height, [lindex [dict get $sizes $site] 1])}]
  }
}
if {$row_height == 0} {
  fail "no site size for the rows of $def"
}
lassign $core left bottom right top
set top [expr {$top + round($row_height * $dbu)}]

# Sum the areas
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set cells 0
set macros 0
dict for {master count} $masters {
  if {![dict exists $sizes $master]} {
    fail "no LEF size for $master"
  }
  lassign [dict get $sizes $master] width height
  set area [expr {$count * $width * $height}]
  set skipped 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set skipped 1
    }
  }
  if {$skipped} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[string match fake* $master]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros $count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells $count
  }
}

# Judge utilization and aspect ratio
lassign $die die_left die_bottom die_right die_top
set die_width [expr {($die_right - $die_left) / double($dbu)}]
set die_height [expr {($die_top - $die_bottom) / double($dbu)}]
set core_width [expr {($right - $left) / double($dbu)}]
set core_height [expr {($top - $bottom) / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" $die_width $die_height $core_width $core_height $core_area]
puts [format "Outline: %d cells %.0f um2, %d macros %.0f um2, taps and other physical cells %.0f um2 not counted" \
  $cells $cell_area $macros $macro_area $physical_area]

set failed 0
lassign $utilization_range low high
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "Outline: starting utilization %.1f%%, allowed %.0f to %.0f%%: %s" $utilization $low $high $verdict]
incr failed [expr {$verdict eq "FAIL"}]

puts "Outline: floorplan $floorplan"
foreach {name width height} [list core $core_width $core_height die $die_width $die_height] {
  set ratio [expr {$ratio_name eq "height_over_width" ? $height / $width : $width / $height}]
  set verdict [expr {$ratio >= $ratio_low && $ratio <= $ratio_high ? "PASS" : "FAIL"}]
  puts [format "Outline: %s %s %.2f, allowed %.1f to %.1f: %s" $name [string map {_ " "} $ratio_name] $ratio \
    $ratio_low $ratio_high $verdict]
  incr failed [expr {$verdict eq "FAIL"}]
}
puts [format "Outline: die area %.1f um2" [expr {$die_width * $die_height}]]

if {$failed} {
  puts "Outline: FAIL, $failed of 3 checks"
  exit 1
}
puts "Outline: PASS"
