diff --git a/rtl/hist_top.sv b/rtl/hist_top.sv
index e577a89..08c1215 100644
--- a/rtl/hist_top.sv
+++ b/rtl/hist_top.sv
@@ -355,6 +355,7 @@ module hist_top (
     .tap_tdi(tap_tdi),
     .tap_tdo(tap_tdo),
     .test_mode(test_mode),
+    .core_rst_async_n(rst_async_n),
     .tap_launch_request(tap_launch_request),
     .tap_status(tap_status),
     .tap_status_valid(tap_status_valid),
diff --git a/rtl/top_tap.sv b/rtl/top_tap.sv
index 02c8a9c..218f248 100644
--- a/rtl/top_tap.sv
+++ b/rtl/top_tap.sv
@@ -14,6 +14,7 @@ module top_tap
   input  logic                       tap_tdi,
   output logic                       tap_tdo,
   input  logic                       test_mode,
+  input  logic                       core_rst_async_n,
 
   output logic                       tap_launch_request,
   input  logic [24+9*NUM_MACROS-1:0] tap_status,
@@ -127,14 +128,27 @@ module top_tap
   assign select_status = ir_q == IR_MBIST_STATUS;
 
   // status valid from the core
-  // No reset, so that the acknowledgment follows the core's flag through a
-  // TAP reset. Forced low, it could let the core reload the view while a
-  // valid that the first flop had already taken was still on its way.
+  // Cleared while the TAP's reset and the core's asynchronous reset are both
+  // low, so that the two resets of the specification's length leave the
+  // handshake known without a tck edge. A TAP reset alone leaves it following
+  // the core's flag, because forced low it could let the core reload the view
+  // while a valid that the first flop had already taken was still on its way.
+  // The clear may end on core_clk with the flag high at the input, as when a
+  // core reset comes while tck is stopped after a TAP reset. Only the first
+  // flop can then go metastable, as in any synchronizer.
+  logic valid_rst_n;
   logic status_valid_tck;
 
+  // Kit gate, so that no synthesis or repair restructures the clear
+  sg13g2_or2_1 u_valid_reset (
+    .A(tck_rst_n),
+    .B(core_rst_async_n),
+    .X(valid_rst_n)
+  );
+
   sync_2ff u_valid_sync (
     .clk(tap_tck),
-    .rst_n(1'b1),
+    .rst_n(valid_rst_n),
     .d(tap_status_valid),
     .q(status_valid_tck)
   );
