# ----------------------------------------------------------------------------
# glt_e0_rtl.patch
# E0 buffers and counters for the 800 ps core clock
# ----------------------------------------------------------------------------
#
# Applied after glt_d1_rtl.patch. Each file's hunks and the paths that call
# for them:
#
# rtl/glt_regport.sv, the event register and the counters. The worst
#   register-to-register path of clk in A0 runs through the 32-bit counters
#   (closure record, section 3: u_regport.read_chunks[1] to [31], +40.2 ps at
#   888.8 ps), and run "E0 trial 1" timed D1's counters at +18.3 ps at 800 ps
#   (read_frame_errors[0] to [31]) with estimated wires at the clock tree.
#   The events are registered beside the counters and the sum stays whole.
#
# rtl/glt_skid.sv, the head register and the ring behind it. In A0 the
#   handshake inputs fan out into the enables of the 529-bit entries:
#   pg_in_tvalid +23.5 ps, pg_out_tready +29.5 ps, nd_in_valid +32.8 ps and
#   nd_out_ready +48.2 ps at 888.8 ps (closure record, section 3). Run "E0
#   trial 1" timed pg_out_tready at -14.3 ps, pg_in_tvalid at +0.5 ps and
#   nd_out_ready at +18.6 ps at 800 ps. The valid input now reaches the
#   flags and pointers only, and the ready the head's load through one gate,
#   with every port edge as in D1.

--- a/rtl/glt_regport.sv
+++ b/rtl/glt_regport.sv
@@ -102,6 +102,7 @@
   logic [31:0]              read_chunks;
   logic [31:0]              prog_frame_errors;
   logic [31:0]              read_frame_errors;
+  logic [3:0]               count_events;
   logic                     prog_map_req_q;
   logic                     read_map_req_q;
   logic                     map_dir_q;
@@ -282,6 +283,7 @@
       read_chunks       <= 32'd0;
       prog_frame_errors <= 32'd0;
       read_frame_errors <= 32'd0;
+      count_events      <= 4'd0;
       prog_map_req_q    <= 1'b0;
       read_map_req_q    <= 1'b0;
     end else begin
@@ -297,16 +299,21 @@
 
       status <= (status & ~status_clear) | status_set;
 
-      if (prog_evt_chunk) begin
+      // The counters take their events one edge late, from registers beside
+      // them, and add to the whole 32-bit word on one edge, so a read never
+      // sees a carry half done.
+      count_events <= {read_evt_frame_error, prog_evt_frame_error, read_evt_chunk, prog_evt_chunk};
+
+      if (count_events[0]) begin
         prog_chunks <= prog_chunks + 32'd1;
       end
-      if (read_evt_chunk) begin
+      if (count_events[1]) begin
         read_chunks <= read_chunks + 32'd1;
       end
-      if (prog_evt_frame_error) begin
+      if (count_events[2]) begin
         prog_frame_errors <= prog_frame_errors + 32'd1;
       end
-      if (read_evt_frame_error) begin
+      if (count_events[3]) begin
         read_frame_errors <= read_frame_errors + 32'd1;
       end
 
--- a/rtl/glt_skid.sv
+++ b/rtl/glt_skid.sv
@@ -23,13 +23,32 @@
     $error("glt_skid: DEPTH must be 2 or 3");
   end
 
-  logic [WIDTH-1:0] entry [DEPTH];
+  // The head register drives the output and loads on every edge on which it
+  // is free, from the ring while the ring holds entries and else from the
+  // input. The entries behind it form a ring whose write pointer names the
+  // free entry, which loads in_data on every edge while it is free. in_valid
+  // then reaches only the pointers and flags, and out_ready only the head's
+  // load and the flags, through one gate.
+  localparam int RING = DEPTH - 1;
+
+  logic [WIDTH-1:0] head;
+  logic [WIDTH-1:0] ring [RING];
   logic [1:0]       count_q;
   logic [1:0]       count_next;
+  logic [1:0]       held;
   logic             in_ready_q;
   logic             out_valid_q;
   logic             push;
   logic             pop;
