# Scan shift mode constraints

# Times in ps and loads in fF, the units of the ASAP7 Liberty.
set shift_period 10000

# Clocks, both ports driven by the tester at 100 MHz
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
set_clock_uncertainty -setup 100 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Test controls
# Hold test_mode high: clock gates are open and the reset pins drive the logic directly.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high: every scan flop captures from its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# Scan ports, chain 15 on the fabric clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[15]}]

# Functional ports keep the budgets of the functional mode; the tester holds them during shift.
set adapter_inputs [get_ports -filter "direction == input" d2d_*]
set adapter_outputs [get_ports -filter "direction == output" d2d_*]
set_input_delay {*}$core_clock -max 470 $adapter_inputs
set_input_delay {*}$core_clock -min 0 $adapter_inputs
set_output_delay {*}$core_clock -max 470 $adapter_outputs
set_output_delay {*}$core_clock -min 0 $adapter_outputs

set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_clock -max 400 $mesh_inputs
set_input_delay {*}$core_clock -min 0 $mesh_inputs
set_output_delay {*}$core_clock -max 400 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_clock -max 1800 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1800 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Resets. With test_mode high each reset pin drives its domain's logic directly, as a tester input on that clock.
set_input_delay {*}$core_clock -max 2000 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_clock -max 2000 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_clock -min 0 [get_ports rst_fabric_n]

# Crossings between clk_core and clk_fabric
# No chain crosses between the clocks, but the functional crossings stay in the netlist. Bound them to
# one shift period and drop hold between the clocks, as the two tester clocks are not aligned.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] $shift_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
