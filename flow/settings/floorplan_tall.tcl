# Floorplan of the tall derivative: the base's RTL, constraints and area turned on end, for a slot
# between the mesh, to the west, and the die-to-die adapter, to the east. The data flows across
# the block's width: requests and write data east from the mesh inputs to the packer over the
# north half, responses and read data west from the unpacker to the egress over the south half.

# Cells and macros cover half the core at the start, and the core is about 2.5 times as tall as
# wide (width over height below).
set core_utilization 0.50
set core_aspect 0.4

# Core width and height in um: 2,160 sites by 540 pairs of rows. The base's core turned on end
# (291.384 um tall) is not a whole number of row pairs, so the height is 291.600 um; the die
# is 118.800 by 293.760 um, 34,898.7 um2, 2.47 times as tall as wide.
set core_size {116.640 291.600}

# Outline check: the ratio that it judges, on the core and the die, and its range
set outline_ratio {height_over_width 2.4 2.6}

# Width in um of the channels before the register files, for a check of the arrangement
set channel_widths {fakeregfile_128x64 14.04}
set macro_row {}

# Macro arrangements: store instance, its macro in name order, orientation, and the place of the
# macro's lower left corner in um from the core's lower left corner (raised onto the M4 tracks).
# Every macro has its pins on the left edge (M4), so R0 faces them west and MY east. The
# transmit flow's stores (write data, byte enables, requests) stand in the north half, and the
# reverse tag map, which the receive flow reads, in the south half.
#
# A: the four write-data RAMs as two stacked pairs, each pair's pin edges facing a shared channel
#    of 21.6 um between them, where the write data comes in and the read data leaves; a band of
#    cells across the full width between the pairs and below them carries the buses east. The
#    byte-enable store faces the mesh-input band, and the request store's two mirrored pairs
#    stand below the RAMs towards the packer.
# B: the same places, with the RAM pairs' pin edges facing outward: the western RAMs face the
#    mesh-input band and the eastern ones the packer's band, with no channel between them.
set macro_arrangements {
  A {
    u_write_data_store  0 MY 14.04 234.00
    u_write_data_store  1 R0 68.89 234.00
    u_write_data_store  2 MY 14.04 171.00
    u_write_data_store  3 R0 68.89 171.00
    u_byte_enable_store 0 R0 14.04 120.00
    u_request_store     0 MY 45.00 120.00
    u_request_store     1 R0 67.40 120.00
    u_request_store     2 MY 75.76 120.00
    u_request_store     3 R0 98.16 120.00
    u_reverse_map       0 R0 54.00 60.00
  }
  B {
    u_write_data_store  0 R0 14.04 234.00
    u_write_data_store  1 MY 49.45 234.00
    u_write_data_store  2 R0 14.04 171.00
    u_write_data_store  3 MY 49.45 171.00
    u_byte_enable_store 0 R0 14.04 120.00
    u_request_store     0 MY 45.00 120.00
    u_request_store     1 R0 67.40 120.00
    u_request_store     2 MY 75.76 120.00
    u_request_store     3 R0 98.16 120.00
    u_reverse_map       0 R0 54.00 60.00
  }
  C {
    u_write_data_store  0 MY 14.04 196.00
    u_write_data_store  1 R0 68.89 196.00
    u_write_data_store  2 MY 14.04 133.00
    u_write_data_store  3 R0 68.89 133.00
    u_byte_enable_store 0 R0 14.04 254.00
    u_request_store     0 MY 45.00 254.00
    u_request_store     1 R0 67.40 254.00
    u_request_store     2 MY 75.76 254.00
    u_request_store     3 R0 98.16 254.00
    u_reverse_map       0 R0 54.00 60.00
  }
}
set macro_arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) ne "" ?
  $::env(MACRO_ARRANGEMENT) : "C"}]
set macro_places [dict get $macro_arrangements $macro_arrangement]

# Pins of each edge, as in the base's settings. The west edge holds 948 pins (mesh inputs, then
# mesh outputs) and the east edge 1,028 (adapter transmit, then receive), each over 290.6 um: 0.307
# and 0.283 um apart, alternating between M4 and M6, so that each layer's pins stand about 0.6 um
# apart. The north edge holds the base's 131 west-edge pins over 115.6 um, 0.89 um apart on M5 and
# M7. Each bus runs from bit 0 at its north (or west) end. The south edge has none.
set pin_edges {
  north {
    layers {M5 M7}
    ports {
      ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready
      ahb_hreadyout ahb_hresp ahb_hrdata
      clk_core clk_fabric rst_core_n rst_fabric_n
      test_mode scan_en scan_in scan_out
    }
  }
  west {
    layers {M4 M6}
    ports {
      mesh_rxreq_flit mesh_rxreq_flitv mesh_rxdat_flit mesh_rxdat_flitv
      mesh_txrsp_lcrdv mesh_txdat_lcrdv mesh_rxlinkactivereq mesh_txlinkactiveack
      mesh_txrsp_flit mesh_txrsp_flitv mesh_txdat_flit mesh_txdat_flitv
      mesh_rxreq_lcrdv mesh_rxdat_lcrdv mesh_rxlinkactiveack mesh_txlinkactivereq
    }
  }
  east {
    layers {M4 M6}
    ports {
      d2d_tx_data d2d_tx_valid d2d_tx_ready
      d2d_rx_data d2d_rx_valid d2d_rx_ready
    }
  }
}

# Edge on which clk_core enters, which the floorplan check holds the pin plan to
set clock_entry north

# Spare cell grid, columns and rows of tiles over the core: the base's 8 by 2 turned with the
# outline, so that each tile is about 58 by 36 um
set spare_grid {2 8}
