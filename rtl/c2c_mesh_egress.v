// Mesh egress

module c2c_mesh_egress #(
  parameter RESPONSE_DEPTH = 4,
  parameter DATA_DEPTH     = 5,
  parameter OWN_DEPTH      = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         test_mode,

  // mesh pins
  output wire [71:0]  mesh_txrsp_flit,
  output wire         mesh_txrsp_flitv,
  output wire [367:0] mesh_txdat_flit,
  output wire         mesh_txdat_flitv,
  input  wire         mesh_txrsp_lcrdv,
  input  wire         mesh_txdat_lcrdv,

  input  wire         tx_link_run,
  input  wire [10:0]  node_id,

  // remapped responses and read data
  input  wire         forward_valid,
  input  wire [48:0]  forward_word,
  input  wire         remap_valid,
  input  wire [298:0] remap_word,
  output wire [2:0]   response_queue_count,
  output wire [3:0]   data_queue_count,

  // own responses from allocation
  input  wire         own_push,
  input  wire         own_is_local,
  input  wire [7:0]   own_tag,
  input  wire [27:0]  own_requester,
  output wire         own_pop
);

  // ---------------------------------------------------------------- credits

  reg        rsp_credit_in;
  reg        dat_credit_in;
  reg  [3:0] rsp_credits;
  reg  [3:0] dat_credits;
  reg        rsp_sent;
  reg        dat_sent;
  wire       rsp_can_send;
  wire       dat_can_send;
  wire       rsp_send;
  wire       dat_send;

  always @(posedge clk) begin
    if (reset) begin
      rsp_credit_in <= 1'b0;
      dat_credit_in <= 1'b0;
      rsp_credits <= 4'd0;
      dat_credits <= 4'd0;
    end
    else begin
      rsp_credit_in <= mesh_txrsp_lcrdv;
      dat_credit_in <= mesh_txdat_lcrdv;
      rsp_credits <= rsp_credits + {3'd0, rsp_credit_in} - {3'd0, rsp_send};
      dat_credits <= dat_credits + {3'd0, dat_credit_in} - {3'd0, dat_send};
    end
  end

  assign rsp_can_send = tx_link_run & (rsp_credits != 4'd0);
  assign dat_can_send = tx_link_run & (dat_credits != 4'd0);

  // ---------------------------------------------------------------- responses

  wire [48:0] response_head;
  wire        response_queued;
  wire [48:0] forward_next;
  wire        forward_pending;
  wire        response_push;
  wire        response_pop;
  wire [36:0] own_head;
  wire        own_pending;
  wire [2:0]  own_count;
  wire        send_own;
  wire        response_clk;
  wire [71:0] forward_flit;
  wire [71:0] own_flit;

  // A forwarded response goes straight out when nothing waits ahead of it.
  assign forward_pending = response_queued | forward_valid;
  assign forward_next = response_queued ? response_head : forward_word;
  assign response_pop = rsp_can_send & response_queued;
  assign response_push = forward_valid & ~(rsp_can_send & ~response_queued);

  c2c_fifo #(
    .WIDTH         (49),
    .DEPTH         (RESPONSE_DEPTH),
    .POINTER_WIDTH (2)
  ) u_response_queue (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (response_push),
    .push_data (forward_word),
    .pop       (response_pop),
    .head_data (response_head),
    .not_empty (response_queued),
    .count     (response_queue_count)
  );

  c2c_fifo #(
    .WIDTH         (37),
    .DEPTH         (OWN_DEPTH),
    .POINTER_WIDTH (2)
  ) u_own_queue (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (own_push),
    .push_data ({own_is_local, own_tag, own_requester}),
    .pop       (own_pop),
    .head_data (own_head),
    .not_empty (own_pending),
    .count     (own_count)
  );

  // A forwarded response takes TXRSP ahead of the bridge's own responses.
  assign send_own = rsp_can_send & ~forward_pending & own_pending;
  assign own_pop = send_own;
  assign rsp_send = rsp_can_send & (forward_pending | own_pending);

  // forwarded: requester, opcode, RespErr, Resp, FwdState, tag
  assign forward_flit = {
    4'd0,
    forward_next[48],
    4'd0,
    4'd0,
    forward_next[7:0],
    forward_next[10:8],
    forward_next[13:11],
    forward_next[15:14],
    forward_next[20:16],
    forward_next[43:32],
    node_id,
    forward_next[31:21],
    forward_next[47:44]
  };

  // own: DBIDResp with the tag, or Comp with NDERR for a local completion
  assign own_flit = {
    4'd0,
    own_head[27],
    4'd0,
    4'd0,
    own_head[35:28] & {8{~own_head[36]}},
    3'd0,
    3'd0,
    {2{own_head[36]}},
    own_head[36] ? 5'h04 : 5'h06,
    own_head[22:11],
    node_id,
    own_head[10:0],
    own_head[26:23]
  };

  c2c_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (rsp_send),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  reg  [59:0] response_flit;
  wire [71:0] chosen_flit;

  assign chosen_flit = forward_pending ? forward_flit : own_flit;

  always @(posedge response_clk) begin
    response_flit <= {chosen_flit[67], chosen_flit[58:0]};
  end

  // constant fields need no flops
  assign mesh_txrsp_flit = {4'd0, response_flit[59], 8'd0, response_flit[58:0]};

  always @(posedge clk) begin
    if (reset) begin
      rsp_sent <= 1'b0;
    end
    else begin
      rsp_sent <= rsp_send;
    end
  end

  assign mesh_txrsp_flitv = rsp_sent & ~port_reset;

  // ---------------------------------------------------------------- read data

  wire [298:0] data_head;
  wire         data_queued;
  wire [298:0] data_next;
  wire         data_push;
  wire         data_pop;
  wire         data_clk;

  assign data_next = data_queued ? data_head : remap_word;
  assign dat_send = dat_can_send & (data_queued | remap_valid);
  assign data_pop = dat_can_send & data_queued;
  assign data_push = remap_valid & ~(dat_can_send & ~data_queued);

  c2c_fifo #(
    .WIDTH         (299),
    .DEPTH         (DATA_DEPTH),
    .POINTER_WIDTH (3)
  ) u_data_queue (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (data_push),
    .push_data (remap_word),
    .pop       (data_pop),
    .head_data (data_head),
    .not_empty (data_queued),
    .count     (data_queue_count)
  );

  c2c_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (dat_send),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  reg [255:0] data_flit_payload;
  reg [2:0]   data_flit_trace_dataid;
  reg [12:0]  data_flit_response;
  reg [48:0]  data_flit_header;

  always @(posedge data_clk) begin
    data_flit_payload <= data_next[298:43];
    data_flit_trace_dataid <= {data_next[27], data_next[37:36]};
    data_flit_response <= {data_next[35:28], data_next[42:40], data_next[39:38]};
    data_flit_header <= {node_id, data_next[22:11], node_id, data_next[10:0], data_next[26:23]};
  end

  // CompData: BE all ones, CCID zero, HomeNID and SrcID from NODE_ID
  assign mesh_txdat_flit = {
    data_flit_payload,
    32'hffff_ffff,
    5'd0,
    data_flit_trace_dataid,
    2'd0,
    4'd0,
    data_flit_response,
    4'h4,
    data_flit_header
  };

  always @(posedge clk) begin
    if (reset) begin
      dat_sent <= 1'b0;
    end
    else begin
      dat_sent <= dat_send;
    end
  end

  assign mesh_txdat_flitv = dat_sent & ~port_reset;

endmodule
