# Hold buffers by scene and path

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
source $root/flow/settings/route.tcl
set threads 4
if {[info exists ::env(HOLD_THREADS)]} {
  set threads $::env(HOLD_THREADS)
}
set_thread_count $threads

# Check the inputs
set output $::env(HOLD_OUTPUT)
set spef [dict create slow $::env(HOLD_SPEF_SLOW) fast $::env(HOLD_SPEF_FAST)]
foreach file [list $::env(HOLD_DEF) {*}[dict values $spef]] {
  if {![file readable $file]} {
    error "Hold buffers: no $file"
  }
}
file mkdir $output
set started [clock seconds]
proc progress {text} {
  puts [format "Hold buffers: %s (%d s)" $text [expr {[clock seconds] - $::started}]]
}

# Load both corners' Liberty and the final layout
set liberty [dict create slow [corner_liberty SS {LVT RVT SLVT}] fast [corner_liberty FF {LVT RVT SLVT}]]
foreach lib [lsort -unique [concat {*}[dict values $liberty]]] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [llength [$block getInsts]] instances from $::env(HOLD_DEF)"

# Find the hold buffers by the name that repair gives them
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  error "Hold buffers: none found in $::env(HOLD_DEF)"
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc role {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[matches [$master getName] {DFF* SDF* DHL* DLL*}]} {
    return register
  }
  if {[matches [$master getName] {BUF* HB* INV* CKINV*}]} {
    return buffer
  }
  if {[matches [$master getName] {ICG*}]} {
    return gate
  }
  return logic
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" && ![$iterm isInputSignal]} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    return [$iterm getNet]
  }
  return NULL
}

# Walk forward through buffers and inverters to the pins the buffer ends at
proc sinks_of {inst} {
  set sinks {}
  set nets [list [signal_net $inst out]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role $load] {
        buffer {
          lappend nets [signal_net $load out]
        }
        register {
          set class [expr {$pin in {D SI} ? $pin : "register $pin"}]
          lappend sinks [list "[$load getName]/$pin" $class]
        }
        macro {
          lappend sinks [list "[$load getName]/$pin" macro]
        }
        gate {
          lappend sinks [list "[$load getName]/$pin" "clock gate"]
        }
        default {
          lappend sinks [list "[$load getName]/$pin" logic]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list [$bterm getName] port]
    }
  }
  return $sinks
}

# Walk back through buffers and inverters to where the signal starts
proc start_of {inst} {
  set net [signal_net $inst in]
  set buffers 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $buffers]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list undriven [$net getName] $buffers]
    }
    set source [$driver getInst]
    set name "[$source getName]/[[$driver getMTerm] getName]"
    switch [role $source] {
      buffer {
        if {![string match hold* [$source getName]]} {
          incr buffers
        }
        set net [signal_net $source in]
      }
      register {
        return [list register $name $buffers]
      }
      macro {
        return [list macro $name $buffers]
      }
      default {
        return [list logic $name $buffers]
      }
    }
  }
  return [list undriven "" $buffers]
}

# Trace every hold buffer
set endpoint_class {}
set holds_at {}
foreach inst $hold_buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  dict set buffer $name area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set buffer $name master [$master getName]
  dict set buffer $name start [start_of $inst]
  set sinks [sinks_of $inst]
  dict set buffer $name sinks $sinks
  foreach sink $sinks {
    lassign $sink pin class
    dict set endpoint_class $pin $class
    dict lappend holds_at $pin $name
  }
}
progress "traced [llength $hold_buffers] hold buffers to [dict size $endpoint_class] pins"

