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
