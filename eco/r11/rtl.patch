--- a/rtl/c2c_tracker.v
+++ b/rtl/c2c_tracker.v
@@ -117,6 +117,7 @@
 
   wire          rdat_beat;
   wire          rdat_accept;
+  wire          rdat_same_tag;
   wire          wbeat_beat;
   wire          reissue_fire;
 
@@ -227,6 +228,10 @@
   assign rdat_accept = rdat_taken & (rdat_beat ? read_open_second[rdat_tag] : read_open_first[rdat_tag]);
   assign fwd_dat_valid = rdat_accept;
 
+  // A CompData beat in the same chunk as a RetryAck of its tag, for a read,
+  // counts as taken before the RetryAck.
+  assign rdat_same_tag = rdat_taken & (rdat_tag == rsp_tag);
+
   // Count a write beat into its line. A beat whose TxnID names no write
   // awaiting it is dropped before the store.
   assign wbeat_beat = wbeat_dataid[1];
@@ -254,6 +259,8 @@
       wire      complete;
       wire      open;
       wire      ready;
+      wire      responded;
+      wire      retry_late;
       wire      retry_here;
       wire      done_here;
       wire      release_here;
@@ -267,6 +274,14 @@
       assign open = valid_r & ~complete & ~awaiting_r;
       assign ready = valid_r & write_r & released_r & (arrived_r == expect_r);
 
+      // A RetryAck after any response of its issue is a protocol error. The
+      // awaiting term changes no reachable state, because an entry that waits
+      // on a credit has retried_r set too. It keeps the next state of
+      // awaiting_r free of the reissue pick, so that the functional ECO only
+      // gates the inputs of the two flags.
+      assign responded = done_r | released_r | (~write_r & (arrived_r[0] | arrived_r[1]));
+      assign retry_late = (responded | (rdat_same_tag & read)) & ~awaiting_r;
+
       // Accept this entry's own events from its own open flags, which is
       // the same as the accept for the tag but keeps the tag's 256-way
       // select off the path to every entry.
@@ -331,7 +346,7 @@
       assign valid[n] = valid_r;
       assign line_owner[n] = valid_r & (write_r | dataless_r | ordered_r);
       assign ordered[n] = ordered_r;
-      assign retry_open[n] = valid_r & ~complete & ~retried_r;
+      assign retry_open[n] = valid_r & ~complete & ~retried_r & ~retry_late;
       assign comp_open[n] = open & ~read & ~done_r;
       assign comp_dbid_open[n] = open & write_r & ~done_r & ~released_r;
       assign dbid_open[n] = open & write_r & ~released_r;
--- a/rtl/c2c_mesh_ingress.v
+++ b/rtl/c2c_mesh_ingress.v
@@ -201,7 +201,9 @@
     else if (req_push && ((queue_count == 4'd0) || ((queue_count == 4'd1) && queue_pop))) begin
       head_class <= push_class;
     end
-    else if (queue_pop && (queue_count > 4'd1)) begin
+    else if (queue_pop) begin
+      // Without a push, a pop of the last entry loads a class that no use
+      // reads, since head_valid is then low.
       head_class <= second[133:128];
     end
   end
--- a/rtl/c2c_packer.v
+++ b/rtl/c2c_packer.v
@@ -177,9 +177,11 @@
   wire         skid_clk;
 
   // A reissue takes the request slot ahead of a first issue. The link reset
-  // marker goes first after a reset and leaves the slot's fields zero.
-  assign take_reissue = reissue_pending & ~marker_pending;
-  assign take_issue = issue_ready & ~reissue_pending & ~marker_pending;
+  // marker goes first after a reset and leaves the slot's fields zero: both
+  // queues are empty while it is pending, so the take terms need no marker
+  // term (Mutants without an effect at the ports, in the specification).
+  assign take_reissue = reissue_pending;
+  assign take_issue = issue_ready & ~reissue_pending;
   assign chunk_request = ({113{take_reissue}} & reissue_head) | ({113{take_issue}} & issue_head);
   assign chunk_valid = marker_pending | reissue_pending | issue_ready | data_pending;
   assign chunk_fire = chunk_valid & ~skid_valid;
