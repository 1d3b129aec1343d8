diff --git a/tb/README.rst b/tb/README.rst
index 30c0206..6e694f3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,8 @@ then runs the test named by ``+test=NAME``. The core clock takes its period
 from ``+period_ns`` (7.8125 ns if absent), pclk runs at 20 ns and tck at
 50 ns, with unrelated phases. ``scan_en`` and ``test_mode`` stay at 0. A run
 ends with ``BENCH PASS``, or with ``BENCH FAIL`` and its first error, and a
-watchdog stops it after 90,000 core cycles.
+watchdog stops it after 90,000 core cycles. ``reset_orders`` is the one
+exception, because it applies its own first reset from the unknown start.
 
 ======================  =======================================================
 file                    content
@@ -16,7 +17,7 @@ file                    content
 ``hist_pins.sv``        interface with every port of ``hist_top``
 ``hist_ref_pkg.sv``     addresses, constants and the model (``hist_ref``)
 ``hist_env_pkg.sv``     APB and TAP masters, pin monitors, photon planning
-``hist_test_pkg.sv``    the tests of the twelve runs
+``hist_test_pkg.sv``    the tests of the fourteen runs
 ``hist_tb.sv``          clocks, ``dut`` and the monitor processes
 ``models/``             behavioural models of the two SRAM macros
 ``hist_view_probe.sv``  assertion on the TAP status view, bound into the design
@@ -114,6 +115,18 @@ run               checks
                   BIST, a passing run over APB, core reset in BIST, RUN write and TAP
                   launch close together, a code-table write and a TAP launch close
                   together at twelve offsets 5 ns apart
+``reset_orders``  all three resets for 4 core cycles from the unknown start with tck   19,300
+                  stopped, then the reset view; core and TAP resets overlapping in
+                  all four orders of assertion and release, with tck running and
+                  with tck stopped under a raised view, busy alone captured while
+                  the core is still in reset and never the view from before
+``reset_alone``   core reset alone in a step under a raised view with tck stopped,     47,100
+                  TAP resets during the view handshakes of two BIST runs and across
+                  a run's end, APB resets that cut a write at six points and a
+                  refused code write, an access in the first pclk cycle after each,
+                  TMS from the third tck edge after a TAP reset in a scan, core-side
+                  accesses from the first pclk cycle after core reset, a code entry
+                  written and a launch refused in the post-reset clear
 ================  ===================================================================  ===========
 
 Queue rounds
@@ -207,7 +220,12 @@ view while it rises again with tck running.
 its netlists have no such scopes. It asserts that the view is never loaded
 while either flop of the TAP's valid synchronizer holds a 1, and at the end
 of the ``tap`` run it counts the core resets that met a raised view with the
-valid in flight (9 on the RTL) and fails on none.
+valid in flight (9 on the RTL) and fails on none. It also fails the run if the
+view state, its load or either synchronizer flop is unknown in any core cycle
+out of reset. That is where a reset of every domain as short as 4 core cycles
+with tck stopped shows on the RTL when it leaves the synchronizer unknown,
+because the RTL takes an unknown acknowledgment as low and the pins stay
+known.
 
 Preloaded words
 ~~~~~~~~~~~~~~~
diff --git a/tb/hist_test_pkg.sv b/tb/hist_test_pkg.sv
index 35a008f..0ab74a4 100644
--- a/tb/hist_test_pkg.sv
+++ b/tb/hist_test_pkg.sv
@@ -2154,10 +2154,648 @@ package hist_test_pkg;
       end
     endtask
 
