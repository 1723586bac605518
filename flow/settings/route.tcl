# Routing settings

# Share of each layer's tracks that global routing leaves to detailed routing. The lower layers
# need room for pin access and vias; M5 to M7 mostly carry long wires, and M6 is the only
# horizontal layer over the macros, where the RAMs' 256-bit buses cross the row.
set routing_layer_adjustment {M2 0.25 M3 0.25 M4 0.20 M5 0.10 M6 0.10 M7 0.10}

# Repair margins, in ps. Hold is repaired once, on extracted parasitics after detailed routing.
# With a hold margin of 1 ps, release 3.0's first base read +1.5 ps of hold in the flow and +0.5 ps
# in sign-off, at the fast corner between two registers of the unpacker, so the margin is 4 ps. Repaired on
# global-route parasitics as well, with no margin, the layout took 2,907 hold buffers against
# 2,556 (run record Recovery for release 2.0). An empty margin skips the repair on global routes.
set route_setup_margin 5
set global_route_hold_margin {}
set route_hold_margin 4

# Hold uncertainty at the SRAM clock pins while hold is repaired: the constraints' 8 ps plus 4 ps,
# as sign-off's extraction puts the SRAM clock about 3.5 ps later at the fast corner than the flow's
set sram_hold_uncertainty 12

# Rounds of timing repair on extracted parasitics after detailed routing, where the tool has it
set routed_repair_rounds 2

# Delay cells that hold repair alone may use. One HB cell replaces two or three of the BUFx2 that
# repair otherwise strings on a path, and a hold buffer drives one or two pins, so the fractional
# drive does not crowd pin access the way it does in logic.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
