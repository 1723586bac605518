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

  output wire                         enqueue_valid,
  output wire [7:0]                   enqueue_tag,
  output wire [3:0]                   enqueue_type,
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

      always @(posedge clk) begin
        if (reset) begin
          waiting_r <= 1'b0;
        end else if (park & stage_hit[n]) begin
          waiting_r <= 1'b1;
        end else if (stage_grant & winner[n]) begin
          waiting_r <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (stage_retry & stage_hit[n]) begin
          type_r <= stage_type;
        end
      end

      assign candidate[n] = waiting_r & (type_r == stage_type);
      assign entry_type[4*n+3:4*n] = type_r;
    end
  endgenerate

  // pick round-robin among the entries waiting on this type
  c2c_round_robin #(
    .WIDTH(TRACKER_ENTRIES),
    .INDEX_BITS(8)
  ) u_pick (
    .request(candidate),
    .last(type_last[8*stage_type +: 8]),
    .found(winner_found),
    .grant(winner),
    .grant_index(winner_index)
  );

  assign enqueue_valid = (stage_grant & winner_found) | bank_take;
  assign enqueue_tag = stage_retry ? stage_tag : winner_index;
  assign enqueue_type = stage_type;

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
