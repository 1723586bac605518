# Revision 1.1, round 3: the two pieces of logic without function that the specification lists under
# "Mutants without an effect at the ports" (Mutants without an effect at the ports, in the Error
# checks chapter of the specification)

set r11_dir [file dirname [file normalize [info script]]]
source [file join $r11_dir .. load.tcl]
source $::env(ECO_HOOK)
source [file join $r11_dir edits.tcl]
load_eco $::env(ECO_START)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set eco_cells {}
set eco_nets {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The one load of a net on a cell of the given master pattern whose other inputs include a net,
# as "iterm"; fail unless exactly one matches
proc load_beside {net master_pattern other} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] eq $other} {
        lappend found $iterm
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName]: [llength $found] loads on $master_pattern beside [$other getName], expected 1"
  }
  return [lindex $found 0]
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_nets $old $net
  puts "Round $::round: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}

# Open the edit session of the router before the netlist changes
set held [hold_placed]
eco_open_edits

# 1. Packer: take_reissue = reissue_pending and take_issue = issue_ready & ~reissue_pending, without
# the marker term. Synthesis built reissue_pending as the OR of the reissue queue's count bits, and
# used the marker register's QN in two AND gates (take_reissue; its pop, with ~skid_valid) and the
# marker itself in an OR3 (~take_issue = reissue_pending | marker | ~issue_ready). Each of the three
# pins moves from the marker to reissue_pending, an input the gate already has, which removes the
# term and changes no other function.
set marker_qn [pin_net [register u_packer.marker_pending] QN]
set marker {}
foreach iterm [loads_of $marker_qn] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend marker [pin_net [$iterm getInst] Y]
  }
}
if {[llength $marker] != 1} {
  error "u_packer.marker_pending drives [llength $marker] inverters, expected 1"
}
set marker [lindex $marker 0]

# reissue_pending: the OR2 of the inverted count[2] and the NAND of the inverted count[1:0]
set count_qn {}
foreach bit {0 1 2} {
  lappend count_qn [pin_net [register "u_packer.u_reissue_queue.count\[$bit\]"] QN]
}
set pending {}
foreach iterm [loads_of [lindex $count_qn 2]] {
  set inverter [$iterm getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    continue
  }
  foreach load [loads_of [pin_net $inverter Y]] {
    set gate [$load getInst]
    if {[string match OR2* [[$gate getMaster] getName]]} {
      set other [[$gate findITerm [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
      set nand [driver_of $other]
      if {$nand ne "NULL" && [string match NAND2* [[[$nand getInst] getMaster] getName]]
          && [lsort [list [pin_net [$nand getInst] A] [pin_net [$nand getInst] B]]]
             eq [lsort [lrange $count_qn 0 1]]} {
        lappend pending [pin_net $gate Y]
      }
    }
  }
}
if {[llength $pending] != 1} {
  error "found [llength $pending] reissue_pending nets, expected 1"
}
set pending [lindex $pending 0]
puts "Round $round: marker [$marker getName], its QN [$marker_qn getName], reissue_pending [$pending getName]"
rewire [load_beside $marker_qn AND2* $pending] $pending
rewire [load_beside $marker_qn AND3* $pending] $pending
rewire [load_beside $marker OR3* $pending] $pending

# 2. Request ingress queue: head_class loads the queue's second entry at every pop. The cones of the
# six registers come from the reference netlist (cone_patch.py wrote round_3_cone.tcl), with every
# net that the start already has taken from the start.
source [file join $r11_dir round_3_cone.tcl]
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_nets $net
  }
  return $net
}
foreach cell $eco_cone_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot add $master as $name"
  }
  set x 0
  set y 0
  set count 0
  foreach {pin net_name} $pins {
    set net [net_of $net_name]
    [$inst findITerm $pin] connect $net
    if {[[$inst findITerm $pin] isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      lappend eco_nets $net
    }
  }
  if {!$count} {
    error "$name has no placed driver at its inputs"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
}

# Move the six D pins, then remove the gates of the old cones that now drive nothing
set old_nets {}
foreach pair $eco_cone_d {
  lassign $pair name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name not found"
  }
  lappend old_nets [take_d $inst]
  give_d $inst [$block findNet $net_name]
}
set removed 0
set destroyed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {$net in $destroyed} {
    continue
  }
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    error "[$inst getName] ([$master getName]) would be removed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  set held [lsearch -all -inline -not -exact $held $inst]
  set eco_nets [lsearch -all -inline -not -exact $eco_nets $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend destroyed $net
  incr removed
}
set eco_nets [lsort -unique $eco_nets]
puts "Round $round: [llength $eco_cells] cells added, $removed removed, 3 pins moved"

# Legal places and routes for the edits, then the database and its timing
finish_edit_round $held
