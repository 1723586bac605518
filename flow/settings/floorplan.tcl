# Floorplan settings

# Cells and macros cover half the core at the start, and the core is 2.5 times as wide as tall.
set core_utilization 0.50
set core_aspect 2.5

# Core width and height in um, as handed over with release 1.0. The outline stays fixed for every
# later netlist, so the utilization above only reports where the netlist starts.
set core_size {291.384 116.640}

# Space between the die edge and the core, in um
set core_margin 1.08

# Keep-out around each macro in x and y, in um, where no row stays
set macro_halo {1.08 1.08}

# Narrowest pin channel in um: rows under 14 um beside a macro get no taps.
set channel_width_min 14.0

# Width in um of the channels before the register files; the channels before the RAMs share the rest.
set channel_widths {fakeregfile_128x64 14.04}

# Tap spacing in um on each row, checkerboarded, against the kit's 30 um rule
set tap_distance 25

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

# Pins. North pins alternate between the two vertical layers, west pins between the two horizontal ones.
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_length {M4 0.192 M5 0.192 M6 0.256 M7 0.256}

# North edge groups, west to east, each bus from bit 0
set north_pins {
  d2d_tx_data d2d_tx_valid d2d_tx_ready
  d2d_rx_data d2d_rx_valid d2d_rx_ready
  mesh_rxreq_flit mesh_rxreq_flitv mesh_rxdat_flit mesh_rxdat_flitv
  mesh_txrsp_lcrdv mesh_txdat_lcrdv mesh_rxlinkactivereq mesh_txlinkactiveack
  mesh_txrsp_flit mesh_txrsp_flitv mesh_txdat_flit mesh_txdat_flitv
  mesh_rxreq_lcrdv mesh_rxdat_lcrdv mesh_rxlinkactiveack mesh_txlinkactivereq
}

# West edge, north to south, above the macro row
set west_pins {
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata
  clk_core clk_fabric rst_core_n rst_fabric_n
  test_mode scan_en scan_in scan_out
}

# Routing layers. M8 and M9 carry only the power grid.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}

# Kit rule: every cell lies within this many um of a tap along its row
set tap_reach 30.0

# Largest number of scan enable pins that one net of its buffer tree may drive
set scan_enable_fanout_max 64
