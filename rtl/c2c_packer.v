// Transmit chunk packer

module c2c_packer #(
  parameter ISSUE_DEPTH   = 4,
  parameter REISSUE_DEPTH = 3,
  parameter DATA_DEPTH    = 3
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         test_mode,

  // adapter pins
  output wire [511:0] d2d_tx_data,
  output wire         d2d_tx_valid,
  input  wire         d2d_tx_ready,

  // first issue from allocation
  input  wire         request_valid,
  input  wire [112:0] request_link,
  output wire         issue_pop,

  // reissue from the request store
  input  wire         reissue_valid,
  output reg          reissue_ready,
  input  wire         reissue_read_valid,
  input  wire [112:0] reissue_link,

  // write data from the stores
  input  wire         ldat_valid,
  output reg          ldat_ready,
  input  wire         data_read_valid,
  input  wire [255:0] data_read_payload,
  input  wire [31:0]  data_read_be,
  input  wire [7:0]   data_read_tag,
  input  wire         data_read_beat,

  // write beats taken by the adapter
  output wire         data_sent,
  output wire [7:0]   data_sent_tag,
  output wire         data_sent_beat
);

  // ---------------------------------------------------------------- inputs

  reg          issue_valid;
  reg  [112:0] issue_link;
  wire         issue_clk;

  // carry first issues across the block
  c2c_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (request_valid),
    .test_mode (test_mode),
    .gated_clk (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_link <= request_link;
  end

  always @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= request_valid;
    end
  end

  wire [112:0] issue_head;
  wire         issue_ready;
  wire [2:0]   issue_count;
  wire [112:0] reissue_head;
  wire         reissue_pending;
  wire [2:0]   reissue_count;
  wire [296:0] data_head;
  wire         data_pending;
  wire [2:0]   data_count;
  wire         reissue_pop;
  wire         data_pop;

  c2c_fifo #(
    .WIDTH         (113),
    .DEPTH         (ISSUE_DEPTH),
    .POINTER_WIDTH (2)
  ) u_issue_queue (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (issue_valid),
    .push_data (issue_link),
    .pop       (issue_pop),
    .head_data (issue_head),
    .not_empty (issue_ready),
    .count     (issue_count)
  );

  c2c_fifo #(
    .WIDTH         (113),
    .DEPTH         (REISSUE_DEPTH),
    .POINTER_WIDTH (2)
  ) u_reissue_queue (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (reissue_read_valid),
    .push_data (reissue_link),
    .pop       (reissue_pop),
    .head_data (reissue_head),
    .not_empty (reissue_pending),
    .count     (reissue_count)
  );

  c2c_fifo #(
    .WIDTH         (297),
    .DEPTH         (DATA_DEPTH),
    .POINTER_WIDTH (2)
  ) u_data_queue (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (data_read_valid),
    .push_data ({data_read_beat, data_read_tag, data_read_be, data_read_payload}),
    .pop       (data_pop),
    .head_data (data_head),
    .not_empty (data_pending),
    .count     (data_count)
  );

  // Reserve queue room when a store read is started, since the read data
  // lands one edge later and cannot wait.
  reg  [2:0] reissue_reserved;
  reg  [2:0] data_reserved;
  wire [2:0] reissue_reserved_next;
  wire [2:0] data_reserved_next;
  wire       reissue_start;
  wire       data_start;

  assign reissue_start = reissue_valid & reissue_ready;
  assign data_start = ldat_valid & ldat_ready;
  assign reissue_reserved_next = reissue_reserved + {2'd0, reissue_start} - {2'd0, reissue_pop};
  assign data_reserved_next = data_reserved + {2'd0, data_start} - {2'd0, data_pop};

  always @(posedge clk) begin
    if (reset) begin
      reissue_reserved <= 3'd0;
      data_reserved <= 3'd0;
      reissue_ready <= 1'b0;
      ldat_ready <= 1'b0;
    end
    else begin
      reissue_reserved <= reissue_reserved_next;
      data_reserved <= data_reserved_next;
      reissue_ready <= (reissue_reserved_next < REISSUE_DEPTH);
      ldat_ready <= (data_reserved_next < DATA_DEPTH);
    end
  end

  // ---------------------------------------------------------------- chunk

  reg          marker_pending;
  reg          skid_valid;
  reg          skid_request_valid;
  reg          skid_marker;
  reg          skid_data_valid;
  reg  [112:0] skid_request;
  reg  [296:0] skid_data;
  reg          transmit_valid;
  reg          transmit_request_valid;
  reg          transmit_marker;
  reg          transmit_data_valid;
  reg  [112:0] transmit_request;
  reg  [296:0] transmit_data;
  wire         take_reissue;
  wire         take_issue;
  wire         chunk_valid;
  wire         chunk_fire;
  wire [112:0] chunk_request;
  wire         transmit_load;
  wire         transmit_clk;
  wire         skid_clk;

  // A reissue takes the request slot ahead of a first issue. The link reset
  // marker goes first after a reset and leaves the slot's fields zero: both
  // queues are empty while it is pending, so the take terms need no marker
  // term (Mutants without an effect at the ports, in the specification).
  assign take_reissue = reissue_pending;
  assign take_issue = issue_ready & ~reissue_pending;
  assign chunk_request = ({113{take_reissue}} & reissue_head) | ({113{take_issue}} & issue_head);
  assign chunk_valid = marker_pending | reissue_pending | issue_ready | data_pending;
  assign chunk_fire = chunk_valid & ~skid_valid;

  assign reissue_pop = chunk_fire & take_reissue;
  assign issue_pop = chunk_fire & take_issue;
  assign data_pop = chunk_fire & data_pending;

  always @(posedge clk) begin
    if (reset) begin
      marker_pending <= 1'b1;
    end
    else if (chunk_fire) begin
      marker_pending <= 1'b0;
    end
  end

  // The adapter's ready drives only the enables of these two registers and
  // the tracker's sent flags.
  assign transmit_load = d2d_tx_ready | ~transmit_valid;

  c2c_clock_gate u_transmit_gate (
    .clk       (clk),
    .enable    (transmit_load & (skid_valid | chunk_fire)),
    .test_mode (test_mode),
    .gated_clk (transmit_clk)
  );

  c2c_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~transmit_load & chunk_fire),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always @(posedge transmit_clk) begin
    transmit_request <= skid_valid ? skid_request : chunk_request;
    transmit_data <= skid_valid ? skid_data : data_head;
  end

  always @(posedge skid_clk) begin
    skid_request <= chunk_request;
    skid_data <= data_head;
  end

  always @(posedge clk) begin
    if (reset) begin
      transmit_valid <= 1'b0;
      transmit_request_valid <= 1'b0;
      transmit_marker <= 1'b0;
      transmit_data_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_request_valid <= 1'b0;
      skid_marker <= 1'b0;
      skid_data_valid <= 1'b0;
    end
    else if (transmit_load) begin
      transmit_valid <= skid_valid | chunk_fire;
      transmit_request_valid <= skid_valid ? skid_request_valid : chunk_fire & (marker_pending | reissue_pending | issue_ready);
      transmit_marker <= skid_valid ? skid_marker : chunk_fire & marker_pending;
      transmit_data_valid <= skid_valid ? skid_data_valid : chunk_fire & data_pending;
      skid_valid <= 1'b0;
    end
    else if (chunk_fire) begin
      skid_valid <= 1'b1;
      skid_request_valid <= marker_pending | reissue_pending | issue_ready;
      skid_marker <= marker_pending;
      skid_data_valid <= data_pending;
    end
  end

  assign d2d_tx_valid = transmit_valid & ~port_reset;

  // A write beat counts as sent only once the adapter has taken its chunk.
  assign data_sent = d2d_tx_valid & d2d_tx_ready & transmit_data_valid;
  assign data_sent_tag = transmit_data[295:288];
  assign data_sent_beat = transmit_data[296];

  // request slot, then data slot with the NonCopyBackWrData opcode
  assign d2d_tx_data[112:0] = transmit_request;
  assign d2d_tx_data[113] = transmit_marker;
  assign d2d_tx_data[126:114] = 13'd0;
  assign d2d_tx_data[127] = transmit_request_valid;
  assign d2d_tx_data[415:128] = transmit_data[287:0];
  assign d2d_tx_data[423:416] = transmit_data[295:288];
  assign d2d_tx_data[424] = 1'b0;
  assign d2d_tx_data[425] = transmit_data[296];
  assign d2d_tx_data[426] = transmit_data_valid;
  assign d2d_tx_data[427] = transmit_data_valid;
  assign d2d_tx_data[429:428] = 2'd0;
  assign d2d_tx_data[510:430] = 81'd0;
  assign d2d_tx_data[511] = transmit_data_valid;

endmodule
