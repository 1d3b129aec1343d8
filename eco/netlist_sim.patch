diff --git a/tests/netlist_sim/netlist_tb.sv b/tests/netlist_sim/netlist_tb.sv
index 50d9a6e..1c98f4a 100644
--- a/tests/netlist_sim/netlist_tb.sv
+++ b/tests/netlist_sim/netlist_tb.sv
@@ -28,9 +28,10 @@ module netlist_tb;
   end
 
   // Pins
-  logic         core_rst_n = 1'b0;
-  logic         apb_presetn = 1'b0;
-  logic         tap_trst_n = 1'b0;
+  // The resets start released, so that reset_all alone places their window.
+  logic         core_rst_n = 1'b1;
+  logic         apb_presetn = 1'b1;
+  logic         tap_trst_n = 1'b1;
   logic [31:0]  tdc_valid = '0;
   logic [447:0] tdc_time = '0;
   logic         readout_ready = 1'b1;
@@ -400,17 +401,19 @@ module netlist_tb;
   endtask
 
   // Resets
+  // All three are held together for exactly 4 core cycles, placed just after
+  // a tck rise so that tck never rises inside any of them. From X, the TAP's
+  // copy of the view valid must then come out known from its reset alone.
   task automatic reset_all();
+    @(posedge tap_tck);
+    @(posedge core_clk);
+    #1.1;
     core_rst_n = 1'b0;
     apb_presetn = 1'b0;
     tap_trst_n = 1'b0;
     tap_state = TLR;
 
-    // From X, the TAP's copy of the view valid has no reset and is known
-    // only two tck edges after the core's flag. The core must leave reset
-    // after that, or its view handshake starts from an unknown acknowledge.
-    repeat (4) @(posedge tap_tck);
-    repeat (2) @(negedge core_clk);
+    repeat (4) @(posedge core_clk);
     #1.1;
     core_rst_n = 1'b1;
     #3.7;
