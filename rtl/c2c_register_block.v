// AHB-Lite register block

module c2c_register_block (
  // fabric side
  input  wire        clk_fabric,
  input  wire        fabric_reset,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg  [31:0] ahb_hrdata,

  // core side
  input  wire        clk_core,
  input  wire        core_reset,
  input  wire        rst_core_n,
  output reg         enable,
  output reg  [10:0] node_id,
  input  wire        link_up,
  input  wire        rx_link_run,
  input  wire        tx_link_run,
  input  wire [8:0]  tags_in_use,
  input  wire        retry_ack_event,
  input  wire        reissue_event,
  input  wire [3:0]  protocol_error_events,
  input  wire        local_completion_event
);

  localparam STATE_IDLE   = 2'd0;
  localparam STATE_ISSUE  = 2'd1;
  localparam STATE_WAIT   = 2'd2;
  localparam STATE_ERROR  = 2'd3;

  localparam INDEX_CTRL     = 3'd0;
  localparam INDEX_NODE_ID  = 3'd1;
  localparam INDEX_STATUS   = 3'd2;
  localparam INDEX_RETRY    = 3'd4;
  localparam INDEX_REISSUE  = 3'd5;
  localparam INDEX_PROTOCOL = 3'd6;
  localparam INDEX_LOCAL    = 3'd7;

  // ---------------------------------------------------------------- fabric

  reg  [1:0]  fabric_state;
  reg  [9:0]  access_address;
  reg         access_write;
  reg  [31:0] access_wdata;
  reg         access_request;
  reg         reset_seen;
  reg         reset_notice;
  reg         core_ack;
  wire        access_ack_sync;
  wire        core_in_reset;
  wire        core_notice_sync;
  wire        core_pin_sync;
  wire        address_phase;
  wire [31:0] core_rdata_bus;

  // synchronize the core's answer and reset state
  c2c_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk_fabric),
    .reset    (fabric_reset),
    .data_in  (core_ack),
    .data_out (access_ack_sync)
  );

  c2c_sync #(
    .RESET_VALUE (1'b0)
  ) u_notice_sync (
    .clk      (clk_fabric),
    .reset    (fabric_reset),
    .data_in  (reset_notice),
    .data_out (core_notice_sync)
  );

  // Watch the reset pin too, because with the core clock stopped the notice
  // is never raised and a waiting access would hang.
  c2c_sync #(
    .RESET_VALUE (1'b1)
  ) u_pin_sync (
    .clk      (clk_fabric),
    .reset    (fabric_reset),
    .data_in  (rst_core_n),
    .data_out (core_pin_sync)
  );

  assign core_in_reset = core_notice_sync | ~core_pin_sync;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  // run the access state machine
  always @(posedge clk_fabric) begin
    if (fabric_reset) begin
      fabric_state <= STATE_IDLE;
      access_request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      reset_seen <= 1'b0;
    end
    else begin
      reset_seen <= core_in_reset;
      case (fabric_state)
        STATE_ISSUE: begin
          if (core_in_reset) begin
            fabric_state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end
          else if (!access_ack_sync) begin
            fabric_state <= STATE_WAIT;
            access_request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (core_in_reset) begin
            fabric_state <= STATE_ERROR;
            access_request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
          else if (access_ack_sync) begin
            fabric_state <= STATE_IDLE;
            access_request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end
        end
        STATE_ERROR: begin
          fabric_state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            fabric_state <= core_in_reset ? STATE_ERROR : STATE_ISSUE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= core_in_reset;
          end
        end
      endcase
    end
  end

  // hold the access for the core
  always @(posedge clk_fabric) begin
    if (address_phase && ahb_hreadyout) begin
      access_address <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
    if (fabric_state == STATE_ISSUE) begin
      access_wdata <= ahb_hwdata;
    end
  end

  // capture read data
  always @(posedge clk_fabric) begin
    if (fabric_state == STATE_WAIT && access_ack_sync) begin
      ahb_hrdata <= core_rdata_bus;
    end
  end

  // ---------------------------------------------------------------- core

  reg         core_armed;
  reg  [31:0] core_rdata;
  reg  [31:0] retry_acks;
  reg  [31:0] reissues;
  reg  [31:0] protocol_errors;
  reg  [31:0] local_completions;
  reg  [31:0] read_value;
  wire        request_sync;
  wire        reset_seen_sync;
  wire        serve;
  wire        write_ctrl;
  wire        write_node_id;
  wire        write_retry;
  wire        write_reissue;
  wire        write_protocol;
  wire        write_local;
  wire [32:0] retry_sum;
  wire [32:0] reissue_sum;
  wire [32:0] protocol_sum;
  wire [32:0] local_sum;
  wire [2:0]  protocol_increment;

  assign core_rdata_bus = core_rdata;

  // Reset the request synchronizer high so that a request left raised from
  // before a core reset is never taken as a new one.
  c2c_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk_core),
    .reset    (core_reset),
    .data_in  (access_request),
    .data_out (request_sync)
  );

  c2c_sync #(
    .RESET_VALUE (1'b0)
  ) u_seen_sync (
    .clk      (clk_core),
    .reset    (core_reset),
    .data_in  (reset_seen),
    .data_out (reset_seen_sync)
  );

  // Keep the reset notice up until the fabric has seen it, so that even a
  // short core reset ends the access that was waiting on it.
  always @(posedge clk_core) begin
    if (core_reset) begin
      reset_notice <= 1'b1;
      core_armed <= 1'b0;
    end
    else begin
      if (reset_seen_sync) begin
        reset_notice <= 1'b0;
      end
      if (!reset_notice && !request_sync) begin
        core_armed <= 1'b1;
      end
    end
  end

  assign serve = core_armed & request_sync & ~core_ack;

  // answer the four-phase handshake
  always @(posedge clk_core) begin
    if (core_reset) begin
      core_ack <= 1'b0;
    end
    else if (serve) begin
      core_ack <= 1'b1;
    end
    else if (!request_sync) begin
      core_ack <= 1'b0;
    end
  end

  // decode writes
  assign write_ctrl     = serve & access_write & (access_address == {7'd0, INDEX_CTRL});
  assign write_node_id  = serve & access_write & (access_address == {7'd0, INDEX_NODE_ID});
  assign write_retry    = serve & access_write & (access_address == {7'd0, INDEX_RETRY});
  assign write_reissue  = serve & access_write & (access_address == {7'd0, INDEX_REISSUE});
  assign write_protocol = serve & access_write & (access_address == {7'd0, INDEX_PROTOCOL});
  assign write_local    = serve & access_write & (access_address == {7'd0, INDEX_LOCAL});

  // configuration
  always @(posedge clk_core) begin
    if (core_reset) begin
      enable <= 1'b0;
      node_id <= 11'd0;
    end
    else begin
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
      if (write_node_id) begin
        node_id <= access_wdata[10:0];
      end
    end
  end

  // count events, saturating
  assign retry_sum    = {1'b0, retry_acks} + {32'd0, retry_ack_event};
  assign reissue_sum  = {1'b0, reissues} + {32'd0, reissue_event};
  assign protocol_increment = {2'd0, protocol_error_events[0]} + {2'd0, protocol_error_events[1]} + {2'd0, protocol_error_events[2]} + {2'd0, protocol_error_events[3]};
  assign protocol_sum = {1'b0, protocol_errors} + {30'd0, protocol_increment};
  assign local_sum    = {1'b0, local_completions} + {32'd0, local_completion_event};

  always @(posedge clk_core) begin
    if (core_reset || write_retry) begin
      retry_acks <= 32'd0;
    end
    else begin
      retry_acks <= retry_sum[32] ? 32'hffff_ffff : retry_sum[31:0];
    end
  end

  always @(posedge clk_core) begin
    if (core_reset || write_reissue) begin
      reissues <= 32'd0;
    end
    else begin
      reissues <= reissue_sum[32] ? 32'hffff_ffff : reissue_sum[31:0];
    end
  end

  always @(posedge clk_core) begin
    if (core_reset || write_protocol) begin
      protocol_errors <= 32'd0;
    end
    else begin
      protocol_errors <= protocol_sum[32] ? 32'hffff_ffff : protocol_sum[31:0];
    end
  end

  always @(posedge clk_core) begin
    if (core_reset || write_local) begin
      local_completions <= 32'd0;
    end
    else begin
      local_completions <= local_sum[32] ? 32'hffff_ffff : local_sum[31:0];
    end
  end

  // select read data
  always @(*) begin
    read_value = 32'd0;
    if (access_address[9:3] == 7'd0) begin
      case (access_address[2:0])
        INDEX_CTRL:     read_value = {31'd0, enable};
        INDEX_NODE_ID:  read_value = {21'd0, node_id};
        INDEX_STATUS:   read_value = {7'd0, tags_in_use, 13'd0, tx_link_run, rx_link_run, link_up};
        INDEX_RETRY:    read_value = retry_acks;
        INDEX_REISSUE:  read_value = reissues;
        INDEX_PROTOCOL: read_value = protocol_errors;
        INDEX_LOCAL:    read_value = local_completions;
        default:        read_value = 32'd0;
      endcase
    end
  end

  always @(posedge clk_core) begin
    if (serve) begin
      core_rdata <= read_value;
    end
  end

endmodule
