--- a/rtl/mbr_lane.sv
+++ b/rtl/mbr_lane.sv
@@ -300,6 +300,8 @@
   logic       view_full;
   logic       blocked;
   logic       close_block;
+  logic       early_ready;
+  logic       early_close;
   logic       first_touch;
   logic       miss;
   logic       block_taken;
@@ -325,14 +327,20 @@
   // when the entry does not fit in slots 0 to 14.
   assign close_block = view_hit && !view_fits;
 
+  // An entry that fits and leaves fewer than 3 free slots closes its block
+  // behind it. The block was asked for in the cycle before, and without one
+  // the block stays open.
+  assign early_ready = view_hit && view_fits && append_block_req;
+  assign early_close = early_ready && alloc_ok;
+
   assign first_touch = !view_hit && !view_started && !view_victim;
   assign miss = !view_hit && (view_started || view_victim);
-  assign block_taken = close_block || first_touch;
+  assign block_taken = close_block || first_touch || early_close;
 
   // The block request was decided in the cycle before, so alloc_req is a flop.
   assign append_block_req = alloc_req && state == APPEND;
   assign append_commit = append_step && (view_hit && view_fits && !view_full || append_block_req && alloc_ok);
-  assign append_drop = append_step && (blocked || append_block_req && !alloc_ok);
+  assign append_drop = append_step && (blocked || append_block_req && !alloc_ok && !early_ready);
   assign cur_done = append_commit || append_drop;
 
   // Placement in the block. A row is taken lazily at the first slot of each
@@ -362,7 +370,8 @@
   logic [BLOCK_W-1:0]       new_head;
   logic [BLOCK_W-1:0]       new_tail;
   logic [COUNT_W-1:0]       new_count;
-  logic [3:0]               new_fill;
+  (* keep *) logic [3:0]    new_fill;
+  logic [3:0]               kept_fill;                     // fill after an early close
   logic [ROW_W-1:0]         new_row;
   logic                     new_closed;
   logic                     new_saturated;
