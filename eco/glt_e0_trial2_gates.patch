Trial 2 of E0, not part of E0: clock gates on the output buffers' head

Applied after eco/glt_e0_rtl.patch, on copies, by
  make build/glt_e0_trial2/4_cts.odb E0_BUILD=build/glt_e0_trial2 \
    E0_RTL_PATCHES="eco/glt_e0_rtl.patch eco/glt_e0_trial2_gates.patch"
It builds the other cut of the ready's fan-out that review finding E1
names: the kept head bits of the pg_out and nd_out buffers load on clocks
gated by the head's load, one gate for each group of 32 bits, so that
pg_out_tready and nd_out_ready reach the gates' enables instead of a
select at every head bit. The result is set against E0's select tree in
the record "E0 trial and layout", section 5.

--- a/rtl/glt_skid.sv
+++ b/rtl/glt_skid.sv
@@ -6,10 +6,12 @@
 module glt_skid #(
   parameter int               WIDTH      = 8,
   parameter int               DEPTH      = 2,
-  parameter logic [WIDTH-1:0] CLEAR_MASK = '0
+  parameter logic [WIDTH-1:0] CLEAR_MASK = '0,
+  parameter int               GATE_BITS  = 0
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
   input  logic             in_valid,
   output logic             in_ready,
   input  logic [WIDTH-1:0] in_data,
@@ -134,13 +136,39 @@
           head[b] <= head_next[b];
         end
       end
-    end else begin : g_kept
+    end else if (GATE_BITS == 0) begin : g_kept
       always_ff @(posedge clk) begin
         if (head_free) begin
           head[b] <= head_next[b];
         end
       end
     end
+  end
+
+  // With GATE_BITS set, the kept head bits load on a clock gated by the
+  // head's load, one gate for each group of GATE_BITS bits, so that the live
+  // ready reaches only the gates' enables.
+  if (GATE_BITS > 0) begin : g_gated
+    localparam int GROUPS = (WIDTH + GATE_BITS - 1) / GATE_BITS;
+
+    for (genvar g = 0; g < GROUPS; g++) begin : g_group
+      logic group_clk;
+
+      glt_clock_gate u_head_gate (
+        .clk         (clk),
+        .enable      (head_free),
+        .test_enable (scan_en),
+        .gated_clk   (group_clk)
+      );
+
+      for (genvar b = g * GATE_BITS; b < (g + 1) * GATE_BITS && b < WIDTH; b++) begin : g_bit
+        if (!CLEAR_MASK[b]) begin : g_kept
+          always_ff @(posedge group_clk) begin
+            head[b] <= head_next[b];
+          end
+        end
+      end
+    end
   end
 
   assign in_ready  = in_ready_q;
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
+    .GATE_BITS  (32)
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
+    .GATE_BITS  (32)
   ) u_output (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .in_valid  (page_valid),
     .in_ready  (buffer_ready),
     .in_data   ({page_user, page_last, page_beat}),
