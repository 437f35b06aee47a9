--- a/rtl/sqe_dispatch_merge.sv
+++ b/rtl/sqe_dispatch_merge.sv
@@ -94,19 +94,36 @@
 
   // Count credits in hand
   // The count takes off the descriptor on dl_valid one cycle after its send,
-  // so the send test takes it off here. The final stage then needs no send
-  // output of its own.
+  // so the send test takes it off here.
   logic [7:0] credits;
   logic       send_allow;
   logic       final_valid;
+  logic       sending;
+  logic       stale;
+  logic       rearm;
 
-  assign send_allow = link_now & (credit_returned | (credits[7:1] != 7'd0) | (credits[0] & !final_valid));
+  assign send_allow = link_now & (credit_returned | (credits[7:1] != 7'd0) | (credits[0] & !sending));
 
   always_ff @(posedge clk) begin
     if (!rst_n || !link_now) begin
       credits <= 8'd0;
     end else begin
-      credits <= credits + {7'd0, credit_returned} - {7'd0, final_valid};
+      credits <= credits + {7'd0, credit_returned} - {7'd0, sending};
+    end
+  end
+
+  // Hold a descriptor that was loaded as the link went down
+  // Its credit was granted before the back end's reset, so it is not sent on
+  // that credit. It waits in the final stage for a credit granted since the
+  // link came up, because the back end may be up again one cycle later.
+  assign sending = final_valid & peer_up & !stale;
+  assign rearm   = stale & link_now & (credit_returned | (credits != 8'd0));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stale <= 1'b0;
+    end else begin
+      stale <= final_valid & !sending & !(stale & rearm);
     end
   end
 
@@ -124,14 +141,14 @@
     .in1_data  (half_data[1]),
     .out_allow (send_allow),
     .out_valid (final_valid),
-    .out_ready (1'b1),
+    .out_ready (sending),
     .out_data  (final_data)
   );
 
-  assign dl_valid     = final_valid;
+  assign dl_valid     = sending;
   assign dl_data      = {3'd0, final_data};
   assign dl_up        = core_up;
-  assign credit_count = credits - {7'd0, final_valid};
+  assign credit_count = credits - {7'd0, sending};
   assign link_up      = core_up & peer_up;
 
 endmodule
--- a/rtl/sqe_ingress.sv
+++ b/rtl/sqe_ingress.sv
@@ -90,9 +90,9 @@
   logic [8:0] beat_addr;
   logic [7:0] beat_select;
 
-  assign doorbell_good = doorbell_hit & lane_full[0];
+  assign doorbell_good = doorbell_hit & lane_full[0] & !lane_partial;
   assign write_good    = !doorbell_hit & cmb_hit & !lane_partial & (lane_full != 4'd0);
-  assign beat_drop     = taken & (doorbell_hit ? !lane_full[0] : (!cmb_hit | lane_partial));
+  assign beat_drop     = taken & (lane_partial | (doorbell_hit ? !lane_full[0] : !cmb_hit));
   assign beat_slice    = doorbell_hit ? capture_addr[9:7] : capture_addr[16:14];
   assign beat_addr     = doorbell_hit ? {7'd0, capture_addr[6:5]} : capture_addr[13:5];
 
--- a/rtl/sqe_parser.sv
+++ b/rtl/sqe_parser.sv
@@ -29,6 +29,7 @@
   output logic [47:0]               alloc_slba,
   output logic [61:0]               alloc_prp1,
   output logic                      alloc_held,
+  output logic                      alloc_walk,
   output logic [10:0]               alloc_low,
   output logic [10:0]               alloc_high,
   output logic                      alloc_pointer,
@@ -177,6 +178,7 @@
   assign alloc_slba = slba;
   assign alloc_prp1 = prp1[63:2];
   assign alloc_held = listed & list_aligned & list_inside;
+  assign alloc_walk = alloc_held & ~list_overlap;
   assign alloc_low = prp2[13:3];
   assign alloc_entries = entries;
   assign alloc_preload = pair & ~bad_command & ~bad_pair;
--- a/rtl/sqe_prp_walker.sv
+++ b/rtl/sqe_prp_walker.sv
@@ -12,6 +12,7 @@
   input  logic                      alloc_fail,
   input  logic [1:0]                alloc_cause,
   input  logic                      alloc_held,
+  input  logic                      alloc_walk,
   input  logic [10:0]               alloc_low,
   input  logic [10:0]               alloc_high,
   input  logic                      alloc_pointer,
@@ -73,9 +74,14 @@
   logic [3:0]              select_lanes;
   logic [2:0]              select_entries;
 
+  // A command that has ended still walks its list, so that every page of it is cleared;
+  // its entries are dropped, so its buffer does not hold the walk up
+  logic [CONTEXTS-1:0] ended;
+
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_candidate
-    assign read_candidate[c] = context_live[c] & ~context_abort[c] & held_valid[c] & ~page_done[c]
-                             & ~read_busy[c] & ~release_pending[c] & ~fail[c] & (buffer_count[c] == 3'd0);
+    assign ended[c] = fail[c] | context_abort[c];
+    assign read_candidate[c] = context_live[c] & held_valid[c] & ~page_done[c] & ~read_busy[c]
+                             & ~release_pending[c] & ((buffer_count[c] == 3'd0) | ended[c]);
   end
 
   sqe_round_robin #(
@@ -225,8 +231,8 @@
   logic                    claim_ok;
 
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_claim_candidate
-    assign claim_candidate[c] = context_live[c] & ~context_abort[c] & ~held_valid[c] & pointer[c]
-                              & ~release_pending[c] & ~read_busy[c] & ~fail[c];
+    assign claim_candidate[c] = context_live[c] & ~held_valid[c] & pointer[c] & ~release_pending[c]
+                              & ~read_busy[c];
   end
 
   always_comb begin
@@ -302,7 +308,6 @@
     logic            next_page_ok_q;
     logic            next_page_aligned_q;
     logic [1:0]      cause_q;
-    logic            claim_live;
     logic [1:0]      head_q;
     logic [2:0]      count_q;
     logic [3:0][51:0] buffer_q;
@@ -311,7 +316,6 @@
     assign alloc_here = alloc_valid & (alloc_context == INDEX);
     assign load_here = load_valid & (load_context == INDEX);
     assign claim_here = claim_go & (claim_context == INDEX);
-    assign claim_live = context_live[c] & ~context_abort[c];
 
     always_ff @(posedge core_clk) begin
       if (!rst_n) begin
@@ -336,8 +340,8 @@
         low_q <= alloc_low;
         high_q <= alloc_high;
         next_q <= alloc_low;
-        pointer_q <= alloc_pointer;
-        page_done_q <= 1'b0;
+        pointer_q <= alloc_pointer & alloc_walk;
+        page_done_q <= alloc_fail & ~alloc_walk;
         entries_q <= alloc_entries;
         release_q <= 1'b0;
         read_busy_q <= 1'b0;
@@ -352,10 +356,18 @@
         if ((check_reject && (check_context == INDEX)) || (issue_reject && (issue_context == INDEX))) begin
           read_busy_q <= 1'b0;
         end
+
+        // Stop an aborted walk at the first qword that has not landed, since the list may
+        // never be written and the disable must not wait for it
+        if (check_reject && (check_context == INDEX) && context_abort[c]) begin
+          page_done_q <= 1'b1;
+          pointer_q <= 1'b0;
+        end
+
         if (load_here) begin
           read_busy_q <= 1'b0;
           head_q <= next_q[1:0];
-          count_q <= load_entries;
+          count_q <= ended[c] ? 3'd0 : load_entries;
           next_q <= {load_addr + 9'd1, 2'd0};
           entries_q <= entries_q - {11'd0, load_entries};
           page_done_q <= load_end;
@@ -370,8 +382,8 @@
           count_q <= count_q - 3'd1;
         end
 
-        // Release the page once it is read out or the command ends
-        if (held_q && !release_q && !read_busy_q && (page_done_q || fail_q || context_abort[c])) begin
+        // Release the page once it is read out
+        if (held_q && !release_q && !read_busy_q && page_done_q) begin
           release_q <= 1'b1;
         end
         if (release_done[c]) begin
@@ -379,20 +391,20 @@
           release_q <= 1'b0;
         end
 
-        // Hold the next page, or end the command with an error. The range is
-        // written either way, so only the held and fail bits wait for the
-        // overlap check; a failed range is never used. A context that was
-        // aborted while its claim waited holds nothing, because its abort
-        // descriptor may already be on its way and nothing would release
-        // the page.
+        // Hold the next page, or end the walk there. The range is written
+        // either way, so only the held, fail and pointer bits wait for the
+        // overlap check; a failed range is never used. A command that has
+        // already failed keeps its first cause.
         if (claim_here) begin
-          held_q <= claim_ok & claim_live;
-          fail_q <= ~claim_ok;
-          cause_q <= claim_pointer_aligned ? CAUSE_FIELD : CAUSE_OFFSET;
+          held_q <= claim_ok & context_live[c];
+          fail_q <= fail_q | ~claim_ok;
+          if (!fail_q) begin
+            cause_q <= claim_pointer_aligned ? CAUSE_FIELD : CAUSE_OFFSET;
+          end
           low_q <= claim_low;
           high_q <= claim_high;
           next_q <= claim_low;
-          pointer_q <= claim_pointer;
+          pointer_q <= claim_pointer & claim_ok & context_live[c];
           page_done_q <= 1'b0;
         end
       end
@@ -433,7 +445,7 @@
     assign buffer_page[c] = buffer_q[head_q];
     assign context_fail[c] = fail_q;
     assign context_cause[c] = cause_q;
-    assign list_busy[c] = held_q | read_busy_q | release_q;
+    assign list_busy[c] = held_q | read_busy_q | release_q | pointer_q;
     assign release_request[c] = release_q;
   end
 
--- a/rtl/sqe_slice.sv
+++ b/rtl/sqe_slice.sv
@@ -248,6 +248,7 @@
   logic [47:0]             alloc_slba;
   logic [61:0]             alloc_prp1;
   logic                    alloc_held;
+  logic                    alloc_walk;
   logic [10:0]             alloc_low;
   logic [10:0]             alloc_high;
   logic                    alloc_pointer;
@@ -283,6 +284,7 @@
     .alloc_slba         (alloc_slba),
     .alloc_prp1         (alloc_prp1),
     .alloc_held         (alloc_held),
+    .alloc_walk         (alloc_walk),
     .alloc_low          (alloc_low),
     .alloc_high         (alloc_high),
     .alloc_pointer      (alloc_pointer),
@@ -312,6 +314,7 @@
     .alloc_fail      (alloc_fail),
     .alloc_cause     (alloc_cause),
     .alloc_held      (alloc_held),
+    .alloc_walk      (alloc_walk),
     .alloc_low       (alloc_low),
     .alloc_high      (alloc_high),
     .alloc_pointer   (alloc_pointer),
