# Register file abstract with its supply stripes clear of the pins

# Arguments: the platform's LEF and the copy to write
lassign $argv source target

# The platform's fakeregfile_128x64 abstract runs its 96 nm M4 supply stripes to 48 nm from the
# pin edge, inside the 72 nm that the technology asks between wide metal and a wire, so no wire
# can reach most of the pins cleanly. The copy starts each stripe at 100 nm, where the macro's M4
# obstruction starts, as the RAM macros' stripes do.
set channel [open $source]
set text [read $channel]
close $channel
set pin ""
set stripes 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {$pin in {VDD VSS} && [regexp {^(\s*RECT) 0\.048 (.*)$} $line -> head tail]} {
    set line "$head 0.100 $tail"
    incr stripes
  }
  lappend lines $line
}
if {$stripes == 0} {
  error "no supply stripe found in $source"
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "Macro LEF: $stripes supply stripes of [file tail $source] start at 0.100 um in $target"
