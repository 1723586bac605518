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

# Spare cells for metal-only fixes, made after global placement (flow/spares.tcl). A grid spreads
# a small kit over the core, one to a tile, and each region of the late fixes gets a large kit at
# the centroid of its registers. Each kind names its instances (spare_<cluster>_<kind>_<n>).
set spare_masters {
  inv   INVx2_ASAP7_75t_R
  buf   BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nand3 NAND3x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  and3  AND3x1_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_L
}
set spare_grid_kit {
  inv 3 buf 1 nand2 3 nor2 2 and2 1 or2 1 aoi21 1 oai21 1 aoi22 1 oai22 1 ao22 1 xnor2 1 flop 1
}
set spare_focus_kit {
  inv 6 buf 3 nand2 9 nand3 3 nor2 5 and2 5 and3 3 or2 2 aoi21 2 oai21 2 aoi22 3 oai22 3 ao22 3
  xor2 1 xnor2 2 flop 2
}

# A tile of the floorplan's spare grid (spare_grid, columns and rows over the core) with fewer
# placed cells than this, being mostly macro, gets no cluster.
set spare_tile_min_cells 500

# Regions of the late fixes, found by the names that synthesis keeps on their registers
set spare_focus_regions {
  grant_pick  {u_tracker.u_grant_pick.*}
  tracker     {u_tracker.entry*}
  tag_alloc   {u_tracker.u_tag_alloc.*}
  packer      {u_packer.*}
  req_ingress {u_mesh_ingress.req_* u_mesh_ingress.request_* u_mesh_ingress.u_request_queue.*
               u_mesh_ingress.head_class* u_mesh_ingress.issue_*}
}

# Tie cells. Inputs of gates with a series pull-up (NOR, OR, OAI) are tied high and all others
# low, so that each spare's series stack is off and leaks least. One tie cell takes at most
# spare_tie_fanout pins.
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tied_high {nor2 or2 oai21 oai22}
set spare_tie_fanout 64

# Clock of the spare flops. Only the AHB-Lite slave's flops, at the west edge, are on the other one.
set spare_flop_clock clk_core

# Cluster array: cell pitch in um, placement rows between array rows, and the clearance in um
# north of a macro or RAM pin channel for a centre that falls on one
set spare_pitch 1.0
set spare_row_step 2
set spare_clearance 3.0