+  logic             head_free;
+  logic             head_fill;
+  logic             to_ring;
+  logic             from_ring;
+  logic             ring_full;
+  logic             write_pointer;
+  logic             read_pointer;
+  logic [WIDTH-1:0] ring_head;
+  logic [WIDTH-1:0] head_next;
 
   assign push = in_valid & in_ready_q;
   assign pop  = out_valid_q & out_ready;
@@ -56,41 +75,69 @@
     end
   end
 
-  // Entries shift towards the head, so the output comes straight from entry 0
-  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
-    logic fill;
-
-    assign fill = push && (count_q == (pop ? 2'(i + 1) : 2'(i)));
-
-    if (i < DEPTH - 1) begin : g_shift
-      logic shift;
-
-      assign shift = pop && (count_q > 2'(i + 1));
-
-      // Head bits in CLEAR_MASK (a last flag, say) read 0 after reset
-      if (i == 0 && CLEAR_MASK != '0) begin : g_cleared
-        always_ff @(posedge clk) begin
-          if (rst) begin
-            entry[i] <= entry[i] & ~CLEAR_MASK;
-          end else if (fill) begin
-            entry[i] <= in_data;
-          end else if (shift) begin
-            entry[i] <= entry[i + 1];
-          end
-        end
-      end else begin : g_kept
-        always_ff @(posedge clk) begin
-          if (fill) begin
-            entry[i] <= in_data;
-          end else if (shift) begin
-            entry[i] <= entry[i + 1];
-          end
+  // Entries behind the head
+  assign held      = (count_q == 2'd0) ? 2'd0 : count_q - 2'd1;
+  assign ring_full = held == 2'(RING);
+  assign head_free = pop | ~out_valid_q;
+  assign from_ring = pop & (held != 2'd0);
+  assign to_ring   = push & ~(head_free & (held == 2'd0));
+
+  // Ring pointers
+  if (RING == 1) begin : g_single
+    assign write_pointer = 1'b0;
+    assign read_pointer  = 1'b0;
+  end else begin : g_pointers
+    logic write_pointer_q;
+    logic read_pointer_q;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        write_pointer_q <= 1'b0;
+        read_pointer_q  <= 1'b0;
+      end else begin
+        write_pointer_q <= write_pointer_q ^ to_ring;
+        read_pointer_q  <= read_pointer_q ^ from_ring;
+      end
+    end
+
+    assign write_pointer = write_pointer_q;
+    assign read_pointer  = read_pointer_q;
+  end
+
+  // A free ring entry loads whatever the port carries, so its enable comes
+  // from the pointer and the occupancy alone.
+  for (genvar i = 0; i < RING; i++) begin : g_ring
+    logic ring_load;
+
+    assign ring_load = ~ring_full & (write_pointer == 1'(i));
+
+    always_ff @(posedge clk) begin
+      if (ring_load) begin
+        ring[i] <= in_data;
+      end
+    end
+  end
+
+  // Head from the ring, else from the input
+  assign ring_head = ring[read_pointer];
+  assign head_next = (held != 2'd0) ? ring_head : in_data;
+  assign head_fill = head_free & (push | (held != 2'd0));
+
+  // Head bits in CLEAR_MASK (a last flag, say) read 0 after reset and load
+  // only a beat that is taken, so they never show an idle input.
+  for (genvar b = 0; b < WIDTH; b++) begin : g_head
+    if (CLEAR_MASK[b]) begin : g_cleared
+      always_ff @(posedge clk) begin
+        if (rst) begin
+          head[b] <= 1'b0;
+        end else if (head_fill) begin
+          head[b] <= head_next[b];
         end
       end
-    end else begin : g_tail
+    end else begin : g_kept
       always_ff @(posedge clk) begin
-        if (fill) begin
-          entry[i] <= in_data;
+        if (head_free) begin
+          head[b] <= head_next[b];
         end
       end
     end
@@ -98,7 +145,7 @@
 
   assign in_ready  = in_ready_q;
   assign out_valid = out_valid_q;
-  assign out_data  = entry[0];
+  assign out_data  = head;
   assign count     = count_q;
 
 endmodule
