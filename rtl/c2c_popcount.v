// Pipelined population count

module c2c_popcount #(
  parameter WIDTH = 256
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] bits,
  output reg  [8:0]       count
);

  localparam GROUPS = (WIDTH + 15) / 16;

  reg  [GROUPS*16-1:0] padded;
  reg  [GROUPS*5-1:0]  group_sum;
  reg  [GROUPS*5-1:0]  group_count;
  reg  [8:0]           total;
  integer              g;
  integer              j;

  // count each group of 16
  always @* begin
    padded = {GROUPS*16{1'b0}};
    padded[WIDTH-1:0] = bits;
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_sum[g*5 +: 5] = 5'd0;
      for (j = 0; j < 16; j = j + 1) begin
        group_sum[g*5 +: 5] = group_sum[g*5 +: 5] + {4'd0, padded[g*16+j]};
      end
    end
  end

  // add the group counts a cycle later
  always @* begin
    total = 9'd0;
    for (g = 0; g < GROUPS; g = g + 1) begin
      total = total + {4'd0, group_count[g*5 +: 5]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      group_count <= {GROUPS*5{1'b0}};
      count <= 9'd0;
    end else begin
      group_count <= group_sum;
      count <= total;
    end
  end

endmodule
