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
set_thread_count 8

# Registers stay as written and store the source's polarity, so the
# sign-off RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top maltese_c2c {*}$sources
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Clock gates that test_mode or a constant holds open would otherwise be removed.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

synthesize -effort medium -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $netlist
