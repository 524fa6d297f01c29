--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -232,13 +232,17 @@
 
   // Session snapshot
   // SESSION_LO returns the live entry and keeps its intercept, so the
-  // following SESSION_HI read belongs to the same fit.
+  // following SESSION_HI read belongs to the same fit. The snapshot is reset
+  // so that a SESSION_HI read before any SESSION_LO read returns 0, as a
+  // register reset test expects.
   always_ff @(posedge axi_clk) begin
     if (ar_take) begin
       s_axil_rdata <= read_value;
     end
 
-    if (ar_take & (read_addr == ADDR_SESSION_LO)) begin
+    if (!rst_n) begin
+      snapshot_intercept_q <= '0;
+    end else if (ar_take & (read_addr == ADDR_SESSION_LO)) begin
       snapshot_intercept_q <= session_intercept;
     end
   end
