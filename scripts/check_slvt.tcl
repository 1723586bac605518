# SLVT share check

# The specification's cap in percent of cells. Macros and cells without logic
# (taps, fill, decap) are left out of the count, which makes the share higher.
set cap 28.0
set physical {TAPCELL* FILLER* DECAP*}
set flavours {L LVT R RVT SL SLVT}

set file [lindex $argv 0]
if {$file eq ""} {
  puts stderr "usage: check_slvt.tcl NETLIST_OR_DEF"
  exit 2
}

proc fail {message} {
  puts "SLVT: $message"
  puts "SLVT: FAIL"
  exit 1
}

if {![file exists $file]} {
  fail "no file $file"
}

# Collect the cell of every instance
set masters {}
set channel [open $file]
if {[string match *.def $file]} {
  puts "SLVT: reading the components of $file"
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr masters $master
    }
  }
} else {
  puts "SLVT: reading the instances of $file"
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
      if {$master ni {module input output inout wire assign}} {
        dict incr masters $master
      }
    }
  }
}
close $channel

# Count by flavour
set counts {L 0 R 0 SL 0}
set left_out 0
set macros 0
set unknown {}
dict for {master count} $masters {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    set skipped 0
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        set skipped 1
      }
    }
    if {$skipped} {
      incr left_out $count
    } else {
      dict incr counts $flavour $count
    }
  } elseif {[string match fake* $master]} {
    incr macros $count
  } else {
    lappend unknown "$master ($count)"
  }
}
if {[llength $unknown]} {
  fail "cells of no known flavour: [join $unknown {, }]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "no standard cells found in $file"
}
puts "SLVT: $cells cells counted, $left_out taps, fill and decap and $macros macros left out"
foreach {suffix name} $flavours {
  set count [dict get $counts $suffix]
  puts [format "SLVT:   %-4s %7d  %5.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}

# Judge the share
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $cap} {
  puts [format "SLVT: share %.1f%% of cells, above the cap of %.0f%%: FAIL" $share $cap]
  exit 1
}
puts [format "SLVT: share %.1f%% of cells, cap %.0f%%: PASS" $share $cap]