# Define each mode at both corners. The port budgets follow the propagated clock arrival, so a
# mode's constraints are read after its parasitics.
set ::clock_tree_built 1
cd $root
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
    read_spef -corner ${mode}_$corner [dict get $spef $corner]
    lappend scenes ${mode}_$corner
    dict set mode_of ${mode}_$corner $mode
  }
  # Clear the port budget helper's record of referenced input delays before each mode. It keeps
  # one record for the session and would take the second mode's delays for replacements.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  progress "read the $mode constraints"
}
foreach scene $scenes {
  set_mode [dict get $mode_of $scene]
  progress [format "%-11s worst setup %8.1f ps, hold %6.1f ps" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}

# Find the timing pins of the sinks. A buffer that ends on logic is timed through its output.
set endpoint_pins {}
set sta_name {}
set through {}
dict for {pin class} $endpoint_class {
  if {$class eq "logic"} {
    foreach name [dict get $holds_at $pin] {
      dict set through $name 1
    }
    continue
  }
  set found [sta::find_pin $pin]
  if {$found eq "NULL"} {
    error "Hold buffers: no timing pin $pin"
  }
  lappend endpoint_pins $found
  dict set sta_name $pin [get_full_name $found]
}
progress "[llength $endpoint_pins] sink pins with a hold check, [dict size $through] buffers that end on logic"

# Count the sink pins that shift mode times with its constraints as written
set_mode shift
set shift_as_written [llength [find_timing_paths -to $endpoint_pins -path_delay min -scenes shift_fast \
  -group_path_count 1000000 -endpoint_path_count 1]]
progress "shift mode as written times $shift_as_written of [llength $endpoint_pins] sink pins at FF"

# Leave the clock gates' test enable out of the shift mode's case analysis, and hold every other
# pin that test_mode reaches at the value it gives there. With the enable held at 1 the timer
# takes the gate's conditional arc, which carries only the falling edge, and drops the
# unconditioned arc that carries the rising one, so no register behind a clock gate would be
# clocked in shift mode.
proc loads_with_value {net value} {
  set loads {}
  set nets [list $net $value]
  while {[llength $nets]} {
    set nets [lassign $nets net value]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[matches $master {BUF* HB*}]} {
        lappend nets [signal_net $load out] $value
      } elseif {[matches $master {INV* CKINV*}]} {
        lappend nets [signal_net $load out] [expr {!$value}]
      } else {
        lappend loads $iterm $value
      }
    }
  }
  return $loads
}
set released 0
set held {}
foreach {iterm value} [loads_with_value [[$block findBTerm test_mode] getNet] 1] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[role $inst] eq "gate" && $pin eq "SE"} {
    incr released
  } else {
    dict lappend held $value [sta::find_pin "[$inst getName]/$pin"]
  }
}
unset_case_analysis [get_ports test_mode]
dict for {value pins} $held {
  set_case_analysis $value $pins
}
progress "shift mode: $released clock gate enables left free, [llength [concat {*}[dict values $held]]] other pins that test_mode reaches held"
foreach scene {shift_slow shift_fast} {
  progress [format "%-11s worst setup %8.1f ps, hold %6.1f ps" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}

# Worst hold path to each pin in one scene, in ps. Path queries keep to the current mode, so the
# scene's mode is set first.
proc pin_role {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return macro
  }
  set cell [get_name [$inst cell]]
  if {[matches $cell {DFF* SDF* DHL* DLL*}]} {
    return register
  }
  if {[matches $cell {ICG*}]} {
    return gate
  }
  return logic
}

proc end_class {pin} {
  set role [pin_role $pin]
  switch $role {
    register {
      set name [$pin port_name]
      return [expr {$name in {D SI} ? $name : "register $name"}]
    }
    gate {
      return "clock gate"
    }
  }
  return $role
}

