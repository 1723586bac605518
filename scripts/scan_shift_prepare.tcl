# Scan shift simulation set-up

set root [file normalize [file join [file dirname [info script]] ..]]
lassign $argv netlist report cell_models folder fault
if {$folder eq ""} {
  puts stderr "usage: scan_shift_prepare.tcl NETLIST CHAIN_REPORT CELL_MODELS FOLDER \[FAULT\]"
  exit 2
}
set chain_count 16
file mkdir $folder

proc fail {message} {
  puts "Scan shift: $message"
  puts "Scan shift: FAIL"
  exit 1
}

# Read the chains
if {![file exists $report]} {
  fail "no chain report $report"
}
set lengths {}
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first\s+(\S+)\s+last\s+(\S+)} $line -> chain domain length first last]} {
    dict set lengths $chain $length
    dict set lasts $chain $last
    dict set domains $chain $domain
  }
}
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain missing from $report"
  }
}
set total [tcl::mathop::+ {*}[dict values $lengths]]
puts "Scan shift: $chain_count chains of $total flops in $report"

# Count the scan flops of the netlist, spare flops aside, which stand outside the chains
if {![file exists $netlist]} {
  fail "no netlist $netlist"
}
set scan_flops 0
set spare_flops 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*SDF[A-Za-z0-9_]+_ASAP7_75t_\S+\s+(\S+)} $line -> name]} {
    if {[string match spare_* $name]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
close $channel
puts "Scan shift: $scan_flops scan flops and $spare_flops spare flops in $netlist"
if {$scan_flops != $total} {
  fail "the chains hold $total flops, the netlist has $scan_flops scan flops"
}

# Open the scan input of the last flop of the chain that a fault script names
if {$fault ne ""} {
  source $fault
  # The report escapes brackets as the layout database does; the netlist escapes the whole name.
  set victim [string map {\\\[ \[ \\\] \]} [dict get $lasts $open_chain]]
  puts "Scan shift: opening the scan input of $victim, last flop of chain $open_chain"
  set copy [file join $folder netlist.v]
  set input [open $netlist]
  set output [open $copy w]
  set state search
  while {[gets $input line] >= 0} {
    if {$state eq "search" && [string first "\\$victim " $line] >= 0} {
      set state open
    }
    if {$state eq "open" && [regsub {\.SI\([^)]*\)} $line {.SI()} line]} {
      set state done
    }
    puts $output $line
  }
  close $input
  close $output
  if {$state ne "done"} {
    fail "found no scan input of $victim"
  }
  set netlist $copy
}

# Write the chain header, chain 0 in the low bits
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set channel [open [file join $folder scan_chains.vh] w]
puts $channel "localparam CHAIN_COUNT = $chain_count;"
set fields {}
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
  lappend fields "16'd[dict get $lengths $chain]"
}
puts $channel "localparam \[16*CHAIN_COUNT-1:0\] CHAIN_LENGTHS = {[join $fields {, }]};"
puts $channel "localparam SHIFT_CYCLES = [expr {$longest + 64}];"
close $channel

# Write the file list
set channel [open [file join $folder files.f] w]
puts $channel "+incdir+[file normalize $folder]"
puts $channel [file normalize $cell_models]
foreach model [lsort [glob $root/macros/*.v]] {
  puts $channel $model
}
puts $channel [file normalize $netlist]
puts $channel $root/scripts/scan_shift_tb.v
close $channel
puts "Scan shift: shifting [expr {$longest + 64}] cycles, netlist [file normalize $netlist]"
