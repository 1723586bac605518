--- a/tb/c2c_far_agent.sv
+++ b/tb/c2c_far_agent.sv
@@ -49,6 +49,15 @@
   int grants_behind_retry = 0;
   bit pinned [256];
 
+  // RetryAck after a response of the same issue, one entry per first issue taken
+  int late_retry_after [$];
+  int late_retry_gap [$];
+  int late_retry_type = 15;
+  bit late_retry_grant = 1'b1;
+
+  // DataID of a CompData beat of the tag sent beside the RetryAck of a retried first issue
+  int retry_beside_ids [$];
+
   localparam int STYLE_COMP_DBID = 0;
   localparam int STYLE_DBID_FIRST = 1;
   localparam int STYLE_COMP_FIRST = 2;
@@ -75,6 +84,9 @@
   bit         comp_waits_data [256];
   int         items_pending [256];
   int         owed_grants [16];
+  bit         late_hold [256];
+  int         late_gap [256];
+  bit         late_sent [256];
 
   int markers_owed = 0;
   int markers_seen = 0;
@@ -93,6 +105,8 @@
   int reissues_seen = 0;
   int retries_sent = 0;
   int grants_sent = 0;
+  int late_retries_sent = 0;
+  int retries_beside_sent = 0;
 
   initial begin
     random = new(SEED_OFFSET);
@@ -125,6 +139,9 @@
     data_got[tag] = 2'b00;
     comp_waits_data[tag] = 1'b0;
     items_pending[tag] = 0;
+    late_hold[tag] = 1'b0;
+    late_gap[tag] = 0;
+    late_sent[tag] = 1'b0;
   endfunction
 
   function automatic int busy_count();
@@ -277,7 +294,7 @@
   endfunction
 
   // answer a request that is not retried
-  function automatic void accept(int tag);
+  function automatic void accept(int tag, int late = LATE_NONE);
     int base;
     int first_beat;
     int style;
