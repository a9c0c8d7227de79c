# ----------------------------------------------------------------------------
# glt_base_rtl.patch
# The register handshake's core start without the reset term
# ----------------------------------------------------------------------------
#
# Applied with patch -p1 to copies of A0's sources. The layouts of C0 and D0
# are built from the netlist that synthesis makes of that copy, their base
# netlist, and their ECO stage gives the routed databases the reset term
# (flow/eco_mend.tcl). Without the term, a request level still high at the
# core's synchronizer starts an access on every edge of a core reset and
# rewrites response_q with the reset values, so the reset read test must
# fail on a copy with this patch.

--- a/rtl/glt_cmd_cdc.sv
+++ b/rtl/glt_cmd_cdc.sv
@@ -86,9 +86,8 @@
     .q   (req_sync)
   );
 
-  // No access starts in reset, so a request that is still high is
-  // performed after it.
-  assign core_start  = req_sync & ~busy_q & ~ack_q & ~rst;
+  // Reset holds this side idle, so a waiting request starts after it
+  assign core_start  = req_sync & ~busy_q & ~ack_q;
   assign core_active = core_start | busy_q;
   assign core_finish = core_active & core_done;
 
