// Request tracker

module c2c_tracker #(
  parameter TRACKER_ENTRIES = 256
) (
  input  wire        clk,
  input  wire        reset,

  input  wire        alloc_valid,
  input  wire        alloc_is_write,
  input  wire        alloc_is_dataless,
  input  wire        alloc_ordered,
  input  wire [1:0]  alloc_beat_mask,
  output wire        alloc_ready,
  output wire [7:0]  alloc_tag,
  output wire [6:0]  alloc_line,

  input  wire        wbeat_valid,
  input  wire [7:0]  wbeat_tag,
  input  wire        wbeat_in_range,
  input  wire [1:0]  wbeat_dataid,
  output wire        wbeat_accept,
  output wire [6:0]  wbeat_line,

  input  wire        rsp_valid,
  input  wire [7:0]  rsp_tag,
  input  wire [4:0]  rsp_opcode,
  input  wire [3:0]  rsp_pcrdtype,
  input  wire [3:0]  rsp_pcrdtype_copy,
  output wire        fwd_rsp_valid,
  output wire [4:0]  fwd_rsp_opcode,
  output wire [6:0]  fwd_rsp_line,

  input  wire        rdat_valid,
  input  wire [7:0]  rdat_tag,
  input  wire [1:0]  rdat_dataid,
  output wire        fwd_dat_valid,

  output wire        reissue_valid,
  output wire [7:0]  reissue_tag,
  output wire [3:0]  reissue_pcrdtype,
  input  wire        reissue_ready,

  input  wire [3:0]  wdata_busy,
  output wire        ldat_valid,
  output wire [6:0]  ldat_line,
  output wire        ldat_beat,
  output wire [7:0]  ldat_tag,
  output wire [23:0] ldat_macro_address,
  input  wire        ldat_ready,

  input  wire        data_sent,
  input  wire [7:0]  data_sent_tag,
  input  wire        data_sent_beat,

  output wire [8:0]  tags_in_use,
  output reg         retry_ack_event,
  output reg         reissue_event,
  output reg         rsp_error_event,
  output reg         dat_error_event,
  output reg         wbeat_error_event
);


  localparam [4:0] RETRY_ACK      = 5'h03;
  localparam [4:0] COMP           = 5'h04;
  localparam [4:0] COMP_DBID_RESP = 5'h05;
  localparam [4:0] DBID_RESP      = 5'h06;
  localparam [4:0] PCRD_GRANT     = 5'h07;
  localparam [4:0] READ_RECEIPT   = 5'h08;

  // per-entry conditions, padded to 256 so that any tag indexes them
  wire [TRACKER_ENTRIES-1:0] valid;
  wire [255:0]  line_owner;
  wire [255:0]  ordered;
  wire [255:0]  retry_open;
  wire [255:0]  comp_open;
  wire [255:0]  comp_dbid_open;
  wire [255:0]  dbid_open;
  wire [255:0]  receipt_open;
  wire [255:0]  read_open_first;
  wire [255:0]  read_open_second;
  wire [255:0]  write_open_first;
  wire [255:0]  write_open_second;
  wire [255:0]  send_first;
  wire [255:0]  send_second;

  wire [TRACKER_ENTRIES-1:0] alloc_hit;
  wire [TRACKER_ENTRIES-1:0] rsp_hit;
  wire [TRACKER_ENTRIES-1:0] rdat_hit;
  wire [TRACKER_ENTRIES-1:0] wbeat_hit;
  wire [TRACKER_ENTRIES-1:0] reissue_hit;
  wire [TRACKER_ENTRIES-1:0] sent_hit;

  wire          line_found;
  wire [7:0]    line_candidate;
  wire          plain_found;
  wire [7:0]    plain_candidate;
  wire [TRACKER_ENTRIES-1:0] line_candidate_hit;
  wire [TRACKER_ENTRIES-1:0] plain_candidate_hit;
  wire          alloc_needs_line;
  wire          alloc_fire;
  wire          take_line;
  wire          take_plain;
  reg  [127:0]  line_held;

  wire          rsp_ordered;
  wire          rsp_is_retry;
  wire          rsp_is_comp;
  wire          rsp_is_comp_dbid;
  wire          rsp_is_dbid;
  wire          rsp_is_receipt;
  wire          rdat_taken;
  wire          wbeat_taken;
  wire          retry_accept;
  wire          grant_accept;
  wire          comp_accept;
  wire          comp_dbid_accept;
  wire          dbid_accept;
  wire          receipt_accept;
  wire          rsp_error;

  wire          rdat_beat;
  wire          rdat_accept;
  wire          rdat_same_tag;
  wire          wbeat_beat;
  wire          reissue_fire;

  reg  [127:0]  pending_first;
  reg  [127:0]  pending_second;
  reg  [127:0]  upper_owner;
  wire [127:0]  fetched_line;

  wire          enqueue_valid;
  wire [7:0]    enqueue_tag;
  wire [3:0]    enqueue_type;
  wire [TRACKER_ENTRIES-1:0] enqueue_hit;
  wire [TRACKER_ENTRIES*4-1:0] entry_type;

  integer       i;
  genvar        n;

  // allocate a tag, which brings its line where one is needed
  assign alloc_needs_line = alloc_is_write | alloc_is_dataless | alloc_ordered;
  assign alloc_ready = alloc_needs_line ? line_found : plain_found;
  assign alloc_tag = alloc_needs_line ? line_candidate : plain_candidate;
  assign alloc_line = alloc_tag[6:0];
  assign alloc_fire = alloc_valid & alloc_ready;
  assign take_line = alloc_valid & alloc_needs_line & line_found;
  assign take_plain = alloc_valid & ~alloc_needs_line & plain_found;

  always @* begin
    for (i = 0; i < 128; i = i + 1) begin
      line_held[i] = line_owner[i] | line_owner[i+128];
    end
  end

  c2c_tag_alloc #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_tag_alloc (
    .clk(clk),
    .reset(reset),
    .free(~valid),
    .line_held(line_held),
    .take_line(take_line),
    .take_plain(take_plain),
    .line_candidate_valid(line_found),
    .line_candidate(line_candidate),
    .plain_candidate_valid(plain_found),
    .plain_candidate(plain_candidate),
    .line_hit(line_candidate_hit),
    .plain_hit(plain_candidate_hit)
  );

  assign alloc_hit = alloc_needs_line ? line_candidate_hit : plain_candidate_hit;

  // decode the tags of this cycle
  c2c_tag_decode #(
    .WIDTH(TRACKER_ENTRIES)
  ) u_rsp_decode (
    .tag(rsp_tag),
    .hit(rsp_hit)
  );

  c2c_tag_decode #(
    .WIDTH(TRACKER_ENTRIES)
  ) u_rdat_decode (
    .tag(rdat_tag),
    .hit(rdat_hit)
  );

  c2c_tag_decode #(
    .WIDTH(TRACKER_ENTRIES)
  ) u_wbeat_decode (
    .tag(wbeat_tag),
    .hit(wbeat_hit)
  );

  c2c_tag_decode #(
    .WIDTH(TRACKER_ENTRIES)
  ) u_reissue_decode (
    .tag(reissue_tag),
    .hit(reissue_hit)
  );

  c2c_tag_decode #(
    .WIDTH(TRACKER_ENTRIES)
  ) u_sent_decode (
    .tag(data_sent_tag),
    .hit(sent_hit)
  );

  // classify the received response
  assign rsp_ordered = ordered[rsp_tag];
  assign rsp_is_retry = rsp_valid & (rsp_opcode == RETRY_ACK);
  assign rsp_is_comp = rsp_valid & (rsp_opcode == COMP);
  assign rsp_is_comp_dbid = rsp_valid & (rsp_opcode == COMP_DBID_RESP);
  assign rsp_is_dbid = rsp_valid & (rsp_opcode == DBID_RESP);
  assign rsp_is_receipt = rsp_valid & (rsp_opcode == READ_RECEIPT);
  assign retry_accept = rsp_is_retry & retry_open[rsp_tag];
  assign grant_accept = rsp_valid & (rsp_opcode == PCRD_GRANT);
  assign comp_accept = rsp_is_comp & comp_open[rsp_tag];
  assign comp_dbid_accept = rsp_is_comp_dbid & comp_dbid_open[rsp_tag];
  assign dbid_accept = rsp_is_dbid & dbid_open[rsp_tag];
  assign receipt_accept = rsp_is_receipt & receipt_open[rsp_tag];
  assign rsp_error = rsp_valid & ~(retry_accept | grant_accept | comp_accept | comp_dbid_accept | dbid_accept | receipt_accept);

  // The requester of an unordered write already has the bridge's own
  // DBIDResp, so the far side's DBIDResp is dropped and CompDBIDResp goes out as Comp.
  assign fwd_rsp_valid = comp_accept | comp_dbid_accept | (rsp_ordered & (dbid_accept | receipt_accept));
  assign fwd_rsp_opcode = dbid_accept ? DBID_RESP :
                          receipt_accept ? READ_RECEIPT :
                          (comp_dbid_accept & rsp_ordered) ? COMP_DBID_RESP :
                          COMP;
  assign fwd_rsp_line = rsp_tag[6:0];

  // classify the received data beat
  assign rdat_beat = rdat_dataid[1];
  assign rdat_taken = rdat_valid & ~rdat_dataid[0];
  assign rdat_accept = rdat_taken & (rdat_beat ? read_open_second[rdat_tag] : read_open_first[rdat_tag]);
  assign fwd_dat_valid = rdat_accept;

  // A CompData beat in the same chunk as a RetryAck of its tag, for a read,
  // counts as taken before the RetryAck.
  assign rdat_same_tag = rdat_taken & (rdat_tag == rsp_tag);

  // Count a write beat into its line. A beat whose TxnID names no write
  // awaiting it is dropped before the store.
  assign wbeat_beat = wbeat_dataid[1];
  assign wbeat_taken = wbeat_valid & wbeat_in_range & ~wbeat_dataid[0];
  assign wbeat_accept = wbeat_taken & (wbeat_beat ? write_open_second[wbeat_tag] : write_open_first[wbeat_tag]);
  assign wbeat_line = wbeat_tag[6:0];

  assign reissue_fire = reissue_valid & reissue_ready;

  // hold each entry's state
  generate
    for (n = 0; n < TRACKER_ENTRIES; n = n + 1) begin : entry
      reg       valid_r;
      reg       write_r;
      reg       dataless_r;
      reg       ordered_r;
      reg [1:0] expect_r;
      reg       retried_r;
      reg       awaiting_r;
      reg       done_r;
      reg       released_r;
      reg [1:0] arrived_r;
      reg [1:0] fetched_r;
      reg [1:0] sent_r;
      wire      read;
      wire      complete;
      wire      open;
      wire      ready;
      wire      responded;
      wire      retry_late;
      wire      retry_here;
      wire      done_here;
      wire      release_here;
      wire      first_here;
      wire      second_here;

      assign read = ~write_r & ~dataless_r;
      assign complete = write_r ? done_r & (sent_r == expect_r) :
                        dataless_r ? done_r :
                        (arrived_r == expect_r) & (done_r | ~ordered_r);
      assign open = valid_r & ~complete & ~awaiting_r;
      assign ready = valid_r & write_r & released_r & (arrived_r == expect_r);

      // A RetryAck after any response of its issue is a protocol error. The
      // awaiting term changes no reachable state, because an entry that waits
      // on a credit has retried_r set too. It keeps the next state of
      // awaiting_r free of the reissue pick.
      assign responded = done_r | released_r | (~write_r & (arrived_r[0] | arrived_r[1]));
      assign retry_late = (responded | (rdat_same_tag & read)) & ~awaiting_r;

      // Accept this entry's own events from its own open flags, which is
      // the same as the accept for the tag but keeps the tag's 256-way
      // select off the path to every entry.
      assign retry_here = rsp_is_retry & rsp_hit[n] & retry_open[n];
      assign done_here = rsp_hit[n] & ((rsp_is_comp & comp_open[n]) | (rsp_is_comp_dbid & comp_dbid_open[n]) | (rsp_is_receipt & receipt_open[n]));
      assign release_here = rsp_hit[n] & ((rsp_is_comp_dbid & comp_dbid_open[n]) | (rsp_is_dbid & dbid_open[n]));
      assign first_here = (rdat_taken & rdat_hit[n] & ~rdat_beat & read_open_first[n]) | (wbeat_taken & wbeat_hit[n] & ~wbeat_beat & write_open_first[n]);
      assign second_here = (rdat_taken & rdat_hit[n] & rdat_beat & read_open_second[n]) | (wbeat_taken & wbeat_hit[n] & wbeat_beat & write_open_second[n]);

      // Only the valid flag is reset. Every other field is loaded when the
      // tag is allocated and is read only through a term gated by valid.
      always @(posedge clk) begin
        if (reset) begin
          valid_r <= 1'b0;
        end else if (alloc_fire & alloc_hit[n]) begin
          valid_r <= 1'b1;
        end else if (valid_r & complete) begin
          valid_r <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (alloc_fire & alloc_hit[n]) begin
          write_r <= alloc_is_write;
          dataless_r <= alloc_is_dataless & ~alloc_is_write;
          ordered_r <= alloc_ordered;
          expect_r <= alloc_is_dataless & ~alloc_is_write ? 2'b00 : alloc_beat_mask;
          retried_r <= 1'b0;
          awaiting_r <= 1'b0;
          done_r <= 1'b0;
          released_r <= 1'b0;
          arrived_r <= 2'b00;
          fetched_r <= 2'b00;
          sent_r <= 2'b00;
        end else begin
          if (retry_here) begin
            retried_r <= 1'b1;
            awaiting_r <= 1'b1;
          end else if (reissue_fire & reissue_hit[n]) begin
            awaiting_r <= 1'b0;
          end
          if (done_here) begin
            done_r <= 1'b1;
          end
          if (release_here) begin
            released_r <= 1'b1;
          end
          if (first_here) begin
            arrived_r[0] <= 1'b1;
          end
          if (second_here) begin
            arrived_r[1] <= 1'b1;
          end
          if (fetched_line[n%128] & ready & ~ldat_beat) begin
            fetched_r[0] <= 1'b1;
          end
          if (fetched_line[n%128] & ready & ldat_beat) begin
            fetched_r[1] <= 1'b1;
          end

          // A beat read from the store still waits in the packer, and the
          // tag must not be offered while it does.
          if (data_sent & sent_hit[n] & ~data_sent_beat) begin
            sent_r[0] <= 1'b1;
          end
          if (data_sent & sent_hit[n] & data_sent_beat) begin
            sent_r[1] <= 1'b1;
          end
        end
      end

      assign valid[n] = valid_r;
      assign line_owner[n] = valid_r & (write_r | dataless_r | ordered_r);
      assign ordered[n] = ordered_r;
      assign retry_open[n] = valid_r & ~complete & ~retried_r & ~retry_late;
      assign comp_open[n] = open & ~read & ~done_r;
      assign comp_dbid_open[n] = open & write_r & ~done_r & ~released_r;
      assign dbid_open[n] = open & write_r & ~released_r;
      assign receipt_open[n] = open & read & ordered_r & ~done_r;
      assign read_open_first[n] = open & read & expect_r[0] & ~arrived_r[0];
      assign read_open_second[n] = open & read & expect_r[1] & ~arrived_r[1];
      assign write_open_first[n] = valid_r & write_r & expect_r[0] & ~arrived_r[0];
      assign write_open_second[n] = valid_r & write_r & expect_r[1] & ~arrived_r[1];
      assign send_first[n] = ready & expect_r[0] & ~fetched_r[0];
      assign send_second[n] = ready & expect_r[1] & ~fetched_r[1];
    end

    // tie off tags above the entry count
    for (n = TRACKER_ENTRIES; n < 256; n = n + 1) begin : unused_tag
      assign line_owner[n] = 1'b0;
      assign ordered[n] = 1'b0;
      assign retry_open[n] = 1'b0;
      assign comp_open[n] = 1'b0;
      assign comp_dbid_open[n] = 1'b0;
      assign dbid_open[n] = 1'b0;
      assign receipt_open[n] = 1'b0;
      assign read_open_first[n] = 1'b0;
      assign read_open_second[n] = 1'b0;
      assign write_open_first[n] = 1'b0;
      assign write_open_second[n] = 1'b0;
      assign send_first[n] = 1'b0;
      assign send_second[n] = 1'b0;
    end
  endgenerate

  // merge the two tags of each line for the link read pick
  always @* begin
    for (i = 0; i < 128; i = i + 1) begin
      pending_first[i] = send_first[i] | send_first[i+128];
      pending_second[i] = send_second[i] | send_second[i+128];
      upper_owner[i] = line_owner[i+128];
    end
  end

  c2c_line_release u_line_release (
    .clk(clk),
    .reset(reset),
    .pending_first(pending_first),
    .pending_second(pending_second),
    .upper_owner(upper_owner),
    .busy(wdata_busy),
    .ldat_valid(ldat_valid),
    .ldat_line(ldat_line),
    .ldat_beat(ldat_beat),
    .ldat_tag(ldat_tag),
    .ldat_macro_address(ldat_macro_address),
    .ldat_ready(ldat_ready),
    .fetched_line(fetched_line)
  );

  // pick grants and bank credits
  c2c_grant_pick #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_grant_pick (
    .clk(clk),
    .reset(reset),
    .retry_valid(retry_accept),
    .grant_valid(grant_accept),
    .event_tag(rsp_tag),
    .event_type(rsp_pcrdtype),
    .event_type_copy(rsp_pcrdtype_copy),
    .enqueue_valid(enqueue_valid),
    .enqueue_tag(enqueue_tag),
    .enqueue_type(enqueue_type),
    .enqueue_hit(enqueue_hit),
    .entry_type(entry_type)
  );

  c2c_reissue_queue #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_reissue_queue (
    .clk(clk),
    .reset(reset),
    .enqueue_valid(enqueue_valid),
    .enqueue_tag(enqueue_tag),
    .enqueue_type(enqueue_type),
    .enqueue_hit(enqueue_hit),
    .entry_type(entry_type),
    .reissue_valid(reissue_valid),
    .reissue_tag(reissue_tag),
    .reissue_pcrdtype(reissue_pcrdtype),
    .reissue_ready(reissue_ready)
  );

  // count the tags in use
  c2c_popcount #(
    .WIDTH(TRACKER_ENTRIES)
  ) u_tags_in_use (
    .clk(clk),
    .reset(reset),
    .bits(valid),
    .count(tags_in_use)
  );

  // pulse the event counters
  always @(posedge clk) begin
    if (reset) begin
      retry_ack_event <= 1'b0;
      reissue_event <= 1'b0;
      rsp_error_event <= 1'b0;
      dat_error_event <= 1'b0;
      wbeat_error_event <= 1'b0;
    end else begin
      retry_ack_event <= retry_accept;
      reissue_event <= reissue_fire;
      rsp_error_event <= rsp_error;
      dat_error_event <= rdat_valid & ~rdat_accept;
      wbeat_error_event <= wbeat_valid & ~wbeat_accept;
    end
  end

endmodule
