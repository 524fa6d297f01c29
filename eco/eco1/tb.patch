--- a/tb/uhuru_sync_tb.sv
+++ b/tb/uhuru_sync_tb.sv
@@ -4,6 +4,8 @@
 // One run per +test=NAME. The run follows tb/vectors/NAME_cmd.hex, sends
 // NAME_in.hex and compares every output beat and fit record, in order, with
 // NAME_axis.hex and NAME_fit.hex (all written by model/gen_vectors.py).
+// +vectors=DIR reads them from DIR instead of tb/vectors, relative to the
+// folder the bench runs from (ECO 1: build/eco1/src/tb/vectors).
 // The bench drives and samples at falling edges of core_clk, so no input
 // changes at a rising edge and every handshake is judged on settled values.
 module uhuru_sync_tb;
@@ -58,6 +60,7 @@
   logic  axi_clk = 1'b0;
   real   period_ns = 1.0;
   string test_name = "";
+  string vectors = "tb/vectors/";
 
   // axi_clk toggles on every rising edge of core_clk, in the same step, so
   // the rising edges of both clocks coincide.
@@ -1043,15 +1046,20 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
     end
+    if ($value$plusargs("vectors=%s", vectors)) begin
+      if (vectors.substr(vectors.len() - 1, vectors.len() - 1) != "/") begin
+        vectors = {vectors, "/"};
+      end
+    end
     cmd_mem[0] = '0;
-    $readmemh({"tb/vectors/", test_name, "_cmd.hex"}, cmd_mem);
-    $readmemh({"tb/vectors/", test_name, "_in.hex"}, in_mem);
-    $readmemh({"tb/vectors/", test_name, "_axis.hex"}, axis_mem);
-    $readmemh({"tb/vectors/", test_name, "_fit.hex"}, fit_mem);
+    $readmemh({vectors, test_name, "_cmd.hex"}, cmd_mem);
+    $readmemh({vectors, test_name, "_in.hex"}, in_mem);
+    $readmemh({vectors, test_name, "_axis.hex"}, axis_mem);
+    $readmemh({vectors, test_name, "_fit.hex"}, fit_mem);
     if (cmd_mem[0][159:152] !== OP_SEED) begin
-      fail($sformatf("no commands in tb/vectors/%s_cmd.hex", test_name));
+      fail($sformatf("no commands in %s%s_cmd.hex", vectors, test_name));
     end
-    $display("note: run %s, core_clk period %0.3f ns", test_name, period_ns);
+    $display("note: run %s, core_clk period %0.3f ns, vectors from %s", test_name, period_ns, vectors);
 
     pc = 0;
     forever begin
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -2,8 +2,10 @@
 // reset_x_tb.sv : four-state reset check of a gate netlist
 // ============================================================================
 // Resets a netlist that starts unknown, then checks that no control output
-// is X or Z for 50 idle core_clk cycles and that an ID read right after the
-// reset returns the block identifier.
+// is X or Z for 50 idle core_clk cycles, that an ID read right after the
+// reset returns the block identifier, and that a SESSION_HI read after it,
+// with no SESSION_LO read since the reset, returns 0 with no X or Z bit
+// (ECO 1: the snapshot register is reset).
 module reset_x_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -13,6 +15,8 @@
   localparam int          READ_LIMIT  = 20;
   localparam int          REPORT_MAX  = 20;
   localparam logic [31:0] BLOCK_ID    = 32'h5553_0100;
+  localparam logic [7:0]  ADDR_ID         = 8'h00;
+  localparam logic [7:0]  ADDR_SESSION_HI = 8'h2C;
 
   // ==========================================================================
   // Clocks
@@ -118,8 +122,9 @@
     s_axil_awready, m_fit_tvalid, m_axis_tvalid, s_axis_tready
   };
 
-  int failures = 0;
-  int reported = 0;
+  int   failures = 0;
+  int   reported = 0;
+  logic reads_done = 1'b0;
   int unknown_cycles [CONTROLS];
 
   task automatic fail(input string message);
