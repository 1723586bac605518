// Reset synchronizer

module c2c_reset_sync #(
  parameter PORT_COPIES = 1
) (
  input  wire                                        clk,
  input  wire                                        reset_n_in,
  input  wire                                        test_mode,
  output wire                                        reset,
  output wire                                        reset_start,
  output wire [(PORT_COPIES > 0 ? PORT_COPIES : 1)-1:0] port_reset
);

  wire release_n;
  wire hold;
  reg  stage3;
  reg  stage4;

  // Assert at once, release on the clock. QN of the first flop is forced low
  // by SETN and rises one edge after release; the second flop is forced high
  // by RESETN and falls one edge later, so it is an active-high reset.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n_in),
    .RESETN (1'b1),
    .QN     (release_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (release_n),
    .SETN   (1'b1),
    .RESETN (reset_n_in),
    .QN     (hold)
  );

  // retime for distribution
  always @(posedge clk) begin
    stage3 <= hold;
    stage4 <= stage3;
  end

  // bypass in test mode
  assign reset = test_mode ? ~reset_n_in : stage4;

  // Flag the first edge of each reset, one edge ahead of the reset itself,
  // so that a sample taken at the first edge after a short pulse still counts.
  assign reset_start = stage3 & ~stage4;

  // Build one more copy of the last stage for each group of gated ports, so
  // that the gating waits neither on the domain's reset tree nor on a net
  // along the whole edge. The copies stay out of the test-mode mux, which
  // would not fit the port budget, and the scan chain controls them.
  generate
    if (PORT_COPIES > 0) begin : g_port_copy
      reg [PORT_COPIES-1:0] stage4_port;

      always @(posedge clk) begin
        stage4_port <= {PORT_COPIES{stage3}};
      end

      assign port_reset = stage4_port;
    end
    else begin : g_no_port_copy
      assign port_reset = stage4;
    end
  endgenerate

endmodule
