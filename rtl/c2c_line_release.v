// Link read pick of released write beats

module c2c_line_release (
  input  wire         clk,
  input  wire         reset,

  input  wire [127:0] pending_first,
  input  wire [127:0] pending_second,
  input  wire [127:0] upper_owner,
  input  wire [3:0]   busy,

  output wire         ldat_valid,
  output wire [6:0]   ldat_line,
  output wire         ldat_beat,
  output wire [7:0]   ldat_tag,
  output wire [23:0]  ldat_macro_address,
  input  wire         ldat_ready,

  output reg  [127:0] fetched_line
);

  reg  [255:0] group_request;
  wire [3:0]   group_found;
  wire [255:0] group_grant;
  wire [23:0]  group_index;
  reg  [23:0]  group_last;
  reg  [3:0]   group_upper;

  wire         macro_found;
  wire [3:0]   macro_grant;
  wire [1:0]   macro_index;
  reg  [1:0]   macro_last;

  reg  [5:0]   pick_half;
  reg          pick_upper;
  wire         fire;
  integer      m;
  integer      a;
  genvar       n;

  assign fire = macro_found & ldat_ready;

  // Beat k of line L lives in macro {L[0], k}, so each macro has its own
  // pick over 64 lines and only the final choice waits for the busy flags.
  always @* begin
    for (m = 0; m < 4; m = m + 1) begin
      for (a = 0; a < 64; a = a + 1) begin
        if (m % 2 == 0) begin
          group_request[64*m+a] = pending_first[2*a+m/2];
        end else begin
          group_request[64*m+a] = pending_second[2*a+m/2];
        end
      end
    end
  end

  generate
    for (n = 0; n < 4; n = n + 1) begin : macro
      c2c_round_robin #(
        .WIDTH(64),
        .INDEX_BITS(6)
      ) u_pick (
        .request(group_request[64*n+63:64*n]),
        .last(group_last[6*n+5:6*n]),
        .found(group_found[n]),
        .grant(group_grant[64*n+63:64*n]),
        .grant_index(group_index[6*n+5:6*n])
      );
    end
  endgenerate

  // choose among the macros that are not being written
  c2c_round_robin #(
    .WIDTH(4),
    .INDEX_BITS(2)
  ) u_macro_pick (
    .request(group_found & ~busy),
    .last(macro_last),
    .found(macro_found),
    .grant(macro_grant),
    .grant_index(macro_index)
  );

  // read the winner's line and owner
  always @* begin
    group_upper = 4'd0;
    pick_half = 6'd0;
    pick_upper = 1'b0;
    fetched_line = 128'd0;
    for (m = 0; m < 4; m = m + 1) begin
      for (a = 0; a < 64; a = a + 1) begin
        group_upper[m] = group_upper[m] | (upper_owner[2*a+m/2] & group_grant[64*m+a]);
      end
      pick_half = pick_half | (group_index[6*m +: 6] & {6{macro_grant[m]}});
      pick_upper = pick_upper | (group_upper[m] & macro_grant[m]);
      for (a = 0; a < 64; a = a + 1) begin
        fetched_line[2*a+m/2] = fetched_line[2*a+m/2] | (fire & macro_grant[m] & group_grant[64*m+a]);
      end
    end
  end

  assign ldat_valid = macro_found;
  assign ldat_line = {pick_half, macro_index[1]};
  assign ldat_beat = macro_index[0];
  assign ldat_tag = {pick_upper, pick_half, macro_index[1]};

  // Each macro takes its own group's line as the read address, because the
  // macro is enabled only when its group wins.
  assign ldat_macro_address = group_index;

  // advance the pointers on a fetched beat
  always @(posedge clk) begin
    if (reset) begin
      group_last <= {24{1'b1}};
      macro_last <= 2'b11;
    end else if (fire) begin
      macro_last <= macro_index;
      for (m = 0; m < 4; m = m + 1) begin
        if (macro_grant[m]) begin
          group_last[6*m +: 6] <= group_index[6*m +: 6];
        end
      end
    end
  end

endmodule
