# 1.10 GHz speed grade, round 1: setup repair on extracted parasitics

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(ECO_HOOK)
load_eco $::env(ECO_START)
set_dont_use $dont_use_cells
set round $::env(ECO_ROUND)

# Repair setup at 909 ps and route the repaired nets again. The margin covers the difference
# between this timer and sign-off's, and leaves the speed grade some slack of its own.
set setup_margin 20
eco_repair_setup $reports/round_${round}_route.txt $setup_margin
global_connect
check_placement -verbose

# Keep the database before extraction, then time it on extracted parasitics
write_db $results/round_$round.odb
extract_parasitics -for_timing -ext_model_file $rc_rules
report_eco round_$round "1.10 GHz speed grade, round $round, extracted parasitics"
report_design_area >> $reports/round_${round}_summary.txt
