// Reissue queue

module c2c_reissue_queue #(
  parameter TRACKER_ENTRIES = 256
) (
  input  wire                         clk,
  input  wire                         reset,

  input  wire                         enqueue_valid,
  input  wire [7:0]                   enqueue_tag,
  input  wire [3:0]                   enqueue_type,
  input  wire [TRACKER_ENTRIES-1:0]   enqueue_hit,
  input  wire [TRACKER_ENTRIES*4-1:0] entry_type,

  output reg                          reissue_valid,
  output reg  [7:0]                   reissue_tag,
  output reg  [3:0]                   reissue_pcrdtype,
  input  wire                         reissue_ready
);

  wire [TRACKER_ENTRIES-1:0] pending;
  wire                       pending_found;
  wire [TRACKER_ENTRIES-1:0] pending_pick;
  wire [7:0]                 pending_index;
  reg  [7:0]                 pending_last;
  reg  [3:0]                 pending_type;
  wire                       head_open;
  wire                       take_pending;
  wire                       must_park;
  integer                    i;
  genvar                     n;

  // The head register is loaded straight from a new winner when nothing is
  // parked, so an idle queue adds no cycle between the pick and the store.
  assign head_open = ~reissue_valid | reissue_ready;
  assign take_pending = head_open & pending_found;
  assign must_park = ~head_open | pending_found;

  // park winners that find the head busy
  generate
    for (n = 0; n < TRACKER_ENTRIES; n = n + 1) begin : entry
      reg pending_r;

      always @(posedge clk) begin
        if (reset) begin
          pending_r <= 1'b0;
        end else if (must_park & enqueue_hit[n]) begin
          pending_r <= 1'b1;
        end else if (take_pending & pending_pick[n]) begin
          pending_r <= 1'b0;
        end
      end

      assign pending[n] = pending_r;
    end
  endgenerate

  c2c_round_robin #(
    .WIDTH(TRACKER_ENTRIES),
    .INDEX_BITS(8)
  ) u_pick (
    .request(pending),
    .last(pending_last),
    .found(pending_found),
    .grant(pending_pick),
    .grant_index(pending_index)
  );

  // read the parked entry's credit type
  always @* begin
    pending_type = 4'd0;
    for (i = 0; i < TRACKER_ENTRIES; i = i + 1) begin
      pending_type = pending_type | (entry_type[4*i +: 4] & {4{pending_pick[i]}});
    end
  end

  // load the head
  always @(posedge clk) begin
    if (reset) begin
      reissue_valid <= 1'b0;
      reissue_tag <= 8'd0;
      reissue_pcrdtype <= 4'd0;
      pending_last <= 8'hff;
    end else if (head_open) begin
      if (pending_found) begin
        reissue_valid <= 1'b1;
        reissue_tag <= pending_index;
        reissue_pcrdtype <= pending_type;
        pending_last <= pending_index;
      end else begin
        reissue_valid <= enqueue_valid;
        reissue_tag <= enqueue_tag;
        reissue_pcrdtype <= enqueue_type;
      end
    end
  end

endmodule
