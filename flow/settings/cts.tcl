# Clock tree settings

# Clock wires are estimated on M5, whose resistance is well under the platform's clock default.
set clock_estimate_layer M5

# Tree cells: a BUFx12 trunk and leaf drivers, LVT like the flops
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}

# Skew and slew limits of the tree, in ps. The slew limit is for the slow corner, where it is
# about a third above its value at the typical one, so the sign-off limit of 60 ps there holds.
set cts_max_skew 20
set cts_max_slew 45

# Clock pins of the SRAM macros, which are taken off the tree while it is built and then hung on
# the nearest leaf net of the ungated clk_core tree
set macro_clock_pins {clk wclk rclk}

# Lead of the registers behind the mesh and adapter inputs over the mean clock arrival at the
# fast corner, in ps, and the most that they may lead at the slow corner. Sign-off holds port
# registers to 5% of the period (49 ps) of the mean; the rest is left for routing.
set cts_port_register_lead 10
set cts_port_register_lead_max 39

# Tree nets that a clock gate of those registers may move to: within this distance in um, and
# the best few by their driver's arrival, which are timed in full
set cts_port_gate_reach 100
set cts_port_gate_tries 10

# Repair margins after the tree, in ps. Hold is left to global routing: on placement parasitics
# it was repaired to +7.4 ps and then read -8.5 ps on global routes, and 2,435 of its buffers were
# not needed at sign-off. An empty hold margin skips the repair here.
set cts_setup_margin 10
set cts_hold_margin {}

# Wire in um that the scan order after the tree spends, at most, to avoid a link whose capture
# clock arrives later than its launch clock
set scan_late_capture_cost 10.0
