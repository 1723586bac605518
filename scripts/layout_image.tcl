# Layout picture

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Hide the metal and vias, so that cells, macros and pins show. A routed picture keeps the signal
# layers and hides only the power straps on M8 and M9, which would cover everything.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set resolution 0.12
if {[info exists ::env(IMAGE_ROUTED)]} {
  set hidden {M8 M9 V7 V8}
  set resolution 0.183
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
