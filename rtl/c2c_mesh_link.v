// Mesh link activation

module c2c_mesh_link (
  input  wire clk,
  input  wire reset,
  input  wire reset_start,
  input  wire port_reset,
  input  wire mesh_rxlinkactivereq,
  input  wire mesh_txlinkactiveack,
  output wire mesh_rxlinkactiveack,
  output wire mesh_txlinkactivereq,
  input  wire link_up,
  input  wire credits_home,
  output wire rx_link_run,
  output wire rx_link_active,
  output wire tx_link_run
);

  localparam RX_STOP       = 2'd0;
  localparam RX_RUN        = 2'd1;
  localparam RX_DEACTIVATE = 2'd2;

  localparam TX_STOP     = 2'd0;
  localparam TX_ACTIVATE = 2'd1;
  localparam TX_RUN      = 2'd2;

  reg       rx_request;
  reg       tx_acknowledge;
  reg       mesh_stopped;
  reg [1:0] rx_state;
  reg [1:0] tx_state;

  // Register the mesh's handshake inputs at every edge, the reset included.
  always @(posedge clk) begin
    rx_request <= mesh_rxlinkactivereq;
    tx_acknowledge <= mesh_txlinkactiveack;
  end

  // Hold both directions in STOP until the mesh has been seen stopped after
  // the reset began, since the mesh may still show the handshake of the link
  // before the reset. The first edge of a reset drops what was seen before it
  // and keeps that edge's sample, and a low pair at any later edge counts, so
  // a mesh that raises its request as soon as it leaves its reset is seen.
  always @(posedge clk) begin
    if (reset_start) begin
      mesh_stopped <= !rx_request && !tx_acknowledge;
    end
    else if (!rx_request && !tx_acknowledge) begin
      mesh_stopped <= 1'b1;
    end
  end

  // receive direction
  always @(posedge clk) begin
    if (reset) begin
      rx_state <= RX_STOP;
    end
    else begin
      case (rx_state)
        RX_RUN: begin
          if (!rx_request) begin
            rx_state <= RX_DEACTIVATE;
          end
        end
        RX_DEACTIVATE: begin
          if (credits_home) begin
            rx_state <= RX_STOP;
          end
        end
        default: begin
          if (mesh_stopped && link_up && rx_request) begin
            rx_state <= RX_RUN;
          end
        end
      endcase
    end
  end

  // transmit direction
  always @(posedge clk) begin
    if (reset) begin
      tx_state <= TX_STOP;
    end
    else begin
      case (tx_state)
        TX_ACTIVATE: begin
          if (tx_acknowledge) begin
            tx_state <= TX_RUN;
          end
        end
        TX_RUN: begin
          tx_state <= TX_RUN;
        end
        default: begin
          if (mesh_stopped && link_up) begin
            tx_state <= TX_ACTIVATE;
          end
        end
      endcase
    end
  end

  assign rx_link_run = (rx_state == RX_RUN);
  assign rx_link_active = (rx_state != RX_STOP);
  assign tx_link_run = (tx_state == TX_RUN);
  assign mesh_rxlinkactiveack = rx_link_active & ~port_reset;
  assign mesh_txlinkactivereq = (tx_state != TX_STOP) & ~port_reset;

endmodule
