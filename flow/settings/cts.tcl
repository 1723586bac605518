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

# Repair margins after the tree, in ps
set cts_setup_margin 10
set cts_hold_margin 5

# Wire in um that the scan order after the tree spends, at most, to avoid a link whose capture
# clock arrives later than its launch clock
set scan_late_capture_cost 10.0
