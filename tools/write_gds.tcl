# GDS stream-out with laypnr

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl
source $root/flow/settings/finish.tcl
set results $::env(RESULTS_DIR)

# The base's final database, or the one that GDS_DATABASE names (the 1.06 GHz revision's)
set database [expr {[info exists ::env(GDS_DATABASE)] ? $::env(GDS_DATABASE) : "$results/6_final.odb"}]
set gds [expr {[info exists ::env(GDS_FILE)] ? $::env(GDS_FILE) : "$results/6_final.gds"}]
read_db $database
write_gds -tech $layer_map -cells $cell_gds -allow_empty $empty_cells $gds
