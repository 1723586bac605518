# Layout picture

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Hide the metal and vias, so that cells, macros and pins show
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.12 {*}$options $::env(IMAGE_FILE)
