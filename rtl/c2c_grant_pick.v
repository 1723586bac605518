// Grant pick and banked credits

module c2c_grant_pick #(
  parameter TRACKER_ENTRIES = 256
) (
  input  wire                         clk,
  input  wire                         reset,

  input  wire                         retry_valid,
  input  wire                         grant_valid,
  input  wire [7:0]                   event_tag,
  input  wire [3:0]                   event_type,
  input  wire [3:0]                   event_type_copy,

  output wire                         enqueue_valid,
  output wire [7:0]                   enqueue_tag,
  output wire [3:0]                   enqueue_type,
  output wire [TRACKER_ENTRIES-1:0]   enqueue_hit,
  output wire [TRACKER_ENTRIES*4-1:0] entry_type
);

  localparam BANK_MAX = 9'd511;

  reg                        stage_retry;
  reg                        stage_grant;
  reg  [7:0]                 stage_tag;
  reg  [3:0]                 stage_type;

  reg  [143:0]               bank_count;
  reg  [15:0]                bank_nonzero;
  reg  [127:0]               type_last;
  reg  [7:0]                 stage_last;
  wire [7:0]                 event_last;

  wire [TRACKER_ENTRIES-1:0] candidate;
  wire                       winner_found;
  wire [TRACKER_ENTRIES-1:0] winner;
  wire [7:0]                 winner_index;
  wire                       bank_take;
  wire                       bank_put;
  wire                       park;
  wire [TRACKER_ENTRIES-1:0] stage_hit;
  wire [8:0]                 bank_selected;
  wire [8:0]                 bank_next;
  wire                       bank_write;
  integer                    t;
  genvar                     n;

  // register the event beside the entries
  always @(posedge clk) begin
    if (reset) begin
      stage_retry <= 1'b0;
      stage_grant <= 1'b0;
      stage_tag <= 8'd0;
      stage_type <= 4'd0;
    end else begin
      stage_retry <= retry_valid;
      stage_grant <= grant_valid;
      stage_tag <= event_tag;
      stage_type <= event_type;
    end
  end

  // Register the pointer of the next event's type with the event, taking
  // this cycle's winner where it updates that same pointer, so that the
  // pick does not wait for a 16-way pointer select.
  assign event_last = (stage_grant & winner_found & (stage_type == event_type)) ? winner_index : type_last[8*event_type +: 8];

  always @(posedge clk) begin
    if (reset) begin
      stage_last <= 8'hff;
    end else begin
      stage_last <= event_last;
    end
  end

  c2c_tag_decode #(
    .WIDTH(TRACKER_ENTRIES)
  ) u_stage_decode (
    .tag(stage_tag),
    .hit(stage_hit)
  );

  assign bank_take = stage_retry & bank_nonzero[stage_type];
  assign park = stage_retry & ~bank_nonzero[stage_type];
  assign bank_put = stage_grant & ~winner_found;

  // keep each entry's waiting flag and credit type
  generate
    for (n = 0; n < TRACKER_ENTRIES; n = n + 1) begin : entry
      reg       waiting_r;
      reg [3:0] type_r;
      reg       match_r;
      wire [3:0] type_next;

      always @(posedge clk) begin
        if (reset) begin
          waiting_r <= 1'b0;
        end else if (park & stage_hit[n]) begin
          waiting_r <= 1'b1;
        end else if (stage_grant & winner[n]) begin
          waiting_r <= 1'b0;
        end
      end

      assign type_next = (stage_retry & stage_hit[n]) ? stage_type : type_r;

      always @(posedge clk) begin
        type_r <= type_next;
      end

      // Compare with the next event's type a cycle ahead. The type comes
      // from its own pin register, which keeps this wide fan-out off the
      // pointer select.
      always @(posedge clk) begin
        match_r <= type_next == event_type_copy;
      end

      assign candidate[n] = waiting_r & match_r;
      assign entry_type[4*n+3:4*n] = type_r;
    end
  endgenerate

  // pick round-robin among the entries waiting on this type
  c2c_round_robin #(
    .WIDTH(TRACKER_ENTRIES),
    .INDEX_BITS(8)
  ) u_pick (
    .request(candidate),
    .last(stage_last),
    .found(winner_found),
    .grant(winner),
    .grant_index(winner_index)
  );

  assign enqueue_valid = (stage_grant & winner_found) | bank_take;
  assign enqueue_tag = stage_retry ? stage_tag : winner_index;
  assign enqueue_type = stage_type;

  // Hand the queue the winner as one-hot as well, so that parking it does
  // not wait for the encoded index to be decoded again.
  assign enqueue_hit = (stage_hit & {TRACKER_ENTRIES{bank_take}}) | (winner & {TRACKER_ENTRIES{stage_grant}});

  // bank unclaimed grants per type
  assign bank_selected = bank_count[9*stage_type +: 9];
  assign bank_next = bank_put ? bank_selected + 9'd1 : bank_selected - 9'd1;
  assign bank_write = (bank_put & (bank_selected != BANK_MAX)) | bank_take;

  // Pointers start at the top index, so the first search after reset
  // begins at tag 0.
  always @(posedge clk) begin
    if (reset) begin
      bank_count <= 144'd0;
      bank_nonzero <= 16'd0;
      type_last <= {128{1'b1}};
    end else begin
      for (t = 0; t < 16; t = t + 1) begin
        if (stage_type == t[3:0]) begin
          if (bank_write) begin
            bank_count[9*t +: 9] <= bank_next;
            bank_nonzero[t] <= bank_next != 9'd0;
          end
          if (stage_grant & winner_found) begin
            type_last[8*t +: 8] <= winner_index;
          end
        end
      end
    end
  end

endmodule
