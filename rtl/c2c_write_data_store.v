// Write-data store

module c2c_write_data_store (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,

  // beat from the mesh
  input  wire         wbeat_valid,
  input  wire [6:0]   wbeat_line,
  input  wire [1:0]   wbeat_dataid,
  input  wire [31:0]  wbeat_be,
  input  wire [255:0] wbeat_data,
  output wire [3:0]   wdata_busy,

  // byte enables of the beat
  output reg          be_write_enable,
  output reg  [6:0]   be_write_line,
  output reg          be_write_beat,
  output reg  [31:0]  be_write_data,

  // beat for the link
  input  wire         ldat_valid,
  // The line picks only the macro, each macro being addressed by its own group.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [6:0]   ldat_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         ldat_beat,
  input  wire [7:0]   ldat_tag,
  input  wire [23:0]  ldat_macro_address,
  input  wire         ldat_ready,
  output wire         read_enable,
  output reg          read_valid,
  output reg  [7:0]   read_tag,
  output reg          read_beat,
  output reg  [255:0] read_data
);

  reg  [255:0] write_data;
  reg  [15:0]  read_select;
  wire         write_clk;
  wire [1:0]   write_macro;
  wire [1:0]   link_macro;
  wire [3:0]   link_select;
  wire [1023:0] macro_data;
  integer      bit_index;
  integer      macro;

  // register the beat with its line
  c2c_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wbeat_valid),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    write_data <= wbeat_data;
    be_write_line <= wbeat_line;
    be_write_beat <= wbeat_dataid[1];
    be_write_data <= wbeat_be;
  end

  always @(posedge clk) begin
    if (reset) begin
      be_write_enable <= 1'b0;
    end
    else begin
      be_write_enable <= wbeat_valid;
    end
  end

  // beat k of line L sits in macro {L[0], k} at address L[6:1]
  assign write_macro = {be_write_line[0], be_write_beat};
  assign link_macro = {ldat_line[0], ldat_beat};
  assign link_select = 4'b0001 << link_macro;
  assign read_enable = ldat_valid & ldat_ready;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_macro
      wire write_here;
      wire read_here;

      assign write_here = be_write_enable & (write_macro == index);
      assign read_here = read_enable & (link_macro == index);
      assign wdata_busy[index] = write_here;

      // The mesh write always wins its macro.
      c2c_ram_64x256 u_ram (
        .clk          (clk),
        .enable       (write_here | read_here),
        .write_enable (write_here),
        .address      (write_here ? be_write_line[6:1] : ldat_macro_address[6*index +: 6]),
        .write_data   (write_data),
        .read_data    (macro_data[index*256 +: 256])
      );
    end
  endgenerate

  // follow the read by one edge
  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= read_enable;
    end
  end

  // Hold the macro choice one-hot, once for each quarter of the data, so
  // that each copy drives only its own 64 bits of the read mux.
  always @(posedge clk) begin
    if (read_enable) begin
      read_select <= {4{link_select}};
      read_tag <= ldat_tag;
      read_beat <= ldat_beat;
    end
  end

  // select the macro that was read
  always @* begin
    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
      read_data[bit_index] = 1'b0;
      for (macro = 0; macro < 4; macro = macro + 1) begin
        read_data[bit_index] = read_data[bit_index] | (macro_data[256*macro+bit_index] & read_select[4*(bit_index/64)+macro]);
      end
    end
  end

endmodule
