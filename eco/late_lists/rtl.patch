--- a/rtl/sqe_cmb_bank.sv
+++ b/rtl/sqe_cmb_bank.sv
@@ -17,6 +17,9 @@
   output logic [1:0]        offer_valid,
   output logic [1:0][7:0]   offer_slot,
   output logic [1:0][3:0]   offer_lanes,
+  output logic [1:0]        offer_pointer_ok,
+  output logic [1:0][10:0]  offer_pointer_low,
+  input  logic [49:0]       list_base,
   input  logic [1:0][3:0]   offer_accept,
   output logic [1:0]        write_enable,
   output logic [1:0]        queue_room,
@@ -85,6 +88,9 @@
     logic [1:0]        entry_valid_q;
     logic [1:0]        entry_valid_next;
     logic [255:0]      offer_data;
+    logic [63:0]       pointer_next;
+    logic              offer_pointer_ok_q;
+    logic [10:0]       offer_pointer_low_q;
     logic [7:0]        macro_addr;
 
     assign bank_read = entry_read | (list_read & (list_addr[0] == bank));
@@ -112,6 +118,12 @@
     assign head_slot_next = push_to_head ? write_slot : queue_slot[head_next];
     assign head_lanes_next = push_to_head ? write_lanes : queue_lanes[head_next];
 