proc describe {end} {
  set start [[[$end path] start_path] pin]
  list [expr {[$end slack] * 1e12}] [get_full_name $start] [pin_role $start] \
    [expr {[$end data_arrival_time] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] \
    [expr {[$end margin] * 1e12}] [expr {[$end data_required_time] * 1e12}]
}

proc worst_paths {pins scene} {
  set_mode [dict get $::mode_of $scene]
  set found {}
  foreach end [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1] {
    dict set found [get_full_name [$end pin]] [describe $end]
  }
  return $found
}

proc through_paths {buffers scene} {
  set_mode [dict get $::mode_of $scene]
  set found {}
  foreach name $buffers {
    set ends [find_timing_paths -through [sta::find_pin $name/Y] -path_delay min -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      dict set found $name [list [get_full_name [$end pin]] [end_class [$end pin]] [describe $end]]
    }
  }
  return $found
}

# Time the layout as it is
foreach scene $scenes {
  dict set built $scene [worst_paths $endpoint_pins $scene]
  dict set built_through $scene [through_paths [dict keys $through] $scene]
  progress "timed $scene as built"
}

# Take the hold buffers' own delay out in every scene, and time again. Their input pins and
# wires stay, so the driver still sees the same load.
foreach name [dict keys $buffer] {
  set from [sta::find_pin $name/A]
  set to [sta::find_pin $name/Y]
  foreach scene $scenes {
    set_mode [dict get $mode_of $scene]
    set_assigned_delay -cell -scene $scene -from $from -to $to 0
  }
}
foreach scene $scenes {
  dict set bare $scene [worst_paths $endpoint_pins $scene]
  dict set bare_through $scene [through_paths [dict keys $through] $scene]
  progress "timed $scene without the hold buffers' delay"
}

# Take the worst of each buffer's sinks in a scene
proc worst_sink {name scene timing through_timing} {
  global buffer sta_name
  set worst {}
  foreach sink [dict get $buffer $name sinks] {
    lassign $sink pin class
    if {$class eq "logic"} continue
    set key [dict get $sta_name $pin]
    if {![dict exists $timing $scene $key]} continue
    set path [dict get $timing $scene $key]
    if {![llength $worst] || [lindex $path 0] < [lindex $worst 0]} {
      set worst [list [lindex $path 0] $key $class $path]
    }
  }
  if {[dict exists $through_timing $scene $name]} {
    lassign [dict get $through_timing $scene $name] key class path
    if {![llength $worst] || [lindex $path 0] < [lindex $worst 0]} {
      set worst [list [lindex $path 0] $key $class $path]
    }
  }
  return $worst
}

proc kind_of {class start} {
  if {$start eq "port"} {
    return "from input ports"
  }
  if {$start eq "register"} {
    switch -- $class {
      SI { return "scan shift" }
      D { return "register to register" }
      macro { return "register to macro" }
    }
  }
  if {$start eq "macro" && $class in {D SI}} {
    return "macro to register"
  }
  return other
}

# Name the binding scenes, those within 0.05 ps of the least slack
proc scene_label {binding} {
  set modes [lsort -unique [lmap scene $binding { lindex [split $scene _] 0 }]]
  set corners [lsort -decreasing -unique [lmap scene $binding { lindex [split $scene _] 1 }]]
  set corners [string map {slow SS fast FF} $corners]
  return "[join $modes { and }], [join $corners { and }]"
}

set kinds {{scan shift} {register to register} {register to macro} {from input ports} {macro to register} other \
  unconstrained}
foreach name [dict keys $buffer] {
  set least {}
  foreach scene $scenes {
    set worst [worst_sink $name $scene $bare $bare_through]
    dict set buffer $name bare $scene $worst
    dict set buffer $name built $scene [worst_sink $name $scene $built $built_through]
    if {[llength $worst] && (![llength $least] || [lindex $worst 0] < $least)} {
      set least [lindex $worst 0]
    }
  }
  if {![llength $least]} {
    dict set buffer $name kind unconstrained
    dict set buffer $name scene none
    dict set buffer $name status unconstrained
    continue
  }
  set binding {}
  foreach scene $scenes {
    set worst [dict get $buffer $name bare $scene]
    if {[llength $worst] && [lindex $worst 0] <= $least + 0.05} {
      lappend binding $scene
    }
  }
  lassign [dict get $buffer $name bare [lindex $binding 0]] slack endpoint class path
  dict set buffer $name least $least
  dict set buffer $name binding $binding
  dict set buffer $name endpoint $endpoint
  dict set buffer $name kind [kind_of $class [lindex $path 2]]
  dict set buffer $name scene [scene_label $binding]
  if {$least < 0} {
    dict set buffer $name status fails
  } elseif {$least < $route_hold_margin} {
    dict set buffer $name status "within margin"
  } else {
    dict set buffer $name status meets
  }
}
progress "classified [dict size $buffer] hold buffers"

# Write one line per buffer
set channel [open $output/buffers.tsv w]
puts $channel [join [list buffer master area start start_pin "buffers before" kind scene status endpoint \
  {*}[lmap scene $scenes { string cat "$scene bare (ps)" }] {*}[lmap scene $scenes { string cat "$scene built (ps)" }]] \t]
dict for {name data} $buffer {
  lassign [dict get $data start] start start_pin before
  set row [list $name [dict get $data master] [format %.4f [dict get $data area]] $start $start_pin $before \
    [dict get $data kind] [dict get $data scene] [dict get $data status] \
    [expr {[dict exists $data endpoint] ? [dict get $data endpoint] : ""}]]
  foreach state {bare built} {
    foreach scene $scenes {
      set worst [dict get $data $state $scene]
      lappend row [expr {[llength $worst] ? [format %.2f [lindex $worst 0]] : ""}]
    }
  }
  puts $channel [join $row \t]
}
close $channel

# Tally count and area per class
proc line {channel text} {
  puts $text
  puts $channel $text
}
proc tally {buffers key} {
  set count {}
  set area {}
  dict for {name data} $buffers {
    set value [dict get $data $key]
    dict incr count $value
    if {![dict exists $area $value]} {
      dict set area $value 0.0
    }
    dict set area $value [expr {[dict get $area $value] + [dict get $data area]}]
  }
  return [list $count $area]
}
set total [dict size $buffer]
set total_area 0.0
dict for {name data} $buffer {
  set total_area [expr {$total_area + [dict get $data area]}]
}
set report [open $output/summary.txt w]
line $report "Hold buffers: $total, [format %.2f $total_area] um2"
line $report "Shift mode as written times $shift_as_written of [llength $endpoint_pins] sink pins at FF"
foreach key {kind scene status} {
  lassign [tally $buffer $key] count area
  line $report ""
  line $report [format "%-28s %8s %7s %12s" $key buffers share "area (um2)"]
  foreach value [lsort [dict keys $count]] {
    line $report [format "%-28s %8d %6.1f%% %12.2f" $value [dict get $count $value] \
      [expr {100.0 * [dict get $count $value] / $total}] [dict get $area $value]]
  }
}

# Cross kind with scene
set labels [lsort [dict keys [lindex [tally $buffer scene] 0]]]
line $report ""
line $report [format "%-22s %s" "kind by scene" [join [lmap label $labels { format %28s $label }] ""]]
foreach kind $kinds {
  set row {}
  foreach label $labels {
    set number 0
    set area 0.0
    dict for {name data} $buffer {
      if {[dict get $data kind] eq $kind && [dict get $data scene] eq $label} {
        incr number
        set area [expr {$area + [dict get $data area]}]
      }
    }
    lappend row [format "%28s" "$number ([format %.1f $area])"]
  }
  line $report [format "%-22s %s" $kind [join $row ""]]
}

# Cross kind with status
line $report ""
set states {fails {within margin} meets unconstrained}
line $report [format "%-24s %s" "kind by status" [join [lmap state $states { format %16s $state }] ""]]
foreach kind $kinds {
  set row {}
  foreach state $states {
    set number 0
    dict for {name data} $buffer {
      if {[dict get $data kind] eq $kind && [dict get $data status] eq $state} {
        incr number
      }
    }
    lappend row [format %16d $number]
  }
  line $report [format "%-24s %s" $kind [join $row ""]]
}

# Count the failing sinks per scene
line $report ""
line $report [format "%-24s %s" "fails without, by scene" [join [lmap scene $scenes { format %12s $scene }] ""]]
foreach kind $kinds {
  set row {}
  foreach scene $scenes {
    set number 0
    dict for {name data} $buffer {
      if {[dict get $data kind] ne $kind} continue
      set worst [dict get $data bare $scene]
      if {[llength $worst] && [lindex $worst 0] < 0} {
        incr number
      }
    }
    lappend row [format %12d $number]
  }
  line $report [format "%-24s %s" $kind [join $row ""]]
}

# Split each kind's hold check into its parts in the first binding scene. Only the JSON report
# gives the launch clock arrival and the CRPR, so it is written and read back.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return NaN
  }
  expr {($count % 2) ? [lindex $values [expr {$count / 2}]] :
    ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
proc number {value {digits 1}} {
  if {$value eq "NaN" || $value eq ""} {
    return -
  }
  format %.${digits}f $value
}
proc clock_net {register} {
  set pin [sta::find_pin $register/CLK]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    return ""
  }
  get_full_name [$pin net]
}
proc clock_gate_of {register} {
  set net [[[sta::sta_to_db_inst [sta::find_instance $register]] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return ungated
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {[role $driver] ne "buffer"} {
      return [$driver getName]
    }
    set net [signal_net $driver in]
  }
  return undriven
}
proc distance {first second} {
  set a [sta::sta_to_db_inst [sta::find_instance $first]]
  set b [sta::sta_to_db_inst [sta::find_instance $second]]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set by_scene {}
set chain {}
dict for {name data} $buffer {
  if {[dict get $data kind] eq "unconstrained"} continue
  set endpoint [dict get $data endpoint]
  if {![dict exists $chain $endpoint]} {
    dict lappend by_scene [lindex [dict get $data binding] 0] $endpoint
  }
  dict lappend chain $endpoint $name
}
package require json
set clock_side {}
dict for {scene endpoints} $by_scene {
  set_mode [dict get $mode_of $scene]
  set file $output/bare_$scene.json
  report_checks -to [lmap endpoint $endpoints { sta::find_pin $endpoint }] -path_delay min -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -format json > $file
  set channel [open $file]
  set checks [dict get [json::json2dict [read $channel]] checks]
  close $channel
  foreach check $checks {
    set launch NaN
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
      set launch [expr {[dict get [lindex [dict get $check source_clock_path] end] arrival] * 1e12}]
    }
    set output_arrival [expr {[dict get [lindex [dict get $check source_path] 0] arrival] * 1e12}]
    dict set clock_side [dict get $check endpoint] [list $launch $output_arrival \
      [expr {[dict get $check crpr] * 1e12}]]
  }
  progress "read the clock side of [llength $checks] paths in $scene"
}

foreach kind $kinds {
  dict set parts $kind {}
}
dict for {endpoint names} $chain {
  set data [dict get $buffer [lindex $names 0]]
  set scene [lindex [dict get $data binding] 0]
  lassign [dict get $data bare $scene] slack key class path
  lassign $path slack start_pin start_role arrival capture margin required
  if {![dict exists $clock_side $endpoint]} {
    error "Hold buffers: no JSON path to $endpoint in $scene"
  }
  lassign [dict get $clock_side $endpoint] launch output_arrival crpr
  # A port launches at its own arrival, which the input delay sets
  set skew NaN
  set clock_to_output NaN
  if {$start_role eq "port"} {
    set launch $output_arrival
  }
  if {$launch ne "NaN"} {
    set skew [expr {$capture - $launch}]
  }
  if {$start_role eq "register" && $launch ne "NaN"} {
    set clock_to_output [expr {$output_arrival - $launch}]
  }
  set same_leaf ""
  set same_gate ""
  set span NaN
  if {$start_role eq "register" && $class in {D SI}} {
    set end_inst [join [lrange [split $endpoint /] 0 end-1] /]
    set start_inst [join [lrange [split $start_pin /] 0 end-1] /]
    set same_leaf [expr {[clock_net $start_inst] eq [clock_net $end_inst]}]
    set same_gate [expr {[clock_gate_of $start_inst] eq [clock_gate_of $end_inst]}]
    set span [distance $start_inst $end_inst]
  }
  dict lappend parts [dict get $data kind] [list $slack $skew $launch $capture $clock_to_output \
    [expr {$arrival - $output_arrival}] $margin $crpr [expr {$required - $capture - $margin - $crpr}] \
    $same_leaf $span [dict get $data scene] $endpoint $start_pin [llength $names] $same_gate]
}
set columns {slack skew launch capture {clock to Q} wire hold CRPR uncertainty}
line $report ""
line $report "Medians in ps over the distinct sinks, without the hold buffers' delay, in the first scene that binds"
line $report [format "%-22s %6s%s %10s %10s %10s" kind sinks [join [lmap column $columns { format %12s $column }] ""] \
  "same leaf" "same gate" "span (um)"]
set channel [open $output/sinks.tsv w]
puts $channel [join [list kind {*}$columns "same leaf" "span (um)" scene endpoint start "hold buffers" "same gate"] \t]
foreach kind $kinds {
  set rows [dict get $parts $kind]
  if {![llength $rows]} continue
  set medians {}
  foreach index {0 1 2 3 4 5 6 7 8} {
    set values [lsearch -all -inline -not -exact [lmap row $rows { lindex $row $index }] NaN]
    lappend medians [format %12s [number [median $values]]]
  }
  set shares {}
  foreach index {9 15} {
    set flagged [lsearch -all -inline -not -exact [lmap row $rows { lindex $row $index }] ""]
    if {[llength $flagged]} {
      lappend shares [format %.0f%% [expr {100.0 * [llength [lsearch -all $flagged 1]] / [llength $flagged]}]]
    } else {
      lappend shares -
    }
  }
  set spans [lsearch -all -inline -not -exact [lmap row $rows { lindex $row 10 }] NaN]
  line $report [format "%-22s %6d%s %10s %10s %10s" $kind [llength $rows] [join $medians ""] {*}$shares \
    [number [median $spans]]]
  foreach row $rows {
    puts $channel [join [list $kind {*}[lmap value [lrange $row 0 8] { number $value 2 }] [lindex $row 9] \
      [number [lindex $row 10]] {*}[lrange $row 11 15]] \t]
  }
}
close $channel

# Count hold buffers per sink
line $report ""
line $report [format "%-24s %6s %10s %10s" "hold buffers per sink" sinks mean most]
foreach kind $kinds {
  set counts {}
  dict for {endpoint names} $chain {
    if {[dict get $buffer [lindex $names 0] kind] eq $kind} {
      lappend counts [llength $names]
    }
  }
  if {![llength $counts]} continue
  line $report [format "%-24s %6d %10.2f %10d" $kind [llength $counts] \
    [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}] [tcl::mathfunc::max {*}$counts]]
}

