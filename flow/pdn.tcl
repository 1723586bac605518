# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/checks.tcl
set results $::env(RESULTS_DIR)

read_db $results/2_1_floorplan.odb
set block [ord::get_db_block]

# Core grid: rails on M1 and M2, straps on M9 and M8
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] \
  -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset] \
  -spacing [dict get $m9_strap spacing]
add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] \
  -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset] \
  -spacing [dict get $m8_strap spacing]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $grid_cut_pitch -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch

# Register file grid: M5 straps over each register file, down to its M4 pins and up to every M8 strap
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid regfiles -layer M5 -width [dict get $macro_strap width] \
  -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch $grid_cut_pitch

# RAM grid: the same M5 straps, with M8 straps of their own in place of the core's. Over a RAM
# only M6 runs east to west across its pin band, and a via stack at each core M8 strap would
# close most of those tracks.
define_pdn_grid -name rams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid rams -layer M5 -width [dict get $macro_strap width] \
  -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
add_pdn_stripe -grid rams -layer M8 -width [dict get $ram_m8_strap width] \
  -pitch [dict get $ram_m8_strap pitch] -offset [dict get $ram_m8_strap offset] \
  -spacing [dict get $ram_m8_strap spacing]
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch $grid_cut_pitch
add_pdn_connect -grid rams -layers {M8 M9} -cut_pitch $grid_cut_pitch

pdngen

# Check that every supply pin is on its net and every grid shape is joined
dict for {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
check_supplies 1

write_db $results/2_2_pdn.odb