@@ -374,6 +383,7 @@
                     | (load_step ? victim_select : '0);
   assign write_block = write_list | (close_commit ? step_select : '0);
   assign invalidate = evict_done ? victim_select : '0;
+  assign kept_fill = early_close ? 4'd0 : new_fill;
 
   always_comb begin
     new_head = first_touch ? alloc_block : sel_head;
@@ -407,7 +417,7 @@
       end
       if (write_block[i]) begin
         entry_tail[i] <= new_tail;
-        entry_fill[i] <= new_fill;
+        entry_fill[i] <= kept_fill;
         entry_row[i] <= new_row;
         entry_closed[i] <= new_closed;
       end
@@ -597,7 +607,9 @@
   logic                     next_list_hit;
   logic                     next_block_hit;
   logic                     next_masked;
-  logic [3:0]               next_fill;
+  (* keep *) logic [3:0]    next_fill;
+  logic                     next_early_ready;
+  logic                     next_early_close;
   logic                     next_closed;
   logic                     next_saturated;
   logic                     next_started;
@@ -647,6 +659,8 @@
     next_list_hit = same && list_written;
     next_block_hit = next_block_hit || next_list_hit;
     next_fill = next_block_hit ? new_fill : base_fill;
+    next_early_ready = same && append_step && early_ready;
+    next_early_close = next_early_ready && alloc_ok;
     next_closed = next_block_hit ? new_closed : base_closed;
     next_saturated = next_list_hit ? new_saturated : base_saturated;
     next_started = base_started || same && append_commit && first_touch;
@@ -675,7 +689,7 @@
   end
 
   always_ff @(posedge clk) begin
-    view_fill <= next_fill;
+    view_fill <= next_early_close ? 4'd0 : next_fill;
     view_closed <= next_closed;
     view_saturated <= next_saturated;
   end
@@ -687,8 +701,8 @@
   // first touch, since the tile missed and the oldest entry is now free.
   logic [CACHE_ENTRIES-1:0] close_needs;
   logic                     next_hit;
-  logic                     next_fits;
-  logic                     next_append_req;
+  logic                     next_early_fill;
+  logic                     next_block_req;
   logic                     request;
   logic [ENTRY_W-1:0]       flush_second;
 
@@ -697,9 +711,18 @@
   end
 
   assign next_hit = next_match != '0;
-  assign next_fits = next_masked ? next_fill <= 4'd12 : next_fill != 4'd15;
-  assign next_append_req = next_hit ? !next_fits && !next_closed && !next_saturated
-                                    : !next_started && !next_victim;
+
+  // An entry that will leave fewer than 3 free slots asks for its block, as
+  // does one that does not fit (its fill is higher still). Behind an early
+  // close of the same list no block is asked for, granted or not, so that
+  // the grant stays off the path into alloc_req. A refusal means that the
+  // pool is empty until the next frame, so the entry behind it is appended
+  // or dropped as with a refused request, a cycle later at most. The
+  // threshold takes the place of the base's fit test in the same position,
+  // so that the request adds no gate to the append loop.
+  assign next_early_fill = next_masked ? next_fill >= 4'd10 : next_fill >= 4'd12;
+  assign next_block_req = next_hit ? next_early_fill && !next_closed && !next_saturated && !next_early_ready
+                                   : !next_started && !next_victim;
   assign flush_second = flush_index + 1'b1;
 
   always_comb begin
@@ -710,7 +733,7 @@
         end else if (append_step && miss) begin
           request = view_victim && close_needs[alloc_ptr];
         end else begin
-          request = cur_valid_next && next_append_req;
+          request = cur_valid_next && next_block_req;
         end
       end
       CLOSE: begin
@@ -732,10 +755,10 @@
         end
       end
       LOAD_RECORD: begin
-        request = cur_valid_next && next_append_req;
+        request = cur_valid_next && next_block_req;
       end
       DRAIN: begin
-        request = state_next == APPEND && cur_valid_next && next_append_req;
+        request = state_next == APPEND && cur_valid_next && next_block_req;
       end
       default: begin
         request = 1'b0;
@@ -784,14 +807,14 @@
     if (rst) begin
       drop_event <= 1'b0;
       evict_event <= 1'b0;
+      early_close_event <= 1'b0;
     end else begin
       drop_event <= append_drop;
       evict_event <= evict_done;
+      early_close_event <= append_step && early_close;
     end
   end
 
-  assign early_close_event = 1'b0;
-
   // LANE BUFFER WRITE
   // Slot s of a block is bits [32 (s mod 2) +: 32] of macro (s mod 8) / 2, in
   // the row of half s / 8. An entry from slot 6 or 7 wraps into macro 0 of
@@ -847,16 +870,17 @@
   job_t            job_in;
   job_t            job_out;
 
-  // A job comes from a finished first half, an overflow close or a close step.
-  assign job_push = append_commit && (close_block || half_done) || close_commit && close_needed;
+  // A job comes from a finished first half, an overflow close, an early close
+  // or a close step.
+  assign job_push = append_commit && (close_block || half_done || early_close) || close_commit && close_needed;
 
   always_comb begin
     logic closing;
     closing = state == CLOSE || close_block;
     job_in.block = sel_tail;
     job_in.row = sel_row;
-    job_in.half = closing && sel_fill[3];
-    job_in.used = closing ? {1'b0, sel_fill[2:0]} : 4'd8;
+    job_in.half = closing && sel_fill[3] || early_ready;
+    job_in.used = early_ready ? {1'b0, end_fill[2:0]} : closing ? {1'b0, sel_fill[2:0]} : 4'd8;
     job_in.split = closing && !sel_fill[3];
     job_in.link_closed = !alloc_ok;
     job_in.link = alloc_block;
--- a/rtl/mbr_regs.sv
+++ b/rtl/mbr_regs.sv
@@ -40,9 +40,7 @@
   input  logic             frame_clear,
   input  logic [LANES-1:0] drop_event,
   input  logic [LANES-1:0] evict_event,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [LANES-1:0] early_close_event,   // read from revision B on
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [LANES-1:0] early_close_event,
   input  logic             wr_error_event,
   input  logic             rd_error_event
 );
@@ -58,6 +56,7 @@
   localparam logic [9:0] REG_DROPS = 10'h008;
   localparam logic [9:0] REG_EVICTIONS = 10'h009;
   localparam logic [9:0] REG_AXI_ERRORS = 10'h00A;
+  localparam logic [9:0] REG_EARLY_CLOSES = 10'h00B;
 
   localparam logic [31:0] ID_VALUE = {24'h4D4252, 4'd0, 4'(LANES)};
   localparam logic [7:0] STATUS_IN_RESET = 8'h24;    // RELEASED and CORE_RESET
@@ -242,9 +241,8 @@
   assign pool_base = {pool_base_hi, pool_base_lo, 6'd0};
 
   // EVENT COUNTERS
-  // DROPS, EVICTIONS and AXI_ERRORS in that order. The offset of EARLY_CLOSES
-  // is reserved and reads 0 in this revision.
-  localparam int COUNTERS = 3;
+  // DROPS, EVICTIONS, AXI_ERRORS and EARLY_CLOSES in that order.
+  localparam int COUNTERS = 4;
 
   logic [LANES-1:0] counter_events [COUNTERS];
   logic [15:0]      counter_value [COUNTERS];
@@ -252,6 +250,7 @@
   assign counter_events[0] = drop_event;
   assign counter_events[1] = evict_event;
   assign counter_events[2] = LANES'({rd_error_event, wr_error_event});
+  assign counter_events[3] = early_close_event;
 
   // The low three bits take the events and the upper thirteen only a carry,
   // so the increment and the saturation test of the upper part start from
@@ -311,14 +310,23 @@
     endcase
   end
 
+  (* keep *) logic [31:0] base_value;                 // the base revision's read data
+  logic        early_read;
+
   always_comb begin
     if (read_addr == REG_ID) begin
-      read_value = ID_VALUE;
+      base_value = ID_VALUE;
     end else if (drain) begin
-      read_value = (read_addr == REG_STATUS) ? {24'd0, STATUS_IN_RESET} : '0;
+      base_value = (read_addr == REG_STATUS) ? {24'd0, STATUS_IN_RESET} : '0;
     end else begin
-      read_value = core_value;
+      base_value = core_value;
     end
   end
 
+  // EARLY_CLOSES joins the read data behind the other registers, whose
+  // select reads it as 0, so that their read paths stay as they are; the
+  // base read data is kept as a net of its own for that.
+  assign early_read = read_addr == REG_EARLY_CLOSES && !drain;
+  assign read_value = base_value | (early_read ? {16'd0, counter_value[3]} : 32'd0);
+
 endmodule
