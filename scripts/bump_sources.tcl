# Bump sites on the M9 straps

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Collect the centre line of every vertical M9 strap of each supply net
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] < [$box getDX]} continue
      dict lappend straps $net_name [expr {[$box xMin] + [$box xMax]}]
    }
  }
}

# Place the bump grid over the core at about 40 um in each direction, as the specification
# derives it, and put each net's bump on its nearest strap
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {round($core_width / 40.0)}]
set rows [expr {round($core_height / 40.0)}]
set column_pitch [expr {$core_width / $columns}]
set row_pitch [expr {$core_height / $rows}]
puts [format "Check bumps: %d x %d sites, %.2f x %.2f um apart" $columns $rows $column_pitch $row_pitch]
foreach net_name {VDD VSS} {
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {[$core xMin] / double($dbu) + ($i + 0.5) * $column_pitch}]
      set y [expr {[$core yMin] / double($dbu) + ($j + 0.5) * $row_pitch}]
      set best {}
      foreach twice [dict get $straps $net_name] {
        set centre [expr {$twice / 2.0 / $dbu}]
        if {$best eq {} || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
  }
  puts "Check bumps: sources.$net_name = \[[join $points {, }]\]"
}
