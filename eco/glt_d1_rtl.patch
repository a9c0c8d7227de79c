# ----------------------------------------------------------------------------
# glt_d1_rtl.patch
# D1 register port: stop on error, CONTROL bit 2
# ----------------------------------------------------------------------------

--- a/rtl/glt_regport.sv
+++ b/rtl/glt_regport.sv
@@ -94,7 +94,9 @@
   logic [3:0]               status_set;
   logic [3:0]               status_clear;
   logic [31:0]              core_rdata;
-  logic [1:0]               control;
+  logic [2:0]               control;
+  logic                     prog_stop;
+  logic                     read_stop;
   logic [3:0]               status;
   logic [31:0]              prog_chunks;
   logic [31:0]              read_chunks;
@@ -242,7 +244,7 @@
 
   always_comb begin
     case (request_addr)
-      ADDR_CONTROL[3:0]:           core_rdata = {30'd0, control};
+      ADDR_CONTROL[3:0]:           core_rdata = {29'd0, control};
       ADDR_STATUS[3:0]:            core_rdata = {28'd0, status};
       ADDR_PROG_CHUNKS[3:0]:       core_rdata = prog_chunks;
       ADDR_READ_CHUNKS[3:0]:       core_rdata = read_chunks;
@@ -266,9 +268,15 @@
                       ? request_wdata
                       : 4'd0;
 
+  // Stop on error is a level. While STOP_ON_ERR is set, a direction with an
+  // error bit in STATUS, or an event setting one, keeps its enable cleared,
+  // whatever a CONTROL write in the same cycle carries.
+  assign prog_stop = control[2] & (status[0] | status[1] | prog_evt_frame_error | prog_evt_map_invalid);
+  assign read_stop = control[2] & (status[2] | status[3] | read_evt_frame_error | read_evt_map_invalid);
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      control           <= 2'd0;
+      control           <= 3'd0;
       status            <= 4'd0;
       prog_chunks       <= 32'd0;
       read_chunks       <= 32'd0;
@@ -278,7 +286,13 @@
       read_map_req_q    <= 1'b0;
     end else begin
       if (core_start && request_we && request_addr == ADDR_CONTROL[3:0]) begin
-        control <= request_wdata[1:0];
+        control <= request_wdata[2:0];
+      end
+      if (prog_stop) begin
+        control[0] <= 1'b0;
+      end
+      if (read_stop) begin
+        control[1] <= 1'b0;
       end
 
       status <= (status & ~status_clear) | status_set;
