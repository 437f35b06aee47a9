--- a/rtl/sqe_prp_walker.sv	2026-12-27 14:45:57.771913530 +0000
+++ b/rtl/sqe_prp_walker.sv	2026-12-27 14:46:18.054258442 +0000
@@ -34,6 +34,7 @@
   output logic                      late_valid,
   output logic [1:0]                late_page,
   output logic [13:0]               late_rest,
+  input  logic                      late_busy,
   input  logic [CONTEXTS-1:0]       release_done,
   input  logic [255:0][7:0]         lane_written,
   input  logic [255:0]              in_flight,
@@ -152,7 +153,8 @@
     .value (check_slot_written)
   );
   // Read over qwords that have not landed in an aborted walk, since its entries are dropped;
-  // it ends only at a next-page pointer that has not landed
+  // it ends only at a next-page pointer that has not landed. A live walk waits while an aborted
+  // list's late page is not known, since a qword that has landed may be that list's.
   logic check_landed;
   logic check_aborted;
   logic check_pointer_missing;
@@ -160,7 +162,7 @@
   assign check_landed = &((check_addr[0] ? check_slot_written[7:4] : check_slot_written[3:0]) | ~check_lanes);
   assign check_aborted = context_abort[check_context];
   assign check_pointer_missing = check_pointer & ~check_slot_written[7];
-  assign check_ok = check_aborted ? ~check_pointer_missing : check_landed;
+  assign check_ok = check_aborted ? ~check_pointer_missing : (check_landed & ~late_busy);
   assign check_reject = check_valid & ~check_ok;
 
   // Leave the rest of the list with the slot tracker where an aborted walk ends
--- a/rtl/sqe_slice.sv	2026-12-27 14:45:57.773892001 +0000
+++ b/rtl/sqe_slice.sv	2026-12-27 14:46:18.054532567 +0000
@@ -176,6 +176,7 @@
   logic                      late_valid;
   logic [1:0]                late_page;
   logic [13:0]               late_rest;
+  logic                      late_busy;
   logic [CONTEXTS-1:0]       context_free;
   logic                      pick_valid;
   logic [1:0]                pick_queue;
@@ -238,6 +239,7 @@
     .late_valid         (late_valid),
     .late_page          (late_page),
     .late_rest          (late_rest),
+    .late_busy          (late_busy),
     .release_done       (release_done),
     .entry_release      (entry_release),
     .entry_release_slot (entry_release_slot),
@@ -350,6 +352,7 @@
     .late_valid      (late_valid),
     .late_page       (late_page),
     .late_rest       (late_rest),
+    .late_busy       (late_busy),
     .release_done    (release_done),
     .lane_written    (lane_written),
     .in_flight       (in_flight),
--- a/rtl/sqe_slot_tracker.sv	2026-12-27 14:45:57.772584629 +0000
+++ b/rtl/sqe_slot_tracker.sv	2026-12-27 15:09:03.007726248 +0000
@@ -48,6 +48,7 @@
   input  logic                      late_valid,
   input  logic [1:0]                late_page,
   input  logic [13:0]               late_rest,
+  output logic                      late_busy,
   output logic [CONTEXTS-1:0]       release_done,
   input  logic                      entry_release,
   input  logic [7:0]                entry_release_slot,
@@ -321,6 +322,7 @@
     .held_valid   (held_valid),
     .held_low     (held_low),
     .held_high    (held_high),
+    .late_busy    (late_busy),
     .offer_accept (offer_accept)
   );
 
@@ -656,6 +658,15 @@
     end
   end
 
+  // A late pointer that waits, or a job that has not yet made its page owed, leaves the owed
+  // qwords of an aborted list unknown: live walks wait, and written held qwords are not dropped
+  always_comb begin
+    late_busy = job_valid;
+    for (int page = 0; page < 4; page++) begin
+      late_busy = late_busy | (late_state[page] != LATE_IDLE);
+    end
+  end
+
   // Lanes of each slot of a page that the job covers
   logic [63:0][7:0] job_lanes;
   logic [7:0]       job_from;
@@ -726,13 +737,17 @@
 
       logic [7:0] lane_q;
       logic [7:0] owed_q;
+      logic [7:0] second_q;
       logic       flight_q;
       logic [7:0] job_here;
       logic [7:0] stored;
       logic [7:0] lane_clear;
 
-      // A write that lands on an owed qword, or on one that a job makes owed, is not marked.
-      // Any other write in the same cycle as a release is kept.
+      // Each qword counts its landed writes less those that aborted lists still owe it, from
+      // two owed (owed and second) to two landed (lane and second). A write adds one and a job
+      // takes one away, each saturating; the two in one cycle leave the count. A clear sets 0,
+      // except that a write in its cycle counts as landed unless the qword was owed, and a job
+      // in its cycle owes a qword that had not landed.
       assign job_here = {8{job_valid & (job_low[10:9] == 2'(SLOT / 64))}} & job_lanes[SLOT % 64];
       assign stored = {offer_accept[1] & {4{write_hit_high[SLOT]}}, offer_accept[0] & {4{write_hit_low[SLOT]}}};
       assign lane_clear = {8{clear_hit[SLOT]}} & clear_lanes;
@@ -741,10 +756,15 @@
         if (!rst_n) begin
           lane_q <= '0;
           owed_q <= '0;
+          second_q <= '0;
           flight_q <= 1'b0;
         end else begin
-          lane_q <= (stored & (lane_q | ~(owed_q | job_here))) | (~stored & lane_q & ~(lane_clear | job_here));
-          owed_q <= ~stored & ((job_here & ~lane_q) | (owed_q & ~lane_clear));
+          lane_q <= (stored & (lane_q | ~(owed_q | job_here)))
+                  | (~stored & lane_q & ~(lane_clear | (job_here & ~second_q)));
+          owed_q <= (~stored & ((job_here & ~lane_q) | (owed_q & ~lane_clear)))
+                  | (stored & ~lane_clear & owed_q & (job_here | second_q));
+          second_q <= ~lane_clear & ((stored & ~job_here & lane_q) | (job_here & ~stored & owed_q)
+                                     | (~(stored ^ job_here) & second_q));
           flight_q <= (flight_q & ~(clear_hit[SLOT] & entry_release)) | pick_hit[SLOT];
         end
       end
--- a/rtl/sqe_write_check.sv	2026-12-27 14:45:57.773570879 +0000
+++ b/rtl/sqe_write_check.sv	2026-12-27 14:46:18.054025295 +0000
@@ -10,6 +10,7 @@
   input  logic [CONTEXTS-1:0]       held_valid,
   input  logic [CONTEXTS-1:0][10:0] held_low,
   input  logic [CONTEXTS-1:0][10:0] held_high,
+  input  logic                      late_busy,
   output logic [1:0][3:0]           offer_accept
 );
 
@@ -60,7 +61,9 @@
       .value (flight)
     );
 
-    assign guarded = held_any[4*bank +: 4] | {4{flight}};
+    // While an aborted list's late page is not known, a second write to a held qword is counted,
+    // since the first may be the old list's
+    assign guarded = (held_any[4*bank +: 4] & ~{4{late_busy}}) | {4{flight}};
     assign dropped = offer_lanes[bank] & written & guarded;
     assign offer_accept[bank] = offer_lanes[bank] & ~dropped;
   end