@@ -197,22 +202,23 @@
       end
     end
     $display("idle run %0d core_clk cycles checked", RUN_CYCLES + 1);
+    if (!reads_done) begin
+      fail("register reads not finished in the idle run");
+    end
     $display("failures %0d", failures);
     $finish;
   end
 
   // ==========================================================================
-  // ID read
+  // Register reads
   // ==========================================================================
-  // ARVALID rises in the first axi_clk cycle after the reset, the earliest
-  // that AXI allows, and stays high until it is taken.
-  initial begin
-    int waited;
-
-    @(posedge rst_n);
-    @(posedge axi_clk);
+  // One read: ARVALID from the falling edge of axi_clk until it is taken,
+  // then RDATA judged with RVALID (RREADY is tied high). Returns the
+  // axi_clk cycles waited.
+  task automatic read_check(input logic [7:0] addr, input logic [31:0] expected, input string name,
+                            output int waited);
     @(negedge axi_clk);
-    s_axil_araddr = 8'h00;
+    s_axil_araddr = addr;
     s_axil_arvalid = 1'b1;
 
     waited = 0;
@@ -224,22 +230,38 @@
     @(negedge axi_clk);
     s_axil_arvalid = 1'b0;
     if (waited == READ_LIMIT) begin
-      fail($sformatf("ID read: ARREADY not seen in %0d axi_clk cycles", READ_LIMIT));
+      fail($sformatf("%0s read: ARREADY not seen in %0d axi_clk cycles", name, READ_LIMIT));
+      return;
+    end
+    while (s_axil_rvalid !== 1'b1 && waited < READ_LIMIT) begin
+      waited++;
+      @(negedge axi_clk);
+    end
+    if (s_axil_rvalid !== 1'b1) begin
+      fail($sformatf("%0s read: RVALID not seen in %0d axi_clk cycles", name, READ_LIMIT));
+    end else if ($isunknown(s_axil_rdata)) begin
+      fail($sformatf("%0s read: data %b has X or Z bits", name, s_axil_rdata));
+    end else if (s_axil_rdata !== expected || s_axil_rresp !== 2'b00) begin
+      fail($sformatf("%0s read: data %h response %b, expected %h response 00",
+                     name, s_axil_rdata, s_axil_rresp, expected));
     end else begin
-      while (s_axil_rvalid !== 1'b1 && waited < READ_LIMIT) begin
-        waited++;
-        @(negedge axi_clk);
-      end
-      if (s_axil_rvalid !== 1'b1) begin
-        fail($sformatf("ID read: RVALID not seen in %0d axi_clk cycles", READ_LIMIT));
-      end else if (s_axil_rdata !== BLOCK_ID || s_axil_rresp !== 2'b00) begin
-        fail($sformatf("ID read: data %h response %b, expected %h response 00",
-                       s_axil_rdata, s_axil_rresp, BLOCK_ID));
-      end else begin
-        $display("ID read: ARVALID from cycle 1 after release, data %h after %0d axi_clk cycles",
-                 s_axil_rdata, waited + 1);
-      end
+      $display("%0s read: data %h after %0d axi_clk cycles", name, s_axil_rdata, waited + 1);
     end
+    // RVALID falls on the next edge, with RREADY high
+    @(negedge axi_clk);
+  endtask
+
+  // ARVALID of the ID read rises in the first axi_clk cycle after the reset,
+  // the earliest that AXI allows. SESSION_HI follows with no SESSION_LO read
+  // before it, so it returns the snapshot's reset value.
+  initial begin
+    int waited;
+
+    @(posedge rst_n);
+    @(posedge axi_clk);
+    read_check(ADDR_ID, BLOCK_ID, "ID", waited);
+    read_check(ADDR_SESSION_HI, 32'd0, "SESSION_HI", waited);
+    reads_done = 1'b1;
   end
 
 endmodule
