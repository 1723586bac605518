# Netlist edits shared by the rounds of revision 1.1

# Find a register of the netlist by the name that synthesis kept, and fail if it is gone
proc register {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach suffix {$_DFFE_PP_ $_DFF_P_ $_SDFF_PP0_ $_SDFFE_PP0P_} {
    set inst [$::block findInst $escaped$suffix]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "register $name not found in the netlist"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Move a register's D pin onto a new net, and hand back the net it left
proc take_d {inst} {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::eco_nets $old
  return $old
}

proc give_d {inst net} {
  [$inst findITerm D] connect $net
}

# Hold every placed cell of the start where it is, so that new cells take free sites and fillers
# only, and hand back the held cells
proc hold_placed {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

proc release_placed {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# End a round of netlist edits: supplies of the new cells, legal places next to their fan-in and
# routes for the changed nets, then keep the database before extraction and time it on extracted
# parasitics
proc finish_edit_round {held} {
  global_connect
  eco_place_and_route $::reports/round_${::round}_route.txt
  release_placed $held
  check_placement -verbose
  write_db $::results/round_$::round.odb
  extract_parasitics -for_timing -ext_model_file $::rc_rules
  report_eco round_$::round "Revision 1.1, round $::round, extracted parasitics"
  report_design_area >> $::reports/round_${::round}_summary.txt
}
