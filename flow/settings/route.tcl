# Routing settings

# Share of each layer's tracks that global routing leaves to detailed routing. The lower layers
# need room for pin access and vias; M5 to M7 mostly carry long wires, and M6 is the only
# horizontal layer over the macros, where the RAMs' 256-bit buses cross the row.
set routing_layer_adjustment {M2 0.25 M3 0.25 M4 0.20 M5 0.10 M6 0.10 M7 0.10}

# Repair margins, in ps. Setup keeps its margin on global routes and after routing. Hold is
# repaired to 0 on global routes and to 1 ps on extracted parasitics, where the flow's timing
# agrees with sign-off's to 0.1 ps at the registers: a margin found on placement or global-route
# parasitics was mostly not needed once the design was routed.
set route_setup_margin 5
set global_route_hold_margin 0
set route_hold_margin 1

# Hold uncertainty at the SRAM clock pins while hold is repaired: the constraints' 8 ps plus 4 ps,
# as sign-off's extraction puts the SRAM clock about 3.5 ps later at the fast corner than the flow's
set sram_hold_uncertainty 12

# Rounds of timing repair on extracted parasitics after detailed routing, where the tool has it
set routed_repair_rounds 2
