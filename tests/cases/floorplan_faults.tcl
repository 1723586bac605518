# Floorplan faults, one for each check of the floorplan and scan check

# settings that the layout no longer meets
set core_utilization 0.80
set core_aspect 1.5
set signal_layers {M2 M8}

# a cell dropped into the halo of the first macro
set macro [lindex [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] 0]
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 2700}]
    break
  }
}

# a north pin moved to the south edge
place_pin -pin_name {d2d_tx_data[5]} -layer M5 -location {40.0 0.1} -pin_size {0.024 0.192}

# a macro mirrored about its horizontal axis
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

# a chain broken at its tenth flop, spare flops aside
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [incr count] == 10} {
    [$inst findITerm SI] disconnect
    break
  }
}

# the taps of one row removed
set row_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    if {$row_y eq ""} {
      set row_y $y
    }
    if {$y == $row_y} {
      odb::dbInst_destroy $inst
    }
  }
}
