# Floorplan, pins, macros, taps and scan swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/checks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_liberty SS {LVT RVT SLVT}] { read_liberty $lib }
read_verilog $results/1_synth.v
link_design maltese_c2c
read_constraints $constraints_dir/func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the area that cells and macros will take once the flops carry scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_swap $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_swap $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core
set site_width 0.054
set row_height 0.270
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the pins
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc track_grid {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list [expr {$origin / 1000.0}] [expr {$step / 1000.0}]
}

# Top of the south macro row, for an edge that stops clear of it
set macro_top 0.0
foreach master $macro_masters {
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set macro_top [expr {max($macro_top, $height)}]
}

# Place each edge's pins, evenly from its first end to its last and snapped to the tracks of their
# layer: north and south edges west to east, west and east edges north to south
dict for {edge plan} $pin_edges {
  set bits [concat {*}[lmap port [dict get $plan ports] { port_bits $port }]]
  set layers [dict get $plan layers]
  if {$edge in {north south}} {
    set first [expr {$core_margin + 0.5}]
    set last [expr {$core_margin + $core_width - 0.5}]
    set pitch [expr {($last - $first) / ([llength $bits] - 1)}]
  } elseif {$edge in {west east}} {
    set first [expr {$core_margin + $core_height - 0.5}]
    if {[dict exists $plan clear_of_macros]} {
      set last [expr {$core_margin + $macro_top + [lindex $macro_halo 1] + [dict get $plan clear_of_macros]}]
    } else {
      set last [expr {$core_margin + 0.5}]
    }
    set pitch [expr {($first - $last) / ([llength $bits] - 1)}]
  } else {
    error "no edge $edge"
  }
  puts [format "Floorplan: %d %s pins, %.3f um apart" [llength $bits] $edge $pitch]
  set index 0
  foreach pin $bits {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set length [dict get $pin_length $layer]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    if {$edge in {north south}} {
      lassign [track_grid $layer x] origin step
      set x [expr {$origin + round(($first + $index * $pitch - $origin) / $step) * $step}]
      set y [expr {$edge eq "north" ? $die_height - $length / 2 : $length / 2}]
      set size [list $width $length]
    } else {
      lassign [track_grid $layer y] origin step
      set y [expr {$origin + round(($first - $index * $pitch - $origin) / $step) * $step}]
      set x [expr {$edge eq "west" ? $length / 2 : $die_width - $length / 2}]
      set size [list $length $width]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# Find the macros of each store, in name order
set store_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set name [$inst getName]
  set store [lindex [split $name .] 0]
  dict lappend store_macros $store $name
}
dict for {store names} $store_macros {
  dict set store_macros $store [lsort -dictionary $names]
}

# Macros stand at the first height at or above their place at which their M4 pins lie on the M4
# tracks. Off the tracks, every wire into a register file pin breaks spacing to the pin beside it.
lassign [track_grid M4 y] track_origin track_step
set pin_offsets {}
foreach master $macro_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lappend pin_offsets [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    break
  }
}
set pin_offset [lindex $pin_offsets 0]
foreach offset $pin_offsets {
  if {abs(fmod($offset - $pin_offset, $track_step)) > 1e-6} {
    error "the macros' M4 pins lie on different track offsets"
  }
}
proc on_track_y {y} {
  expr {$::track_origin - $::pin_offset + ceil(($y - $::track_origin + $::pin_offset) / $::track_step - 1e-9) * $::track_step}
}

if {[llength $macro_row]} {
  # Give each channel before a register file its fixed width, and share the rest of the width left
  # over by macros among the channels before the RAMs, which carry over twice as many pins.
  set macro_widths 0.0
  set fixed_widths 0.0
  set shared_count 0
  foreach {store position orientation before} $macro_row {
    set master [[$block findInst [lindex [dict get $store_macros $store] $position]] getMaster]
    set macro_widths [expr {$macro_widths + [$master getWidth] / double($dbu)}]
    if {$before ne "channel"} continue
    if {[dict exists $channel_widths [$master getName]]} {
      set fixed_widths [expr {$fixed_widths + [dict get $channel_widths [$master getName]]}]
    } else {
      incr shared_count
    }
  }
  set shared_width [expr {floor(($core_width - $macro_widths - $fixed_widths) / $shared_count / $site_width) * $site_width}]
  proc channel_width {master} {
    if {[dict exists $::channel_widths $master]} {
      return [dict get $::channel_widths $master]
    }
    return $::shared_width
  }
  foreach {store position orientation before} $macro_row {
    set master [[[$block findInst [lindex [dict get $store_macros $store] $position]] getMaster] getName]
    if {$before eq "channel" && [channel_width $master] < $channel_width_min} {
      error [format "pin channel of %.3f um before %s is narrower than %.1f um" [channel_width $master] $master $channel_width_min]
    }
  }
  puts [format "Floorplan: %d pin channels of %.3f um before the RAMs" $shared_count $shared_width]

  set macro_y [on_track_y $core_margin]
  puts [format "Floorplan: macro row at %.3f um, pins on the M4 tracks" $macro_y]

  # Place the macro row along the south edge of the core
  set placed 0
  set x $core_margin
  foreach {store position orientation before} $macro_row {
    set name [lindex [dict get $store_macros $store] $position]
    set inst [$block findInst $name]
    if {$before eq "channel"} {
      set x [expr {$x + [channel_width [[$inst getMaster] getName]]}]
    }
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-45s %s at %.3f %.3f" $name $orientation $x $macro_y]
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    incr placed
  }
} else {
  # Place each macro at its place in the core, x from the core's west edge to the macro's and y from
  # the core's south edge, raised onto the tracks
  set placed 0
  foreach {store position orientation x y} $macro_places {
    set name [lindex [dict get $store_macros $store] $position]
    if {$name eq ""} {
      error "no macro $position in $store"
    }
    set inst [$block findInst $name]
    set x [expr {$core_margin + $x}]
    set y [on_track_y [expr {$core_margin + $y}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-45s %s at %.3f %.3f" $name $orientation $x $y]
    incr placed
  }
}
set macro_count [llength [concat {*}[dict values $store_macros]]]
if {$placed != $macro_count} {
  error "$placed of $macro_count macros placed"
}

# Cut rows at the macros and insert taps and end caps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Swap plain flops for their scan twins, with the scan enable on SE and SI left for stitching
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Floorplan: $swapped flops swapped for scan flops"

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
