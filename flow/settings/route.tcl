# Routing settings

# Share of each layer's tracks that global routing leaves to detailed routing. The lower layers
# need room for pin access and vias; M5 to M7 mostly carry long wires, and M6 is the only
# horizontal layer over the macros, where the RAMs' 256-bit buses cross the row.
set routing_layer_adjustment {M2 0.25 M3 0.25 M4 0.20 M5 0.10 M6 0.10 M7 0.10}

# Repair margins on global routes, in ps
set route_setup_margin 5
set route_hold_margin 5

# Rounds of timing repair on extracted parasitics after detailed routing, where the tool has it
set routed_repair_rounds 2
