// Tag decoder

module c2c_tag_decode #(
  parameter WIDTH = 256
) (
  input  wire [7:0]       tag,
  output wire [WIDTH-1:0] hit
);

  // Upper groups beyond WIDTH are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [15:0] upper;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [15:0] lower;
  integer     i;
  genvar      n;

  // predecode each nibble
  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      upper[i] = tag[7:4] == i[3:0];
      lower[i] = tag[3:0] == i[3:0];
    end
  end

  generate
    for (n = 0; n < WIDTH; n = n + 1) begin : entry
      assign hit[n] = upper[n/16] & lower[n%16];
    end
  endgenerate

endmodule
