// Response table

module c2c_response_table (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_mode,

  // requester at allocation
  input  wire        write_enable,
  input  wire [6:0]  write_line,
  input  wire [27:0] write_requester,

  // response slot from the pins
  input  wire        rsp_valid,
  input  wire        forward_request,
  input  wire [6:0]  forward_line,
  input  wire [4:0]  forward_opcode,
  input  wire [7:0]  rsp_tag,
  input  wire [1:0]  rsp_resperr,
  input  wire [2:0]  rsp_resp,
  input  wire [2:0]  rsp_fwdstate,

  // remapped response
  output reg         forward_valid,
  output reg  [48:0] forward_word
);

  wire [28*128-1:0] storage;
  wire [27:0]       requester;
  wire              forward_clk;

  // entries, each on its own gated clock
  genvar index;
  generate
    for (index = 0; index < 128; index = index + 1) begin : g_entry
      wire        entry_clk;
      reg  [27:0] value;

      c2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable && (write_line == index)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= write_requester;
      end

      assign storage[index*28 +: 28] = value;
    end
  endgenerate

  // look up the requester and register the remapped response
  assign requester = storage[forward_line*28 +: 28];

  // Load the word on every received response and let forward_valid qualify
  // it, which keeps the tracker's classification off the gate's enable.
  c2c_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (rsp_valid),
    .test_mode (test_mode),
    .gated_clk (forward_clk)
  );

  always @(posedge forward_clk) begin
    forward_word <= {requester, forward_opcode, rsp_resperr, rsp_resp, rsp_fwdstate, rsp_tag};
  end

  always @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
    end
    else begin
      forward_valid <= forward_request;
    end
  end

endmodule
