# Synthesis with gatesyn

# Arguments: netlist, report folder, stage folder, then the RTL files
lassign $argv netlist reports stages
set sources [lrange $argv 3 end]
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
file mkdir $reports $stages

# Libraries: LVT first, so flops and clock cells come from it, then RVT.
# SLVT is left to the layout's repair steps, under the specification's cap.
read_liberty [corner_liberty SS {LVT RVT}]
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells]
unset_dont_use $synthesis_inverting_cells
set_thread_count 8

# Registers keep their names but may store the complement, because every
# flop has only QN and would otherwise need an inverter behind it. The
# equivalence check proves either polarity; the sign-off RTL check cannot
# pair such registers, so the configuration lists their groups as retimed.
set_register_policy free

read_rtl -top maltese_c2c {*}$sources
read_sdc -read_dir /opt/signoff $constraints_dir/func.sdc

# Clock gates that test_mode or a constant holds open would otherwise be removed.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

# Find each register's direct neighbours in the design as read: output ports
# and macro pins that its Q drives, registers whose D it drives, and an input
# port or macro output on its own D
set registers {}
set twins [dict create]
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "register"} continue
  set name [regsub {\$[^$]*$} [get_full_name $cell] ""]
  lappend registers $name
  set wants_true($name) 0
  set wants_stored($name) 0
  set neighbours($name) {}
  set sinks($name) 0
  set q_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {$q_net ne ""} {
    foreach port [get_ports -quiet -of_objects $q_net] {
      if {[get_property $port direction] eq "output"} { incr wants_true($name) }
    }
    foreach pin [get_pins -quiet -of_objects $q_net -filter "direction == input"] {
      set load [$pin instance]
      if {[get_property $load is_macro]} {
        incr wants_true($name)
      } elseif {[get_property $load ref_name] eq "register" && [lindex [split [get_full_name $pin] /] end] eq "D"} {
        set sink [regsub {\$[^$]*$} [get_full_name $load] ""]
        lappend neighbours($name) $sink
        lappend neighbours($sink) $name
        incr sinks($name)
      }
    }
  }
  set d_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == D"]]
  set clock_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
  if {$d_net eq ""} continue
  set copy 0
  if {[llength [get_ports -quiet -filter "direction == input" -of_objects $d_net]]} {
    incr wants_stored($name)
    set copy 1
  }
  foreach pin [get_pins -quiet -of_objects $d_net -filter "direction == output"] {
    set driver [$pin instance]
    if {[get_property $driver is_macro]} { incr wants_stored($name) }
    if {[get_property $driver ref_name] eq "register"} { set copy 1 }
  }
  if {$copy} { dict lappend twins "[get_full_name $d_net] [get_full_name $clock_net]" $cell }
}

# Choose the polarities. A register that copies another's Q needs the other
# polarity, or an inverter sits between the two. Of the two colourings of a
# group of such registers, take the one that spares more inverters at ports
# and macros; on a tie, the registers at the end of the copies store the
# complement, so that the logic behind them reads their QN directly.
set polarity_file $reports/synth_polarity.txt
set channel [open $polarity_file w]
set flipped 0
foreach start $registers {
  if {[info exists colour($start)]} continue
  if {![llength $neighbours($start)] && !$wants_true($start) && !$wants_stored($start)} continue
  set group [list $start]
  set colour($start) 0
  for {set index 0} {$index < [llength $group]} {incr index} {
    set register [lindex $group $index]
    foreach neighbour $neighbours($register) {
      if {![info exists colour($neighbour)]} {
        set colour($neighbour) [expr {1 - $colour($register)}]
        lappend group $neighbour
      }
    }
  }
  set cost {0 0}
  set ends {0 0}
  foreach register $group {
    set side $colour($register)
    lset cost $side [expr {[lindex $cost $side] + $wants_stored($register)}]
    lset cost [expr {1 - $side}] [expr {[lindex $cost [expr {1 - $side}]] + $wants_true($register)}]
    if {!$sinks($register)} { lset ends $side [expr {[lindex $ends $side] + 1}] }
  }
  # Colour 1 stores the complement; swap the colours where the other way is cheaper
  set swap [expr {[lindex $cost 1] > [lindex $cost 0] || ([lindex $cost 1] == [lindex $cost 0] && [lindex $ends 0] > [lindex $ends 1])}]
  foreach register $group {
    set complement [expr {$colour($register) ^ $swap}]
    incr flipped $complement
    puts $channel "register [expr {$complement ? 6 : 0}] maltese_c2c $register"
  }
}
close $channel
puts "Synthesis: [llength $registers] registers, $flipped chosen to store the complement"

# Keep deliberate copies of a port or register apart: they share data and clock
foreach {key cells} $twins {
  if {[llength $cells] > 1} { set_dont_touch $cells }
}

synthesize -effort medium -stages $stages -like $polarity_file
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $netlist
