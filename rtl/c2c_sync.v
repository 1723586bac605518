// Two-flop synchronizer

module c2c_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire reset,
  input  wire data_in,
  output wire data_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end
    else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
