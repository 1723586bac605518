// Byte-enable store

module c2c_byte_enable_store (
  input  wire        clk,

  // beat from the mesh
  input  wire        write_enable,
  input  wire [6:0]  write_line,
  input  wire        write_beat,
  input  wire [31:0] write_be,

  // beat for the link
  input  wire        read_enable,
  input  wire [6:0]  read_line,
  input  wire        read_beat,
  output wire [31:0] read_be
);

  reg         beat_selected;
  wire [63:0] read_word;

  // 32 enables per beat, written by mask
  c2c_regfile_128x64 u_store (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_line),
    .write_data    ({write_be, write_be}),
    .write_mask    (write_beat ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff}),
    .read_enable   (read_enable),
    .read_address  (read_line),
    .read_data     (read_word)
  );

  always @(posedge clk) begin
    if (read_enable) begin
      beat_selected <= read_beat;
    end
  end

  assign read_be = beat_selected ? read_word[63:32] : read_word[31:0];

endmodule
