// Receive chunk unpacker

module c2c_unpacker #(
  parameter RESPONSE_DEPTH = 4,
  parameter DATA_DEPTH     = 5
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         test_mode,

  // adapter pins
  input  wire [511:0] d2d_rx_data,
  input  wire         d2d_rx_valid,
  output wire         d2d_rx_ready,

  output reg          link_up,
  output reg          marker_error_event,

  // response slot
  output wire         rsp_valid,
  output wire [7:0]   rsp_tag,
  output wire [4:0]   rsp_opcode,
  output wire [1:0]   rsp_resperr,
  output wire [2:0]   rsp_resp,
  output wire [2:0]   rsp_fwdstate,
  output wire [3:0]   rsp_pcrdtype,
  output reg  [3:0]   rsp_pcrdtype_copy,

  // data slot
  output wire         rdat_valid,
  output wire [7:0]   rdat_tag,
  output wire [1:0]   rdat_dataid,
  input  wire         fwd_dat_valid,

  // data slot, one stage on
  output reg          data_valid,
  output reg  [7:0]   data_tag,
  output reg  [1:0]   data_dataid,
  output reg  [1:0]   data_resperr,
  output reg  [2:0]   data_resp,
  output reg  [255:0] data_payload,

  // occupancy downstream
  input  wire         response_stage_valid,
  input  wire         remap_stage_valid,
  input  wire [2:0]   response_queue_count,
  input  wire [3:0]   data_queue_count
);

  reg          ready;
  reg          rsp_pin_valid;
  reg          dat_pin_valid;
  reg          marker_pin;
  reg  [24:0]  rsp_pin;
  reg  [270:0] dat_pin;
  wire         rx_fire;
  wire         pin_clk;
  wire         data_clk;

  assign rx_fire = d2d_rx_valid & ready;
  assign d2d_rx_ready = ready & ~port_reset;

  // register the chunk at the pins
  c2c_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (rx_fire),
    .test_mode (test_mode),
    .gated_clk (pin_clk)
  );

  always @(posedge pin_clk) begin
    rsp_pin <= d2d_rx_data[24:0];
    rsp_pcrdtype_copy <= d2d_rx_data[24:21];
    dat_pin <= {d2d_rx_data[402:396], d2d_rx_data[391:128]};
  end

  always @(posedge clk) begin
    if (reset) begin
      rsp_pin_valid <= 1'b0;
      dat_pin_valid <= 1'b0;
      marker_pin <= 1'b0;
    end
    else begin
      rsp_pin_valid <= rx_fire & d2d_rx_data[127];
      dat_pin_valid <= rx_fire & d2d_rx_data[511];
      marker_pin <= rx_fire & d2d_rx_data[127] & d2d_rx_data[25];
    end
  end

  // Drop every chunk until the far side returns the link reset marker, so
  // that no answer to a tag from before the reset is taken.
  always @(posedge clk) begin
    if (reset) begin
      link_up <= 1'b0;
    end
    else if (marker_pin) begin
      link_up <= 1'b1;
    end
  end

  // Count a marker that comes while the link is up. Only its response slot
  // is dropped, and the data slot beside it goes on.
  always @(posedge clk) begin
    if (reset) begin
      marker_error_event <= 1'b0;
    end
    else begin
      marker_error_event <= marker_pin & link_up;
    end
  end

  assign rsp_valid = rsp_pin_valid & link_up & ~marker_pin;
  assign rsp_tag = rsp_pin[7:0];
  assign rsp_opcode = rsp_pin[12:8];
  assign rsp_resperr = rsp_pin[14:13];
  assign rsp_resp = rsp_pin[17:15];
  assign rsp_fwdstate = rsp_pin[20:18];
  assign rsp_pcrdtype = rsp_pin[24:21];

  assign rdat_valid = dat_pin_valid & link_up;
  assign rdat_tag = dat_pin[263:256];
  assign rdat_dataid = dat_pin[270:269];

  // carry the data slot toward the map
  c2c_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fwd_dat_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    data_payload <= dat_pin[255:0];
    data_tag <= dat_pin[263:256];
    data_resperr <= dat_pin[265:264];
    data_resp <= dat_pin[268:266];
    data_dataid <= dat_pin[270:269];
  end

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end
    else begin
      data_valid <= fwd_dat_valid;
    end
  end

  // Allow the next chunk only while every item already accepted, and the one
  // that may be accepted at this edge, still fits the egress queues.
  wire [3:0] response_items;
  wire [3:0] data_items;

  assign response_items = {3'd0, rsp_pin_valid} + {3'd0, response_stage_valid} + {1'b0, response_queue_count} + {3'd0, ready};
  assign data_items = {3'd0, dat_pin_valid} + {3'd0, data_valid} + {3'd0, remap_stage_valid} + data_queue_count + {3'd0, ready};

  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end
    else begin
      ready <= (response_items < RESPONSE_DEPTH) & (data_items < DATA_DEPTH);
    end
  end

endmodule
