# Revision 1.1, round 2: timing repair

source [file join [file dirname [file normalize [info script]]] .. load.tcl]
source $::env(ECO_HOOK)
load_eco $::env(ECO_START)
set_dont_use $dont_use_cells
set round $::env(ECO_ROUND)

# Repair the setup that round 1 cost on extracted parasitics, and route the repaired nets again.
# The margin of 10 ps covers the difference between this timer and sign-off's.
eco_repair_setup $reports/round_${round}_route.txt 10
global_connect
check_placement -verbose

# Keep the database before extraction, then time it on extracted parasitics
write_db $results/round_$round.odb
extract_parasitics -for_timing -ext_model_file $rc_rules
report_eco round_$round "Revision 1.1, round $round, extracted parasitics"
report_design_area >> $reports/round_${round}_summary.txt
