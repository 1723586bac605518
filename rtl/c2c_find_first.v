// Lowest-index find-first

module c2c_find_first #(
  parameter WIDTH = 256,
  parameter INDEX_BITS = 8
) (
  input  wire [WIDTH-1:0]      request,
  output wire                  found,
  output wire [WIDTH-1:0]      first,
  output wire [INDEX_BITS-1:0] first_index
);

  localparam GROUPS = (WIDTH + 15) / 16;

  reg  [GROUPS*16-1:0] padded;
  reg  [GROUPS*16-1:0] local_first;
  reg  [GROUPS*4-1:0]  local_index;
  reg  [15:0]          group_any;
  reg  [15:0]          group_first;
  reg  [3:0]           group_index;
  reg  [3:0]           low_index;
  // Padding bits above WIDTH and INDEX_BITS are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [GROUPS*16-1:0] first_padded;
  reg  [7:0]           full_index;
  /* verilator lint_on UNUSEDSIGNAL */
  integer              g;
  integer              j;
  integer              b;

  // pad to whole groups of 16
  always @* begin
    padded = {GROUPS*16{1'b0}};
    padded[WIDTH-1:0] = request;
  end

  // pick the first request inside each group
  always @* begin
    local_first = {GROUPS*16{1'b0}};
    local_index = {GROUPS*4{1'b0}};
    group_any = 16'd0;
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_any[g] = |padded[g*16 +: 16];
      for (j = 0; j < 16; j = j + 1) begin
        local_first[g*16+j] = padded[g*16+j] & ~(|(padded[g*16 +: 16] & ((16'd1 << j) - 16'd1)));
      end
      for (b = 0; b < 4; b = b + 1) begin
        for (j = 0; j < 16; j = j + 1) begin
          if (((j >> b) & 1) == 1) begin
            local_index[g*4+b] = local_index[g*4+b] | local_first[g*16+j];
          end
        end
      end
    end
  end

  // pick the first group
  always @* begin
    group_first = 16'd0;
    group_index = 4'd0;
    for (g = 0; g < 16; g = g + 1) begin
      group_first[g] = group_any[g] & ~(|(group_any & ((16'd1 << g) - 16'd1)));
    end
    for (b = 0; b < 4; b = b + 1) begin
      for (g = 0; g < 16; g = g + 1) begin
        if (((g >> b) & 1) == 1) begin
          group_index[b] = group_index[b] | group_first[g];
        end
      end
    end
  end

  // combine group and local choice
  always @* begin
    first_padded = {GROUPS*16{1'b0}};
    low_index = 4'd0;
    for (g = 0; g < GROUPS; g = g + 1) begin
      first_padded[g*16 +: 16] = local_first[g*16 +: 16] & {16{group_first[g]}};
      low_index = low_index | (local_index[g*4 +: 4] & {4{group_first[g]}});
    end
    full_index = {group_index, low_index};
  end

  assign found = |group_any;
  assign first = first_padded[WIDTH-1:0];
  assign first_index = full_index[INDEX_BITS-1:0];

endmodule
