# Placement settings

# Target density of global placement, above the 50% start to leave room for repair buffers
set place_density 0.60

# Scan chains: chain 15 holds the clk_fabric flops, chains 0 to 14 the clk_core flops
set scan_chain_count 16
set scan_fabric_chain 15
set scan_domains {clk_core clk_fabric}

# Width in um of the strips that split the flops of each clock gate into groups, and height in um
# of the tiles that split the ungated flops further. A link between groups may need a hold buffer.
set scan_group_width 40.0
set scan_ungated_tile_height 8.64

# Gates searched back from a flop's data pin for a flop of the other domain
set scan_capture_depth 4

# SLVT cells are left to timing repair after the clock tree, under the specification's cap.
set place_dont_use_cells {*_ASAP7_75t_SL}

# Highest cell density in global placement, in percent, in the pin channel before each RAM, from
# its south end to this many um above the RAM's top edge
set channel_density {fakeram7_64x256 40}
set channel_mouth_depth 6.0
