# eqcheck job for the placed netlist against the RTL

# Arguments: "libraries" for the --lib words of gatesyn ref, or "job", the stage folder and the budget in s
lassign $argv what stages budget
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/platform.tcl

# The macros come in by their Liberty, which has no function, so they are compared at their pins.
set libraries [corner_liberty SS {LVT RVT SLVT}]
if {$what eq "libraries"} {
  puts [join [lmap file $libraries { string cat "--lib $file" }]]
  exit 0
}

puts "input_paths:"
puts "  - \['in/ref.v'\]"
puts "  - \['in/net.v'\]"
puts "verilog_design1_top: 'maltese_c2c'"
puts "verilog_design2_top: 'maltese_c2c'"
puts "liberty_files: \[[join [lmap file $libraries { string cat ' $file ' }] {, }]\]"
puts "mode: replace"
# The RTL reads past the end of some FIFO storage, which the reference writes as x: any value may stand there.
puts "golden_x: dont_care"
puts "coarse_cells: true"
puts "clock: \['clk_core', 'clk_fabric'\]"
puts "constants: {scan_en: 0}"
puts "control_rule: off"
puts "ignored_cells: \['$tap_master'\]"
puts "hints: \['$stages'\]"
puts "threads: 8"
puts "budget_wall_s: $budget"
puts "report_json: 'report.json'"
