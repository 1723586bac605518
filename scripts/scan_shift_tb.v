// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.vh"

  localparam PERIOD = 10.0;
  localparam MARKER = 16'hC5A3;
  localparam MARKER_BITS = 16;

  reg          clk;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  maltese_c2c dut (
    .clk_core             (clk),
    .clk_fabric           (clk),
    .rst_core_n           (1'b1),
    .rst_fabric_n         (1'b1),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .ahb_hsel             (1'b0),
    .ahb_haddr            (12'd0),
    .ahb_htrans           (2'd0),
    .ahb_hwrite           (1'b0),
    .ahb_hsize            (3'd0),
    .ahb_hburst           (3'd0),
    .ahb_hprot            (4'd0),
    .ahb_hwdata           (32'd0),
    .ahb_hready           (1'b1),
    .ahb_hreadyout        (),
    .ahb_hresp            (),
    .ahb_hrdata           (),
    .d2d_tx_data          (),
    .d2d_tx_valid         (),
    .d2d_tx_ready         (1'b0),
    .d2d_rx_data          (512'd0),
    .d2d_rx_valid         (1'b0),
    .d2d_rx_ready         (),
    .mesh_rxreq_flit      (128'd0),
    .mesh_rxreq_flitv     (1'b0),
    .mesh_rxdat_flit      (368'd0),
    .mesh_rxdat_flitv     (1'b0),
    .mesh_txrsp_lcrdv     (1'b0),
    .mesh_txdat_lcrdv     (1'b0),
    .mesh_rxlinkactivereq (1'b0),
    .mesh_txlinkactiveack (1'b0),
    .mesh_txrsp_flit      (),
    .mesh_txrsp_flitv     (),
    .mesh_txdat_flit      (),
    .mesh_txdat_flitv     (),
    .mesh_rxreq_lcrdv     (),
    .mesh_rxdat_lcrdv     (),
    .mesh_rxlinkactiveack (),
    .mesh_txlinkactivereq ()
  );

  reg sent     [0:CHAIN_COUNT*SHIFT_CYCLES-1];
  reg received [0:CHAIN_COUNT*SHIFT_CYCLES-1];

  integer chain;
  integer cycle;
  integer length;
  integer inverted;
  integer errors;
  integer failed;
  integer seen_at;
  integer seen_inverted;
  integer position;
  integer match;
  reg [15:0] lfsr;

  initial begin
    clk = 1'b0;
    scan_in = 16'd0;

    // Build each chain's stream: the marker, then a 16-bit LFSR seeded by the chain
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      lfsr = 16'hACE1 ^ (chain * 16'h0F1D);
      for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
        if (cycle < MARKER_BITS) begin
          sent[chain * SHIFT_CYCLES + cycle] = MARKER[MARKER_BITS - 1 - cycle];
        end
        else begin
          sent[chain * SHIFT_CYCLES + cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
    $display("Scan shift: %0d chains, %0d shift cycles at %0.1f ns", CHAIN_COUNT, SHIFT_CYCLES, PERIOD);

    // Shift: sample scan_out and drive scan_in while the clock is low
    for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
      #(PERIOD / 4);
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        received[chain * SHIFT_CYCLES + cycle] = scan_out[chain];
        scan_in[chain] = sent[chain * SHIFT_CYCLES + cycle];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (cycle % 256 == 255) begin
        $display("Scan shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each scan_out with its scan_in stream, delayed by the chain's length.
    // Every SDFH flop drives the next scan input from QN, so a chain of odd length inverts.
    failed = 0;
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      length = CHAIN_LENGTHS[16 * chain +: 16];
      inverted = length % 2;
      errors = 0;
      for (cycle = length; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
        if (received[chain * SHIFT_CYCLES + cycle] !== (sent[chain * SHIFT_CYCLES + cycle - length] ^ inverted)) begin
          errors = errors + 1;
        end
      end

      // Find where the marker came out, in either polarity
      seen_at = -1;
      seen_inverted = 0;
      for (cycle = 0; cycle + MARKER_BITS <= SHIFT_CYCLES && seen_at < 0; cycle = cycle + 1) begin
        for (inverted = 0; inverted < 2 && seen_at < 0; inverted = inverted + 1) begin
          match = 1;
          for (position = 0; position < MARKER_BITS; position = position + 1) begin
            if (received[chain * SHIFT_CYCLES + cycle + position] !== (MARKER[MARKER_BITS - 1 - position] ^ inverted)) begin
              match = 0;
            end
          end
          if (match) begin
            seen_at = cycle;
            seen_inverted = inverted;
          end
        end
      end

      if (errors == 0) begin
        $display("Scan shift: chain %2d  %4d flops  marker out after %4d cycles%s  PASS",
          chain, length, seen_at, seen_inverted ? ", inverted" : "");
      end
      else begin
        failed = failed + 1;
        if (seen_at < 0) begin
          $display("Scan shift: chain %2d  %4d flops  marker never seen, %0d of %0d bits wrong  FAIL",
            chain, length, errors, SHIFT_CYCLES - length);
        end
        else begin
          $display("Scan shift: chain %2d  %4d flops  marker out after %4d cycles%s, %0d of %0d bits wrong  FAIL",
            chain, length, seen_at, seen_inverted ? ", inverted" : "", errors, SHIFT_CYCLES - length);
        end
      end
    end

    if (failed == 0) begin
      $display("Scan shift: PASS, %0d chains", CHAIN_COUNT);
      $finish;
    end
    else begin
      $display("Scan shift: FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
