--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -112,6 +112,7 @@
   logic       hit_drop;
   logic       hit_result;
   logic       hit_any;
+  logic       hit_settings;
 
   assign word = csr_addr[11:2];
   assign result_offset = word - WORD_RESULT;
@@ -133,6 +134,7 @@
   assign hit_any = hit_ctrl || hit_status || hit_period || hit_shots || hit_settle
                 || hit_match || hit_range || hit_mask || hit_index || hit_code
                 || hit_drop || hit_result;
+  assign hit_settings = hit_period || hit_shots || hit_settle || hit_match || hit_range || hit_mask;
 
   // registers
   logic        run_q;
@@ -151,6 +153,7 @@
   logic        bist_done_q;
   logic        bist_fail_q;
   logic        attempt_refused_q;
+  logic        settings_refused_q;
 
   // BIST results
   logic [NUM_MACROS-1:0]            result_fail_q;
@@ -188,6 +191,7 @@
   logic launch_refuse;
   logic run_refuse;
   logic code_refuse;
+  logic settings_refuse;
 
   assign apb_launch = serve && csr_write && hit_ctrl && csr_wdata[1];
   assign run_set = serve && csr_write && hit_ctrl && csr_wdata[0];
@@ -199,12 +203,16 @@
   assign run_refuse = run_set && bist_active_q;
   assign code_refuse = hit_code && (!seq_idle || bist_active_q);
 
+  // Settings stay still through a step and its readout, so a write to one
+  // of them in that time is refused rather than taking effect part way.
+  assign settings_refuse = serve && csr_write && hit_settings && (seq_running || seq_readout);
+
   // read data of local registers
   logic [31:0] local_rdata;
   logic [31:0] status_word;
   logic [31:0] result_word;
 
-  assign status_word = {21'd0, code_refused_q, bist_refused_q, start_refused_q, 2'd0,
+  assign status_word = {20'd0, settings_refused_q, code_refused_q, bist_refused_q, start_refused_q, 2'd0,
                         bist_fail_q, bist_done_q, bist_active_q,
                         seq_ready, seq_readout, seq_running};
 
@@ -290,6 +298,7 @@
       start_refused_q <= 1'b0;
       bist_refused_q <= 1'b0;
       code_refused_q <= 1'b0;
+      settings_refused_q <= 1'b0;
     end else begin
       csr_ack_q <= 1'b0;
       code_req_q <= 1'b0;
@@ -331,10 +340,14 @@
             bus_wait_q <= 1'b0;
             access_state_q <= ACCESS_BUS;
           end
+        end else if (settings_refuse) begin
+          csr_error_q <= 1'b1;
         end else if (csr_write) begin
           if (hit_ctrl) begin
             csr_error_q <= run_refuse || (apb_launch && !launch_accept);
-            if (!run_refuse) begin
+            // a launch with RUN = 0 leaves RUN alone, since an accepted one
+            // finds it at 0 already and a refused one changes nothing
+            if (!run_refuse && !(apb_launch && !csr_wdata[0])) begin
               run_q <= csr_wdata[0];
             end
           end
@@ -400,6 +413,7 @@
         start_refused_q <= start_refused_q && !csr_wdata[8];
         bist_refused_q <= bist_refused_q && !csr_wdata[9];
         code_refused_q <= code_refused_q && !csr_wdata[10];
+        settings_refused_q <= settings_refused_q && !csr_wdata[11];
       end
       if (run_refuse) begin
         start_refused_q <= 1'b1;
@@ -410,6 +424,9 @@
       if (serve && code_refuse) begin
         code_refused_q <= 1'b1;
       end
+      if (settings_refuse) begin
+        settings_refused_q <= 1'b1;
+      end
     end
   end
 
--- a/rtl/top_tap.sv
+++ b/rtl/top_tap.sv
@@ -23,7 +23,7 @@
 );
 
   localparam int STATUS_BITS = 24 + 9 * NUM_MACROS;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1484_9001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3484_9001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
