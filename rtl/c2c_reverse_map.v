// Reverse tag map

module c2c_reverse_map (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,

  // requester at allocation
  input  wire         write_enable,
  input  wire [7:0]   write_tag,
  input  wire [27:0]  write_requester,

  // lookup from the pins
  input  wire         read_enable,
  input  wire [7:0]   read_tag,

  // data slot, one stage on
  input  wire         data_valid,
  input  wire [7:0]   data_tag,
  input  wire [1:0]   data_dataid,
  input  wire [1:0]   data_resperr,
  input  wire [2:0]   data_resp,
  input  wire [255:0] data_payload,

  // remapped read data
  output reg          remap_valid,
  output reg  [298:0] remap_word
);

  wire [63:0] read_word;
  wire [27:0] requester;
  wire        remap_clk;

  // two tags per word, written by mask
  c2c_regfile_128x64 u_map (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_tag[7:1]),
    .write_data    ({4'd0, write_requester, 4'd0, write_requester}),
    .write_mask    (write_tag[0] ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff}),
    .read_enable   (read_enable),
    .read_address  (read_tag[7:1]),
    .read_data     (read_word)
  );

  assign requester = data_tag[0] ? read_word[59:32] : read_word[27:0];

  // register the remapped beat beside the map
  c2c_clock_gate u_remap_gate (
    .clk       (clk),
    .enable    (data_valid),
    .test_mode (test_mode),
    .gated_clk (remap_clk)
  );

  always @(posedge remap_clk) begin
    remap_word <= {data_payload, data_resp, data_resperr, data_dataid, data_tag, requester};
  end

  always @(posedge clk) begin
    if (reset) begin
      remap_valid <= 1'b0;
    end
    else begin
      remap_valid <= data_valid;
    end
  end

endmodule
