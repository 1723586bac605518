// Tag and line allocator

module c2c_tag_alloc #(
  parameter TRACKER_ENTRIES = 256
) (
  input  wire                       clk,
  input  wire                       reset,
  input  wire [TRACKER_ENTRIES-1:0] free,
  input  wire [127:0]               line_held,
  input  wire                       take_line,
  input  wire                       take_plain,
  output reg                        line_candidate_valid,
  output reg  [7:0]                 line_candidate,
  output reg                        plain_candidate_valid,
  output reg  [7:0]                 plain_candidate,
  output reg  [TRACKER_ENTRIES-1:0] line_hit,
  output reg  [TRACKER_ENTRIES-1:0] plain_hit
);

  reg  [TRACKER_ENTRIES-1:0] free_next;
  reg  [TRACKER_ENTRIES-1:0] line_open;
  reg  [TRACKER_ENTRIES-1:0] line_busy;
  reg  [127:0]               held_next;
  wire                       line_found;
  wire [7:0]                 line_index;
  wire                       busy_found;
  wire [7:0]                 busy_index;
  wire [TRACKER_ENTRIES-1:0] line_first;
  wire [TRACKER_ENTRIES-1:0] busy_first;
  reg  [127:0]               line_taken;
  integer                    i;

  // Tag T owns line T[6:0], shared with tag T^128, so a tag suits a request
  // that needs a line only while neither tag of its pair holds that line.
  // Both candidates are also held one-hot, so that the allocation is removed
  // without decoding the encoded candidate again.
  always @* begin
    line_taken = 128'd0;
    for (i = 0; i < TRACKER_ENTRIES; i = i + 1) begin
      line_taken[i%128] = line_taken[i%128] | line_hit[i];
    end
  end

  // remove this cycle's allocation
  always @* begin
    free_next = free & ~(line_hit & {TRACKER_ENTRIES{take_line}}) & ~(plain_hit & {TRACKER_ENTRIES{take_plain}});
    held_next = line_held | (line_taken & {128{take_line}});
    for (i = 0; i < TRACKER_ENTRIES; i = i + 1) begin
      line_open[i] = free_next[i] & ~held_next[i%128];
      line_busy[i] = free_next[i] & held_next[i%128];
    end
  end

  c2c_find_first #(
    .WIDTH(TRACKER_ENTRIES),
    .INDEX_BITS(8)
  ) u_line_search (
    .request(line_open),
    .found(line_found),
    .first(line_first),
    .first_index(line_index)
  );

  // Requests without a line prefer tags whose line is already held, which
  // keeps the free lines usable for writes.
  c2c_find_first #(
    .WIDTH(TRACKER_ENTRIES),
    .INDEX_BITS(8)
  ) u_busy_search (
    .request(line_busy),
    .found(busy_found),
    .first(busy_first),
    .first_index(busy_index)
  );

  // refresh both candidates every cycle, starting from tag 0 after reset
  always @(posedge clk) begin
    if (reset) begin
      line_candidate_valid <= 1'b1;
      line_candidate <= 8'd0;
      line_hit <= {{TRACKER_ENTRIES-1{1'b0}}, 1'b1};
      plain_candidate_valid <= 1'b1;
      plain_candidate <= 8'd0;
      plain_hit <= {{TRACKER_ENTRIES-1{1'b0}}, 1'b1};
    end else begin
      line_candidate_valid <= line_found;
      line_candidate <= line_index;
      line_hit <= line_first;
      plain_candidate_valid <= busy_found | line_found;
      plain_candidate <= busy_found ? busy_index : line_index;
      plain_hit <= busy_found ? busy_first : line_first;
    end
  end

endmodule
