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
--- a/rtl/sqe_list_sweeper.sv
+++ b/rtl/sqe_list_sweeper.sv
@@ -0,0 +1,348 @@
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
+  input  logic [3:0]           hand_missing,
+  input  logic [10:0]          hand_high,
+  input  logic                 hand_pointer,
+  input  logic [10:0]          hand_start,
+  input  logic [13:0]          hand_entries,
+  input  logic [1:0]           offer_valid,
+  input  logic [1:0]           write_enable,
+  input  logic [1:0][7:0]      offer_slot,
+  input  logic [1:0][3:0]      offer_lanes,
+  input  logic [1:0][3:0]      offer_guarded,
+  input  logic [1:0]           offer_pointer_ok,
+  input  logic [1:0][10:0]     offer_pointer_low,
+  input  logic                 queue_clear,
+  input  logic [7:0]           queue_clear_slot,
+  output logic [1:0][3:0]      consume
+);
+
+  // A sweeper waits on a window of two halves, the half of its next qword and the one after
+  // it on the same page, since the two banks can store consecutive halves of a list in one
+  // cycle
+  typedef struct packed {
+    logic        active;
+    logic [10:0] next;
+    logic [10:0] high;
+    logic        pointer;
+    logic [13:0] rest;
+    logic [3:0]  done;
+    logic [3:0]  done_after;
+    logic        saved_ok;
+    logic [10:0] saved_low;
+  } sweep_t;
+
+  // Take the offered pointer as the banks checked it a cycle ahead
+  logic [1:0]       pointer_ok;
+  logic [1:0][10:0] pointer_low;
+
+  assign pointer_ok = offer_pointer_ok;
+  assign pointer_low = offer_pointer_low;
+
+  // Give the lanes of a half that a range needs, from a first lane to its end
+  function automatic logic [3:0] run_lanes(logic [8:0] half, logic [1:0] first, logic [10:0] high);
+    logic [1:0] last;
+
+    last = (half == high[10:2]) ? high[1:0] : 2'd3;
+    return (4'hF << first) & (4'hF >> (2'd3 - last));
+  endfunction
+
+  // Take the lanes of a window that the offered writes cover
+  // A write that meets a lane that a live command holds or that lies in an in-flight slot is
+  // handled as usual, and the sweeper ends. The kept lanes come from the window and the
+  // offered write alone; the taken ones also need the bank to store the write.
+  typedef struct packed {
+    logic [1:0][3:0] kept;
+    logic [3:0]      taken;
+    logic [3:0]      taken_after;
+    logic            blocked;
+  } step_t;
+
+  function automatic step_t take(logic active, logic [8:0] half, logic [3:0] run, logic [3:0] run_after,
+                                 logic has_after, logic [3:0] done, logic [3:0] done_after,
+                                 logic [1:0] offer_valid, logic [1:0] write_enable,
+                                 logic [1:0][7:0] offer_slot, logic [1:0][3:0] offer_lanes,
+                                 logic [1:0][3:0] offer_guarded);
+    step_t       result;
+    logic [8:0]  half_after;
+    logic [3:0]  offered;
+    logic [3:0]  offered_after;
+    logic        bank;
+    logic        bank_after;
+
+    half_after = half + 9'd1;
+    bank = half[0];
+    bank_after = half_after[0];
+    offered = {4{active & offer_valid[bank] & (offer_slot[bank] == half[8:1])}} & offer_lanes[bank] & run & ~done;
+    offered_after = {4{active & has_after & offer_valid[bank_after] & (offer_slot[bank_after] == half_after[8:1])}}
+                  & offer_lanes[bank_after] & run_after & ~done_after;
+    result.kept = '0;
+    result.kept[bank] = |(offered & offer_guarded[bank]) ? 4'd0 : offered;
+    result.kept[bank_after] = |(offered_after & offer_guarded[bank_after]) ? 4'd0 : offered_after;
+    result.taken = result.kept[bank] & {4{write_enable[bank]}};
+    result.taken_after = result.kept[bank_after] & {4{write_enable[bank_after]}};
+    result.blocked = |(offered & offer_guarded[bank] & {4{write_enable[bank]}})
+                   | |(offered_after & offer_guarded[bank_after] & {4{write_enable[bank_after]}});
+    return result;
+  endfunction
+
+  // Give a sweeper's state after a cycle's writes
+  function automatic sweep_t advance(sweep_t state, step_t step, logic [1:0] pointer_ok,
+                                     logic [1:0][10:0] pointer_low);
+    sweep_t      after;
+    logic [8:0]  half;
+    logic [8:0]  half_after;
+    logic        page_end;
+    logic        after_end;
+    logic [3:0]  run;
+    logic [3:0]  run_after;
+    logic        has_after;
+    logic [3:0]  done;
+    logic [3:0]  done_after;
+    logic        landed_ok;
+    logic [10:0] landed_low;
+    logic [14:0] reach;
+    logic        more;
+
+    half = state.next[10:2];
+    half_after = half + 9'd1;
+    page_end = half == state.high[10:2];
+    after_end = half_after == state.high[10:2];
+    run = run_lanes(half, state.next[1:0], state.high);
+    run_after = run_lanes(half_after, 2'd0, state.high);
+    has_after = ~page_end;
+    done = state.done | step.taken;
+    done_after = state.done_after | step.taken_after;
+
+    // Keep the page's pointer as it lands
+    landed_ok = state.saved_ok;
+    landed_low = state.saved_low;
+    if (state.pointer && page_end && step.taken[3]) begin
+      landed_ok = pointer_ok[half[0]];
+      landed_low = pointer_low[half[0]];
+    end
+    if (state.pointer && after_end && step.taken_after[3]) begin
+      landed_ok = pointer_ok[half_after[0]];
+      landed_low = pointer_low[half_after[0]];
+    end
+
+    reach = {6'd0, landed_low[8:0]} + {1'b0, state.rest};
+    more = reach > 15'd512;
+    after = state;
+    after.saved_ok = landed_ok;
+    after.saved_low = landed_low;
+    after.done = done;
+    after.done_after = done_after;
+
+    // Go on by a half, by both halves when the second is taken too, or at the page's end to
+    // the page that its pointer names
+    if ((done & run) == run) begin
+      after.done = done_after;
+      after.done_after = '0;
+      if ((page_end || (after_end && (done_after & run_after) == run_after)) && state.pointer) begin
+        after.active = landed_ok;
+        after.next = landed_low;
+        after.high = {landed_low[10:9], more ? 9'h1FF : landed_low[8:0] + state.rest[8:0] - 9'd1};
+        after.pointer = more;
+        after.rest = reach[13:0] - 14'd511;
+        after.done = '0;
+      end else if (page_end || (after_end && (done_after & run_after) == run_after)) begin
+        after.active = 1'b0;
+      end else if (has_after && (done_after & run_after) == run_after) begin
+        after.next = {half_after + 9'd1, 2'd0};
+        after.done = '0;
+      end else begin
+        after.next = {half_after, 2'd0};
+      end
+    end
+    return after;
+  endfunction
+
+  // Register the hand-over with the writes of its cycle
+  // The hand-over comes from the walker's check stage, so it is registered to keep the
+  // sweepers off that path. The writes of its cycle are marked as usual and cleared later
+  // with the aborted context's page, so the registered hand-over only counts them as taken;
+  // from the next cycle on it keeps them unmarked as a sweeper does.
+  logic             hand_q;
+  logic [10:0]      hand_next_q;
+  logic [3:0]       hand_missing_q;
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
+      hand_missing_q <= '0;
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
+      hand_missing_q <= hand_missing;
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
+  // Count the lanes that landed up to the hand-over's cycle
+  logic [8:0]  hand_half;
+  logic [8:0]  hand_half_after;
+  logic        hand_has_after;
+  logic [3:0]  hand_run;
+  logic [3:0]  hand_run_after;
+  logic [3:0]  early_hit;
+  logic [3:0]  early_hit_after;
+  logic        early_blocked;
+  sweep_t      hand_state;
+
+  assign hand_half = hand_next_q[10:2];
+  assign hand_half_after = hand_half + 9'd1;
+  assign hand_has_after = hand_half != hand_high_q[10:2];
+  assign hand_run = run_lanes(hand_half, hand_next_q[1:0], hand_high_q);
+  assign hand_run_after = run_lanes(hand_half_after, 2'd0, hand_high_q);
+  assign early_hit = {4{early_enable_q[hand_half[0]] & (early_slot_q[hand_half[0]] == hand_half[8:1])}}
+                   & early_lanes_q[hand_half[0]] & hand_run;
+  assign early_hit_after = {4{hand_has_after & early_enable_q[hand_half_after[0]]
+                              & (early_slot_q[hand_half_after[0]] == hand_half_after[8:1])}}
+                         & early_lanes_q[hand_half_after[0]] & hand_run_after;
+  assign early_blocked = |(early_hit & early_guarded_q[hand_half[0]])
+                       | |(early_hit_after & early_guarded_q[hand_half_after[0]]);
+
+  always_comb begin
+    hand_state.active = 1'b1;
+    hand_state.next = hand_next_q;
+    hand_state.high = hand_high_q;
+    hand_state.pointer = hand_pointer_q;
+    hand_state.rest = hand_entries_q - {3'd0, hand_high_q - hand_start_q};
+    hand_state.done = early_hit | (hand_run & ~hand_missing_q);
+    hand_state.done_after = early_hit_after;
+    hand_state.saved_ok = 1'b0;
+    hand_state.saved_low = '0;
+    if (hand_pointer_q && !hand_has_after && early_hit[3]) begin
+      hand_state.saved_ok = early_ok_q[hand_half[0]];
+      hand_state.saved_low = early_low_q[hand_half[0]];
+    end
+    if (hand_pointer_q && hand_has_after && hand_half_after == hand_high_q[10:2] && early_hit_after[3]) begin
+      hand_state.saved_ok = early_ok_q[hand_half_after[0]];
+      hand_state.saved_low = early_low_q[hand_half_after[0]];
+    end
+  end
+
+  // Take the next cycle's writes as a sweeper would
+  // The rest counts the entries beyond the page, where the page ends in a pointer; the walker
+  // gives the entries left from the start of its rejected read.
+  step_t  hand_step;
+  sweep_t hand_after;
+
+  assign hand_step = take(hand_q, hand_half, hand_run, hand_run_after, hand_has_after, hand_state.done,
+                          hand_state.done_after, offer_valid, write_enable, offer_slot, offer_lanes,
+                          offer_guarded);
+  assign hand_after = advance(hand_state, hand_step, pointer_ok, pointer_low);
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
+  assign hand_take = hand_q & ~early_blocked & ~hand_step.blocked & hand_after.active;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      turn_sweeper <= '0;
+    end else if (hand_take && !free_found) begin
+      turn_sweeper <= (turn_sweeper == SWEEPER_BITS'(SWEEPERS - 1)) ? '0 : turn_sweeper + 1'b1;
+    end
+  end
+
+  // Run the sweepers
+  logic [SWEEPERS-1:0][1:0][3:0] sweeper_consume;
+
+  for (genvar s = 0; s < SWEEPERS; s++) begin : g_sweeper
+    sweep_t state_q;
+    step_t  step;
+    sweep_t after;
+    logic   cleared;
+
+    assign step = take(state_q.active, state_q.next[10:2],
+                       run_lanes(state_q.next[10:2], state_q.next[1:0], state_q.high),
+                       run_lanes(state_q.next[10:2] + 9'd1, 2'd0, state_q.high),
+                       state_q.next[10:2] != state_q.high[10:2], state_q.done, state_q.done_after,
+                       offer_valid, write_enable, offer_slot, offer_lanes, offer_guarded);
+    assign after = advance(state_q, step, pointer_ok, pointer_low);
+    assign cleared = queue_clear & (queue_clear_slot == state_q.next[10:3]);
+
+    // End at a lane that a live command holds or a queue disable clears, at the end of the
+    // list or at a bad pointer
+    always_ff @(posedge core_clk) begin
+      if (!rst_n) begin
+        state_q <= '0;
+      end else if (hand_take && hand_sweeper == SWEEPER_BITS'(s)) begin
+        state_q <= hand_after;
+      end else if (state_q.active) begin
+        state_q <= after;
+        if (step.blocked || cleared) begin
+          state_q.active <= 1'b0;
+        end
+      end
+    end
+
+    assign active[s] = state_q.active;
+    assign sweeper_consume[s] = step.kept;
+  end
+
+  always_comb begin
+    consume = hand_step.kept;
+    for (int s = 0; s < SWEEPERS; s++) begin
+      consume = consume | sweeper_consume[s];
+    end
+  end
+
+endmodule
--- a/rtl/sqe_prp_walker.sv
+++ b/rtl/sqe_prp_walker.sv
@@ -31,6 +31,13 @@
   output logic [CONTEXTS-1:0][10:0] held_low,
   output logic [CONTEXTS-1:0][10:0] held_high,
   output logic [CONTEXTS-1:0]       release_request,
+  output logic                      sweep_valid,
+  output logic [10:0]               sweep_next,
+  output logic [3:0]                sweep_missing,
+  output logic [10:0]               sweep_high,
+  output logic                      sweep_pointer,
+  output logic [10:0]               sweep_start,
+  output logic [13:0]               sweep_entries,
   input  logic [CONTEXTS-1:0]       release_done,
   input  logic [255:0][7:0]         lane_written,
   input  logic [255:0]              in_flight,
@@ -151,6 +158,31 @@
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
+  assign sweep_missing = check_missing;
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
@@ -135,6 +135,10 @@
   logic [1:0][7:0]   offer_slot;
   logic [1:0][3:0]   offer_lanes;
   logic [1:0][3:0]   offer_accept;
+  logic [1:0][3:0]   offer_guarded;
+  logic [1:0][3:0]   offer_consume;
+  logic [1:0]        offer_pointer_ok;
+  logic [1:0][10:0]  offer_pointer_low;
   logic [1:0]        write_enable;
   logic [1:0]        queue_room;
   logic [3:0]        queued_valid;
@@ -158,7 +162,10 @@
     .offer_valid  (offer_valid),
     .offer_slot   (offer_slot),
     .offer_lanes  (offer_lanes),
-    .offer_accept (offer_accept),
+    .offer_accept  (offer_accept),
+    .offer_pointer_ok  (offer_pointer_ok),
+    .offer_pointer_low (offer_pointer_low),
+    .list_base     (list_base),
     .write_enable (write_enable),
     .queue_room   (queue_room),
     .queued_valid (queued_valid),
@@ -167,6 +174,7 @@
   );
 
   // Slot tracker
+  logic [CONTEXTS-1:0]       context_abort;
   logic [CONTEXTS-1:0]       context_free;
   logic                      pick_valid;
   logic [1:0]                pick_queue;
@@ -179,6 +187,8 @@
   logic [CONTEXTS-1:0]       release_done;
   logic                      entry_release;
   logic [7:0]                entry_release_slot;
+  logic                      queue_clear;
+  logic [7:0]                queue_clear_slot;
   logic [255:0][7:0]         lane_written;
   logic [255:0]              in_flight;
 
@@ -207,6 +217,8 @@
     .offer_slot         (offer_slot),
     .offer_lanes        (offer_lanes),
     .offer_accept       (offer_accept),
+    .offer_guarded      (offer_guarded),
+    .offer_consume      (offer_consume),
     .write_enable       (write_enable),
     .queue_room         (queue_room),
     .queued_valid       (queued_valid),
@@ -220,10 +232,13 @@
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
@@ -295,13 +310,19 @@
 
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
+  logic [3:0]                sweep_missing;
+  logic [10:0]               sweep_high;
+  logic                      sweep_pointer;
+  logic [10:0]               sweep_start;
+  logic [13:0]               sweep_entries;
 
   sqe_prp_walker #(
     .CONTEXTS (CONTEXTS)
@@ -333,6 +354,13 @@
     .held_low        (held_low),
     .held_high       (held_high),
     .release_request (release_request),
+    .sweep_valid     (sweep_valid),
+    .sweep_next      (sweep_next),
+    .sweep_missing   (sweep_missing),
+    .sweep_high      (sweep_high),
+    .sweep_pointer   (sweep_pointer),
+    .sweep_start     (sweep_start),
+    .sweep_entries   (sweep_entries),
     .release_done    (release_done),
     .lane_written    (lane_written),
     .in_flight       (in_flight),
@@ -345,6 +373,31 @@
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
+    .hand_missing     (sweep_missing),
+    .hand_high        (sweep_high),
+    .hand_pointer     (sweep_pointer),
+    .hand_start       (sweep_start),
+    .hand_entries     (sweep_entries),
+    .offer_valid      (offer_valid),
+    .write_enable     (write_enable),
+    .offer_slot       (offer_slot),
+    .offer_lanes      (offer_lanes),
+    .offer_guarded    (offer_guarded),
+    .offer_pointer_ok  (offer_pointer_ok),
+    .offer_pointer_low (offer_pointer_low),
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