@@ -290,6 +307,8 @@
       KIND_READ: begin
         first_beat = (beats[tag] == 2'b11 && random.chance(beat_swap_permille)) ? 1 : 0;
         position = !ordered[tag] ? 0 : receipt_position >= 0 ? receipt_position : random.range(0, 3);
+        if (late == LATE_AFTER_RECEIPT) position = 0;
+        else if (late != LATE_NONE) position = 2;
         for (int n = 0; n < 2; n++) begin
           int index;
           index = n == 0 ? first_beat : 1 - first_beat;
@@ -315,6 +334,9 @@
         if (random.chance(comp_dbid_permille)) style = STYLE_COMP_DBID;
         else if (random.chance(comp_first_permille)) style = STYLE_COMP_FIRST;
         else style = STYLE_DBID_FIRST;
+        if (late == LATE_AFTER_DBID) style = STYLE_DBID_FIRST;
+        if (late == LATE_AFTER_COMP) style = STYLE_COMP_FIRST;
+        if (late == LATE_AFTER_COMP_DBID) style = STYLE_COMP_DBID;
         case (style)
           STYLE_COMP_DBID: begin
             queue_response(tag, far_rsp_slot(tag[7:0], RSP_COMP_DBID, pick_resp_err(), pick_resp(), pick_fwd_state(), 4'd0, 1'b0), base, 1'b0, 1'b1);
@@ -335,6 +357,111 @@
         scoreboard.fail($sformatf("far side got a request that is not forwarded (Opcodes): %s", show_link_request(s)));
       end
     endcase
+    if (late != LATE_NONE) mark_late_trigger(tag, late);
+  endfunction
+
+  function automatic int find_item(ref c2c_far_item queue [$], input int tag, input int opcode, input int skip);
+    foreach (queue[i]) begin
+      if (queue[i].tag == tag && (opcode < 0 || queue[i].bits[12:8] == opcode)) begin
+        if (skip == 0) return i;
+        skip--;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Mark the item after which, or beside which, the RetryAck goes. Every
+  // item of the tag due at or after it is held until the RetryAck has been
+  // taken, so the transaction is still open when the RetryAck arrives.
+  function automatic void mark_late_trigger(int tag, int late);
+    int index;
+    int trigger_time;
+    bit [1:0] data_id;
+    c2c_far_item stray;
+    index = -1;
+    case (late)
+      LATE_AFTER_DBID:      index = find_item(response_items, tag, RSP_DBID, 0);
+      LATE_AFTER_COMP:      index = find_item(response_items, tag, RSP_COMP, 0);
+      LATE_AFTER_COMP_DBID: index = find_item(response_items, tag, RSP_COMP_DBID, 0);
+      LATE_AFTER_RECEIPT:   index = find_item(response_items, tag, RSP_READ_RECEIPT, 0);
+      LATE_AFTER_FIRST_BEAT, LATE_WITH_FIRST_BEAT: index = find_item(data_items, tag, -1, 0);
+      LATE_AFTER_LAST_BEAT: index = find_item(data_items, tag, -1, beats[tag] == 2'b11 ? 1 : 0);
+      LATE_WITH_WRONG_HALF: index = find_item(data_items, tag, -1, 0);
+      default: ;
+    endcase
+    if (index < 0) begin
+      scoreboard.fail($sformatf("far side has no item on tag %0d for the late RetryAck point %0d (bench setup)", tag, late));
+      return;
+    end
+    late_hold[tag] = 1'b1;
+    trigger_time = late >= LATE_AFTER_FIRST_BEAT ? data_items[index].not_before : response_items[index].not_before;
+    foreach (response_items[i]) if (response_items[i].tag == tag && response_items[i].not_before < trigger_time) response_items[i].late_free = 1'b1;
+    foreach (data_items[i]) if (data_items[i].tag == tag && data_items[i].not_before < trigger_time) data_items[i].late_free = 1'b1;
+    if (late == LATE_WITH_WRONG_HALF) begin
+      // a beat that does not fit, ahead of the real ones and with no far-side bookkeeping
+      data_id = data_items[index].bits[274:273];
+      data_id = {~data_id[1], 1'b0};
+      stray = new();
+      stray.bits = far_data_slot(random.wide(), tag[7:0], 2'b00, 3'd0, data_id);
+      stray.not_before = data_items[index].not_before;
+      stray.tag = -1;
+      stray.late_tag = tag;
+      stray.late_beside = 1'b1;
+      data_items.insert(index, stray);
+    end else if (late == LATE_AFTER_DBID || late == LATE_AFTER_COMP || late == LATE_AFTER_COMP_DBID || late == LATE_AFTER_RECEIPT) begin
+      response_items[index].late_tag = tag;
+    end else begin
+      data_items[index].late_tag = tag;
+      data_items[index].late_beside = late == LATE_WITH_FIRST_BEAT;
+    end
+  endfunction
+
+  function automatic c2c_far_item late_retry_item(int tag);
+    c2c_far_item item;
+    item = new();
+    item.bits = {256'b0, far_rsp_slot(tag[7:0], RSP_RETRY_ACK, 2'b00, 3'd0, 3'd0, late_retry_type[3:0], 1'b0)};
+    item.not_before = cycle;
+    item.tag = tag;
+    item.late_retry = 1'b1;
+    return item;
+  endfunction
+
+  function automatic c2c_far_item retry_item(int tag, int pcrd);
+    c2c_far_item item;
+    item = new();
+    item.bits = {256'b0, far_rsp_slot(tag[7:0], RSP_RETRY_ACK, 2'b00, 3'd0, 3'd0, pcrd[3:0], 1'b0)};
+    item.not_before = cycle;
+    item.tag = tag;
+    item.retry_type = pcrd;
+    return item;
+  endfunction
+
+  // Put a CompData beat of the tag, with no far-side bookkeeping, in the
+  // chunk of the RetryAck. The grant follows once the RetryAck is taken.
+  function automatic void retry_beside_beat(int tag, int pcrd, int delay);
+    c2c_far_item stray;
+    stray = new();
+    stray.bits = far_data_slot(random.wide(), tag[7:0], 2'b00, 3'd0, 2'(retry_beside_ids.pop_front()));
+    stray.not_before = cycle + delay;
+    stray.tag = -1;
+    stray.late_tag = tag;
+    stray.late_beside = 1'b1;
+    stray.retry_type = pcrd;
+    insert_item(data_items, stray);
+  endfunction
+
+  // Queue the RetryAck once its trigger has been taken. A gap of 0 puts it
+  // at the head, so it goes in the very next chunk.
+  function automatic void queue_late_retry(int tag);
+    c2c_far_item item;
+    item = late_retry_item(tag);
+    if (late_gap[tag] == 0) begin
+      response_items.push_front(item);
+      items_pending[tag]++;
+    end else begin
+      item.not_before = cycle + late_gap[tag];
+      insert_item(response_items, item);
+    end
   endfunction
 
   function automatic void retire_if_done(int tag);
@@ -364,6 +491,7 @@
           data_got[i] = beats[i];
           comp_waits_data[i] = 1'b0;
           awaiting_reissue[i] = 1'b0;
+          late_hold[i] = 1'b0;
         end
       end
       for (int p = 0; p < 16; p++) owed_grants[p] = 0;
@@ -387,7 +515,9 @@
         awaiting_reissue[tag] = 1'b1;
         retry_at = random.range(1, 4);
         retries_sent++;
-        if (grants_behind_retry > 0) begin
+        if (retry_beside_ids.size() > 0) begin
+          retry_beside_beat(tag, pcrd, retry_at);
+        end else if (grants_behind_retry > 0) begin
           // grants of the same type on the cycles right after the RetryAck
           queue_response(tag, far_rsp_slot(tag[7:0], RSP_RETRY_ACK, 2'b00, 3'd0, 3'd0, pcrd[3:0], 1'b0), retry_at, 1'b0, 1'b0);
           for (int i = 1; i <= grants_behind_retry; i++)
@@ -404,12 +534,20 @@
           queue_response(-1, far_rsp_slot(8'd0, RSP_PCRD_GRANT, 2'b00, 3'd0, 3'd0, pcrd[3:0], 1'b0),
                          retry_at + random.range(grant_delay_min, grant_delay_max), 1'b0, 1'b0);
         end
+      end else if (late_retry_after.size() > 0) begin
+        late_gap[tag] = late_retry_gap.size() > 0 ? late_retry_gap.pop_front() : 0;
+        accept(tag, late_retry_after.pop_front());
       end else begin
         accept(tag);
       end
       return;
     end
     reissues_seen++;
+    if (busy[tag] && late_sent[tag]) begin
+      scoreboard.fail($sformatf("reissue on tag %0d after a RetryAck that followed a response of its issue, which the bridge must drop (Opcodes, revision 1.1): %s",
+                                tag, show_link_request(s)));
+      return;
+    end
     if (!busy[tag] || !awaiting_reissue[tag]) begin
       scoreboard.fail($sformatf("reissue on tag %0d, which has no retried request at the far side: %s", tag, show_link_request(s)));
       return;
@@ -472,12 +610,20 @@
           RSP_READ_RECEIPT: receipt_sent[tag] = 1'b1;
           default: ;
         endcase
+        if (current_response.late_tag >= 0) queue_late_retry(tag);
+        if (current_response.late_retry) late_retry_taken(tag);
+        if (current_response.retry_type >= 0) begin
+          retries_beside_sent++;
+          queue_response(-1, far_rsp_slot(8'd0, RSP_PCRD_GRANT, 2'b00, 3'd0, 3'd0, current_response.retry_type[3:0], 1'b0),
+                         random.range(grant_delay_min, grant_delay_max), 1'b0, 1'b0);
+        end
         retire_if_done(tag);
       end
     end
     if (current_data != null) begin
       rx_data_beats++;
       tag = current_data.tag;
+      if (current_data.late_tag >= 0 && !current_data.late_beside) queue_late_retry(current_data.late_tag);
       if (tag >= 0) begin
         items_pending[tag]--;
         data_sent[tag][current_data.bits[274]] = 1'b1;
@@ -486,12 +632,25 @@
     end
   endfunction
 
+  // The bridge drops this RetryAck, so no reissue is awaited. The grant that
+  // it promised is sent anyway and is banked, so a bridge that took the
+  // RetryAck shows it by sending the request again. A test that checks a
+  // credit banked before the RetryAck turns the grant off.
+  function automatic void late_retry_taken(int tag);
+    late_retries_sent++;
+    late_sent[tag] = 1'b1;
+    late_hold[tag] = 1'b0;
+    if (late_retry_grant)
+      queue_response(-1, far_rsp_slot(8'd0, RSP_PCRD_GRANT, 2'b00, 3'd0, 3'd0, late_retry_type[3:0], 1'b0), 2, 1'b0, 1'b0);
+  endfunction
+
   function automatic c2c_far_item take_item(ref c2c_far_item queue [$], input bit responses);
     c2c_far_item item;
     foreach (queue[i]) begin
       if (queue[i].not_before > cycle) break;
       if (!(hold_completions && queue[i].holdable) && !(hold_dbid && queue[i].dbid_item) &&
           !(queue[i].tag >= 0 && pinned[queue[i].tag]) &&
+          !(queue[i].tag >= 0 && late_hold[queue[i].tag] && queue[i].late_tag < 0 && !queue[i].late_retry && !queue[i].late_free) &&
           !(hold_receipts && responses && queue[i].tag >= 0 && queue[i].bits[12:8] == RSP_READ_RECEIPT)) begin
         item = queue[i];
         queue.delete(i);
@@ -525,8 +684,12 @@
     end
     if (!(d2d_rx_valid && !(outputs_known && d2d_rx_ready))) begin
       if (!random.chance(rx_idle_permille)) begin
-        current_response = take_item(response_items, 1'b1);
         current_data = take_item(data_items, 1'b0);
+        if (current_data != null && current_data.late_beside) begin
+          if (current_data.retry_type >= 0) current_response = retry_item(current_data.late_tag, current_data.retry_type);
+          else current_response = late_retry_item(current_data.late_tag);
+          items_pending[current_data.late_tag]++;
+        end else current_response = take_item(response_items, 1'b1);
       end
       d2d_rx_valid <= current_response != null || current_data != null;
       d2d_rx_data <= {current_data != null, current_data != null ? current_data.bits : 383'b0,
--- a/tb/c2c_ref_model.sv
+++ b/tb/c2c_ref_model.sv
@@ -42,6 +42,17 @@
   localparam int KIND_DATALESS = 2;
   localparam int KIND_LOCAL    = 3;
 
+  // where the far side puts a RetryAck after a response of the same issue
+  localparam int LATE_NONE            = 0;
+  localparam int LATE_AFTER_DBID      = 1;
+  localparam int LATE_AFTER_COMP      = 2;
+  localparam int LATE_AFTER_COMP_DBID = 3;
+  localparam int LATE_AFTER_RECEIPT   = 4;
+  localparam int LATE_AFTER_FIRST_BEAT = 5;
+  localparam int LATE_AFTER_LAST_BEAT = 6;
+  localparam int LATE_WITH_FIRST_BEAT = 7;
+  localparam int LATE_WITH_WRONG_HALF = 8;
+
   // latency bounds in edges
   localparam int REISSUE_BOUND  = 7;
   localparam int RESPONSE_BOUND = 5;
@@ -353,6 +364,7 @@
     int unsigned reissues = 0;
     int unsigned protocol_errors = 0;
     int unsigned local_completions = 0;
+    int         late_retry_acks = 0;
 
     // totals for progress lines
     int         accepted = 0;
@@ -795,7 +807,7 @@
         end
         return;
       end
-      if (response_valid) far_response(response);
+      if (response_valid) far_response(response, data_valid && data[263:256] == response[7:0] && !data[273]);
       if (data_valid) far_data(data);
     endfunction
 
@@ -804,7 +816,9 @@
       note($sformatf("expected protocol error: %s", message));
     endfunction
 
-    function void far_response(bit [126:0] s);
+    // A read counts a beat of its tag in the data slot of the same chunk,
+    // DataID bit 0 clear, as taken before the RetryAck.
+    function void far_response(bit [126:0] s, bit beat_beside);
       bit [7:0] tag;
       bit [4:0] opcode;
       bit [3:0] pcrd;
@@ -850,7 +864,13 @@
       t = txns[tag_owner[tag]];
       case (opcode)
         RSP_RETRY_ACK: begin
-          if (t.retried || t.reissued || t.reissue_pending || t.far_dbid || t.far_comp || t.far_receipt || t.far_beats != 0) begin
+          if (!t.retried && (t.far_dbid || t.far_comp || t.far_receipt || t.far_beats != 0 || (beat_beside && t.kind == KIND_READ))) begin
+            late_retry_acks++;
+            protocol_error($sformatf("RetryAck to tag %0d after a response of its issue%s", tag,
+                                     beat_beside && t.kind == KIND_READ ? ", a beat of the read in the same chunk" : ""));
+            return;
+          end
+          if (t.retried || t.reissued || t.reissue_pending) begin
             protocol_error($sformatf("RetryAck to tag %0d that is not a waiting first issue", tag));
             return;
           end
@@ -1082,6 +1102,11 @@
     int         tag = 0;
     bit         holdable = 0;
     bit         dbid_item = 0;
+    int         late_tag = -1;
+    bit         late_beside = 0;
+    bit         late_retry = 0;
+    bit         late_free = 0;
+    int         retry_type = -1;
   endclass
 
   c2c_scoreboard scoreboard;
--- a/tb/maltese_c2c_tb.sv
+++ b/tb/maltese_c2c_tb.sv
@@ -596,6 +596,192 @@
     end
   endtask
 
+  // The far side sends a RetryAck after a response of the same issue, which
+  // the bridge must drop and count, and the transaction completes normally.
+  task automatic late_retry_case(string name, bit [127:0] f, int late, int gap, int errors = 1, bit hold_beats = 1'b0,
+                                 bit still_open = 1'b1);
+    int errors_before;
+    int far_reissues_before;
+    int late_before;
+    int sent_before;
+    int waited;
+    bit [31:0] data;
+    scoreboard.note($sformatf("late RetryAck: %s", name));
+    errors_before = scoreboard.protocol_errors;
+    far_reissues_before = far.reissues_seen;
+    late_before = scoreboard.late_retry_acks;
+    sent_before = far.late_retries_sent;
+    far.late_retry_after.push_back(late);
+    far.late_retry_gap.push_back(gap);
+
+    // hold the write beats so that the write is still open at the RetryAck
+    mesh.pause_beats = hold_beats;
+    send(f);
+    waited = 0;
+    while (far.late_retries_sent == sent_before && waited < 300) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    mesh.pause_beats = 1'b0;
+    if (far.late_retries_sent != sent_before + 1) scoreboard.fail($sformatf("%s: far side sent no RetryAck after the response (bench setup)", name));
+    wait_done(f, 500, name);
+    drain(1000);
+
+    // the model's count, then the ports and registers
+    if (scoreboard.late_retry_acks != late_before + still_open || scoreboard.protocol_errors != errors_before + errors)
+      scoreboard.fail($sformatf("%s: reference model dropped %0d late RetryAcks and counted %0d protocol errors, expected %0d and %0d (bench setup)",
+                                name, scoreboard.late_retry_acks - late_before, scoreboard.protocol_errors - errors_before, still_open, errors));
+    if (far.reissues_seen != far_reissues_before)
+      scoreboard.fail($sformatf("%s: request sent again on the link after the RetryAck (Opcodes, revision 1.1)", name));
+    reg_read(ADDR_PROTOCOL_ERRORS, data);
+    if (data !== scoreboard.protocol_errors) begin
+      scoreboard.fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, expected %0d (Opcodes, revision 1.1)", name, data, scoreboard.protocol_errors));
+      scoreboard.protocol_errors = data;
+    end
+    reg_read(ADDR_RETRY_ACKS, data);
+    if (data !== scoreboard.retry_acks) begin
+      scoreboard.fail($sformatf("%s: RETRY_ACKS reads %0d, expected %0d, so the RetryAck was taken (Opcodes, revision 1.1)", name, data, scoreboard.retry_acks));
+      scoreboard.retry_acks = data;
+    end
+    reg_read(ADDR_REISSUES, data);
+    if (data !== scoreboard.reissues) begin
+      scoreboard.fail($sformatf("%s: REISSUES reads %0d, expected %0d (Opcodes, revision 1.1)", name, data, scoreboard.reissues));
+      scoreboard.reissues = data;
+    end
+  endtask
+
+  // one late RetryAck after each kind of response, gap 0 for the very next chunk
+  task automatic late_retry_after_responses(int gap);
+    string when;
+    when = gap == 0 ? "in the next chunk" : $sformatf("%0d cycles", gap);
+    late_retry_case($sformatf("write without Order, RetryAck %s after its DBIDResp", when),
+                    request(SOURCE_A, REQ_WRITE_NS_FULL, 3'd6, random_address(), 2'b00), LATE_AFTER_DBID, gap);
+    late_retry_case($sformatf("write with Order, RetryAck %s after its DBIDResp", when),
+                    request(SOURCE_B, REQ_WRITE_UNIQ_PTL, 3'd5, random_address(), 2'b10), LATE_AFTER_DBID, gap);
+    late_retry_case($sformatf("write, RetryAck %s after its Comp", when),
+                    request(SOURCE_C, REQ_WRITE_NS_PTL, 3'd6, random_address(), 2'b00), LATE_AFTER_COMP, gap);
+    // the Comp completes a dataless request, so its tag may be free when the RetryAck comes
+    late_retry_case($sformatf("dataless request, RetryAck %s after its Comp", when),
+                    request(SOURCE_D, REQ_CLEAN_INVALID, 3'd6, random_address(), 2'b00), LATE_AFTER_COMP, gap, 1, 1'b0, 1'b0);
+    late_retry_case($sformatf("write without Order, RetryAck %s after its CompDBIDResp", when),
+                    request(SOURCE_A, REQ_WRITE_UNIQ_FULL, 3'd6, random_address(), 2'b00), LATE_AFTER_COMP_DBID, gap, 1, 1'b1);
+    late_retry_case($sformatf("write with Order, RetryAck %s after its CompDBIDResp", when),
+                    request(SOURCE_B, REQ_WRITE_NS_FULL, 3'd6, random_address(), 2'b01), LATE_AFTER_COMP_DBID, gap, 1, 1'b1);
+    late_retry_case($sformatf("two-beat read, RetryAck %s after its first CompData beat", when),
+                    request(SOURCE_C, REQ_READ_NO_SNP, 3'd6, random_address(), 2'b00), LATE_AFTER_FIRST_BEAT, gap);
+    late_retry_case($sformatf("ordered read, RetryAck %s after its CompData and before its ReadReceipt", when),
+                    request(SOURCE_D, REQ_READ_ONCE, 3'd4, random_address(), 2'b01), LATE_AFTER_LAST_BEAT, gap);
+    late_retry_case($sformatf("ordered two-beat read, RetryAck %s after its ReadReceipt", when),
+                    request(SOURCE_A, REQ_READ_NO_SNP, 3'd6, random_address(), 2'b10), LATE_AFTER_RECEIPT, gap);
+  endtask
+
+  // a credit type with nothing banked and no entry waiting
+  function automatic int unbanked_type(string name);
+    for (int p = 14; p >= 0; p--) if (scoreboard.bank[p] == 0 && scoreboard.waiting_count[p] == 0) return p;
+    scoreboard.fail($sformatf("%s: every credit type has a banked credit or a waiting entry (bench setup)", name));
+    return 0;
+  endfunction
+
+  task automatic check_retry_counters(string name);
+    bit [31:0] data;
+    reg_read(ADDR_PROTOCOL_ERRORS, data);
+    if (data !== scoreboard.protocol_errors) begin
+      scoreboard.fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, expected %0d (Opcodes, revision 1.1)", name, data, scoreboard.protocol_errors));
+      scoreboard.protocol_errors = data;
+    end
+    reg_read(ADDR_RETRY_ACKS, data);
+    if (data !== scoreboard.retry_acks) begin
+      scoreboard.fail($sformatf("%s: RETRY_ACKS reads %0d, expected %0d (Retry and reissue)", name, data, scoreboard.retry_acks));
+      scoreboard.retry_acks = data;
+    end
+    reg_read(ADDR_REISSUES, data);
+    if (data !== scoreboard.reissues) begin
+      scoreboard.fail($sformatf("%s: REISSUES reads %0d, expected %0d (Retry and reissue)", name, data, scoreboard.reissues));
+      scoreboard.reissues = data;
+    end
+  endtask
+
+  // The far side retries the first issue and puts a CompData beat of the tag
+  // beside the RetryAck. The RetryAck is taken, the beat is dropped and
+  // counted, and the request is reissued on the grant that follows.
+  task automatic retry_beside_beat_case(string name, bit [127:0] f, bit [1:0] data_id);
+    int pcrd;
+    int errors_before;
+    int retries_before;
+    int far_reissues_before;
+    int sent_before;
+    int waited;
+    scoreboard.note($sformatf("RetryAck beside a beat: %s", name));
+    pcrd = unbanked_type(name);
+    errors_before = scoreboard.protocol_errors;
+    retries_before = scoreboard.retry_acks;
+    far_reissues_before = far.reissues_seen;
+    sent_before = far.retries_beside_sent;
+    far.first_issue_script.push_back(1);
+    far.script_types.push_back(pcrd);
+    far.retry_beside_ids.push_back(data_id);
+
+    send(f);
+    waited = 0;
+    while (far.retries_beside_sent == sent_before && waited < 300) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (far.retries_beside_sent != sent_before + 1) scoreboard.fail($sformatf("%s: far side sent no RetryAck beside the beat (bench setup)", name));
+    wait_done(f, 500, name);
+    drain(1000);
+
+    // the model's count, then the link and the registers
+    if (scoreboard.retry_acks != retries_before + 1 || scoreboard.protocol_errors != errors_before + 1)
+      scoreboard.fail($sformatf("%s: reference model took %0d RetryAcks and counted %0d protocol errors, expected 1 and 1 (bench setup)",
+                                name, scoreboard.retry_acks - retries_before, scoreboard.protocol_errors - errors_before));
+    if (far.reissues_seen != far_reissues_before + 1)
+      scoreboard.fail($sformatf("%s: %0d reissues on the link, expected 1 after the grant (Retry and reissue)", name, far.reissues_seen - far_reissues_before));
+    check_retry_counters(name);
+  endtask
+
+  // A late RetryAck leaves a banked credit of its type in the bank, and the
+  // next real retry of that type takes it with no grant from the far side.
+  task automatic late_retry_banked_case(int gap);
+    string name;
+    string taker;
+    int pcrd;
+    int owed;
+    int far_reissues_before;
+    bit [127:0] f;
+    name = $sformatf("write, RetryAck %0d cycles after its DBIDResp, a credit of its type banked", gap);
+    taker = "write retried after the late RetryAck, which takes the banked credit";
+    scoreboard.note($sformatf("late RetryAck with a banked credit: %s", name));
+    pcrd = unbanked_type(name);
+    far.send_grants(pcrd, 1);
+    core_cycles(20);
+    if (scoreboard.bank[pcrd] != 1) scoreboard.fail($sformatf("%s: model banks %0d credits of type %0d, expected 1 (bench setup)", name, scoreboard.bank[pcrd], pcrd));
+
+    // the late RetryAck, with no grant behind it
+    far.late_retry_type = pcrd;
+    far.late_retry_grant = 1'b0;
+    late_retry_case(name, request(SOURCE_C, REQ_WRITE_NS_FULL, 3'd6, random_address(), 2'b00), LATE_AFTER_DBID, gap);
+    far.late_retry_type = 15;
+    far.late_retry_grant = 1'b1;
+
+    // a real retry of that type finds the credit still banked
+    owed = far.owed_grants[pcrd];
+    far_reissues_before = far.reissues_seen;
+    far.hold_grants = 1'b1;
+    far.first_issue_script.push_back(1);
+    far.script_types.push_back(pcrd);
+    f = request(SOURCE_D, REQ_WRITE_UNIQ_FULL, 3'd6, random_address(), 2'b00);
+    send(f);
+    wait_done(f, 300, taker);
+    far.hold_grants = 1'b0;
+    far.owed_grants[pcrd] = owed;
+    drain(1000);
+    if (far.reissues_seen != far_reissues_before + 1)
+      scoreboard.fail($sformatf("%s: %0d reissues on the link, expected 1 from the banked credit (Banked grant)", taker, far.reissues_seen - far_reissues_before));
+    if (scoreboard.bank[pcrd] != 0) scoreboard.fail($sformatf("%s: model banks %0d credits of type %0d, expected 0 (bench setup)", taker, scoreboard.bank[pcrd], pcrd));
+    check_retry_counters(taker);
+  endtask
+
   // model counterexamples, replayed as the case files in tests/cases list them
 
   task automatic wait_dbid(c2c_txn t, int limit, string what);
@@ -1390,6 +1576,13 @@
 
     check_counters();
 
+    // a RetryAck some chunks after a response of its issue
+    scoreboard.note("errors: RetryAck after a response of its issue (revision 1.1)");
+    late_retry_banked_case(6);
+    late_retry_after_responses(6);
+
+    check_counters();
+
     // responses to free tags and a marker while the link is up, one at a time
     scoreboard.note("errors: responses to free tags");
     far.send_raw_response(far_rsp_slot(8'd200, RSP_COMP, 2'b00, 3'd0, 3'd0, 4'd0, 1'b0), 0);
@@ -1712,6 +1905,33 @@
     send(request(SOURCE_C, REQ_READ_ONCE, 3'd6, address, 2'b00));
     drain(2000);
 
+    // a response and a RetryAck of one tag in consecutive chunks, response first
+    scoreboard.note("races: response and RetryAck of one tag in consecutive chunks (revision 1.1)");
+    late_retry_after_responses(0);
+
+    // a read's RetryAck beside a CompData beat of its tag, whether or not the beat fits
+    scoreboard.note("races: RetryAck and a CompData beat of one tag in the same chunk (revision 1.1)");
+    late_retry_case("two-beat read, RetryAck beside its first CompData beat",
+                    request(SOURCE_A, REQ_READ_NO_SNP, 3'd6, random_address(), 2'b00), LATE_WITH_FIRST_BEAT, 0);
+    late_retry_case("single-beat read, RetryAck beside its only CompData beat",
+                    request(SOURCE_B, REQ_READ_ONCE, 3'd3, random_address(), 2'b00), LATE_WITH_FIRST_BEAT, 0);
+    late_retry_case("ordered two-beat read, RetryAck beside its first CompData beat",
+                    request(SOURCE_C, REQ_READ_NO_SNP, 3'd6, random_address(), 2'b11), LATE_WITH_FIRST_BEAT, 0);
+    late_retry_case("single-beat read, RetryAck beside a CompData beat of its tag on the other half",
+                    request(SOURCE_D, REQ_READ_NO_SNP, 3'd5, random_address(), 2'b00), LATE_WITH_WRONG_HALF, 0, 2);
+
+    // A beat with DataID bit 0 set is never taken, and a write or dataless
+    // entry ignores the beat, so in these the RetryAck is taken.
+    retry_beside_beat_case("two-beat read, RetryAck beside a CompData beat of its tag with an odd DataID",
+                           request(SOURCE_A, REQ_READ_ONCE, 3'd6, random_address(), 2'b00), 2'b01);
+    retry_beside_beat_case("write, RetryAck beside a CompData beat of its tag",
+                           request(SOURCE_B, REQ_WRITE_NS_FULL, 3'd6, random_address(), 2'b00), 2'b00);
+    retry_beside_beat_case("write with Order, RetryAck beside a CompData beat of its tag",
+                           request(SOURCE_C, REQ_WRITE_UNIQ_PTL, 3'd5, random_address(), 2'b10), 2'b10);
+    retry_beside_beat_case("dataless request, RetryAck beside a CompData beat of its tag",
+                           request(SOURCE_D, REQ_CLEAN_SHARED, 3'd6, random_address(), 2'b00), 2'b00);
+    check_counters();
+
     // low tags keep their lines while reads and writes arrive with gaps
     scoreboard.note("races: 40 requests keep their tags and lines, reads and writes arrive with gaps");
     far.hold_completions = 1'b1;
