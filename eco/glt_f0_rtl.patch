# ----------------------------------------------------------------------------
# glt_f0_rtl.patch
# F0 ring entries of the valid/ready buffers behind clock gates
# ----------------------------------------------------------------------------
#
# Applied after glt_d1_rtl.patch and glt_e0_rtl.patch, to F0's own copies.
# Each file's hunks and the report that calls for them:
#
# rtl/glt_skid.sv, the ring behind the head. Run "F0 sign-off" missed the
#   power goal by 0.52 mW, and its power by instance puts 3.90 mW of the
#   workload's power into the 2,646 ring flip-flops of the four buffers
#   (u_prog.u_input_skid 0.79, u_prog.u_output_skid 0.81, u_read.u_input
#   0.79, u_read.u_output 1.51 mW), which take a clock on every edge while
#   the ring is seldom occupied. Each ring entry now takes its clock through
#   the clock-gate wrapper, enabled on every edge on which a beat could go
#   to the ring, from flip-flops and the internal side of the handshake
#   only, with scan_en as the test enable. The head keeps E0's form.
#
# rtl/glt_prog.sv and rtl/glt_read.sv, the four instances: scan_en at each,
#   and OUT_PORT at the program output and read output buffers, whose ready
#   is a port, so that their rings load on a push while the head holds a
#   beat.

--- a/rtl/glt_skid.sv
+++ b/rtl/glt_skid.sv
@@ -6,10 +6,15 @@
 module glt_skid #(
   parameter int               WIDTH      = 8,
   parameter int               DEPTH      = 2,
-  parameter logic [WIDTH-1:0] CLEAR_MASK = '0
+  parameter logic [WIDTH-1:0] CLEAR_MASK = '0,
+  // Which side is a port: 0 when in_valid and in_data come from a port, 1
+  // when out_ready does. It picks the ring gates' enable, which no port
+  // input reaches.
+  parameter bit               OUT_PORT   = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
   input  logic             in_valid,
   output logic             in_ready,
   input  logic [WIDTH-1:0] in_data,
@@ -26,7 +31,7 @@
   // The head register drives the output and loads on every edge on which it
   // is free, from the ring while the ring holds entries and else from the
   // input. The entries behind it form a ring whose write pointer names the
-  // free entry, which loads in_data on every edge while it is free. in_valid
+  // free entry, which loads in_data whenever a beat could go to it. in_valid
   // then reaches only the pointers and flags, and out_ready only the head's
   // load and the flags, through one gate.
   localparam int RING = DEPTH - 1;
@@ -104,18 +109,45 @@
     assign read_pointer  = read_pointer_q;
   end
 
-  // A free ring entry loads whatever the port carries, so its enable comes
-  // from the pointer and the occupancy alone.
-  for (genvar i = 0; i < RING; i++) begin : g_ring
-    logic ring_load;
-
-    assign ring_load = ~ring_full & (write_pointer == 1'(i));
+  // Each ring entry takes its clock through a gate of its own. The entry
+  // that the write pointer names is loaded on every edge on which a beat
+  // could go to the ring, a superset of the edges on which one does, so the
+  // ring holds the same beats as one that loads on every free edge. The
+  // enable comes from flip-flops and the internal side of the handshake
+  // only. Where the output is a port, the entry loads on a push while the
+  // head holds a beat (the ready that frees the head is the port's). Where
+  // the input is a port, it loads while in_ready is high and the head cannot
+  // take the beat (the valid that makes it a push is the port's). scan_en
+  // opens every gate in shift, so the ring stays on its scan chain.
+  logic ring_take;
+
+  if (OUT_PORT) begin : g_take_push
+    assign ring_take = push & out_valid_q;
+  end else begin : g_take_ready
+    assign ring_take = in_ready_q & ~(head_free & (held == 2'd0));
+  end
 
-    always_ff @(posedge clk) begin
-      if (ring_load) begin
-        ring[i] <= in_data;
-      end
+  for (genvar i = 0; i < RING; i++) begin : g_ring
+    logic             ring_load;
+    logic             ring_clk;
+    logic [WIDTH-1:0] entry;
+
+    assign ring_load = ring_take & ~ring_full & (write_pointer == 1'(i));
+
+    glt_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (ring_load),
+      .test_enable (scan_en),
+      .gated_clk   (ring_clk)
+    );
+
+    // Each entry is a register of its own, since entries of one array on
+    // separate clocks would be read as a memory.
+    always_ff @(posedge ring_clk) begin
+      entry <= in_data;
     end
+
+    assign ring[i] = entry;
   end
 
   // Head from the ring, else from the input
--- a/rtl/glt_prog.sv
+++ b/rtl/glt_prog.sv
@@ -99,6 +99,7 @@
   ) u_input_skid (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .in_valid  (input_valid),
     .in_ready  (input_ready),
     .in_data   ({pg_in_tuser, pg_in_tlast, pg_in_tdata}),
@@ -245,10 +246,12 @@
   glt_skid #(
     .WIDTH      (BEAT_WIDTH),
     .DEPTH      (2),
-    .CLEAR_MASK (BEAT_WIDTH'(1) << 512)
+    .CLEAR_MASK (BEAT_WIDTH'(1) << 512),
+    .OUT_PORT   (1'b1)
   ) u_output_skid (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .in_valid  (lane_valid),
     .in_ready  (output_ready),
     .in_data   ({lane_user, lane_last, lane_result}),
--- a/rtl/glt_read.sv
+++ b/rtl/glt_read.sv
@@ -158,6 +158,7 @@
   ) u_input (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .in_valid  (skid_valid),
     .in_ready  (skid_ready),
     .in_data   ({nd_in_user, skid_end, skid_first, nd_in_data}),
@@ -295,10 +296,12 @@
   glt_skid #(
     .WIDTH      (529),
     .DEPTH      (3),
-    .CLEAR_MASK (529'(1) << 512)
+    .CLEAR_MASK (529'(1) << 512),
+    .OUT_PORT   (1'b1)
   ) u_output (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .in_valid  (page_valid),
     .in_ready  (buffer_ready),
     .in_data   ({page_user, page_last, page_beat}),