+    // Resets in every order, and each reset alone
+    // A TAP capture may show busy alone for up to 8 tck cycles after a change of the view, so
+    // the tests count tck rises to know which captures must show the new view.
+    int tck_rises = 0;
+
+    task count_tck_rises();
+      fork
+        forever begin
+          @(posedge vif.tap_tck);
+          tck_rises++;
+        end
+      join_none
+    endtask
+
+    function logic [MBIST_STATUS_BITS-1:0] view_of(logic done, logic busy, logic refused);
+      logic [MBIST_STATUS_BITS-1:0] view;
+      view = '0;
+      view[0] = done;
+      view[1] = busy;
+      view[2] = refused;
+      return view;
+    endfunction
+
+    function string view_text(logic [MBIST_STATUS_BITS-1:0] view);
+      string rest;
+      if ($isunknown(view[MBIST_STATUS_BITS-1:4])) begin
+        rest = $sformatf("unknown (%h)", view[MBIST_STATUS_BITS-1:4]);
+      end else if (view[MBIST_STATUS_BITS-1:4] == '0) begin
+        rest = "0";
+      end else begin
+        rest = $sformatf("%h", view[MBIST_STATUS_BITS-1:4]);
+      end
+      return $sformatf("bits 3:0 %b, bits 203:4 %s", view[3:0], rest);
+    endfunction
+
+    // Captures the first count bits of MBIST_STATUS, with its instruction loaded and the TAP in
+    // Run-Test/Idle, until they show the expected view. A capture at most 8 tck rises after
+    // rise since may show busy alone instead, or the former view where that is allowed.
+    task expect_view(input int count, input logic [MBIST_STATUS_BITS-1:0] expected,
+                     input logic [MBIST_STATUS_BITS-1:0] former, input bit former_allowed, input int since,
+                     input string what);
+      logic [TAP_MAX_BITS-1:0] captured;
+      logic [MBIST_STATUS_BITS-1:0] mask;
+      logic [MBIST_STATUS_BITS-1:0] view;
+      int capture_rise;
+      bit waiting;
+      mask = (count >= MBIST_STATUS_BITS) ? '1 : (MBIST_STATUS_BITS'(1) << count) - 1;
+      waiting = 1'b1;
+      while (waiting) begin
+        // The scan below leaves Run-Test/Idle at the next falling edge and captures three rises later.
+        @(negedge vif.tap_tck);
+        capture_rise = tck_rises + 4;
+        tap_scan_dr(count, '0, captured);
+        view = captured[MBIST_STATUS_BITS-1:0] & mask;
+        waiting = 1'b0;
+        if (view !== (expected & mask)) begin
+          if (capture_rise - since <= 8
+              && (view === (view_of(1'b0, 1'b1, 1'b0) & mask) || (former_allowed && view === (former & mask)))) begin
+            waiting = 1'b1;
+          end else if (view === (former & mask)) begin
+            fail($sformatf("%s: MBIST_STATUS still shows the view from before, %s", what, view_text(view)));
+          end else begin
+            fail($sformatf("%s: MBIST_STATUS %s, expected %s", what, view_text(view), view_text(expected & mask)));
+          end
+        end
+      end
+    endtask
+
+    // All three resets from the unknown start of the run, for 4 core cycles with tck stopped.
+    // The bench drives the reset pins low from time 0, before tck first rises.
+    task all_resets_from_unknown();
+      logic [31:0] data;
+      int status;
+      int since;
+
+      vif.tap_tck_stop = 1'b1;
+      repeat (4) begin
+        @(posedge vif.core_clk);
+      end
+      @(negedge vif.core_clk);
+      #(core_period * 0.2);
+      vif.core_rst_n = 1'b1;
+      #0.7;
+      vif.apb_presetn = 1'b1;
+      #0.7;
+      vif.tap_trst_n = 1'b1;
+
+      fork
+        begin
+          @(posedge vif.apb_pclk);
+          @(negedge vif.apb_pclk);
+          apb_transfer_now(1'b0, ADDR_ID, 32'h0, data, status);
+          if (status != 0 || data !== ID_VALUE) begin
+            fail($sformatf("ID read in the first pclk cycle after all resets: status %0d data %h", status, data));
+          end
+          $display("ID read in the first pclk cycle after all resets: %0d wait states", apb_last_wait);
+        end
+        begin
+          wait_cycles(40);
+          vif.tap_tck_stop = 1'b0;
+          since = tck_rises;
+          repeat (3) begin
+            tap_move(1'b0);
+          end
+          expect_ir_capture(IR_MBIST_STATUS);
+          expect_view(MBIST_STATUS_BITS, '0, '0, 1'b0, since, "all resets from the unknown start");
+          expect_view(MBIST_STATUS_BITS, '0, '0, 1'b0, since, "second capture after all resets");
+        end
+      join
+      wait_ready();
+      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after all resets from the unknown start");
+    endtask
+
+    // Core and TAP resets that overlap, in either order of assertion and of release. A refused
+    // launch in a step gives a view that is neither busy alone nor the reset view. With tck
+    // running, the resets start while the handshake of a second refused launch is on its way.
+    // With tck stopped, two edges let the view close and the core raise the new one, which the
+    // TAP has not yet taken when the resets start.
+    task overlapping_resets(input bit core_in_first, input bit core_out_first, input bit tck_stopped);
+      logic [MBIST_STATUS_BITS-1:0] refused;
+      longint t;
+      int since;
+      int lead;
+      int overlap;
+      int tail;
+      string what;
+
+      what = $sformatf("%s reset first in, %s reset first out, tck %s", core_in_first ? "core" : "TAP",
+                       core_out_first ? "core" : "TAP", tck_stopped ? "stopped" : "running");
+      refused = view_of(1'b0, 1'b0, 1'b1);
+      lead = 20;
+      overlap = 30;
+      tail = core_out_first ? 40 : 300;
+
+      wait_ready();
+      expect_read(ADDR_STATUS, 32'h1 << ST_READY, {what, ": STATUS before"});
+      start_step(2, 250);
+      wait_shot(0, t);
+      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
+      expect_ir_capture(IR_MBIST_STATUS);
+      expect_refused_write(ADDR_CTRL, 32'h2, {what, ": launch in acquisition"});
+      since = tck_rises;
+      expect_view(8, refused, '0, 1'b1, since, {what, ": view before the resets"});
+
+      if (tck_stopped) begin
+        @(negedge vif.tap_tck);
+        vif.tap_tck_stop = 1'b1;
+        expect_refused_write(ADDR_CTRL, 32'h2, {what, ": launch with tck stopped"});
+        wait_cycles(20);
+        vif.tap_tck_stop = 1'b0;
+        repeat (2) begin
+          @(posedge vif.tap_tck);
+        end
+        vif.tap_tck_stop = 1'b1;
+        wait_cycles(20);
+      end else begin
+        expect_refused_write(ADDR_CTRL, 32'h2, {what, ": second launch in acquisition"});
+      end
+
+      // first in
+      @(negedge vif.core_clk);
+      #(core_period * 0.3);
+      if (core_in_first) begin
+        vif.core_rst_n = 1'b0;
+      end else begin
+        vif.tap_trst_n = 1'b0;
+      end
+      wait_cycles(lead);
+      if (core_in_first) begin
+        vif.tap_trst_n = 1'b0;
+      end else begin
+        vif.core_rst_n = 1'b0;
+      end
+      wait_cycles(overlap);
+
+      // first out, and with tck running a capture while the core is still in reset
+      #(core_period * 0.2);
+      if (core_out_first) begin
+        vif.core_rst_n = 1'b1;
+        since = tck_rises;
+        wait_cycles(tail);
+        vif.tap_trst_n = 1'b1;
+      end else begin
+        vif.tap_trst_n = 1'b1;
+        fork
+          begin
+            wait_cycles(tail);
+            #(core_period * 0.2);
+            vif.core_rst_n = 1'b1;
+            since = tck_rises;
+          end
+          begin
+            if (!tck_stopped) begin
+              repeat (3) begin
+                tap_move(1'b0);
+              end
+              expect_ir_capture(IR_MBIST_STATUS);
+              expect_view(8, view_of(1'b0, 1'b1, 1'b0), refused, 1'b0, tck_rises, {what, ": view in core reset"});
+              if (vif.core_rst_n !== 1'b0) begin
+                fail({what, ": bench left core reset before the capture in it"});
+              end
+            end
+          end
+        join
+      end
+
+      if (tck_stopped) begin
+        wait_cycles(30);
+        vif.tap_tck_stop = 1'b0;
+        since = tck_rises;
+      end
+      if (tck_stopped || core_out_first) begin
+        repeat (3) begin
+          tap_move(1'b0);
+        end
+        expect_ir_capture(IR_MBIST_STATUS);
+      end
+      expect_view(MBIST_STATUS_BITS, '0, refused, 1'b0, since, {what, ": view after the resets"});
+    endtask
+
+    task test_reset_orders();
+      count_tck_rises();
+      all_resets_from_unknown();
+      write_random_codes(0, 2);
+      for (int order = 0; order < 8; order++) begin
+        overlapping_resets(order[0], order[1], order[2]);
+      end
+      wait_ready();
+      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after overlapping resets");
+    endtask
+
+    // Core reset alone in a step, under a view that the core has raised and the TAP has not
+    // yet taken. The first capture after the reset must still show it.
+    task core_reset_under_raised_view();
+      logic [TAP_MAX_BITS-1:0] captured;
+      logic [MBIST_STATUS_BITS-1:0] refused;
+      longint t;
+      int since;
+
+      refused = view_of(1'b0, 1'b0, 1'b1);
+      expect_ir_capture(IR_MBIST_STATUS);
+      start_step(4, 250);
+      wait_shot(0, t);
+      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
+      wait_cycles(30);
+
+      @(negedge vif.tap_tck);
+      vif.tap_tck_stop = 1'b1;
+      expect_refused_write(ADDR_CTRL, 32'h2, "launch in acquisition with tck stopped");
+      wait_cycles(20);
+      vif.tap_tck_stop = 1'b0;
+      repeat (2) begin
+        @(posedge vif.tap_tck);
+      end
+      vif.tap_tck_stop = 1'b1;
+      wait_cycles(20);
+
+      pulse_core_reset(4);
+      wait_cycles(40);
+      vif.tap_tck_stop = 1'b0;
+      since = tck_rises;
+      tap_scan_dr(MBIST_STATUS_BITS, '0, captured);
+      if (captured[MBIST_STATUS_BITS-1:0] !== refused) begin
+        fail($sformatf("first MBIST_STATUS after a core reset alone under a raised view: %s",
+                       view_text(captured[MBIST_STATUS_BITS-1:0])));
+      end
+      expect_view(MBIST_STATUS_BITS, '0, refused, 1'b1, since, "second capture after a core reset alone");
+
+      wait_ready();
+      check_defaults("after a core reset alone in a step");
+      start_step(1, PERIOD_FLOOR);
+      wait_shot(0, t);
+      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
+      stop_after_step();
+      expect_readout("readout after a core reset alone in a step");
+      expect_no_drops();
+    endtask
+
+    // A launch attempt over APB with a TAP reset pulse that starts offset after the transfer
+    // is set off and lasts hold. Returns the tck rise count at the end of the transfer.
+    task launch_across_tap_reset(input bit accepted, input realtime offset, input realtime hold, output int since,
+                                 input string what);
+      int status;
+      fork
+        begin
+          apb_write(ADDR_CTRL, 32'h2, status);
+          since = tck_rises;
+          if (status != (accepted ? 0 : 1)) begin
+            fail($sformatf("%s: launch gave status %0d", what, status));
+          end
+        end
+        begin
+          #(offset);
+          vif.tap_trst_n = 1'b0;
+          #(hold);
+          vif.tap_trst_n = 1'b1;
+        end
+      join
+      repeat (3) begin
+        tap_move(1'b0);
+      end
+      expect_ir_capture(IR_MBIST_STATUS);
+    endtask
+
+    // TAP reset alone in the handshakes of a BIST run's views. The offsets spread the reset
+    // over the few tck cycles of each handshake, and the run ends inside a long TAP reset.
+    task tap_reset_in_view_handshakes();
+      realtime offsets [10] = '{0.0, 37.0, 81.0, 122.0, 166.0, 19.0, 58.0, 103.0, 144.0, 211.0};
+      realtime holds [10] = '{20.0, 60.0, 110.0, 35.0, 160.0, 85.0, 140.0, 45.0, 70.0, 25.0};
+      realtime launch_offsets [2] = '{45.0, 95.0};
+      logic [MBIST_STATUS_BITS-1:0] former;
+      logic [31:0] data;
+      int since;
+      string what;
+
+      former = '0;
+      for (int run = 0; run < 2; run++) begin
+        what = $sformatf("BIST run %0d", run);
+        launch_across_tap_reset(1'b1, launch_offsets[run], 75.0, since, {what, ": accepted launch"});
+        expect_view(MBIST_STATUS_BITS, view_of(1'b0, 1'b1, 1'b0), former, 1'b1, since,
+                    {what, ": TAP reset in the launch's handshake"});
+        for (int k = 0; k < 4; k++) begin
+          launch_across_tap_reset(1'b0, offsets[5 * run + k], holds[5 * run + k], since, {what, ": refused launch"});
+          expect_view(MBIST_STATUS_BITS, view_of(1'b0, 1'b1, 1'b1), view_of(1'b0, 1'b1, 1'b0), 1'b1, since,
+                      $sformatf("%s: TAP reset %0.1f ns into a refused launch", what, offsets[5 * run + k]));
+        end
+
+        // the end of the run inside a TAP reset
+        read_ok(ADDR_STATUS, data);
+        if (data[ST_BIST_BUSY] !== 1'b1) begin
+          fail($sformatf("%s: bench too slow, STATUS %h before the TAP reset at the end", what, data));
+        end
+        @(negedge vif.tap_tck);
+        #(offsets[5 * run + 4]);
+        vif.tap_trst_n = 1'b0;
+        wait_bist_done_apb(16000);
+        since = tck_rises;
+        vif.tap_trst_n = 1'b1;
+        bist_erased_codes();
+        repeat (3) begin
+          tap_move(1'b0);
+        end
+        expect_ir_capture(IR_MBIST_STATUS);
+        former = view_of(1'b1, 1'b0, 1'b1);
+        expect_view(MBIST_STATUS_BITS, former, view_of(1'b0, 1'b1, 1'b1), 1'b1, since,
+                    {what, ": end of the run inside a TAP reset"});
+      end
+      expect_read(ADDR_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED),
+                  "STATUS after BIST runs across TAP resets");
+      write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
+    endtask
+
+    // Drives a whole APB access, which the slave must ignore while apb_presetn is low, and
+    // checks that its outputs stay low
+    task access_in_apb_reset(input logic [11:0] address, input logic [31:0] wdata);
+      @(negedge vif.apb_pclk);
+      vif.apb_psel = 1'b1;
+      vif.apb_penable = 1'b0;
+      vif.apb_pwrite = 1'b1;
+      vif.apb_paddr = address;
+      vif.apb_pwdata = wdata;
+      for (int k = 0; k < 4; k++) begin
+        @(negedge vif.apb_pclk);
+        vif.apb_penable = 1'b1;
+        if (vif.apb_pready !== 1'b0 || vif.apb_pslverr !== 1'b0 || vif.apb_prdata !== '0) begin
+          fail($sformatf("APB outputs %b %b %h in APB reset", vif.apb_pready, vif.apb_pslverr, vif.apb_prdata));
+        end
+      end
+      apb_release();
+    endtask
+
+    // APB reset alone in a step, cutting a write at several points of its access. The cut
+    // write may or may not take effect, an access during the reset never does, and an access
+    // in the first pclk cycle after the pin rises completes normally.
+    task apb_reset_in_traffic();
+      realtime release_delays [6] = '{1.0, 5.0, 9.5, 12.0, 15.0, 19.5};
+      logic [31:0] settle;
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] code_word;
+      int status;
+      int taken;
+      longint t;
+
+      write_random_codes(0, 2);
+      code_word = model.code_word(1, 0);
+      write_ok(ADDR_ARM_SETTLE, 5);
+      settle = 5;
+      taken = 0;
+      start_step(3, 260);
+      wait_shot(0, t);
+      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
+      stop_after_step();
+
+      fork
+        begin
+          expect_ir_capture(IR_IDCODE);
+          expect_idcode("IDCODE scan across APB resets");
+        end
+        begin
+          for (int cut = 0; cut < 6; cut++) begin
+            value = 32'(20 + cut);
+            apb_start_only(1'b1, ADDR_ARM_SETTLE, value);
+            repeat (cut) begin
+              @(negedge vif.apb_pclk);
+            end
+            #(2.0 + 1.5 * cut);
+            vif.apb_presetn = 1'b0;
+            apb_release();
+            access_in_apb_reset(ADDR_ARM_SETTLE, 32'd99);
+            @(negedge vif.apb_pclk);
+            #(release_delays[cut]);
+            vif.apb_presetn = 1'b1;
+
+            // first access after the release
+            @(posedge vif.apb_pclk);
+            @(negedge vif.apb_pclk);
+            if (cut % 2 == 0) begin
+              apb_transfer_now(1'b0, ADDR_ARM_SETTLE, 32'h0, data, status);
+              if (status != 0 || (data !== settle && data !== value)) begin
+                fail($sformatf("first read after APB reset cut a write of %0d: status %0d ARM_SETTLE %h, expected %0d or %0d",
+                               value, status, data, settle, value));
+              end
+              taken += (data === value);
+              settle = data;
+            end else begin
+              apb_transfer_now(1'b1, ADDR_ARM_SETTLE, 32'(40 + cut), data, status);
+              if (status != 0) begin
+                fail($sformatf("first write after APB reset: status %0d", status));
+              end
+              settle = 32'(40 + cut);
+            end
+            $display("APB reset %0d pclk cycles into an access: first access after it took %0d wait states", cut,
+                     apb_last_wait);
+            expect_read(ADDR_ARM_SETTLE, settle, $sformatf("ARM_SETTLE after APB reset %0d", cut));
+          end
+
+          // a refused code write cut by the reset
+          apb_start_only(1'b1, ADDR_CODE_DATA, 32'hDEAD_BEEF);
+          @(negedge vif.apb_pclk);
+          #4.0;
+          vif.apb_presetn = 1'b0;
+          apb_release();
+          repeat (2) begin
+            @(negedge vif.apb_pclk);
+          end
+          #7.0;
+          vif.apb_presetn = 1'b1;
+          @(posedge vif.apb_pclk);
+          @(negedge vif.apb_pclk);
+          apb_transfer_now(1'b0, ADDR_STATUS, 32'h0, data, status);
+          if (status != 0 || $isunknown(data) || (data & ~((32'h1 << ST_CODE_REFUSED) | 32'h3)) !== (32'h1 << ST_BIST_DONE)) begin
+            fail($sformatf("first STATUS read after APB reset cut a refused code write: status %0d data %h", status,
+                           data));
+          end
+        end
+      join
+      $display("cut ARM_SETTLE writes that took effect: %0d of 3", taken);
+
+      // the core went on untouched
+      expect_read(ADDR_SHOT_PERIOD, 32'd260, "SHOT_PERIOD after APB resets");
+      expect_read(ADDR_STEP_SHOTS, 32'd3, "STEP_SHOTS after APB resets");
+      expect_read(ADDR_MATCH, MATCH_DEFAULT, "MATCH after APB resets");
+      expect_readout("readout after APB resets in a step");
+      expect_no_drops();
+      write_ok(ADDR_CODE_INDEX, 1);
+      expect_read(ADDR_CODE_DATA, code_word, "code word after a refused write cut by APB reset");
+      write_ok(ADDR_STATUS, 32'h1 << ST_CODE_REFUSED);
+      expect_read(ADDR_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BIST_DONE), "STATUS after APB resets");
+    endtask
+
+    // TAP reset alone in a scan, released in either phase of tck. The TMS sequence after the
+    // release sends the TAP off its path if it follows TMS before the third rising edge, or
+    // only from the fourth, and the IDCODE scan that it leads to then fails.
+    task tap_release_edges();
+      logic early [7] = '{0, 0, 1, 0, 1, 0, 0};
+      logic late [6] = '{1, 1, 0, 1, 0, 0};
+      logic path [$];
+      logic [31:0] captured;
+      logic bit_out;
+      string what;
+
+      for (int kind = 0; kind < 4; kind++) begin
+        path.delete();
+        if (kind % 2 == 0) begin
+          foreach (early[i]) begin
+            path.push_back(early[i]);
+          end
+        end else begin
+          foreach (late[i]) begin
+            path.push_back(late[i]);
+          end
+        end
+        what = $sformatf("TMS %s the third edge, release in the %s phase", (kind % 2 == 0) ? "before" : "from",
+                         (kind < 2) ? "low" : "high");
+
+        expect_ir_capture(IR_MBIST_STATUS);
+        tap_enter_shift_dr(50 + 17 * kind);
+        @(negedge vif.tap_tck);
+        #11.0;
+        vif.tap_trst_n = 1'b0;
+        repeat (2) begin
+          @(posedge vif.tap_tck);
+        end
+        if (kind < 2) begin
+          @(negedge vif.tap_tck);
+        end
+        vif.tap_tms = path[0];
+        #12.5;
+        vif.tap_trst_n = 1'b1;
+
+        @(posedge vif.tap_tck);
+        for (int i = 1; i < path.size(); i++) begin
+          tap_move(path[i]);
+        end
+        for (int i = 0; i < 32; i++) begin
+          tap_clock(i == 31, 1'b0, bit_out);
+          captured[i] = bit_out;
+        end
+        tap_move(1'b1);
+        tap_move(1'b0);
+        if (captured !== IDCODE_VALUE) begin
+          fail($sformatf("%s: IDCODE %h", what, captured));
+        end
+      end
+    endtask
+
+    // Core reset alone, with APB accesses from the first pclk cycle after the release. Until
+    // 12 pclk cycles have passed a core-side access may end with PSLVERR, and then it must
+    // leave no trace. After that it is handled normally, and the code table may be written
+    // during the post-reset clear while a launch is refused.
+    task core_release_accesses();
+      int starts [5] = '{0, 2, 5, 8, 11};
+      logic [31:0] data;
+      logic [31:0] value;
+      logic [7:0] codes [NUM_CHAN];
+      int status;
+      realtime released;
+      longint t;
+
+      for (int k = 0; k < 5; k++) begin
+        value = 32'(60 + k);
+        fork
+          pulse_core_reset(4);
+          begin
+            @(posedge vif.core_rst_n);
+            released = $realtime;
+            repeat (starts[k] + 1) begin
+              @(posedge vif.apb_pclk);
+            end
+            @(negedge vif.apb_pclk);
+            if (k % 2 == 0) begin
+              apb_transfer_now(1'b1, ADDR_ARM_SETTLE, value, data, status);
+            end else begin
+              apb_transfer_now(1'b0, ADDR_SHOT_PERIOD, 32'h0, data, status);
+            end
+          end
+        join
+        if (status == 3 || (status == 1 && data !== 32'h0)) begin
+          fail($sformatf("access %0d pclk cycles after core reset: status %0d PRDATA %h", starts[k], status, data));
+        end
+        if ($realtime < released + 240.0) begin
+          #(released + 240.0 - $realtime);
+        end
+        if (k % 2 == 0) begin
+          expect_read(ADDR_ARM_SETTLE, (status == 0) ? value : 32'h0,
+                      $sformatf("ARM_SETTLE after a write %0d pclk cycles after core reset (status %0d)", starts[k],
+                                status));
+        end else if (status == 0 && data !== 32'd192) begin
+          fail($sformatf("SHOT_PERIOD %h read %0d pclk cycles after core reset", data, starts[k]));
+        end
+        $display("access %0d pclk cycles after core reset: status %0d", starts[k], status);
+      end
+
+      // pclk-side ID in the first cycle, core side from 12 cycles on
+      fork
+        pulse_core_reset(4);
+        begin
+          @(posedge vif.core_rst_n);
+          @(posedge vif.apb_pclk);
+          @(negedge vif.apb_pclk);
+          apb_transfer_now(1'b0, ADDR_ID, 32'h0, data, status);
+          if (status != 0 || data !== ID_VALUE) begin
+            fail($sformatf("ID in the first pclk cycle after core reset: status %0d data %h", status, data));
+          end
+        end
+      join
+      fork
+        pulse_core_reset(4);
+        begin
+          @(posedge vif.core_rst_n);
+          #240.0;
+          @(posedge vif.apb_pclk);
+          @(negedge vif.apb_pclk);
+          apb_transfer_now(1'b0, ADDR_SHOT_PERIOD, 32'h0, data, status);
+          if (status != 0 || data !== 32'd192) begin
+            fail($sformatf("SHOT_PERIOD 12 pclk cycles after core reset: status %0d data %h", status, data));
+          end
+        end
+      join
+      read_ok(ADDR_STATUS, data);
+      if (data !== 32'h0) begin
+        fail($sformatf("STATUS %h during the post-reset clear", data));
+      end
+      expect_refused_write(ADDR_CTRL, 32'h2, "launch in the post-reset clear");
+      for (int e = 0; e < NUM_CHAN; e++) begin
+        codes[e] = 8'(3 * e + 1);
+      end
+      write_code_entry(0, codes);
+      expect_status_bit(ST_READY, 1'b0, "READY in the post-reset clear");
+      wait_ready();
+      expect_read(ADDR_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BIST_REFUSED), "STATUS after the post-reset clear");
+      write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
+      write_ok(ADDR_CODE_INDEX, 0);
+      for (int w = 0; w < 8; w++) begin
+        expect_read(ADDR_CODE_DATA + 12'(4 * w), model.code_word(0, w), "code entry written in the post-reset clear");
+      end
+
+      start_step(1, PERIOD_FLOOR);
+      wait_shot(0, t);
+      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
+      stop_after_step();
+      expect_readout("readout after core resets with early accesses");
+      expect_no_drops();
+    endtask
+
+    task test_reset_alone();
+      count_tck_rises();
+      write_random_codes(0, 2);
+      core_reset_under_raised_view();
+      tap_reset_in_view_handshakes();
+      apb_reset_in_traffic();
+      tap_release_edges();
+      core_release_accesses();
+    endtask
+
     task run();
       $display("test %s, core period %0.4f ns", test_name, core_period);
-      reset_all();
-      wait_ready();
+      if (test_name != "reset_orders") begin
+        reset_all();
+        wait_ready();
+      end
       case (test_name)
         "workload": test_workload();
         "readout": test_readout();
@@ -2178,6 +2816,8 @@ package hist_test_pkg;
         end
         "resets": test_resets();
         "bist_refuse": test_bist_refuse();
+        "reset_orders": test_reset_orders();
+        "reset_alone": test_reset_alone();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish_test();
diff --git a/tb/hist_view_probe.sv b/tb/hist_view_probe.sv
index 1101a9b..aa6157b 100644
--- a/tb/hist_view_probe.sv
+++ b/tb/hist_view_probe.sv
@@ -26,6 +26,22 @@ module hist_view_probe (
       else $error("view loaded while the TAP valid synchronizer holds %b%b", valid_first, valid_second);
   end
 
+  // Handshake known once the core is out of reset. From the unknown start, a reset of every
+  // domain as short as 4 core cycles with tck stopped must leave it so.
+  bit unknown_seen;
+
+  initial begin
+    unknown_seen = 1'b0;
+  end
+
+  always @(posedge core_clk) begin
+    if (rst_sync_n === 1'b1 && !unknown_seen && $isunknown({view_state, view_load, valid_first, valid_second})) begin
+      unknown_seen <= 1'b1;
+      $error("view handshake unknown out of core reset: state %b load %b valid %b%b", view_state, view_load,
+             valid_first, valid_second);
+    end
+  end
+
   // core resets that meet a raised view in flight
   always @(posedge core_clk) begin
     if (!rst_sync_n && reset_before && view_state == VIEW_RAISED && tap_reset_seen_n
