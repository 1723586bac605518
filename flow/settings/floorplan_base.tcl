# Floorplan of the base: the outline, pin plan, macro arrangement and grids of releases 1.0 to 3.0

# Cells and macros cover half the core at the start, and the core is 2.5 times as wide as tall.
set core_utilization 0.50
set core_aspect 2.5

# Core width and height in um, as handed over with release 1.0. The outline stays fixed for every
# later netlist, so the utilization above only reports where the netlist starts.
set core_size {291.384 116.640}

# Outline check: the ratio that it judges, on the core and the die, and its range
set outline_ratio {width_over_height 2.3 2.7}

# Width in um of the channels before the register files; the channels before the RAMs share the rest.
set channel_widths {fakeregfile_128x64 14.04}

# South macro row, west to east: store instance, its macro in name order, orientation, and
# whether a pin channel of standard cells comes before it ("channel") or it abuts ("abut").
# Every macro has its pins on the left edge (M4), so R0 faces them west and MY east.
set macro_row {
  u_request_store     0 MY abut
  u_request_store     1 R0 channel
  u_request_store     2 MY abut
  u_request_store     3 R0 channel
  u_byte_enable_store 0 MY abut
  u_write_data_store  0 R0 channel
  u_write_data_store  1 R0 channel
  u_write_data_store  2 R0 channel
  u_write_data_store  3 R0 channel
  u_reverse_map       0 R0 channel
}
set macro_places {}

# Pins of each edge: the layers that the pins alternate between, and the ports in order, each bus
# from bit 0. North and south edges run west to east, west and east edges north to south. An
# edge runs from 0.5 um inside one corner of the core to 0.5 um inside the other, or, where
# clear_of_macros is given, to that many um above the south macro row.
set pin_edges {
  north {
    layers {M5 M7}
    ports {
      d2d_tx_data d2d_tx_valid d2d_tx_ready
      d2d_rx_data d2d_rx_valid d2d_rx_ready
      mesh_rxreq_flit mesh_rxreq_flitv mesh_rxdat_flit mesh_rxdat_flitv
      mesh_txrsp_lcrdv mesh_txdat_lcrdv mesh_rxlinkactivereq mesh_txlinkactiveack
      mesh_txrsp_flit mesh_txrsp_flitv mesh_txdat_flit mesh_txdat_flitv
      mesh_rxreq_lcrdv mesh_rxdat_lcrdv mesh_rxlinkactiveack mesh_txlinkactivereq
    }
  }
  west {
    layers {M4 M6}
    ports {
      ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready
      ahb_hreadyout ahb_hresp ahb_hrdata
      clk_core clk_fabric rst_core_n rst_fabric_n
      test_mode scan_en scan_in scan_out
    }
    clear_of_macros 2.0
  }
}

# Edge on which clk_core enters, which the floorplan check holds the pin plan to
set clock_entry west

# Spare cell grid, columns and rows of tiles over the core
set spare_grid {8 2}
