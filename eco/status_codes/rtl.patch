diff -ruN a/rtl/sqe_parser.sv b/rtl/sqe_parser.sv
--- a/rtl/sqe_parser.sv
+++ b/rtl/sqe_parser.sv
@@ -18,6 +18,7 @@
   output logic                      alloc_valid,
   output logic [CONTEXT_BITS-1:0]   alloc_context,
   output logic                      alloc_fail,
+  output logic [1:0]                alloc_cause,
   output logic                      alloc_first,
   output logic [13:0]               alloc_segments,
   output logic [11:0]               alloc_first_length,
@@ -36,6 +37,12 @@
   output logic [51:0]               alloc_page
 );
 
+  // Error causes, each standing for one NVMe status code
+  localparam logic [1:0] CAUSE_OPCODE = 2'd0;
+  localparam logic [1:0] CAUSE_FIELD = 2'd1;
+  localparam logic [1:0] CAUSE_RANGE = 2'd2;
+  localparam logic [1:0] CAUSE_OFFSET = 2'd3;
+
   // Fields of the entry as the macros deliver it
   logic [7:0]  read_opcode;
   logic [63:0] read_prp1;
@@ -53,6 +60,21 @@
   // Size the transfer: pages less one, and the last byte in its page
   assign read_end = {14'd0, read_prp1[11:0]} + {1'b0, read_nlb, 9'h1FF};
 
+  // Rank the command checks in the specification's order
+  logic [1:0] read_cause;
+
+  always_comb begin
+    if ((read_opcode != 8'h01) && (read_opcode != 8'h02)) begin
+      read_cause = CAUSE_OPCODE;
+    end else if ((read_data[0][9:8] != 2'd0) || (read_data[0][15:14] != 2'd0)) begin
+      read_cause = CAUSE_FIELD;
+    end else if (read_slba[63:48] != 16'd0) begin
+      read_cause = CAUSE_RANGE;
+    end else begin
+      read_cause = CAUSE_OFFSET;
+    end
+  end
+
   // Capture the entry with its size and the checks that need no context
   logic                    entry_valid;
   logic [CONTEXT_BITS-1:0] entry_context;
@@ -69,6 +91,7 @@
   logic                    single;
   logic                    pair;
   logic                    bad_command;
+  logic [1:0]              command_cause;
   logic                    bad_pair;
   logic                    list_aligned;
   logic                    list_inside;
@@ -108,6 +131,7 @@
                  | (read_data[0][15:14] != 2'd0)
                  | (read_slba[63:48] != 16'd0)
                  | (read_prp1[1:0] != 2'd0);
+    command_cause <= read_cause;
     bad_pair <= read_prp2[11:0] != 12'd0;
     list_aligned <= read_prp2[2:0] == 3'd0;
     list_inside <= read_prp2[63:14] == list_base;
@@ -142,6 +166,8 @@
   assign alloc_context = entry_context;
   assign alloc_fail = bad;
   assign alloc_first = ~bad;
+  assign alloc_cause = bad_command ? command_cause
+                     : (((pair & bad_pair) | (listed & ~list_aligned)) ? CAUSE_OFFSET : CAUSE_FIELD);
   assign alloc_segments = entries;
   assign alloc_first_length = single ? {nlb_low, 9'h1FF} : ~prp1[11:0];
   assign alloc_last_length = last_length;
diff -ruN a/rtl/sqe_prp_walker.sv b/rtl/sqe_prp_walker.sv
--- a/rtl/sqe_prp_walker.sv
+++ b/rtl/sqe_prp_walker.sv
@@ -10,6 +10,7 @@
   input  logic                      alloc_valid,
   input  logic [CONTEXT_BITS-1:0]   alloc_context,
   input  logic                      alloc_fail,
+  input  logic [1:0]                alloc_cause,
   input  logic                      alloc_held,
   input  logic [10:0]               alloc_low,
   input  logic [10:0]               alloc_high,
@@ -23,6 +24,7 @@
   output logic [CONTEXTS-1:0]       buffer_ready,
   output logic [CONTEXTS-1:0][51:0] buffer_page,
   output logic [CONTEXTS-1:0]       context_fail,
+  output logic [CONTEXTS-1:0][1:0]  context_cause,
   output logic [CONTEXTS-1:0]       list_busy,
   output logic [CONTEXTS-1:0]       held_valid,
   output logic [CONTEXTS-1:0][10:0] held_low,
@@ -40,6 +42,10 @@
   input  logic                      parse_busy
 );
 
+  // Error causes of a failed next-page claim, as the parser encodes them
+  localparam logic [1:0] CAUSE_FIELD = 2'd1;
+  localparam logic [1:0] CAUSE_OFFSET = 2'd3;
+
   logic [CONTEXTS-1:0][10:0] next_qword;
   logic [CONTEXTS-1:0]       pointer;
   logic [CONTEXTS-1:0]       page_done;
@@ -49,6 +55,7 @@
   logic [CONTEXTS-1:0]       fail;
   logic [CONTEXTS-1:0][10:0] next_page_low;
   logic [CONTEXTS-1:0]       next_page_ok;
+  logic [CONTEXTS-1:0]       next_page_aligned;
   logic [CONTEXTS-1:0][2:0]  buffer_count;
 
   // Select a context whose buffer is empty and whose page has more to read
@@ -126,6 +133,7 @@
   logic [255:0]            load_data;
   logic [10:0]             load_next_low;
   logic                    load_next_ok;
+  logic                    load_next_aligned;
 
   sqe_slot_select #(
     .WIDTH (8)
@@ -196,7 +204,8 @@
 
   // Take the pointer in the last qword of a page
   assign load_next_low = load_data[205:195];
-  assign load_next_ok = (load_data[194:192] == 3'd0) & (load_data[255:206] == list_base);
+  assign load_next_aligned = load_data[194:192] == 3'd0;
+  assign load_next_ok = load_next_aligned & (load_data[255:206] == list_base);
 
   // Claim the next page in two steps: select a context, then check its page
   logic [CONTEXTS-1:0]     claim_candidate;
@@ -208,6 +217,7 @@
   logic [13:0]             claim_entries;
   logic [8:0]              claim_last;
   logic                    claim_pointer_ok;
+  logic                    claim_pointer_aligned;
   logic                    claim_go;
   logic [10:0]             claim_high;
   logic                    claim_pointer;
@@ -240,6 +250,7 @@
       claim_entries <= '0;
       claim_last <= '0;
       claim_pointer_ok <= 1'b0;
+      claim_pointer_aligned <= 1'b0;
     end else if (claim_valid) begin
       claim_valid <= parse_busy;
     end else begin
@@ -249,6 +260,7 @@
       claim_entries <= entries_left[claim_select];
       claim_last <= entries_left[claim_select][8:0] - 9'd1;
       claim_pointer_ok <= next_page_ok[claim_select];
+      claim_pointer_aligned <= next_page_aligned[claim_select];
     end
   end
 
@@ -288,6 +300,9 @@
     logic            fail_q;
     logic [10:0]     next_page_low_q;
     logic            next_page_ok_q;
+    logic            next_page_aligned_q;
+    logic [1:0]      cause_q;
+    logic            claim_live;
     logic [1:0]      head_q;
     logic [2:0]      count_q;
     logic [3:0][51:0] buffer_q;
@@ -296,6 +311,7 @@
     assign alloc_here = alloc_valid & (alloc_context == INDEX);
     assign load_here = load_valid & (load_context == INDEX);
     assign claim_here = claim_go & (claim_context == INDEX);
+    assign claim_live = context_live[c] & ~context_abort[c];
 
     always_ff @(posedge core_clk) begin
       if (!rst_n) begin
@@ -311,6 +327,8 @@
         fail_q <= 1'b0;
         next_page_low_q <= '0;
         next_page_ok_q <= 1'b0;
+        next_page_aligned_q <= 1'b0;
+        cause_q <= '0;
         head_q <= '0;
         count_q <= '0;
       end else if (alloc_here) begin
@@ -324,6 +342,7 @@
         release_q <= 1'b0;
         read_busy_q <= 1'b0;
         fail_q <= alloc_fail;
+        cause_q <= alloc_cause;
         head_q <= '0;
         count_q <= alloc_preload ? 3'd1 : 3'd0;
       end else begin
@@ -343,6 +362,7 @@
           if (load_pointer) begin
             next_page_low_q <= load_next_low;
             next_page_ok_q <= load_next_ok;
+            next_page_aligned_q <= load_next_aligned;
           end
         end
         if (buffer_pop[c]) begin
@@ -361,10 +381,14 @@
 
         // Hold the next page, or end the command with an error. The range is
         // written either way, so only the held and fail bits wait for the
-        // overlap check; a failed range is never used.
+        // overlap check; a failed range is never used. A context that was
+        // aborted while its claim waited holds nothing, because its abort
+        // descriptor may already be on its way and nothing would release
+        // the page.
         if (claim_here) begin
-          held_q <= claim_ok;
+          held_q <= claim_ok & claim_live;
           fail_q <= ~claim_ok;
+          cause_q <= claim_pointer_aligned ? CAUSE_FIELD : CAUSE_OFFSET;
           low_q <= claim_low;
           high_q <= claim_high;
           next_q <= claim_low;
@@ -403,10 +427,12 @@
     assign fail[c] = fail_q;
     assign next_page_low[c] = next_page_low_q;
     assign next_page_ok[c] = next_page_ok_q;
+    assign next_page_aligned[c] = next_page_aligned_q;
     assign buffer_count[c] = count_q;
     assign buffer_ready[c] = count_q != 3'd0;
     assign buffer_page[c] = buffer_q[head_q];
     assign context_fail[c] = fail_q;
+    assign context_cause[c] = cause_q;
     assign list_busy[c] = held_q | read_busy_q | release_q;
     assign release_request[c] = release_q;
   end
diff -ruN a/rtl/sqe_segmenter.sv b/rtl/sqe_segmenter.sv
--- a/rtl/sqe_segmenter.sv
+++ b/rtl/sqe_segmenter.sv
@@ -26,6 +26,7 @@
   input  logic [CONTEXTS-1:0]       buffer_ready,
   input  logic [CONTEXTS-1:0][51:0] buffer_page,
   input  logic [CONTEXTS-1:0]       context_fail,
+  input  logic [CONTEXTS-1:0][1:0]  context_cause,
   input  logic [CONTEXTS-1:0]       list_busy,
   output logic [CONTEXTS-1:0]       buffer_pop,
   output logic [CONTEXTS-1:0]       context_free,
@@ -103,12 +104,28 @@
   logic [11:0] send_length;
   logic        send_first_flag;
   logic [1:0]  send_status;
+  logic [7:0]  send_code;
 
   assign send_end = kind_abort[send_grant] | kind_error[send_grant];
   assign send_first = kind_first[send_grant];
   assign send_last_data = segments[send_grant] == 14'd1;
   assign send_final = send_end | (send_first ? (segments[send_grant] == 14'd0) : send_last_data);
-  assign send_addr = send_end ? 64'd0 : (send_first ? {prp1[send_grant], 2'd0} : {buffer_page[send_grant], 12'd0});
+  // Map the context's cause to its NVMe status code, generic command status type
+  always_comb begin
+    if (kind_abort[send_grant]) begin
+      send_code = 8'h08;
+    end else begin
+      case (context_cause[send_grant])
+        2'd0: send_code = 8'h00;
+        2'd1: send_code = 8'h02;
+        2'd2: send_code = 8'h80;
+        default: send_code = 8'h13;
+      endcase
+    end
+  end
+
+  assign send_addr = send_end ? {51'd0, 3'd0, send_code, 2'd0}
+                   : (send_first ? {prp1[send_grant], 2'd0} : {buffer_page[send_grant], 12'd0});
   assign send_length = send_end ? 12'd0
                      : (send_first ? first_length[send_grant] : (send_last_data ? last_length[send_grant] : 12'hFFF));
   assign send_first_flag = send_end ? ~sent_any[send_grant] : send_first;
diff -ruN a/rtl/sqe_slice.sv b/rtl/sqe_slice.sv
--- a/rtl/sqe_slice.sv
+++ b/rtl/sqe_slice.sv
@@ -237,6 +237,7 @@
   logic                    alloc_valid;
   logic [CONTEXT_BITS-1:0] alloc_context;
   logic                    alloc_fail;
+  logic [1:0]              alloc_cause;
   logic                    alloc_first;
   logic [13:0]             alloc_segments;
   logic [11:0]             alloc_first_length;
@@ -271,6 +272,7 @@
     .alloc_valid        (alloc_valid),
     .alloc_context      (alloc_context),
     .alloc_fail         (alloc_fail),
+    .alloc_cause        (alloc_cause),
     .alloc_first        (alloc_first),
     .alloc_segments     (alloc_segments),
     .alloc_first_length (alloc_first_length),
@@ -296,6 +298,7 @@
   logic [CONTEXTS-1:0]       buffer_ready;
   logic [CONTEXTS-1:0][51:0] buffer_page;
   logic [CONTEXTS-1:0]       context_fail;
+  logic [CONTEXTS-1:0][1:0]  context_cause;
   logic [CONTEXTS-1:0]       list_busy;
 
   sqe_prp_walker #(
@@ -307,6 +310,7 @@
     .alloc_valid     (alloc_valid),
     .alloc_context   (alloc_context),
     .alloc_fail      (alloc_fail),
+    .alloc_cause     (alloc_cause),
     .alloc_held      (alloc_held),
     .alloc_low       (alloc_low),
     .alloc_high      (alloc_high),
@@ -320,6 +324,7 @@
     .buffer_ready    (buffer_ready),
     .buffer_page     (buffer_page),
     .context_fail    (context_fail),
+    .context_cause   (context_cause),
     .list_busy       (list_busy),
     .held_valid      (held_valid),
     .held_low        (held_low),
@@ -363,6 +368,7 @@
     .buffer_ready       (buffer_ready),
     .buffer_page        (buffer_page),
     .context_fail       (context_fail),
+    .context_cause      (context_cause),
     .list_busy          (list_busy),
     .buffer_pop         (buffer_pop),
     .context_free       (context_free),
