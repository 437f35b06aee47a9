--- a/rtl/sqe_cmb_bank.sv
+++ b/rtl/sqe_cmb_bank.sv
@@ -17,6 +17,7 @@
   output logic [1:0]        offer_valid,
   output logic [1:0][7:0]   offer_slot,
   output logic [1:0][3:0]   offer_lanes,
+  output logic [1:0][63:0]  offer_pointer,
   input  logic [1:0][3:0]   offer_accept,
   output logic [1:0]        write_enable,
   output logic [1:0]        queue_room,
@@ -97,6 +98,7 @@
     assign offer_slot[bank] = offer_slot_q;
     assign offer_lanes[bank] = offer_lanes_q;
     assign offer_data = queued ? queue_data[head] : write_data;
+    assign offer_pointer[bank] = offer_data[255:192];
     assign write_enable[bank] = offer_valid[bank] & ~bank_read;
 
     // Queue a write that meets a read or an earlier queued write
--- a/rtl/sqe_list_sweeper.sv
+++ b/rtl/sqe_list_sweeper.sv
@@ -0,0 +1,267 @@
+// List sweepers
+
+module sqe_list_sweeper #(
+  parameter  int SWEEPERS     = 4,
+  localparam int SWEEPER_BITS = $clog2(SWEEPERS)
+) (
+  input  logic                 core_clk,
+  input  logic                 rst_n,
+  input  logic                 hand_valid,
+  input  logic [10:0]          hand_next,
+  input  logic [10:0]          hand_high,
+  input  logic                 hand_pointer,
+  input  logic [10:0]          hand_start,
+  input  logic [13:0]          hand_entries,
+  input  logic [1:0]           offer_valid,
+  input  logic [1:0]           write_enable,
+  input  logic [1:0][7:0]      offer_slot,
+  input  logic [1:0][3:0]      offer_lanes,
+  input  logic [1:0][3:0]      offer_guarded,
+  input  logic [1:0][63:0]     offer_pointer,
+  input  logic [49:0]          list_base,
+  input  logic                 queue_clear,
+  input  logic [7:0]           queue_clear_slot,
+  output logic [1:0][3:0]      consume
+);
+
+  // Check a pointer as it lands
+  logic [1:0]       pointer_ok;
+  logic [1:0][10:0] pointer_low;
+
+  for (genvar bank = 0; bank < 2; bank++) begin : g_pointer
+    assign pointer_low[bank] = offer_pointer[bank][13:3];
+    assign pointer_ok[bank] = (offer_pointer[bank][2:0] == 3'd0) & (offer_pointer[bank][63:14] == list_base);
+  end
+
+  // Register the hand-over, with the writes that land in its cycle
+  // The hand-over comes from the walker's check stage, so it is registered to keep the
+  // sweepers off that path.
+  logic             hand_q;
+  logic [10:0]      hand_next_q;
+  logic [10:0]      hand_high_q;
+  logic             hand_pointer_q;
+  logic [10:0]      hand_start_q;
+  logic [13:0]      hand_entries_q;
+  logic [1:0]       early_enable_q;
+  logic [1:0][7:0]  early_slot_q;
+  logic [1:0][3:0]  early_lanes_q;
+  logic [1:0][3:0]  early_guarded_q;
+  logic [1:0]       early_ok_q;
+  logic [1:0][10:0] early_low_q;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      hand_q <= 1'b0;
+      hand_next_q <= '0;
+      hand_high_q <= '0;
+      hand_pointer_q <= 1'b0;
+      hand_start_q <= '0;
+      hand_entries_q <= '0;
+      early_enable_q <= '0;
+      early_slot_q <= '0;
+      early_lanes_q <= '0;
+      early_guarded_q <= '0;
+      early_ok_q <= '0;
+      early_low_q <= '0;
+    end else begin
+      hand_q <= hand_valid;
+      hand_next_q <= hand_next;
+      hand_high_q <= hand_high;
+      hand_pointer_q <= hand_pointer;
+      hand_start_q <= hand_start;
+      hand_entries_q <= hand_entries;
+      early_enable_q <= write_enable;
+      early_slot_q <= offer_slot;
+      early_lanes_q <= offer_lanes;
+      early_guarded_q <= offer_guarded;
+      early_ok_q <= pointer_ok;
+      early_low_q <= pointer_low;
+    end
+  end
+
+  // Count the writes of the hand-over's two cycles as taken
+  // They are marked as usual and then cleared with the aborted context's page, so only the
+  // sweepers' own writes later on need to be kept unmarked.
+  logic       hand_bank;
+  logic       hand_page_end;
+  logic [1:0] hand_last_lane;
+  logic [3:0] hand_run;
+  logic [3:0] early_hit;
+  logic [3:0] now_hit;
+  logic [3:0] hand_done;
+  logic       hand_blocked;
+  logic       hand_ok;
+  logic [10:0] hand_low;
+  logic [13:0] hand_rest;
+
+  assign hand_bank = hand_next_q[2];
+  assign hand_page_end = hand_next_q[10:2] == hand_high_q[10:2];
+  assign hand_last_lane = hand_page_end ? hand_high_q[1:0] : 2'd3;
+  assign hand_run = (4'hF << hand_next_q[1:0]) & (4'hF >> (2'd3 - hand_last_lane));
+  assign early_hit = {4{early_enable_q[hand_bank] & (early_slot_q[hand_bank] == hand_next_q[10:3])}}
+                   & early_lanes_q[hand_bank] & hand_run;
+  assign now_hit = {4{write_enable[hand_bank] & (offer_slot[hand_bank] == hand_next_q[10:3])}}
+                 & offer_lanes[hand_bank] & hand_run;
+  assign hand_done = early_hit | now_hit;
+  assign hand_blocked = |(early_hit & early_guarded_q[hand_bank]) | |(now_hit & offer_guarded[hand_bank]);
+  assign hand_ok = now_hit[3] ? pointer_ok[hand_bank] : early_ok_q[hand_bank];
+  assign hand_low = now_hit[3] ? pointer_low[hand_bank] : early_low_q[hand_bank];
+
+  // Count the entries beyond the page, where the page ends in a pointer
+  // The walker gives the entries left from the start of its rejected read.
+  assign hand_rest = hand_entries_q - {3'd0, hand_high_q - hand_start_q};
+
+  // Give a sweeper's state after its run, in the same way for the hand-over and the sweepers
+  typedef struct packed {
+    logic        active;
+    logic [10:0] next;
+    logic [10:0] high;
+    logic        pointer;
+    logic [13:0] rest;
+    logic [3:0]  done;
+    logic        saved_ok;
+    logic [10:0] saved_low;
+  } sweep_t;
+
+  function automatic sweep_t advance(sweep_t state, logic [3:0] run, logic page_end, logic landed_ok,
+                                     logic [10:0] landed_low);
+    sweep_t after;
+    logic [14:0] reach;
+    logic        more;
+
+    after = state;
+    after.saved_ok = landed_ok;
+    after.saved_low = landed_low;
+    reach = {6'd0, landed_low[8:0]} + {1'b0, state.rest};
+    more = reach > 15'd512;
+    if ((state.done & run) == run) begin
+      after.done = '0;
+      if (page_end && state.pointer) begin
+        after.active = landed_ok;
+        after.next = landed_low;
+        after.high = {landed_low[10:9], more ? 9'h1FF : landed_low[8:0] + state.rest[8:0] - 9'd1};
+        after.pointer = more;
+        after.rest = reach[13:0] - 14'd511;
+      end else if (page_end) begin
+        after.active = 1'b0;
+      end else begin
+        after.next = {state.next[10:2] + 9'd1, 2'd0};
+      end
+    end
+    return after;
+  endfunction
+
+  sweep_t hand_state;
+  sweep_t hand_after;
+
+  always_comb begin
+    hand_state.active = 1'b1;
+    hand_state.next = hand_next_q;
+    hand_state.high = hand_high_q;
+    hand_state.pointer = hand_pointer_q;
+    hand_state.rest = hand_rest;
+    hand_state.done = hand_done;
+    hand_state.saved_ok = 1'b0;
+    hand_state.saved_low = '0;
+    hand_after = advance(hand_state, hand_run, hand_page_end, hand_ok, hand_low);
+  end
+
+  // Take a free sweeper, or else replace the next one in turn
+  logic [SWEEPERS-1:0]     active;
+  logic                    free_found;
+  logic [SWEEPER_BITS-1:0] free_sweeper;
+  logic [SWEEPER_BITS-1:0] turn_sweeper;
+  logic [SWEEPER_BITS-1:0] hand_sweeper;
+  logic                    hand_take;
+
+  always_comb begin
+    free_found = 1'b0;
+    free_sweeper = '0;
+    for (int s = SWEEPERS - 1; s >= 0; s--) begin
+      if (!active[s]) begin
+        free_found = 1'b1;
+        free_sweeper = SWEEPER_BITS'(s);
+      end
+    end
+  end
+
+  assign hand_sweeper = free_found ? free_sweeper : turn_sweeper;
+  assign hand_take = hand_q & ~hand_blocked & hand_after.active;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      turn_sweeper <= '0;
+    end else if (hand_take && !free_found) begin
+      turn_sweeper <= (turn_sweeper == SWEEPER_BITS'(SWEEPERS - 1)) ? '0 : turn_sweeper + 1'b1;
+    end
+  end
+
+  // Take the lanes of each sweeper's run as they land
+  // The lanes that a sweeper keeps unmarked come from its registered state and the offered
+  // write alone, so that the lane-written bits see only a compare and the write check's
+  // guard. An offer that its bank does not store in this cycle marks nothing anyway, and
+  // the sweeper counts its lanes only when they are stored.
+  logic [SWEEPERS-1:0][1:0][3:0] sweeper_consume;
+
+  for (genvar s = 0; s < SWEEPERS; s++) begin : g_sweeper
+    sweep_t      state_q;
+    sweep_t      after;
+    logic        bank;
+    logic        page_end;
+    logic [1:0]  last_lane;
+    logic [3:0]  run;
+    logic [3:0]  offered;
+    logic [3:0]  hit;
+    logic        blocked;
+    logic [3:0]  kept;
+    logic [3:0]  taken;
+    logic        cleared;
+    sweep_t      landed;
+
+    assign bank = state_q.next[2];
+    assign page_end = state_q.next[10:2] == state_q.high[10:2];
+    assign last_lane = page_end ? state_q.high[1:0] : 2'd3;
+    assign run = (4'hF << state_q.next[1:0]) & (4'hF >> (2'd3 - last_lane));
+    assign offered = {4{state_q.active & offer_valid[bank] & (offer_slot[bank] == state_q.next[10:3])}}
+                   & offer_lanes[bank] & run & ~state_q.done;
+    assign kept = |(offered & offer_guarded[bank]) ? 4'd0 : offered;
+    assign hit = offered & {4{write_enable[bank]}};
+    assign blocked = |(hit & offer_guarded[bank]);
+    assign taken = blocked ? 4'd0 : hit;
+    assign cleared = queue_clear & (queue_clear_slot == state_q.next[10:3]);
+
+    always_comb begin
+      landed = state_q;
+      landed.done = state_q.done | taken;
+      after = advance(landed, run, page_end, taken[3] ? pointer_ok[bank] : state_q.saved_ok,
+                      taken[3] ? pointer_low[bank] : state_q.saved_low);
+    end
+
+    // End at a qword that a live command holds or a queue disable clears, at the end of the
+    // list or at a bad pointer; else go on to the next run or the next page
+    always_ff @(posedge core_clk) begin
+      if (!rst_n) begin
+        state_q <= '0;
+      end else if (hand_take && hand_sweeper == SWEEPER_BITS'(s)) begin
+        state_q <= hand_after;
+      end else if (state_q.active) begin
+        state_q <= after;
+        if (blocked || cleared) begin
+          state_q.active <= 1'b0;
+        end
+      end
+    end
+
+    assign active[s] = state_q.active;
+    assign sweeper_consume[s][0] = bank ? 4'd0 : kept;
+    assign sweeper_consume[s][1] = bank ? kept : 4'd0;
+  end
+
+  always_comb begin
+    consume = '0;
+    for (int s = 0; s < SWEEPERS; s++) begin
+      consume = consume | sweeper_consume[s];
+    end
+  end
+
+endmodule
--- a/rtl/sqe_prp_walker.sv
+++ b/rtl/sqe_prp_walker.sv
@@ -31,6 +31,12 @@
   output logic [CONTEXTS-1:0][10:0] held_low,
   output logic [CONTEXTS-1:0][10:0] held_high,
   output logic [CONTEXTS-1:0]       release_request,
+  output logic                      sweep_valid,
+  output logic [10:0]               sweep_next,
+  output logic [10:0]               sweep_high,
+  output logic                      sweep_pointer,
+  output logic [10:0]               sweep_start,
+  output logic [13:0]               sweep_entries,
   input  logic [CONTEXTS-1:0]       release_done,
   input  logic [255:0][7:0]         lane_written,
   input  logic [255:0]              in_flight,
@@ -151,6 +157,30 @@
   assign check_ok = &((check_addr[0] ? check_slot_written[7:4] : check_slot_written[3:0]) | ~check_lanes);
   assign check_reject = check_valid & ~check_ok;
 
+  // Hand the rest of a list to the sweepers where an aborted walk stops. The rest starts at
+  // the first lane of the read that has not landed, since the lanes before it are cleared
+  // with the page.
+  logic [3:0] check_missing;
+  logic [1:0] missing_lane;
+
+  assign check_missing = check_lanes & ~(check_addr[0] ? check_slot_written[7:4] : check_slot_written[3:0]);
+
+  always_comb begin
+    missing_lane = 2'd0;
+    for (int lane = 3; lane >= 0; lane--) begin
+      if (check_missing[lane]) begin
+        missing_lane = 2'(lane);
+      end
+    end
+  end
+
+  assign sweep_valid = check_reject & context_abort[check_context];
+  assign sweep_next = {check_addr, missing_lane};
+  assign sweep_high = held_high[check_context];
+  assign sweep_pointer = pointer[check_context];
+  assign sweep_start = next_qword[check_context];
+  assign sweep_entries = entries_left[check_context];
+
   assign list_read = issue_valid & queue_room[issue_addr[0]];
   assign list_addr = issue_addr;
   assign list_lanes = issue_lanes;
--- a/rtl/sqe_slice.sv
+++ b/rtl/sqe_slice.sv
@@ -135,6 +135,9 @@
   logic [1:0][7:0]   offer_slot;
   logic [1:0][3:0]   offer_lanes;
   logic [1:0][3:0]   offer_accept;
+  logic [1:0][3:0]   offer_guarded;
+  logic [1:0][3:0]   offer_consume;
+  logic [1:0][63:0]  offer_pointer;
   logic [1:0]        write_enable;
   logic [1:0]        queue_room;
   logic [3:0]        queued_valid;
@@ -158,7 +161,8 @@
     .offer_valid  (offer_valid),
     .offer_slot   (offer_slot),
     .offer_lanes  (offer_lanes),
-    .offer_accept (offer_accept),
+    .offer_accept  (offer_accept),
+    .offer_pointer (offer_pointer),
     .write_enable (write_enable),
     .queue_room   (queue_room),
     .queued_valid (queued_valid),
@@ -167,6 +171,7 @@
   );
 
   // Slot tracker
+  logic [CONTEXTS-1:0]       context_abort;
   logic [CONTEXTS-1:0]       context_free;
   logic                      pick_valid;
   logic [1:0]                pick_queue;
@@ -179,6 +184,8 @@
   logic [CONTEXTS-1:0]       release_done;
   logic                      entry_release;
   logic [7:0]                entry_release_slot;
+  logic                      queue_clear;
+  logic [7:0]                queue_clear_slot;
   logic [255:0][7:0]         lane_written;
   logic [255:0]              in_flight;
 
@@ -207,6 +214,8 @@
     .offer_slot         (offer_slot),
     .offer_lanes        (offer_lanes),
     .offer_accept       (offer_accept),
+    .offer_guarded      (offer_guarded),
+    .offer_consume      (offer_consume),
     .write_enable       (write_enable),
     .queue_room         (queue_room),
     .queued_valid       (queued_valid),
@@ -220,10 +229,13 @@
     .pick_slot          (pick_slot),
     .pick_context       (pick_context),
     .held_valid         (held_valid),
+    .held_live          (~context_abort),
     .held_low           (held_low),
     .held_high          (held_high),
     .release_request    (release_request),
     .release_done       (release_done),
+    .queue_clear        (queue_clear),
+    .queue_clear_slot   (queue_clear_slot),
     .entry_release      (entry_release),
     .entry_release_slot (entry_release_slot),
     .lane_written       (lane_written),
@@ -295,13 +307,18 @@
 
   // PRP walker
   logic [CONTEXTS-1:0]       context_live;
-  logic [CONTEXTS-1:0]       context_abort;
   logic [CONTEXTS-1:0]       buffer_pop;
   logic [CONTEXTS-1:0]       buffer_ready;
   logic [CONTEXTS-1:0][51:0] buffer_page;
   logic [CONTEXTS-1:0]       context_fail;
   logic [CONTEXTS-1:0][1:0]  context_cause;
   logic [CONTEXTS-1:0]       list_busy;
+  logic                      sweep_valid;
+  logic [10:0]               sweep_next;
+  logic [10:0]               sweep_high;
+  logic                      sweep_pointer;
+  logic [10:0]               sweep_start;
+  logic [13:0]               sweep_entries;
 
   sqe_prp_walker #(
     .CONTEXTS (CONTEXTS)
@@ -333,6 +350,12 @@
     .held_low        (held_low),
     .held_high       (held_high),
     .release_request (release_request),
+    .sweep_valid     (sweep_valid),
+    .sweep_next      (sweep_next),
+    .sweep_high      (sweep_high),
+    .sweep_pointer   (sweep_pointer),
+    .sweep_start     (sweep_start),
+    .sweep_entries   (sweep_entries),
     .release_done    (release_done),
     .lane_written    (lane_written),
     .in_flight       (in_flight),
@@ -345,6 +368,30 @@
     .parse_busy      (alloc_valid)
   );
 
+  // List sweepers
+  sqe_list_sweeper #(
+    .SWEEPERS (CONTEXTS)
+  ) u_sweeper (
+    .core_clk         (core_clk),
+    .rst_n            (core_reset_n),
+    .hand_valid       (sweep_valid),
+    .hand_next        (sweep_next),
+    .hand_high        (sweep_high),
+    .hand_pointer     (sweep_pointer),
+    .hand_start       (sweep_start),
+    .hand_entries     (sweep_entries),
+    .offer_valid      (offer_valid),
+    .write_enable     (write_enable),
+    .offer_slot       (offer_slot),
+    .offer_lanes      (offer_lanes),
+    .offer_guarded    (offer_guarded),
+    .offer_pointer    (offer_pointer),
+    .list_base        (list_base),
+    .queue_clear      (queue_clear),
+    .queue_clear_slot (queue_clear_slot),
+    .consume          (offer_consume)
+  );
+
   // Segmenter and dispatch
   sqe_segmenter #(
     .CONTEXTS (CONTEXTS)
--- a/rtl/sqe_slot_tracker.sv
+++ b/rtl/sqe_slot_tracker.sv
@@ -26,6 +26,8 @@
   input  logic [1:0][7:0]           offer_slot,
   input  logic [1:0][3:0]           offer_lanes,
   output logic [1:0][3:0]           offer_accept,
+  output logic [1:0][3:0]           offer_guarded,
+  input  logic [1:0][3:0]           offer_consume,
   input  logic [1:0]                write_enable,
   input  logic [1:0]                queue_room,
   input  logic [3:0]                queued_valid,
@@ -39,10 +41,13 @@
   output logic [7:0]                pick_slot,
   output logic [CONTEXT_BITS-1:0]   pick_context,
   input  logic [CONTEXTS-1:0]       held_valid,
+  input  logic [CONTEXTS-1:0]       held_live,
   input  logic [CONTEXTS-1:0][10:0] held_low,
   input  logic [CONTEXTS-1:0][10:0] held_high,
   input  logic [CONTEXTS-1:0]       release_request,
   output logic [CONTEXTS-1:0]       release_done,
+  output logic                      queue_clear,
+  output logic [7:0]                queue_clear_slot,
   input  logic                      entry_release,
   input  logic [7:0]                entry_release_slot,
   output logic [255:0][7:0]         lane_written,
@@ -313,9 +318,11 @@
     .lane_written (lane_written),
     .in_flight    (in_flight),
     .held_valid   (held_valid),
+    .held_live    (held_live),
     .held_low     (held_low),
     .held_high    (held_high),
-    .offer_accept (offer_accept)
+    .offer_accept  (offer_accept),
+    .offer_guarded (offer_guarded)
   );
 
   // Count dropped lanes a cycle later
@@ -470,6 +477,9 @@
     end
   end
 
+  assign queue_clear = release_active & release_queue_job & ~entry_release;
+  assign queue_clear_slot = release_slot;
+
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_release_done
     assign release_done[c] = release_active & ~entry_release & release_last & ~release_queue_job
                            & (release_owner == CONTEXT_BITS'(c));
@@ -546,7 +556,8 @@
 
       // A write in the same cycle as a release is kept
       assign lane_clear = {8{clear_hit[SLOT]}} & clear_lanes;
-      assign lane_set = {offer_accept[1] & {4{write_hit_high[SLOT]}}, offer_accept[0] & {4{write_hit_low[SLOT]}}};
+      assign lane_set = {offer_accept[1] & ~offer_consume[1] & {4{write_hit_high[SLOT]}},
+                         offer_accept[0] & ~offer_consume[0] & {4{write_hit_low[SLOT]}}};
 
       always_ff @(posedge group_clk) begin
         if (!rst_n) begin
--- a/rtl/sqe_write_check.sv
+++ b/rtl/sqe_write_check.sv
@@ -8,14 +8,17 @@
   input  logic [255:0][7:0]         lane_written,
   input  logic [255:0]              in_flight,
   input  logic [CONTEXTS-1:0]       held_valid,
+  input  logic [CONTEXTS-1:0]       held_live,
   input  logic [CONTEXTS-1:0][10:0] held_low,
   input  logic [CONTEXTS-1:0][10:0] held_high,
-  output logic [1:0][3:0]           offer_accept
+  output logic [1:0][3:0]           offer_accept,
+  output logic [1:0][3:0]           offer_guarded
 );
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     logic [CONTEXTS-1:0][7:0] held_hit;
     logic [7:0]               held_any;
+    logic [7:0]               held_by_live;
     logic [255:0][3:0]        bank_written;
     logic [3:0]               written;
     logic                     flight;
@@ -34,8 +37,10 @@
 
     always_comb begin
       held_any = '0;
+      held_by_live = '0;
       for (int c = 0; c < CONTEXTS; c++) begin
         held_any = held_any | held_hit[c];
+        held_by_live = held_by_live | (held_hit[c] & {8{held_live[c]}});
       end
     end
 
@@ -63,6 +68,9 @@
     assign guarded = held_any[4*bank +: 4] | {4{flight}};
     assign dropped = offer_lanes[bank] & written & guarded;
     assign offer_accept[bank] = offer_lanes[bank] & ~dropped;
+    // A sweeper takes no lane that a live command holds; an aborted context's page, still
+    // held until the release engine has cleared it, is the sweeper's own list
+    assign offer_guarded[bank] = held_by_live[4*bank +: 4] | {4{flight}};
   end
 
 endmodule
