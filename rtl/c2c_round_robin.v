// Round-robin pick

module c2c_round_robin #(
  parameter WIDTH = 256,
  parameter INDEX_BITS = 8
) (
  input  wire [WIDTH-1:0]      request,
  input  wire [INDEX_BITS-1:0] last,
  output wire                  found,
  output wire [WIDTH-1:0]      grant,
  output wire [INDEX_BITS-1:0] grant_index
);

  localparam GROUPS = (WIDTH + 15) / 16;

  reg  [7:0]           last_full;
  reg  [15:0]          group_above;
  reg  [15:0]          group_equal;
  reg  [15:0]          local_above;
  // Padding bits above WIDTH are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [GROUPS*16-1:0] above_padded;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [WIDTH-1:0]     request_above;
  wire                 found_above;
  wire [WIDTH-1:0]     grant_above;
  wire [INDEX_BITS-1:0] index_above;
  wire                 found_any;
  wire [WIDTH-1:0]     grant_any;
  wire [INDEX_BITS-1:0] index_any;
  integer              g;
  integer              j;

  // mark every index above the last winner
  always @* begin
    last_full = 8'd0;
    last_full[INDEX_BITS-1:0] = last;
    for (g = 0; g < 16; g = g + 1) begin
      group_above[g] = (g[3:0] > last_full[7:4]);
      group_equal[g] = (g[3:0] == last_full[7:4]);
      local_above[g] = (g[3:0] > last_full[3:0]);
    end
    for (g = 0; g < GROUPS; g = g + 1) begin
      for (j = 0; j < 16; j = j + 1) begin
        above_padded[g*16+j] = group_above[g] | (group_equal[g] & local_above[j]);
      end
    end
  end

  assign request_above = request & above_padded[WIDTH-1:0];

  // search above the pointer and from zero in parallel
  c2c_find_first #(
    .WIDTH(WIDTH),
    .INDEX_BITS(INDEX_BITS)
  ) u_above (
    .request(request_above),
    .found(found_above),
    .first(grant_above),
    .first_index(index_above)
  );

  c2c_find_first #(
    .WIDTH(WIDTH),
    .INDEX_BITS(INDEX_BITS)
  ) u_any (
    .request(request),
    .found(found_any),
    .first(grant_any),
    .first_index(index_any)
  );

  assign found = found_any;
  assign grant = found_above ? grant_above : grant_any;
  assign grant_index = found_above ? index_above : index_any;

endmodule
