# GDS stream-out with laypnr

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
source $root/flow/settings/finish.tcl
set results $::env(RESULTS_DIR)

read_db $results/6_final.odb
write_gds -tech $layer_map -cells $cell_gds -allow_empty $empty_cells $results/6_final.gds
