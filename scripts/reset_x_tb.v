// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam CORE_HALF = 0.490;
  localparam FABRIC_HALF = 2.000;
  localparam RESET_TIME = 64.0;
  localparam CHECK_FROM = 32.0;
  localparam RUN_AFTER = 128.0;
  localparam CONTROLS = 10;

  reg clk_core;
  reg clk_fabric;
  reg rst_core_n;
  reg rst_fabric_n;

  wire d2d_tx_valid;
  wire d2d_rx_ready;
  wire mesh_txrsp_flitv;
  wire mesh_txdat_flitv;
  wire mesh_rxreq_lcrdv;
  wire mesh_rxdat_lcrdv;
  wire mesh_rxlinkactiveack;
  wire mesh_txlinkactivereq;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Hold every input idle: no valids, no credits, link inputs in STOP, AHB-Lite bus idle
  maltese_c2c dut (
    .clk_core             (clk_core),
    .clk_fabric           (clk_fabric),
    .rst_core_n           (rst_core_n),
    .rst_fabric_n         (rst_fabric_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (16'd0),
    .scan_out             (),
    .ahb_hsel             (1'b0),
    .ahb_haddr            (12'd0),
    .ahb_htrans           (2'd0),
    .ahb_hwrite           (1'b0),
    .ahb_hsize            (3'd2),
    .ahb_hburst           (3'd0),
    .ahb_hprot            (4'd0),
    .ahb_hwdata           (32'd0),
    .ahb_hready           (1'b1),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (),
    .d2d_tx_data          (),
    .d2d_tx_valid         (d2d_tx_valid),
    .d2d_tx_ready         (1'b1),
    .d2d_rx_data          (512'd0),
    .d2d_rx_valid         (1'b0),
    .d2d_rx_ready         (d2d_rx_ready),
    .mesh_rxreq_flit      (128'd0),
    .mesh_rxreq_flitv     (1'b0),
    .mesh_rxdat_flit      (368'd0),
    .mesh_rxdat_flitv     (1'b0),
    .mesh_txrsp_lcrdv     (1'b0),
    .mesh_txdat_lcrdv     (1'b0),
    .mesh_rxlinkactivereq (1'b0),
    .mesh_txlinkactiveack (1'b0),
    .mesh_txrsp_flit      (),
    .mesh_txrsp_flitv     (mesh_txrsp_flitv),
    .mesh_txdat_flit      (),
    .mesh_txdat_flitv     (mesh_txdat_flitv),
    .mesh_rxreq_lcrdv     (mesh_rxreq_lcrdv),
    .mesh_rxdat_lcrdv     (mesh_rxdat_lcrdv),
    .mesh_rxlinkactiveack (mesh_rxlinkactiveack),
    .mesh_txlinkactivereq (mesh_txlinkactivereq)
  );

  wire [CONTROLS-1:0] controls = {
    ahb_hresp, ahb_hreadyout, mesh_txlinkactivereq, mesh_rxlinkactiveack, mesh_rxdat_lcrdv,
    mesh_rxreq_lcrdv, mesh_txdat_flitv, mesh_txrsp_flitv, d2d_rx_ready, d2d_tx_valid
  };

  reg [8*24-1:0] names [0:CONTROLS-1];
  real first_unknown [0:CONTROLS-1];
  integer unknown_count [0:CONTROLS-1];
  reg checking;
  reg released;
  integer index;
  integer failed;
  integer samples;

  initial begin
    names[0] = "d2d_tx_valid";
    names[1] = "d2d_rx_ready";
    names[2] = "mesh_txrsp_flitv";
    names[3] = "mesh_txdat_flitv";
    names[4] = "mesh_rxreq_lcrdv";
    names[5] = "mesh_rxdat_lcrdv";
    names[6] = "mesh_rxlinkactiveack";
    names[7] = "mesh_txlinkactivereq";
    names[8] = "ahb_hreadyout";
    names[9] = "ahb_hresp";
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = -1.0;
      unknown_count[index] = 0;
    end
  end

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  // Sample the controls at every falling edge of either clock
  task sample;
    begin
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("Reset X: %0s is %b at %0.2f ns, %0s", names[index], controls[index], $realtime,
              released ? "after the resets" : "in reset");
          end
          unknown_count[index] = unknown_count[index] + 1;
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) sample;
  end

  always @(negedge clk_fabric) begin
    if (checking) sample;
  end

  // Assert both resets from the start, release them between edges, then run on
  initial begin
    checking = 1'b0;
    released = 1'b0;
    samples = 0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    $display("Reset X: both resets asserted, inputs idle");
    #(CHECK_FROM);
    checking = 1'b1;
    $display("Reset X: checking the controls from %0.1f ns", $realtime);
    #(RESET_TIME - CHECK_FROM + 0.3);
    rst_core_n = 1'b1;
    #(0.4);
    rst_fabric_n = 1'b1;
    released = 1'b1;
    $display("Reset X: both resets released at %0.1f ns", $realtime);
    #(RUN_AFTER);

    failed = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown_count[index] == 0) begin
        $display("Reset X: %s known at every sample  PASS", names[index]);
      end
      else begin
        failed = failed + 1;
        $display("Reset X: %s X or Z at %0d samples, first at %0.2f ns  FAIL", names[index],
          unknown_count[index], first_unknown[index]);
      end
    end
    $display("Reset X: %0d samples from %0.1f to %0.1f ns", samples, CHECK_FROM, $realtime);
    if (failed == 0) begin
      $display("Reset X: PASS, %0d control outputs", CONTROLS);
      $finish;
    end
    else begin
      $display("Reset X: FAIL, %0d of %0d control outputs", failed, CONTROLS);
      $fatal(1, "control outputs unknown after reset");
    end
  end

endmodule
