# Cell models from Liberty

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $root/flow/settings/platform.tcl

# Modules after -skip have models of their own (the SRAM macros).
set arguments $argv
set skip {}
set at [lsearch -exact $arguments -skip]
if {$at >= 0} {
  set skip [lrange $arguments [expr {$at + 1}] end]
  set arguments [lrange $arguments 0 [expr {$at - 1}]]
}
set sources [lassign $arguments output]
if {![llength $sources]} {
  puts stderr "usage: cell_models.tcl OUTPUT SOURCE... \[-skip MODULE...\]"
  exit 2
}

# Find the kit cells that the sources instantiate
set wanted {}
set empty {}
foreach source $sources {
  set channel [open $source]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:SL|L|R))\s+(\S+)\s*(\(\s*\)\s*;)?} $line -> cell name none]} {
      if {$cell in $skip} continue
      dict incr wanted $cell
      if {$none ne ""} {
        dict set empty $cell 1
      }
    }
  }
  close $channel
}
puts "Cell models: [dict size $wanted] kit cells used in [llength $sources] files"

# Translate a Liberty boolean expression into Verilog
proc verilog_expression {text} {
  set text [string trim $text]
  if {$text eq "0" || $text eq "1"} {
    return "1'b$text"
  }
  if {[regexp {[A-Za-z0-9_\)]\s+[A-Za-z0-9_\(!]} $text]} {
    error "implicit AND in \"$text\""
  }
  if {[regexp {'} $text]} {
    error "postfix NOT in \"$text\""
  }
  string map {! ~ * & + | "\"" ""} $text
}

# Collect the groups of the wanted cells from the Liberty of each flavour in use
set flavours {}
foreach cell [dict keys $wanted] {
  regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix
  set flavour [dict get {L LVT R RVT SL SLVT} $suffix]
  if {$flavour ni $flavours} {
    lappend flavours $flavour
  }
}
set cells {}
foreach library [lsearch -all -inline -not [corner_liberty SS $flavours] */fake*] {
  if {[string match *.gz $library]} {
    set channel [open $library rb]
    set text [zlib gunzip [read $channel]]
    close $channel
  } else {
    set channel [open $library]
    set text [read $channel]
    close $channel
  }
  set depth 0
  set cell ""
  set group {}
  foreach line [split $text \n] {
    set opened 0
    set closed 0
    if {[string first "\{" $line] >= 0} {
      set opened [regexp -all {\{} $line]
    }
    if {[string first "\}" $line] >= 0} {
      set closed [regexp -all {\}} $line]
    }
    if {$cell eq "" && $depth != 1 && !$opened && !$closed} continue
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell [expr {[dict exists $wanted $name] && ![dict exists $cells $name] ? $name : ""}]
      if {$cell ne ""} {
        dict set cells $cell {pins {} ff {} latch {} gating {}}
      }
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)} $line -> kind names]} {
      set group [list $kind [string map {\" "" " " ""} $names]]
      if {$kind eq "pin"} {
        dict set cells $cell pins [lindex $group 1] {}
      } elseif {$kind in {ff latch}} {
        dict set cells $cell $kind [dict create names [split [lindex $group 1] ,]]
      }
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*clock_gating_integrated_cell\s*:\s*"?([A-Za-z_]+)} $line -> style]} {
      dict set cells $cell gating $style
    } elseif {$cell ne "" && $depth == 3 && [llength $group] \
        && [regexp {^\s*([a-z_0-9]+)\s*:\s*(.*?)\s*;\s*$} $line -> key value]} {
      lassign $group kind name
      set value [string trim $value \"]
      if {$kind eq "pin"} {
        dict set cells $cell pins $name $key $value
      } elseif {$kind in {ff latch}} {
        dict set cells $cell $kind $key $value
      }
    }
    set depth [expr {$depth + $opened - $closed}]
    if {$depth < 3} {
      set group {}
    }
    if {$depth < 2} {
      set cell ""
    }
  }
}

# Write one module a cell
set channel [open $output w]
puts $channel "// Kit cell models, written from Liberty functions"
puts $channel "`timescale 1ns/1ps"
set written 0
foreach cell [lsort [dict keys $wanted]] {
  if {![dict exists $cells $cell]} {
    if {[dict exists $empty $cell]} {
      puts $channel "\nmodule $cell ();\nendmodule"
      incr written
      continue
    }
    error "no Liberty cell $cell"
  }
  set pins [dict get $cells $cell pins]
  set ports {}
  set body {}
  dict for {pin attributes} $pins {
    if {![dict exists $attributes direction]} continue
    set direction [dict get $attributes direction]
    if {$direction eq "internal"} continue
    lappend ports $pin
    lappend body "  $direction $pin;"
  }

  # Flip-flop with optional asynchronous clear and preset
  set ff [dict get $cells $cell ff]
  if {[llength $ff]} {
    lassign [dict get $ff names] state complement
    lappend body "  reg $state;" "  wire $complement = ~$state;"
    set clock [string trim [dict get $ff clocked_on]]
    if {[regexp {^[A-Za-z0-9_]+$} $clock]} {
      set edges [list "posedge $clock"]
    } elseif {[regexp {^!([A-Za-z0-9_]+)$} $clock -> pin]} {
      set edges [list "negedge $pin"]
    } else {
      error "$cell: clock \"$clock\" not supported"
    }
    lappend body "  wire next_state = [verilog_expression [dict get $ff next_state]];"
    set branches {}
    foreach {key value} {clear 1'b0 preset 1'b1} {
      if {[dict exists $ff $key]} {
        lappend body "  wire $key = [verilog_expression [dict get $ff $key]];"
        lappend edges "posedge $key"
      }
    }
    if {[dict exists $ff clear] && [dict exists $ff preset]} {
      set both [dict get {L 1'b0 H 1'b1 N ""} [dict get $ff clear_preset_var1]]
      if {$both eq ""} {
        error "$cell: clear and preset together hold the state"
      }
      lappend branches "if (clear & preset) $state <= $both;"
    }
    if {[dict exists $ff clear]} {
      lappend branches "if (clear) $state <= 1'b0;"
    }
    if {[dict exists $ff preset]} {
      lappend branches "if (preset) $state <= 1'b1;"
    }
    lappend branches "$state <= next_state;"
    lappend body "  always @([join $edges { or }])"
    lappend body "    [join $branches "\n    else "]"
  }

  # Level-sensitive latch
  set latch [dict get $cells $cell latch]
  if {[llength $latch]} {
    lassign [dict get $latch names] state complement
    lappend body "  reg $state;" "  wire $complement = ~$state;"
    set enable [verilog_expression [dict get $latch enable]]
    set data [verilog_expression [dict get $latch data_in]]
    lappend body "  always @*" "    if ($enable) $state <= $data;"
  }

  # Integrated clock gate: the enable is latched while the clock is low.
  set gating [dict get $cells $cell gating]
  if {$gating ne ""} {
    if {$gating ne "latch_posedge_precontrol"} {
      error "$cell: clock gate $gating not supported"
    }
    set enables {}
    dict for {pin attributes} $pins {
      foreach key {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
        if {[dict exists $attributes $key] && [dict get $attributes $key] eq "true"} {
          dict set gate_pins $key $pin
        }
      }
    }
    set clock [dict get $gate_pins clock_gate_clock_pin]
    set enable [dict get $gate_pins clock_gate_enable_pin]
    if {[dict exists $gate_pins clock_gate_test_pin]} {
      append enable " | [dict get $gate_pins clock_gate_test_pin]"
    }
    lappend body "  reg IQ;" "  always @*" "    if (!$clock) IQ <= $enable;"
    lappend body "  assign [dict get $gate_pins clock_gate_out_pin] = $clock & IQ;"
    unset gate_pins
  }

  # Combinational outputs
  dict for {pin attributes} $pins {
    if {[dict exists $attributes function] && [dict get $attributes direction] eq "output"} {
      lappend body "  assign $pin = [verilog_expression [dict get $attributes function]];"
    } elseif {[dict get $attributes direction] eq "output" && $gating eq ""} {
      error "$cell: output $pin has no function"
    }
  }
  puts $channel "\nmodule $cell ([join $ports {, }]);"
  puts $channel [join $body \n]
  puts $channel "endmodule"
  incr written
}
close $channel
puts "Cell models: $written modules written to $output"