+    // Check the last lane of the next offer as a list pointer a cycle ahead, for the sweepers
+    assign pointer_next = (count_next != 2'd0) ? (push_to_head ? write_data[255:192] : queue_data[head_next][255:192])
+                                               : in_data[255:192];
+    assign offer_pointer_ok[bank] = offer_pointer_ok_q;
+    assign offer_pointer_low[bank] = offer_pointer_low_q;
+
     // Load the slot and lanes of the next offer into flops, so that the write
     // check starts from a register and not from the queue mux. The offered
     // data is still selected by the mux above. The entry valid bits are
@@ -123,6 +135,8 @@
         offer_valid_q <= 1'b0;
         offer_slot_q <= '0;
         offer_lanes_q <= '0;
+        offer_pointer_ok_q <= 1'b0;
+        offer_pointer_low_q <= '0;
         entry_valid_q <= '0;
       end else begin
         count <= count_next;
@@ -130,6 +144,8 @@
         offer_valid_q <= (count_next != 2'd0) | arriving;
         offer_slot_q <= (count_next != 2'd0) ? head_slot_next : in_addr[8:1];
         offer_lanes_q <= (count_next != 2'd0) ? head_lanes_next : in_lanes;
+        offer_pointer_ok_q <= (pointer_next[2:0] == 3'd0) & (pointer_next[63:14] == list_base);
+        offer_pointer_low_q <= pointer_next[13:3];
         entry_valid_q <= entry_valid_next;
       end
     end
--- a/rtl/sqe_prp_walker.sv
+++ b/rtl/sqe_prp_walker.sv
@@ -31,6 +31,9 @@
   output logic [CONTEXTS-1:0][10:0] held_low,
   output logic [CONTEXTS-1:0][10:0] held_high,
   output logic [CONTEXTS-1:0]       release_request,
+  output logic                      late_valid,
+  output logic [1:0]                late_page,
+  output logic [13:0]               late_rest,
   input  logic [CONTEXTS-1:0]       release_done,
   input  logic [255:0][7:0]         lane_written,
   input  logic [255:0]              in_flight,
@@ -148,9 +151,23 @@
     .slot  (check_addr[8:1]),
     .value (check_slot_written)
   );
-  assign check_ok = &((check_addr[0] ? check_slot_written[7:4] : check_slot_written[3:0]) | ~check_lanes);
+  // Read over qwords that have not landed in an aborted walk, since its entries are dropped;
+  // it ends only at a next-page pointer that has not landed
+  logic check_landed;
+  logic check_aborted;
+  logic check_pointer_missing;
+
+  assign check_landed = &((check_addr[0] ? check_slot_written[7:4] : check_slot_written[3:0]) | ~check_lanes);
+  assign check_aborted = context_abort[check_context];
+  assign check_pointer_missing = check_pointer & ~check_slot_written[7];
+  assign check_ok = check_aborted ? ~check_pointer_missing : check_landed;
   assign check_reject = check_valid & ~check_ok;
 
+  // Leave the rest of the list with the slot tracker where an aborted walk ends
+  assign late_valid = check_reject & check_aborted;
+  assign late_page = check_addr[8:7];
+  assign late_rest = entries_left[check_context] - {11'd0, check_entries};
+
   assign list_read = issue_valid & queue_room[issue_addr[0]];
   assign list_addr = issue_addr;
   assign list_lanes = issue_lanes;
@@ -357,8 +374,8 @@
           read_busy_q <= 1'b0;
         end
 
-        // Stop an aborted walk at the first qword that has not landed, since the list may
-        // never be written and the disable must not wait for it
+        // End an aborted walk at a pointer that has not landed, since the list may never be
+        // written and the disable must not wait for it
         if (check_reject && (check_context == INDEX) && context_abort[c]) begin
           page_done_q <= 1'b1;
           pointer_q <= 1'b0;
--- a/rtl/sqe_slice.sv
+++ b/rtl/sqe_slice.sv
@@ -135,6 +135,8 @@
   logic [1:0][7:0]   offer_slot;
   logic [1:0][3:0]   offer_lanes;
   logic [1:0][3:0]   offer_accept;
+  logic [1:0]        offer_pointer_ok;
+  logic [1:0][10:0]  offer_pointer_low;
   logic [1:0]        write_enable;
   logic [1:0]        queue_room;
   logic [3:0]        queued_valid;
@@ -159,6 +161,9 @@
     .offer_slot   (offer_slot),
     .offer_lanes  (offer_lanes),
     .offer_accept (offer_accept),
+    .offer_pointer_ok  (offer_pointer_ok),
+    .offer_pointer_low (offer_pointer_low),
+    .list_base    (list_base),
     .write_enable (write_enable),
     .queue_room   (queue_room),
     .queued_valid (queued_valid),
@@ -167,6 +172,10 @@
   );
 
   // Slot tracker
+  logic [CONTEXTS-1:0]       context_abort;
+  logic                      late_valid;
+  logic [1:0]                late_page;
+  logic [13:0]               late_rest;
   logic [CONTEXTS-1:0]       context_free;
   logic                      pick_valid;
   logic [1:0]                pick_queue;
@@ -207,6 +216,8 @@
     .offer_slot         (offer_slot),
     .offer_lanes        (offer_lanes),
     .offer_accept       (offer_accept),
+    .pointer_ok         (offer_pointer_ok[1]),
+    .pointer_low        (offer_pointer_low[1]),
     .write_enable       (write_enable),
     .queue_room         (queue_room),
     .queued_valid       (queued_valid),
@@ -222,7 +233,11 @@
     .held_valid         (held_valid),
     .held_low           (held_low),
     .held_high          (held_high),
+    .held_live          (~context_abort),
     .release_request    (release_request),
+    .late_valid         (late_valid),
+    .late_page          (late_page),
+    .late_rest          (late_rest),
     .release_done       (release_done),
     .entry_release      (entry_release),
     .entry_release_slot (entry_release_slot),
@@ -295,7 +310,6 @@
 
   // PRP walker
   logic [CONTEXTS-1:0]       context_live;
-  logic [CONTEXTS-1:0]       context_abort;
   logic [CONTEXTS-1:0]       buffer_pop;
   logic [CONTEXTS-1:0]       buffer_ready;
   logic [CONTEXTS-1:0][51:0] buffer_page;
@@ -333,6 +347,9 @@
     .held_low        (held_low),
     .held_high       (held_high),
     .release_request (release_request),
+    .late_valid      (late_valid),
+    .late_page       (late_page),
+    .late_rest       (late_rest),
     .release_done    (release_done),
     .lane_written    (lane_written),
     .in_flight       (in_flight),
--- a/rtl/sqe_slot_tracker.sv
+++ b/rtl/sqe_slot_tracker.sv
@@ -26,6 +26,8 @@
   input  logic [1:0][7:0]           offer_slot,
   input  logic [1:0][3:0]           offer_lanes,
   output logic [1:0][3:0]           offer_accept,
+  input  logic                      pointer_ok,
+  input  logic [10:0]               pointer_low,
   input  logic [1:0]                write_enable,
   input  logic [1:0]                queue_room,
   input  logic [3:0]                queued_valid,
@@ -41,7 +43,11 @@
   input  logic [CONTEXTS-1:0]       held_valid,
   input  logic [CONTEXTS-1:0][10:0] held_low,
   input  logic [CONTEXTS-1:0][10:0] held_high,
+  input  logic [CONTEXTS-1:0]       held_live,
   input  logic [CONTEXTS-1:0]       release_request,
+  input  logic                      late_valid,
+  input  logic [1:0]                late_page,
+  input  logic [13:0]               late_rest,
   output logic [CONTEXTS-1:0]       release_done,
   input  logic                      entry_release,
   input  logic [7:0]                entry_release_slot,
@@ -366,10 +372,10 @@
   logic [7:0]               clear_end;
 
   always_comb begin
-    request_found = |release_request;
+    request_found = |(release_request & held_live);
     request_context = '0;
     for (int c = CONTEXTS - 1; c >= 0; c--) begin
-      if (release_request[c]) begin
+      if (release_request[c] && held_live[c]) begin
         request_context = CONTEXT_BITS'(c);
       end
     end
@@ -471,8 +477,9 @@
   end
 
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_release_done
-    assign release_done[c] = release_active & ~entry_release & release_last & ~release_queue_job
-                           & (release_owner == CONTEXT_BITS'(c));
+    assign release_done[c] = (release_active & ~entry_release & release_last & ~release_queue_job
+                              & (release_owner == CONTEXT_BITS'(c)))
+                           | (job_valid & job_release & (job_owner == CONTEXT_BITS'(c)));
   end
 
   // A draining queue is busy until its head has caught up with its fetch pointer
@@ -494,6 +501,183 @@
   assign clear_slot = entry_release ? entry_release_slot : release_slot;
   assign clear_lanes = entry_release ? 8'hFF : release_lanes;
 
+  // End late-pointer records with a queue's slots
+  logic queue_clearing;
+
+  assign queue_clearing = release_active & ~entry_release & release_queue_job;
+
+  // Late pointers of aborted lists, one record for each page end
+  // A walk that ends at a pointer that has not landed leaves the list's remaining entries here.
+  // The pointer is the next write to land on that qword, and the page that it names becomes the
+  // list's in one cycle, so that no write of it is marked for a later command.
+  localparam logic [1:0] LATE_IDLE = 2'd0;
+  localparam logic [1:0] LATE_WAIT = 2'd1;
+  localparam logic [1:0] LATE_READY = 2'd2;
+
+  logic [3:0][1:0]  late_state;
+  logic [3:0][13:0] late_entries;
+  logic [3:0]       late_ok;
+  logic [3:0][10:0] late_low;
+  logic [3:0]       last_ok;
+  logic [3:0][10:0] last_low;
+  logic [3:0]       end_store;
+  logic [3:0]       end_written;
+  logic             launch_found;
+  logic [1:0]       launch_page;
+  logic [10:0]      launch_low;
+  logic [13:0]      launch_entries;
+  logic [9:0]       launch_room;
+  logic [CONTEXTS-1:0]     abort_request;
+  logic                    abort_found;
+  logic [CONTEXT_BITS-1:0] abort_context;
+  logic                    job_valid;
+  logic                    job_release;
+  logic [CONTEXT_BITS-1:0] job_owner;
+  logic [10:0]      job_low;
+  logic [10:0]      job_high;
+  logic             job_more;
+  logic [13:0]      job_entries;
+
+  for (genvar page = 0; page < 4; page++) begin : g_page_end
+    assign end_store[page] = write_enable[1] & offer_lanes[1][3] & (offer_slot[1] == {2'(page), 6'h3F});
+    assign end_written[page] = lane_written[64*page+63][7];
+  end
+
+  always_comb begin
+    launch_found = 1'b0;
+    launch_page = '0;
+    for (int page = 3; page >= 0; page--) begin
+      if (late_state[page] == LATE_READY) begin
+        launch_found = 1'b1;
+        launch_page = 2'(page);
+      end
+    end
+  end
+
+  // Release an aborted context's page in one job, unless the release engine already clears it
+  for (genvar c = 0; c < CONTEXTS; c++) begin : g_abort_request
+    assign abort_request[c] = release_request[c] & ~held_live[c]
+                            & ~(release_active & ~release_queue_job & (release_owner == CONTEXT_BITS'(c)))
+                            & ~(job_valid & job_release & (job_owner == CONTEXT_BITS'(c)));
+  end
+
+  always_comb begin
+    abort_found = |abort_request;
+    abort_context = '0;
+    for (int c = CONTEXTS - 1; c >= 0; c--) begin
+      if (abort_request[c]) begin
+        abort_context = CONTEXT_BITS'(c);
+      end
+    end
+  end
+
+  // Take the list's qwords from the named qword to the page end, or to its last entry
+  assign launch_low = late_low[launch_page];
+  assign launch_entries = late_entries[launch_page];
+  assign launch_room = 10'd512 - {1'b0, launch_low[8:0]};
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      late_state <= '0;
+      late_entries <= '0;
+      late_ok <= '0;
+      late_low <= '0;
+      last_ok <= '0;
+      last_low <= '0;
+      job_valid <= 1'b0;
+      job_release <= 1'b0;
+      job_owner <= '0;
+      job_low <= '0;
+      job_high <= '0;
+      job_more <= 1'b0;
+      job_entries <= '0;
+    end else begin
+      // Late pointers go first, and an aborted page waits a cycle
+      job_valid <= launch_found ? late_ok[launch_page] : abort_found;
+      job_release <= ~launch_found & abort_found;
+      job_owner <= abort_context;
+      job_low <= launch_found ? launch_low : held_low[abort_context];
+      job_more <= launch_found & ({4'd0, launch_room} < launch_entries);
+      job_high <= ~launch_found ? held_high[abort_context]
+                : ({4'd0, launch_room} < launch_entries) ? {launch_low[10:9], 9'h1FF}
+                : launch_low + launch_entries[10:0] - 11'd1;
+      job_entries <= launch_entries - {4'd0, launch_room} + 14'd1;
+      if (launch_found) begin
+        late_state[launch_page] <= LATE_IDLE;
+      end
+
+      for (int page = 0; page < 4; page++) begin
+        // Keep the last write to each page end, for a list whose pointer landed early
+        if (end_store[page]) begin
+          last_ok[page] <= pointer_ok;
+          last_low[page] <= pointer_low;
+        end
+
+        // Take a waiting pointer as it lands
+        if (late_state[page] == LATE_WAIT && end_store[page] && !end_written[page]) begin
+          late_state[page] <= LATE_READY;
+          late_ok[page] <= pointer_ok;
+          late_low[page] <= pointer_low;
+        end
+
+        // Go on from a page that ends in a pointer
+        if (job_valid && job_more && job_low[10:9] == 2'(page)) begin
+          late_entries[page] <= job_entries;
+          if (end_store[page] && !end_written[page]) begin
+            late_state[page] <= LATE_READY;
+            late_ok[page] <= pointer_ok;
+            late_low[page] <= pointer_low;
+          end else if (end_written[page]) begin
+            late_state[page] <= LATE_READY;
+            late_ok[page] <= last_ok[page];
+            late_low[page] <= last_low[page];
+          end else begin
+            late_state[page] <= LATE_WAIT;
+          end
+        end
+
+        // Start from the walk's end, or at once where the pointer lands in that cycle
+        if (late_valid && late_page == 2'(page)) begin
+          late_entries[page] <= late_rest;
+          if (end_store[page]) begin
+            late_state[page] <= LATE_READY;
+            late_ok[page] <= pointer_ok;
+            late_low[page] <= pointer_low;
+          end else begin
+            late_state[page] <= LATE_WAIT;
+          end
+        end
+
+        // End a record with its queue's slots
+        if (queue_clearing && release_slot == {2'(page), 6'h3F}) begin
+          late_state[page] <= LATE_IDLE;
+        end
+      end
+    end
+  end
+
+  // Lanes of each slot of a page that the job covers
+  logic [63:0][7:0] job_lanes;
+  logic [7:0]       job_from;
+  logic [7:0]       job_to;
+
+  assign job_from = 8'hFF << job_low[2:0];
+  assign job_to = 8'hFF >> (3'd7 - job_high[2:0]);
+
+  for (genvar index = 0; index < 64; index++) begin : g_job_slot
+    logic after_low;
+    logic at_low;
+    logic before_high;
+    logic at_high;
+
+    assign after_low = 6'(index) > job_low[8:3];
+    assign at_low = 6'(index) == job_low[8:3];
+    assign before_high = 6'(index) < job_high[8:3];
+    assign at_high = 6'(index) == job_high[8:3];
+    assign job_lanes[index] = ({8{after_low}} | ({8{at_low}} & job_from))
+                            & ({8{before_high}} | ({8{at_high}} & job_to));
+  end
+
   sqe_slot_decoder u_write_low_decoder (
     .enable (write_enable[0]),
     .slot   (offer_slot[0]),
@@ -527,7 +711,8 @@
                         | (offer_valid[0] & (offer_slot[0][7:4] == group))
                         | (offer_valid[1] & (offer_slot[1][7:4] == group))
                         | ((entry_release | release_active) & (clear_slot[7:4] == group))
-                        | (entry_read & (entry_slot[7:4] == group));
+                        | (entry_read & (entry_slot[7:4] == group))
+                        | (job_valid & (job_low[10:9] == group[3:2]));
 
     sqe_clock_gate u_group_gate (
       .clk         (core_clk),
@@ -540,20 +725,26 @@
       localparam int SLOT = 16 * group + index;
 
       logic [7:0] lane_q;
+      logic [7:0] owed_q;
       logic       flight_q;
+      logic [7:0] job_here;
+      logic [7:0] stored;
       logic [7:0] lane_clear;
-      logic [7:0] lane_set;
 
-      // A write in the same cycle as a release is kept
+      // A write that lands on an owed qword, or on one that a job makes owed, is not marked.
+      // Any other write in the same cycle as a release is kept.
+      assign job_here = {8{job_valid & (job_low[10:9] == 2'(SLOT / 64))}} & job_lanes[SLOT % 64];
+      assign stored = {offer_accept[1] & {4{write_hit_high[SLOT]}}, offer_accept[0] & {4{write_hit_low[SLOT]}}};
       assign lane_clear = {8{clear_hit[SLOT]}} & clear_lanes;
-      assign lane_set = {offer_accept[1] & {4{write_hit_high[SLOT]}}, offer_accept[0] & {4{write_hit_low[SLOT]}}};
 
       always_ff @(posedge group_clk) begin
         if (!rst_n) begin
           lane_q <= '0;
+          owed_q <= '0;
           flight_q <= 1'b0;
         end else begin
-          lane_q <= (lane_q & ~lane_clear) | lane_set;
+          lane_q <= (stored & (lane_q | ~(owed_q | job_here))) | (~stored & lane_q & ~(lane_clear | job_here));
+          owed_q <= ~stored & ((job_here & ~lane_q) | (owed_q & ~lane_clear));
           flight_q <= (flight_q & ~(clear_hit[SLOT] & entry_release)) | pick_hit[SLOT];
         end
       end