# Pick the typical path of the largest group: its sink with the median slack
set largest ""
set most 0
dict for {name data} $buffer {
  if {[dict get $data kind] ne "unconstrained"} {
    dict incr group [list [dict get $data kind] [dict get $data scene]]
  }
}
dict for {key number} $group {
  if {$number > $most} {
    set largest $key
    set most $number
  }
}
set rows {}
foreach row [dict get $parts [lindex $largest 0]] {
  if {[lindex $row 11] eq [lindex $largest 1]} {
    lappend rows $row
  }
}
set rows [lsort -real -index 0 $rows]
set typical [lindex $rows [expr {[llength $rows] / 2}]]
set endpoint [lindex $typical 12]
set scene [lindex [dict get $buffer [lindex [dict get $chain $endpoint] 0] binding] 0]
line $report ""
line $report "Largest group: [lindex $largest 0], [lindex $largest 1], $most buffers"
line $report "Typical path: $endpoint in $scene, [format %.1f [lindex $typical 0]] ps without the buffers' delay"
close $report

# Report the typical path without the buffers' delay, then as built
set_mode [dict get $mode_of $scene]
report_checks -to [sta::find_pin $endpoint] -path_delay min -scenes $scene -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $output/typical_bare.txt
sta::remove_delay_slew_annotations
report_checks -to [sta::find_pin $endpoint] -path_delay min -scenes $scene -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $output/typical_built.txt
file delete $output/clock_skew.txt
foreach scene $scenes {
  set_mode [dict get $mode_of $scene]
  report_clock_skew -hold -scenes $scene -digits 1 >> $output/clock_skew.txt
}
progress "done, reports in $output"
