# Checks shared by the stages

# Read an SDC file in which every query must find something
proc read_constraints {file {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  if {$mode eq ""} {
    set failed [catch {read_sdc $file} message]
  } else {
    set failed [catch {read_sdc -mode $mode $file} message]
  }
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Fail where a constraint is missing: inputs or outputs without delay, unclocked
# registers, unconstrained endpoints, loops
proc check_constraints {report} {
  utl::redirectStringBegin
  check_setup -verbose
  set found [string trim [utl::redirectStringEnd]]
  set channel [open $report w]
  puts $channel $found
  close $channel
  if {$found ne ""} {
    puts $found
    error "the constraints leave gaps, see $report"
  }
}

# Fail where a supply pin is off its net or a grid shape is cut off
proc check_supplies {floorplanning} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not on their nets"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}
