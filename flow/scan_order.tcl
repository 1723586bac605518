# Scan chain order on the built clock tree

# Walk back from a leaf net through buffers and inverters to its clock gate or clock port
proc scan_clock_gate {net} {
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
  error "no clock gate or clock port drives [$net getName]"
}

# Follow a net through repeaters to the scan inputs and scan_out ports that it reaches
proc scan_next {net} {
  set found {}
  set repeaters {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[string match BUF* $cell] || [string match INV* $cell]} {
        lappend repeaters $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "a scan net reaches [llength $found] scan inputs"
  }
  list [lindex $found 0] $repeaters
}

proc scan_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

source $flow_dir/settings/place.tcl

# Read each scan flop's clock arrival at the fast corner, where the shift links' hold binds
set_scene func_fast
set scan_arrival {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  dict set scan_arrival $inst [get_property $pin arrival_min_rise]
}
set_mode func

# Order each chain again by leaf clock net within each run of one clock gate. A link inside one
# leaf net needs no hold buffer. A step to a leaf net whose clock arrives later is avoided where
# it costs less than scan_late_capture_cost of wire. Each chain keeps its flops and its last flop,
# which placement chose so that no chain ends on a synchronizer's first stage.
set scan_late_cost [expr {$scan_late_capture_cost * $dbu}]
set scan_repeaters {}
set scan_report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  lassign [scan_next [$port getNet]] sink repeaters
  set head_net [[lindex $sink 1] getNet]
  lappend scan_repeaters {*}$repeaters
  set insts {}
  while {[lindex $sink 0] eq "flop"} {
    set inst [[lindex $sink 1] getInst]
    lappend insts $inst
    lassign [scan_next [[$inst findITerm QN] getNet]] sink repeaters
    lappend scan_repeaters {*}$repeaters
  }
  set tail [lindex $insts end]

  # Split the chain into runs of one clock gate, and each run into its leaf nets
  set runs {}
  set gate ""
  foreach inst [lrange $insts 0 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    set inst_gate [scan_clock_gate $leaf]
    if {$inst_gate ne $gate} {
      lappend runs {}
      set gate $inst_gate
    }
    set run [lindex $runs end]
    dict lappend run $leaf $inst
    lset runs end $run
  }

  # Take the leaf nets of each run nearest first, and each leaf net's flops nearest first
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set arrival ""
  set order {}
  foreach run $runs {
    while {[dict size $run]} {
      set best ""
      set best_cost 0
      dict for {leaf members} $run {
        set leaf_arrival [dict get $scan_arrival [lindex $members 0]]
        set cost [tcl::mathfunc::min {*}[lmap inst $members { scan_distance $inst $x $y }]]
        if {$arrival ne "" && $leaf_arrival > $arrival} {
          set cost [expr {$cost + $scan_late_cost}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      set members [dict get $run $best]
      set run [dict remove $run $best]
      set arrival [dict get $scan_arrival [lindex $members 0]]
      while {[llength $members]} {
        set distances [lmap inst $members { scan_distance $inst $x $y }]
        set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        set inst [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }
  }
  lappend order $tail

  # Stitch the chain in its new order
  set previous $head_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts $scan_report [format "chain %2d  %-10s %5d flops  first %s  last %s" $chain \
    [expr {$chain == $scan_fabric_chain ? [lindex $scan_domains 1] : [lindex $scan_domains 0]}] \
    [llength $order] [[lindex $order 0] getName] [$tail getName]]
}
close $scan_report

# Remove the repeaters of the old links that now drive nothing
set removed 0
set pending [lsort -unique $scan_repeaters]
while {[llength $pending]} {
  set kept {}
  foreach inst $pending {
    set net [[$inst findITerm Y] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend kept $inst
    } else {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {[llength $kept] == [llength $pending]} break
  set pending $kept
}
puts "Scan: $scan_chain_count chains ordered by leaf clock net, $removed repeaters of old links removed"
estimate_parasitics -placement
