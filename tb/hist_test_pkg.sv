`timescale 1ns / 1ps
// The thirteen runs of the histogrammer testbench
package hist_test_pkg;

  import hist_ref_pkg::*;
  import hist_env_pkg::*;

  // A scored photon whose pair sits at two positions of its history, with the spacing errors
  typedef struct {
    int newer;
    int older;
    int error1;
    int error2;
  } pair_case_t;

  // A preloaded word, and the shot whose photons hit it
  typedef struct {
    int partition;
    int bank;
    int bin;
    int shot;
    logic [31:0] preload;
  } saturation_word_t;

  // A hit on a word from a receiver, in cycles after the first hits of the shot
  typedef struct {
    int word;
    int receiver;
    int offset;
  } saturation_hit_t;

  class hist_tests extends hist_env;

    function new(virtual hist_pins pins, real period, string name);
      super.new(pins, period, name);
    endfunction

    // Sustained full-rate workload. All codes are zero, so every receiver's photons two cycles
    // apart complete its own emitter's code, and each bank takes one hit per cycle from its two
    // receivers, which alternate cycles.
    task test_workload();
      int shots;
      longint t;
      longint first_t;
      int fine;
      int offered_cycles;
      real updates_per_cycle;

      shots = 6;
      write_uniform_codes(0, shots, 8'h00);
      start_step(shots, PERIOD_FLOOR);
      wait_shot(0, first_t);
      figure("workload_start_ns", $sformatf("%0d", longint'($realtime)));
      for (int k = 0; k < shots; k++) begin
        t = first_t + longint'(k) * PERIOD_FLOOR;
        fine = 8 * (k % 4) + 3;
        for (int channel = 0; channel < NUM_CHAN; channel++) begin
          for (longint at = t + 2 + channel % 2; at < t + PERIOD_FLOOR; at += 2) begin
            if (at > cycle + 1) begin
              add_photon_must(at, channel, stamp(at, fine));
            end
          end
        end
      end
      stop_after_step();
      wait_shot(shots - 1, t);
      wait_cycles(WINDOW_CYCLES);
      figure("workload_end_ns", $sformatf("%0d", longint'($realtime)));

      landed_updates = 0;
      expect_readout("workload");
      offered_cycles = 0;
      for (int bank = 0; bank < 16; bank++) begin
        offered_cycles += bank_hit_cycles[bank];
        if (bank_hit_cycles[bank] < 120 * shots) begin
          fail($sformatf("bench offered bank %0d only %0d cycles of hits", bank, bank_hit_cycles[bank]));
        end
      end
      if (offered_hits != offered_cycles) begin
        fail($sformatf("bench offered %0d hits in %0d bank cycles", offered_hits, offered_cycles));
      end
      updates_per_cycle = real'(landed_updates) / real'(offered_cycles);
      $display("workload: %0d updates landed for %0d offered in %0d bank cycles", landed_updates, offered_hits, offered_cycles);
      figure("bank_updates_per_cycle", $sformatf("%0.4f", updates_per_cycle));
      expect_no_drops();
    endtask

    // Full readout with ready held high, then a step with no photons that must read all zero
    task test_readout();
      longint t;
      longint last_window_cycle;
      int last_channels [4] = '{3, 12, 21, 30};

      write_random_codes(0, 2);
      write_ok(ADDR_RANGE_OFFSET, 2000);
      start_step(2, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 6);
      stop_after_step();
      wait_shot(1, t);

      // Hits in the window's last cycle, counted because of the range offset
      last_window_cycle = t + WINDOW_CYCLES - 1;
      foreach (last_channels[i]) begin
        plan_ending(last_window_cycle, last_channels[i], last_channels[i], 1, 5);
      end
      random_traffic(t, 1, 0, NUM_CHAN - 1, 6);
      wait_cycles(WINDOW_CYCLES);
      $display("readout: %0d photons, %0d attributed", model.photons, model.total());

      expect_readout("first readout");
      figure("readout_cycles", $sformatf("%0d", readout_cycles_measured));
      if (readout_cycles_measured != NUM_BEAT) begin
        fail($sformatf("readout took %0d cycles with ready high, expected %0d", readout_cycles_measured, NUM_BEAT));
      end
      expect_no_drops();

      // Second step without photons
      landed_updates = 0;
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      stop_after_step();
      expect_readout("empty readout");
      if (landed_updates != 0) begin
        fail($sformatf("readout after an empty step held %0d counts", landed_updates));
      end
      if (readout_cycles_measured != NUM_BEAT) begin
        fail($sformatf("second readout took %0d cycles", readout_cycles_measured));
      end
    endtask

    // Readout under random back-pressure, with a long stall before the last beats of every partition
    task test_backpressure();
      longint t;

      write_random_codes(0, 2);
      ready_mode = 2;
      ready_percent = 55;
      start_step(2, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();
      wait_shot(1, t);
      random_traffic(t, 1, 0, NUM_CHAN - 1, 4);
      wait_cycles(WINDOW_CYCLES);
      $display("backpressure: %0d photons, %0d attributed", model.photons, model.total());
      expect_readout("back-pressured readout");
      ready_mode = 0;
      expect_no_drops();
    endtask

    // Register map, code table window and refusals
    task check_field(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected, input string what);
      write_ok(address, value);
      expect_read(address, expected, what);
    endtask

    function logic [7:0] pattern_code(int entry, int emitter);
      return 8'((entry * 37 + emitter * 11) ^ 8'hA5);
    endfunction

    task test_apb_code();
      logic [31:0] data;
      int status;
      longint t;
      logic [11:0] unmapped [8] = '{12'h028, 12'h03C, 12'h060, 12'h0A0, 12'h0BC, 12'h110, 12'h400, 12'hFFC};
      int entries [6] = '{0, 1, 2, 127, 128, 255};
      logic [7:0] codes [NUM_CHAN];

      // Reset values
      expect_read(ADDR_ID, ID_VALUE, "ID");
      // One wait state is accepted where the interface asks for none, because an input that
      // goes straight into a flop and a PREADY from a flop cannot answer any sooner.
      if (apb_last_wait > 1) begin
        fail($sformatf("ID read took %0d wait states", apb_last_wait));
      end
      expect_read(ADDR_CTRL, 32'h0, "CTRL reset");
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after reset and clear");
      expect_read(ADDR_SHOT_PERIOD, 32'd192, "SHOT_PERIOD reset");
      expect_read(ADDR_STEP_SHOTS, 32'd1, "STEP_SHOTS reset");
      expect_read(ADDR_ARM_SETTLE, 32'd0, "ARM_SETTLE reset");
      expect_read(ADDR_MATCH, MATCH_DEFAULT, "MATCH reset");
      expect_read(ADDR_RANGE_OFFSET, 32'h0, "RANGE_OFFSET reset");
      expect_read(ADDR_CHAN_MASK, 32'h0, "CHAN_MASK reset");
      expect_read(ADDR_CODE_INDEX, 32'h0, "CODE_INDEX reset");
      for (int p = 0; p < NUM_PART; p++) begin
        expect_read(ADDR_DROP_QUEUE + 12'(4 * p), 32'h0, "DROP_QUEUE reset");
        expect_read(ADDR_DROP_READOUT + 12'(4 * p), 32'h0, "DROP_READOUT reset");
      end
      for (int m = 0; m < 20; m++) begin
        expect_read(ADDR_BIST_RESULT + 12'(4 * m), 32'h0, $sformatf("BIST_RESULT%0d reset", m));
      end

      // Read and write
      check_field(ADDR_SHOT_PERIOD, 32'hABCD_FFFF, 32'h0000_FFFF, "SHOT_PERIOD all ones");
      check_field(ADDR_SHOT_PERIOD, 32'd1000, 32'd1000, "SHOT_PERIOD 1000");
      check_field(ADDR_SHOT_PERIOD, 32'd193, 32'd193, "SHOT_PERIOD 193");
      check_field(ADDR_SHOT_PERIOD, 32'd191, 32'd192, "SHOT_PERIOD 191 stores 192");
      check_field(ADDR_SHOT_PERIOD, 32'd5, 32'd192, "SHOT_PERIOD 5 stores 192");
      check_field(ADDR_STEP_SHOTS, 32'h1234_5678, 32'h0000_5678, "STEP_SHOTS");
      check_field(ADDR_STEP_SHOTS, 32'd1, 32'd1, "STEP_SHOTS 1");
      check_field(ADDR_ARM_SETTLE, 32'hFFFF_A5C3, 32'h0000_A5C3, "ARM_SETTLE");
      check_field(ADDR_ARM_SETTLE, 32'd0, 32'd0, "ARM_SETTLE 0");
      check_field(ADDR_MATCH, 32'hFFFF_FFFF, 32'h0000_07FF, "MATCH all ones");
      check_field(ADDR_MATCH, 32'h0000_0A5A, 32'h0000_025A, "MATCH pattern");
      check_field(ADDR_MATCH, MATCH_DEFAULT, MATCH_DEFAULT, "MATCH default");
      check_field(ADDR_RANGE_OFFSET, 32'hFFFF_FFFF, 32'h0000_3FFF, "RANGE_OFFSET all ones");
      check_field(ADDR_RANGE_OFFSET, 32'h0000_2AAA, 32'h0000_2AAA, "RANGE_OFFSET pattern");
      check_field(ADDR_RANGE_OFFSET, 32'h0, 32'h0, "RANGE_OFFSET 0");
      check_field(ADDR_CODE_INDEX, 32'h0000_01A5, 32'h0000_00A5, "CODE_INDEX");
      check_field(ADDR_CHAN_MASK, 32'hA5C3_0FF1, 32'hA5C3_0FF1, "CHAN_MASK");
      wait_cycles(8);
      if (vif.tdc_mask !== 32'hA5C3_0FF1) begin
        fail($sformatf("tdc_mask %h after CHAN_MASK write", vif.tdc_mask));
      end
      check_field(ADDR_CHAN_MASK, 32'h0, 32'h0, "CHAN_MASK 0");
      wait_cycles(8);
      if (vif.tdc_mask !== 32'h0) begin
        fail($sformatf("tdc_mask %h after CHAN_MASK cleared", vif.tdc_mask));
      end

      // Unmapped addresses
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, status);
        if (status != 1 || data !== 32'h0 || apb_last_wait > 1) begin
          fail($sformatf("read of unmapped %h: status %0d data %h after %0d wait states", unmapped[i], status, data,
                         apb_last_wait));
        end
        apb_write(unmapped[i], 32'hFFFF_FFFF, status);
        if (status != 1) begin
          fail($sformatf("write of unmapped %h not refused", unmapped[i]));
        end
      end
      expect_read(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
      expect_read(ADDR_SHOT_PERIOD, 32'd192, "SHOT_PERIOD after unmapped writes");
      expect_read(ADDR_MATCH, MATCH_DEFAULT, "MATCH after unmapped writes");
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after unmapped writes");

      // Read-only registers ignore writes, and address bits 1:0 are ignored
      write_ok(ADDR_ID, 32'h0);
      expect_read(ADDR_ID, ID_VALUE, "ID after a write");
      write_ok(ADDR_BIST_RESULT + 12'd8, 32'h8000_01FF);
      expect_read(ADDR_BIST_RESULT + 12'd8, 32'h0, "BIST_RESULT2 after a write");
      write_ok(ADDR_STATUS, 32'h0000_00FF);
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after writing its read-only bits");
      expect_read(ADDR_ID + 12'd3, ID_VALUE, "ID at byte address 3");
      write_ok(ADDR_SHOT_PERIOD + 12'd2, 32'd777);
      expect_read(ADDR_SHOT_PERIOD + 12'd1, 32'd777, "SHOT_PERIOD through byte addresses");
      check_field(ADDR_SHOT_PERIOD, 32'd192, 32'd192, "SHOT_PERIOD back to 192");

      // Code table write and read back
      foreach (entries[i]) begin
        for (int e = 0; e < NUM_CHAN; e++) begin
          codes[e] = pattern_code(entries[i], e);
        end
        write_code_entry(entries[i], codes);
      end
      foreach (entries[i]) begin
        write_ok(ADDR_CODE_INDEX, entries[i]);
        for (int w = 0; w < 8; w++) begin
          expect_read(ADDR_CODE_DATA + 12'(4 * w), model.code_word(entries[i], w),
                      $sformatf("code entry %0d word %0d", entries[i], w));
        end
      end
      write_ok(ADDR_CODE_INDEX, 1);
      write_ok(ADDR_CODE_DATA + 12'd20, 32'h5A5A_C33C);
      write_ok(ADDR_CODE_INDEX, 128);
      write_ok(ADDR_CODE_DATA + 12'd0, 32'h0F1E_2D3C);
      foreach (entries[i]) begin
        write_ok(ADDR_CODE_INDEX, entries[i]);
        for (int w = 0; w < 8; w++) begin
          expect_read(ADDR_CODE_DATA + 12'(4 * w), model.code_word(entries[i], w),
                      $sformatf("code entry %0d word %0d after single-word writes", entries[i], w));
        end
      end

      // Refusals while a step runs
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      expect_status_bit(ST_RUNNING, 1'b1, "RUNNING during shots");
      expect_refused_write(ADDR_CODE_DATA + 12'd8, 32'hDEAD_BEEF, "code write while running");
      apb_read(ADDR_CODE_DATA + 12'd8, data, status);
      if (status != 1 || data !== 32'h0) begin
        fail($sformatf("code read while running: status %0d data %h", status, data));
      end
      expect_status_bit(ST_CODE_REFUSED, 1'b1, "CODE_REFUSED");
      expect_refused_write(ADDR_CTRL, 32'h3, "BIST_START while running");
      expect_status_bit(ST_BIST_REFUSED, 1'b1, "BIST_REFUSED");
      expect_status_bit(ST_BIST_BUSY, 1'b0, "no BIST after a refused launch");

      // Sticky bits clear on a one only
      write_ok(ADDR_STATUS, 32'h0);
      expect_status_bit(ST_CODE_REFUSED, 1'b1, "CODE_REFUSED after writing 0");
      write_ok(ADDR_STATUS, 32'h1 << ST_CODE_REFUSED);
      expect_status_bit(ST_CODE_REFUSED, 1'b0, "CODE_REFUSED after W1C");
      expect_status_bit(ST_BIST_REFUSED, 1'b1, "BIST_REFUSED kept while CODE_REFUSED cleared");
      write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
      expect_status_bit(ST_BIST_REFUSED, 1'b0, "BIST_REFUSED after W1C");
      stop_after_step();

      // Still refused during the readout
      wait_beat(200);
      expect_status_bit(ST_READOUT, 1'b1, "READOUT during readout");
      write_ok(ADDR_CODE_INDEX, 2);
      expect_refused_write(ADDR_CODE_DATA + 12'd12, 32'h1234_5678, "code write during readout");
      expect_status_bit(ST_CODE_REFUSED, 1'b1, "CODE_REFUSED during readout");
      write_ok(ADDR_STATUS, 32'h1 << ST_CODE_REFUSED);
      expect_readout("apb_code readout");

      // The refused writes left the table alone
      wait_ready();
      foreach (entries[i]) begin
        write_ok(ADDR_CODE_INDEX, entries[i]);
        for (int w = 0; w < 8; w++) begin
          expect_read(ADDR_CODE_DATA + 12'(4 * w), model.code_word(entries[i], w),
                      $sformatf("code entry %0d word %0d after refusals", entries[i], w));
        end
      end
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS at the end");
    endtask

    // Attributions across partition boundaries, and the block's outer edges
    function logic [7:0] edge_code(int emitter);
      if (emitter == 30) begin
        return 8'h77;
      end
      if (emitter == 31) begin
        return 8'h88;
      end
      return neighbour_code(emitter);
    endfunction

    task write_edge_codes(input int first_entry, input int count);
      logic [7:0] codes [NUM_CHAN];
      for (int e = 0; e < NUM_CHAN; e++) begin
        codes[e] = edge_code(e);
      end
      for (int entry = first_entry; entry < first_entry + count; entry++) begin
        write_code_entry(entry, codes);
      end
    endtask

    // Ties: emitters 4k+1 and 4k+3 share one code, so r-1 and r+1 tie for receiver 4k or 4k+2,
    // and r-2 and r+2 tie with the code of the other even emitters
    function logic [7:0] tie_code(int emitter);
      case (emitter % 4)
        0: return 8'h21;
        2: return 8'h40;
        default: return 8'h03;
      endcase
    endfunction

    task test_crossings();
      logic [7:0] codes [NUM_CHAN];
      longint t;
      int below;
      int above;
      int targets [$];

      write_edge_codes(0, 1);
      for (int e = 0; e < NUM_CHAN; e++) begin
        codes[e] = tie_code(e);
      end
      write_code_entry(1, codes);
      write_ok(ADDR_RANGE_OFFSET, 2000);
      start_step(2, PERIOD_FLOOR);
      wait_shot(0, t);

      // Receivers 0 and 1 of partitions 1 to 3 toward the two emitters below
      for (int p = 1; p < NUM_PART; p++) begin
        below = 8 * p;
        plan_ending(t + 90, below, below - 2, 0, 9);
        plan_ending(t + 90, below + 1, below - 1, 0, 9);
        plan_ending(t + 130, below, below - 1, 0, 17);
        plan_ending(t + 131, below + 1, below + 1, 0, 17);
        plan_ending(t + 170, below, below - 2, 0, 25);
        targets.push_back(below - 2);
        targets.push_back(below - 1);
      end

      // Receivers 6 and 7 of partitions 0 to 2 toward the two emitters above
      for (int p = 0; p < NUM_PART - 1; p++) begin
        above = 8 * p + 6;
        plan_ending(t + 95, above, above + 2, 0, 4);
        plan_ending(t + 95, above + 1, above + 3, 0, 4);
        plan_ending(t + 135, above + 1, above + 2, 0, 12);
        plan_ending(t + 136, above, above, 0, 12);
        plan_ending(t + 175, above + 1, above + 3, 0, 20);
        targets.push_back(above + 2);
        targets.push_back(above + 3);
      end

      // Outer edges: own and inner neighbours count, codes of missing neighbours must not
      plan_ending(t + 85, 0, 0, 0, 1);
      plan_ending(t + 115, 0, 2, 0, 1);
      plan_raw_ending(t + 140, 0, 2, 2, 1);
      plan_ending(t + 165, 0, 30, 0, 1);
      plan_ending(t + 188, 0, 31, 0, 1);
      plan_ending(t + 85, 31, 31, 0, 30);
      plan_ending(t + 115, 31, 29, 0, 30);
      plan_raw_ending(t + 140, 31, 2, 2, 30);
      plan_ending(t + 165, 31, 0, 0, 30);
      plan_ending(t + 188, 31, 1, 0, 30);

      // Background on the receivers next to the boundaries
      for (int p = 0; p < NUM_PART; p++) begin
        random_traffic(t, 0, 8 * p + 2, 8 * p + 5, 10);
      end
      stop_after_step();

      // Ties between neighbours at equal distance go to the lower emitter, across boundaries too
      wait_shot(1, t);
      for (int channel = 0; channel < NUM_CHAN; channel += 2) begin
        plan_ending(t + 85 + channel % 8, channel, (channel == 0) ? 1 : channel - 1, 1, 3);
        plan_ending(t + 130 + channel % 8, channel, (channel == 0) ? 2 : channel - 2, 1, 11);
      end
      for (int p = 1; p < NUM_PART; p++) begin
        targets.push_back(8 * p - 1);
        targets.push_back(8 * p - 2);
      end

      // A crossing hit is the last hit of the step, in the window's last cycle
      plan_ending(t + WINDOW_CYCLES - 1, 8, 6, 1, 7);
      plan_ending(t + WINDOW_CYCLES - 2, 23, 24, 1, 7);
      for (int p = 0; p < NUM_PART; p++) begin
        random_traffic(t, 1, 8 * p + 2, 8 * p + 5, 10);
      end
      wait_cycles(WINDOW_CYCLES);

      foreach (targets[i]) begin
        if (model.crossing[targets[i]] == 0) begin
          fail($sformatf("bench plan: no crossing hit reached emitter %0d", targets[i]));
        end
      end
      if (model.attributed[0] == 0 || model.attributed[2] == 0 || model.attributed[31] == 0 || model.attributed[29] == 0) begin
        fail("bench plan: edge receivers gave no hits");
      end
      $display("crossings: %0d photons, %0d attributed", model.photons, model.total());
      expect_readout("crossings readout");
      expect_no_drops();
    endtask

    // TAP instructions, bypass and reset
    task test_tap();
      logic [255:0] value;
      logic [255:0] captured;
      logic [3:0] unlisted [5] = '{4'b0000, 4'b0010, 4'b0110, 4'b1010, 4'b1110};

      // IDCODE straight after reset, with no IR scan
      expect_idcode("after tap_trst_n");

      // IDCODE followed by the bits shifted in
      expect_ir_capture(IR_IDCODE);
      value = {$urandom, $urandom};
      tap_scan_dr(64, value, captured);
      if (captured[31:0] !== IDCODE_VALUE || captured[63:32] !== value[31:0]) begin
        fail($sformatf("IDCODE scan of 64 bits gave %h", captured[63:0]));
      end

      expect_ir_capture(IR_BYPASS);
      expect_bypass("BYPASS");
      foreach (unlisted[i]) begin
        expect_ir_capture(unlisted[i]);
        expect_bypass($sformatf("instruction %b", unlisted[i]));
      end

      // Scans that rest in Pause-DR and Pause-IR on the way
      expect_ir_capture(IR_IDCODE);
      value = {$urandom, $urandom};
      tap_scan_paused(1'b0, 64, 13, 5, value, captured);
      if (captured[31:0] !== IDCODE_VALUE || captured[63:32] !== value[31:0]) begin
        fail($sformatf("IDCODE scan with a pause gave %h", captured[63:0]));
      end
      tap_scan_paused(1'b0, 40, 1, 0, value, captured);
      if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== value[7:0]) begin
        fail($sformatf("IDCODE scan with a pause after one bit gave %h", captured[39:0]));
      end
      tap_scan_paused(1'b1, 4, 2, 3, 256'(IR_BYPASS), captured);
      if (captured[3:0] !== 4'b0001) begin
        fail($sformatf("IR capture %b in a scan with a pause", captured[3:0]));
      end
      expect_bypass("BYPASS loaded through Pause-IR");

      // Test-Logic-Reset by TMS selects IDCODE
      expect_ir_capture(IR_BYPASS);
      tap_reset_by_tms();
      expect_idcode("after TMS reset");

      // tap_trst_n alone in the middle of a scan
      expect_ir_capture(IR_BYPASS);
      tap_enter_shift_dr(9);
      @(negedge vif.tap_tck);
      #7.0;
      vif.tap_trst_n = 1'b0;
      repeat (2) begin
        @(posedge vif.tap_tck);
      end
      #13.0;
      vif.tap_trst_n = 1'b1;
      repeat (3) begin
        tap_move(1'b0);
      end
      expect_idcode("after tap_trst_n in a scan");
      expect_ir_capture(IR_IDCODE);
      expect_idcode("IDCODE selected again");

      // The core went on undisturbed
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after TAP resets");
      expect_read(ADDR_MATCH, MATCH_DEFAULT, "MATCH after TAP resets");

      view_kept_over_core_reset();
      core_resets_on_raised_view();
    endtask

    // A core reset alone must leave a raised view in place until the TAP has
    // acknowledged it. We stop tck so that the TAP has seen the view close
    // but not yet the new one rise, and resume it after the reset. The first
    // capture must then still show the view from before the reset.
    task view_kept_over_core_reset();
      logic [TAP_MAX_BITS-1:0] captured;
      logic [3:0] ir_captured;

      tap_scan_ir(IR_MBIST_STATUS, ir_captured);
      write_ok(ADDR_CTRL, 32'h2);
      wait_cycles(100);

      // refused launch with tck stopped
      @(negedge vif.tap_tck);
      vif.tap_tck_stop = 1'b1;
      wait_cycles(10);
      expect_refused_write(ADDR_CTRL, 32'h2, "BIST_START during BIST");
      wait_cycles(20);

      // two edges take the closed flag through, and the view rises behind them
      vif.tap_tck_stop = 1'b0;
      repeat (2) begin
        @(posedge vif.tap_tck);
      end
      vif.tap_tck_stop = 1'b1;
      wait_cycles(20);
      pulse_core_reset(8);
      bist_scrambled_codes();
      wait_cycles(40);
      vif.tap_tck_stop = 1'b0;

      tap_scan_dr(MBIST_STATUS_BITS, '0, captured);
      if (captured[MBIST_STATUS_BITS-1:0] !== MBIST_STATUS_BITS'(4'b0110)) begin
        fail($sformatf("first MBIST_STATUS after a core reset under a raised view: low bits %b, %0s", captured[3:0],
                       captured[MBIST_STATUS_BITS-1:4] == '0 ? "rest 0" : "rest not 0"));
      end
      tap_scan_dr(MBIST_STATUS_BITS, '0, captured);
      if (captured[MBIST_STATUS_BITS-1:0] !== '0) begin
        fail($sformatf("second MBIST_STATUS after a core reset under a raised view: low bits %b", captured[3:0]));
      end
      wait_ready();
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after a core reset in BIST");
    endtask

    // Pairs of core resets with tck running, the second one 0 to 40 cycles
    // after the first. The first closes the view and the second comes while
    // the view rises again and the TAP takes its valid. MBIST_STATUS must read
    // 0 afterwards.
    task core_resets_on_raised_view();
      logic [TAP_MAX_BITS-1:0] captured;

      for (int offset = 0; offset <= 40; offset++) begin
        pulse_core_reset(4);
        wait_cycles(offset);
        pulse_core_reset(4);
        wait_cycles(60);
        if (offset % 10 == 0) begin
          tap_scan_dr(MBIST_STATUS_BITS, '0, captured);
          if (captured[MBIST_STATUS_BITS-1:0] !== '0) begin
            fail($sformatf("MBIST_STATUS after core resets %0d cycles apart: low bits %b", offset, captured[3:0]));
          end
        end
      end
      wait_ready();
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after core resets on a raised view");
    endtask

    // Repeated words, pair halves, three-source bursts, then an overload
    task write_burst_codes(input int entry, input logic [7:0] pair_code, input logic [7:0] low_code, input logic [7:0] other_code);
      logic [7:0] codes [NUM_CHAN];
      for (int e = 0; e < NUM_CHAN; e++) begin
        case (e % 8)
          0, 1: codes[e] = low_code;
          2, 3: codes[e] = pair_code;
          default: codes[e] = other_code;
        endcase
      end
      write_code_entry(entry, codes);
    endtask

    // Code 0x00 for the emitters whose bit is set in zero_mask (by emitter mod 8), 0x55 for the rest
    task write_overload_codes(input int entry, input logic [7:0] zero_mask);
      logic [7:0] codes [NUM_CHAN];
      for (int e = 0; e < NUM_CHAN; e++) begin
        codes[e] = zero_mask[e % 8] ? 8'h00 : 8'h55;
      end
      write_code_entry(entry, codes);
    endtask

    // Counts past 256 in one bin of every emitter. All codes are 0x00, and each receiver sends
    // V, V + 64 and then V + 128 four times, so the last four photons each find the pair
    // (V + 64, V) somewhere in the history and hit the same bin of the own emitter.
    task deep_bins();
      longint t;
      int value;
      int shots;

      shots = 5;
      write_uniform_codes(0, shots, 8'h00);
      start_step(shots, PERIOD_FLOOR);
      for (int shot = 0; shot < shots; shot++) begin
        wait_shot(shot, t);
        for (int channel = 0; channel < NUM_CHAN; channel++) begin
          value = 32 * (shot_t0 + 4) + model.range_offset + 1000 + 40 * (channel % 16) - 128;
          for (int k = 0; k < 84; k++) begin
            add_photon_must(t + 12 + channel % 2 + 2 * k, channel,
                            (value + 64 * ((k % 6 < 2) ? k % 6 : 2)) & 16'h3FFF);
          end
        end
        if (shot == 0) begin
          stop_after_step();
        end
      end
      wait_cycles(WINDOW_CYCLES);
      for (int e = 0; e < NUM_CHAN; e++) begin
        if (model.counts[e][(1000 + 40 * (e % 16)) / 8] < 256) begin
          fail($sformatf("bench plan: emitter %0d reached only %0d in its deep bin", e,
                         model.counts[e][(1000 + 40 * (e % 16)) / 8]));
        end
      end
      expect_readout("deep bins readout");
      expect_no_drops();
    endtask

    task test_bursts();
      longint t;
      longint at;
      int value;
      int drops [NUM_PART];
      int zero [NUM_PART] = '{0, 0, 0, 0};

      // Emitters 2 and 3 of each partition spaced 6 and 6, or all zero, or emitters 0 and 1 spaced 3 and 3
      write_burst_codes(0, 8'h44, 8'h00, 8'h00);
      write_burst_codes(1, 8'h44, 8'h00, 8'h00);
      write_burst_codes(2, 8'h00, 8'h00, 8'h00);
      write_burst_codes(3, 8'h44, 8'h00, 8'h00);
      write_burst_codes(4, 8'h00, 8'h11, 8'h00);
      start_step(5, PERIOD_FLOOR);

      // Receivers 0 to 5 take turns, one hit per cycle on bank 1, all on one word for six cycles
      wait_shot(0, t);
      for (int p = 0; p < NUM_PART; p++) begin
        for (int k = 0; k < 22; k++) begin
          at = t + 10 + 6 * k;
          for (int j = 0; j < 6; j++) begin
            add_photon_must(at + j, 8 * p + j, stamp(at, 4));
          end
        end
      end
      stop_after_step();

      // The same with three words in turn, so each word comes back three cycles later
      wait_shot(1, t);
      for (int p = 0; p < NUM_PART; p++) begin
        for (int k = 0; k < 22; k++) begin
          at = t + 2 + 6 * k;
          for (int j = 0; j < 6; j++) begin
            add_photon_must(at + j, 8 * p + j, stamp(at, 4) + 8 * (j % 3));
          end
        end
      end

      // Both emitters of every pair on one bin, the odd half one or three cycles after the even
      wait_shot(2, t);
      for (int channel = 0; channel < NUM_CHAN; channel += 2) begin
        for (at = t + 2; at < t + WINDOW_CYCLES - 4; at += 2) begin
          add_photon_must(at, channel, stamp(at, 20));
          add_photon_must(at + 1 + 2 * ((channel / 2) % 2), channel + 1, stamp(at, 20));
        end
      end

      // Three sources into bank 1 in one cycle, then the other three three cycles later
      wait_shot(3, t);
      for (int p = 0; p < NUM_PART; p++) begin
        for (int k = 0; k < 22; k++) begin
          at = t + 2 + 6 * k;
          for (int j = 0; j < 6; j++) begin
            add_photon_must(at + 3 * (j / 3), 8 * p + j, stamp(at, 2) + 8 * j);
          end
        end
      end

      // Bank 0 fed by both crossing lanes and three local receivers
      wait_shot(4, t);
      for (int p = 0; p < NUM_PART; p++) begin
        for (int k = 0; k < 28; k++) begin
          at = t + 2 + 6 * k;
          value = stamp(t + 2, 6) + 96 * k;
          add_photon_must(at, 8 * p, value + 8);
          add_photon_must(at + 3, 8 * p + 1, value);
          add_photon_must(at + 3, 8 * p + 2, value + 16);
          add_photon_must(at, 8 * p + 6, value);
          add_photon_must(at + 1, 8 * p + 7, value);
        end
      end
      wait_cycles(WINDOW_CYCLES);
      $display("bursts: %0d photons, %0d attributed", model.photons, model.total());
      for (int p = 0; p < NUM_PART; p++) begin
        if (model.attributed[8 * p + 2] < 200 || model.attributed[8 * p + 3] < 200) begin
          fail($sformatf("bench plan: partition %0d bank 1 got too few hits", p));
        end
      end
      for (int p = 1; p < NUM_PART; p++) begin
        if (model.crossing[8 * p] < 40) begin
          fail($sformatf("bench plan: too few crossing hits into emitter %0d", 8 * p));
        end
      end
      expect_readout("bursts readout");
      expect_no_drops();

      // Overload of every bank in turn: six receivers at full rate into bank 1, then six into
      // bank 2, then four each into banks 0 and 3, on distinct words. More than 512 hits are
      // lost in each partition.
      write_overload_codes(0, 8'b0000_1100);
      write_overload_codes(1, 8'b0011_0000);
      write_overload_codes(2, 8'b1100_0011);
      loss_allowed = 1'b1;
      for (int p = 0; p < NUM_PART; p++) begin
        lost_updates[p] = 0;
      end
      start_step(3, PERIOD_FLOOR);
      for (int shot = 0; shot < 3; shot++) begin
        wait_shot(shot, t);
        for (int p = 0; p < NUM_PART; p++) begin
          for (int j = 0; j < 8; j++) begin
            if ((shot == 0 && j < 6) || (shot == 1 && j >= 2) || shot == 2) begin
              for (at = t + 10 + j % 2; at < t + 140; at += 2) begin
                add_photon_must(at, 8 * p + j, stamp(at, 8 * j));
              end
            end
          end
        end
        if (shot == 0) begin
          stop_after_step();
        end
      end
      expect_readout("overload readout");
      loss_allowed = 1'b0;
      for (int p = 0; p < NUM_PART; p++) begin
        drops[p] = lost_updates[p];
        if (drops[p] < 512) begin
          fail($sformatf("bench plan: overload of partition %0d lost only %0d", p, drops[p]));
        end
      end
      $display("overload: lost %0d %0d %0d %0d", drops[0], drops[1], drops[2], drops[3]);
      expect_drops(drops, zero);

      // Any write clears the counters
      for (int p = 0; p < NUM_PART; p++) begin
        write_ok(ADDR_DROP_QUEUE + 12'(4 * p), 32'h0);
      end
      expect_no_drops();

      // Second queue entries used while their heads wait, then counts past 256
      queue_rounds();
      deep_bins();
    endtask

    // Queue rounds. In a round every source of one bank, in all partitions at once, sends two
    // hits on different words two cycles apart, and a third to another bank two cycles later.
    // Six heads arrive together, so most sources take their second hit into the tail while
    // the head waits for the arbiter. A lone hit just before the round sets the round-robin
    // pointer, and lone hits from sources 0, 2 and 4 give every source a long wait in one of
    // three rounds. The three rounds run twice, once with the second hit on the half other
    // than the receiver's own where it can reach one, and once on its own half, and the third
    // hit goes to the other half from the second, so a tail that is rewritten or loses its
    // half while it waits shows in the counts. Further rounds check the arbiter itself.
    function logic [7:0] queue_code(int emitter);
      case (emitter % 5)
        0: return 8'h14;
        1: return 8'h24;
        2: return 8'h15;
        3: return 8'h04;
        default: return 8'h13;
      endcase
    endfunction

    // Receivers that feed bank b of partition p, in source order, lanes last
    function void bank_sources(int p, int b, ref int receivers [$]);
      int first;
      int count;
      receivers.delete();
      first = (b == 0) ? 0 : 2 * b - 2;
      count = (b == 0 || b == 3) ? 4 : 6;
      for (int r = first; r < first + count; r++) begin
        receivers.push_back(8 * p + r);
      end
      if (b == 0 && p > 0) begin
        receivers.push_back(8 * p - 2);
        receivers.push_back(8 * p - 1);
      end
      if (b == 3 && p < NUM_PART - 1) begin
        receivers.push_back(8 * p + 8);
        receivers.push_back(8 * p + 9);
      end
    endfunction

    // Targets of one source: two emitters of the bank, the second on the half chosen by
    // own_half where it can, and a third emitter outside the bank on the other half from the
    // second
    function void queue_targets(int receiver, int p, int b, bit own_half, output int first, output int second,
                                output int third);
      int bank_low;
      bank_low = 8 * p + 2 * b;
      second = -1;
      first = -1;
      third = -1;
      for (int e = receiver - 2; e <= receiver + 2; e++) begin
        if ((e == bank_low || e == bank_low + 1) && (second < 0 || (e % 2 == receiver % 2) == own_half)) begin
          second = e;
        end
      end
      first = second;
      for (int e = receiver - 2; e <= receiver + 2; e++) begin
        if ((e == bank_low || e == bank_low + 1) && e != second) begin
          first = e;
        end
      end
      for (int e = receiver + 2; e >= receiver - 2; e--) begin
        if (e >= 0 && e < NUM_CHAN && e != bank_low && e != bank_low + 1 && (third < 0 || e % 2 != second % 2)) begin
          third = e;
        end
      end
    endfunction

    static function bit is_listed(int list [$], int value);
      foreach (list[i]) begin
        if (list[i] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function hist_ref scratch_model();
      hist_ref scratch;
      scratch = new();
      scratch.code_table = model.code_table;
      scratch.tol_fine = model.tol_fine;
      scratch.tol_coarse = model.tol_coarse;
      scratch.threshold = model.threshold;
      scratch.range_offset = model.range_offset;
      scratch.chan_mask = model.chan_mask;
      return scratch;
    endfunction

    // Photons of one receiver, with the owner each must get in a fresh model
    function void plan_checked(hist_ref scratch, int receiver, longint cycles [$], int values [$], int owners [$],
                               int entry);
      int owner;
      int bin;
      foreach (cycles[i]) begin
        add_photon_must(cycles[i], receiver, values[i] & 16'h3FFF);
        owner = scratch.photon(cycles[i], receiver, values[i] & 16'h3FFF, 1'b1, shot_t0, entry, bin);
        if (owner != owners[i]) begin
          fail($sformatf("bench plan: queue photon %0d of receiver %0d goes to %0d, not %0d", i, receiver, owner,
                         owners[i]));
        end
      end
    endfunction

    // Values are relative to 32 T0 + range_offset. The lone triple of a round sits above its
    // round and below the round before it, so that no photon pairs with an older round.
    task queue_round(input longint k, input int b, input int lone, input bit own_half, input int hits [6],
                     input bit third_here, input int lone_top, input int round_base, input int entry);
      int receivers [$];
      int used_bins [$];
      int first;
      int second;
      int third;
      int base;
      int shift;
      int zero;
      int step;
      int bin_first;
      int bin_second;
      int bin_third;
      longint cycles [$];
      int values [$];
      int owners [$];
      hist_ref scratch;

      zero = 32 * shot_t0 + model.range_offset;
      for (int p = 0; p < NUM_PART; p++) begin
        bank_sources(p, b, receivers);
        used_bins.delete();
        foreach (receivers[j]) begin
          queue_targets(receivers[j], p, b, own_half, first, second, third);
          if (third_here) begin
            third = first;
          end
          // A lane hit passes two more registers, so its photons go two cycles early.
          shift = (j >= 4 && (b == 0 || b == 3)) ? -2 : 0;
          scratch = scratch_model();
          cycles.delete();
          values.delete();
          owners.delete();

          if (j == lone) begin
            cycles = '{k + shift - 16, k + shift - 14, k + shift - 12};
            values = '{zero + lone_top - 32 * (model.spacing1(entry, first) + model.spacing2(entry, first)),
                       zero + lone_top - 32 * model.spacing2(entry, first), zero + lone_top};
            owners = '{-1, -1, first};
          end

          // Words of this bank that no other source of the round uses
          step = 0;
          do begin
            base = round_base + 8 * step;
            bin_first = (base + 32 * model.spacing1(entry, third)) / 8;
            bin_second = (base - 32 * model.spacing1(entry, second)) / 8;
            bin_third = third_here ? base / 8 : bin_first;
            step++;
          end while (is_listed(used_bins, bin_first) || is_listed(used_bins, bin_second)
                     || is_listed(used_bins, bin_third));
          used_bins.push_back(bin_first);
          used_bins.push_back(bin_second);
          used_bins.push_back(bin_third);

          for (int i = 0; i < ((hits[j] > 0) ? 4 + hits[j] : 0); i++) begin
            cycles.push_back(k + shift - 8 + 2 * i);
          end
          values.push_back(zero + base - 32 * model.spacing1(entry, second));
          values.push_back(zero + base);
          values.push_back(zero + base + 32 * model.spacing1(entry, third));
          values.push_back(values[$] + 32 * model.spacing1(entry, first));
          values.push_back(values[$] + 32 * model.spacing2(entry, first));
          values.push_back(zero + base + 32 * model.spacing2(entry, second));
          values.push_back(zero + base + 32 * (model.spacing1(entry, third) + model.spacing2(entry, third)));
          owners = {owners, -1, -1, -1, -1, first, second, third};
          values = values[0:cycles.size() - 1];
          owners = owners[0:cycles.size() - 1];
          if (cycles.size() > 0) begin
            plan_checked(scratch, receivers[j], cycles, values, owners, entry);
          end
        end
      end
    endtask

    // Round r of the queue step: the bank, the lone source, the half of the second hit, the hits
    // of each source and whether the third hit stays in the bank. Rounds 0 to 23 are the
    // ordinary ones. In rounds 24 to 27 a lone hit from source 5 is followed by one, one, two
    // and three hits from sources 1, 3, 4 and 5, which round robin takes without a drop, where
    // a fixed priority would starve source 5 and drop its third hit. In rounds 28 to 51 source
    // s is granted fourth, just as its third hit arrives with its queue full, so a source that
    // left its queue a cycle late would drop that hit.
    function void round_plan(int round, output int b, output int lone, output bit own_half, output int hits [6],
                             output bit third_here);
      int s;
      foreach (hits[j]) begin
        hits[j] = 3;
      end
      own_half = 1'b0;
      third_here = 1'b1;
      if (round < 24) begin
        b = round / 6;
        lone = 2 * (round % 3);
        own_half = (round / 3) % 2;
        third_here = 1'b0;
      end else if (round < 28) begin
        b = round - 24;
        lone = 5;
        hits = '{0, 1, 0, 1, 2, 3};
      end else begin
        b = (round - 28) / 6;
        s = (round - 28) % 6;
        lone = (s + 2) % 6;
        foreach (hits[j]) begin
          hits[j] = 0;
        end
        hits[s] = 3;
        for (int d = 1; d <= 3; d++) begin
          hits[(s + 6 - d) % 6] = 1;
        end
      end
    endfunction

    task queue_rounds();
      logic [7:0] codes [NUM_CHAN];
      longint t;
      int b;
      int lone;
      bit own_half;
      int hits [6];
      bit third_here;
      int shots;

      shots = 26;
      for (int e = 0; e < NUM_CHAN; e++) begin
        codes[e] = queue_code(e);
      end
      for (int entry = 0; entry < shots; entry++) begin
        write_code_entry(entry, codes);
      end
      start_step(shots, PERIOD_FLOOR);
      for (int shot = 0; shot < shots; shot++) begin
        wait_shot(shot, t);
        round_plan(2 * shot, b, lone, own_half, hits, third_here);
        queue_round(t + 30, b, lone, own_half, hits, third_here, 4000, 2650, shot);
        round_plan(2 * shot + 1, b, lone, own_half, hits, third_here);
        queue_round(t + 110, b, lone, own_half, hits, third_here, 2300, 1000, shot);
        if (shot == 0) begin
          stop_after_step();
        end
      end
      wait_cycles(WINDOW_CYCLES);
      $display("queue rounds: %0d attributed", model.total());
      expect_readout("queue rounds readout");
      expect_no_drops();
    endtask

    // Long shot period, with triples after the window, and match thresholds at their edges
    task plan_edge_triples(input longint t, input int entry, input int errors [$]);
      int index;
      int channel;
      int e1;
      int e2;
      index = 0;
      for (int slot = 0; slot < 4; slot++) begin
        for (channel = 0; channel < NUM_CHAN; channel++) begin
          e1 = errors[index % errors.size()];
          e2 = errors[(index / errors.size()) % errors.size()];
          index++;
          if (!add_triple(t + 10 + 36 * slot + channel % 3, channel, model.spacing1(entry, channel),
                          model.spacing2(entry, channel), stamp(t + 10 + 36 * slot + channel % 3, 12), e1, e2)) begin
            fail("bench plan: no room for an edge triple");
          end
        end
      end
    endtask

    // Cases at both edges of both tolerances. Each spacing is tested at every position it can
    // take, the first spacing at every pair and the second at every newer entry, with the
    // other spacing placed so that the edge decides between a hit and none.
    function void edge_cases(int fine, int coarse, ref pair_case_t cases [$]);
      int coarse_edges [4];
      int fine_edges [4];
      coarse_edges = '{coarse, coarse + 1, -coarse, -coarse - 1};
      fine_edges = '{fine, fine + 1, -fine, -fine - 1};
      for (int newer = 0; newer < HISTORY_DEPTH - 1; newer++) begin
        foreach (coarse_edges[i]) begin
          cases.push_back('{newer, newer + 1, 0, coarse_edges[i]});
          cases.push_back('{newer, newer + 1, coarse, fine_edges[i]});
        end
      end
      for (int newer = 0; newer < HISTORY_DEPTH - 1; newer++) begin
        for (int older = newer + 1; older < HISTORY_DEPTH; older++) begin
          foreach (coarse_edges[i]) begin
            cases.push_back('{newer, older, coarse_edges[i], 0});
            cases.push_back('{newer, older, fine_edges[i], coarse});
          end
        end
      end
    endfunction

    // Photons for one case, two cycles apart: the older entry, the photons between the pair
    // entries and after the newer one, then the scored photon. The photons between take values
    // far above the rest, so that no other pair can score. Returns the lowest value used.
    function int plan_pair_case(longint at, int channel, pair_case_t pair, int t_value, int gap1, int gap2);
      int value;
      int position;
      for (int i = 0; i <= pair.older + 1; i++) begin
        position = pair.older - i;
        if (i == pair.older + 1) begin
          value = t_value;
        end else if (position == pair.older) begin
          value = t_value - gap2 - gap1;
        end else if (position == pair.newer) begin
          value = t_value - gap2;
        end else begin
          value = t_value + 8192 + 64 * position;
        end
        add_photon_must(at + 2 * i, channel, value & 16'h3FFF);
      end
      return t_value - gap2 - gap1;
    endfunction

    function int case_points(int error);
      int magnitude;
      magnitude = (error < 0) ? -error : error;
      if (magnitude <= model.tol_fine) begin
        return 2;
      end
      if (magnitude <= model.tol_coarse) begin
        return 1;
      end
      return 0;
    endfunction

    // One step that runs every edge case on every receiver, rotating over the candidate
    // emitters. Cases are packed into each window with falling values, and a case starts a new
    // shot when its scored photon would leave the range.
    task pair_sweep(input logic [31:0] match, input int shots);
      pair_case_t cases [$];
      int next_case [NUM_CHAN];
      int planned_hits;
      longint t;
      longint at;
      int ceiling;
      int emitter;
      int candidates [$];
      int span;
      int top;
      int first_points;
      int second_points;
      bit full;

      write_ok(ADDR_MATCH, match);
      edge_cases(model.tol_fine, model.tol_coarse, cases);
      write_neighbour_codes(0, shots);
      planned_hits = 0;
      foreach (next_case[channel]) begin
        next_case[channel] = 0;
      end
      start_step(shots, PERIOD_FLOOR);
      for (int shot = 0; shot < shots; shot++) begin
        wait_shot(shot, t);
        if (shot == 0) begin
          stop_after_step();
        end

        // Values are kept relative to 32 T0 + range_offset, where a delay D of emitter e
        // is 32 (S1 + S2) + D.
        for (int channel = 0; channel < NUM_CHAN; channel++) begin
          candidates.delete();
          for (int e = channel - 2; e <= channel + 2; e++) begin
            if (e >= 0 && e < NUM_CHAN) begin
              candidates.push_back(e);
            end
          end
          at = cycle + 4 + channel % 2;
          ceiling = 1 << 20;
          full = 1'b0;
          while (!full && next_case[channel] < cases.size()) begin
            emitter = candidates[(next_case[channel] + channel) % candidates.size()];
            span = 32 * (model.spacing1(shot, emitter) + model.spacing2(shot, emitter));
            top = span + RANGE_LIMIT - 1;
            if (ceiling < top) begin
              top = ceiling;
            end
            if (top < span || at + 2 * (cases[next_case[channel]].older + 2) > t + WINDOW_CYCLES - 2) begin
              full = 1'b1;
            end else begin
              first_points = case_points(cases[next_case[channel]].error1);
              second_points = case_points(cases[next_case[channel]].error2);
              if (first_points > 0 && second_points > 0 && first_points + second_points >= model.threshold) begin
                planned_hits++;
              end
              ceiling = plan_pair_case(at, channel, cases[next_case[channel]], 32 * shot_t0 + model.range_offset + top,
                                       32 * model.spacing1(shot, emitter) + cases[next_case[channel]].error1,
                                       32 * model.spacing2(shot, emitter) + cases[next_case[channel]].error2)
                        - 32 * shot_t0 - model.range_offset - 1;
              at += 2 * (cases[next_case[channel]].older + 2);
              next_case[channel]++;
            end
          end
        end
      end
      wait_cycles(WINDOW_CYCLES);
      foreach (next_case[channel]) begin
        if (next_case[channel] != cases.size()) begin
          fail($sformatf("bench plan: channel %0d ran %0d of %0d edge cases", channel, next_case[channel], cases.size()));
        end
      end
      if (model.total() != planned_hits) begin
        fail($sformatf("bench plan: %0d edge cases should hit, the model attributed %0d", planned_hits, model.total()));
      end
      $display("pair sweep with MATCH %h: %0d cases a receiver, %0d hits", match, cases.size(), planned_hits);
      expect_readout($sformatf("pair sweep %h readout", match));
    endtask

    task test_long_period();
      longint t;
      longint at;
      int age;
      int value;
      int errors_default [$] = '{0, 2, -2, 3, -3, 6, -6, 7, -7};
      int errors_exact [$] = '{0, 1, -1, 3, -3, 4, -4};
      int errors_wide [$] = '{0, 5, -5, 6, -6, 9, -9, 10, -10};

      // Tolerance edges at every pair position, with the default tolerances and with
      // tolerances that have bit 3 set
      pair_sweep(MATCH_DEFAULT, 12);
      pair_sweep(32'h0000_03C9, 12);
      write_ok(ADDR_MATCH, MATCH_DEFAULT);

      write_neighbour_codes(0, 2);
      start_step(2, 1000);
      wait_shot(0, t);

      // Edges of the default tolerances and threshold in the first window
      plan_edge_triples(t, 0, errors_default);

      // Triples after the window that would alias into range, and some that straddle its end
      for (int channel = 0; channel < NUM_CHAN; channel++) begin
        void'(add_code_triple(t + 186 + channel % 4, channel, channel, 0, 9));
        void'(add_code_triple(t + 520 + 3 * channel, channel, channel, 0, 9));
        void'(add_code_triple(t + 700 + 2 * channel, channel, channel, 0, 9));
      end
      stop_after_step();

      wait_shot(1, t);

      // The oldest photon of a triple 62 to 65 cycles before the last, whose timestamps still fit the code
      for (int channel = 0; channel < 8; channel++) begin
        age = 62 + channel % 4;
        at = t + 20 + 70 * (channel / 4);
        value = stamp(at, 5);
        add_photon_must(at, channel, value);
        add_photon_must(at + 2, channel, value + 32 * model.spacing1(1, channel));
        add_photon_must(at + age, channel, value + 32 * (model.spacing1(1, channel) + model.spacing2(1, channel)));
      end

      // A first spacing 1,024 LSB longer than the code's, which only a difference that wraps instead
      // of saturating would take for a match
      for (int channel = 8; channel < 12; channel++) begin
        at = t + 20 + 40 * (channel - 8);
        value = stamp(at, 5);
        add_photon_must(at, channel, value);
        add_photon_must(at + 2, channel, value + 1024 + 32 * model.spacing1(1, channel));
        add_photon_must(at + 4, channel, value + 1024 + 32 * (model.spacing1(1, channel) + model.spacing2(1, channel)));
      end

      random_traffic(t, 1, 12, NUM_CHAN - 1, 5);
      for (int channel = 0; channel < NUM_CHAN; channel++) begin
        void'(add_code_triple(t + 560 + 2 * channel, channel, channel, 1, 17));
      end
      wait_cycles(WINDOW_CYCLES);
      $display("long_period: %0d photons, %0d attributed in the windows", model.photons, model.total());
      expect_readout("long period readout");

      // Exact spacings only, threshold 7 acting as 4
      write_ok(ADDR_MATCH, 32'h0000_0730);
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      plan_edge_triples(t, 0, errors_exact);
      stop_after_step();
      wait_cycles(WINDOW_CYCLES);
      $display("exact match: %0d attributed", model.total());
      expect_readout("exact match readout");

      // Wide tolerances, threshold 0 acting as 1
      write_ok(ADDR_MATCH, 32'h0000_0095);
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      plan_edge_triples(t, 0, errors_wide);
      stop_after_step();
      wait_cycles(WINDOW_CYCLES);
      $display("wide match: %0d attributed", model.total());
      expect_readout("wide match readout");
      match_write_step();
      expect_no_drops();
    endtask

    // Delays at the ends of the range with positive and negative offsets
    task plan_range_edges(input longint t, input int entry, input int t0);
      int delays [$] = '{0, 1, 7, 8, 15, 2048, 4080, 4087, 4088, 4095, 4096, 4103, 8191, 16376, 16383, 12000};
      foreach (delays[i]) begin
        for (int copy = 0; copy < 2; copy++) begin
          if (!add_delay_triple(t + 30 + 5 * i, 16 * copy + i, 16 * copy + i, entry, t0, delays[i])) begin
            fail("bench plan: no room for a range triple");
          end
        end
      end
    endtask

    task range_step(input int offset, input logic [31:0] mask);
      longint t;
      int t0;
      int next_t0;
      write_ok(ADDR_RANGE_OFFSET, offset & 32'h3FFF);
      write_ok(ADDR_CHAN_MASK, mask);
      start_step(2, PERIOD_FLOOR);
      wait_shot(0, t);
      t0 = shot_t0;
      next_t0 = (t0 + PERIOD_FLOOR) % 512;
      if (vif.tdc_mask !== mask) begin
        fail($sformatf("tdc_mask %h, CHAN_MASK %h", vif.tdc_mask, mask));
      end
      plan_range_edges(t, 0, t0);

      // Across the shot boundary: the last cycle of shot 0 and the first of shot 1
      if (!add_delay_triple(t + WINDOW_CYCLES - 1, 3, 3, 0, t0, 3000)) begin
        fail("bench plan: no room at the end of shot 0");
      end
      if (!add_delay_triple(t + PERIOD_FLOOR, 9, 9, 1, next_t0, 100)) begin
        fail("bench plan: no room at the start of shot 1");
      end
      if (!add_delay_triple(t + PERIOD_FLOOR, 20, 20, 0, t0, 100)) begin
        fail("bench plan: no room for a triple timed to the old shot");
      end

      // Bin 0 of every emitter, the word that an idle bank's write port points at
      for (int channel = 0; channel < NUM_CHAN; channel++) begin
        if (!add_delay_triple(t + 130 + 2 * (channel % 8), channel, channel, 0, t0, 3)) begin
          fail("bench plan: no room for a bin 0 triple");
        end
      end
      stop_after_step();
      wait_shot(1, t);
      for (int e = 0; e < NUM_CHAN; e++) begin
        if (model.counts[e][0] == 0 && !mask[e]) begin
          fail($sformatf("bench plan: emitter %0d has no hit in bin 0", e));
        end
      end
      plan_range_edges(t, 1, shot_t0);
      wait_cycles(WINDOW_CYCLES);
      $display("range offset %0d: %0d attributed", offset, model.total());
      expect_readout($sformatf("range offset %0d readout", offset));
    endtask

    task test_range_edges();
      logic [7:0] codes [NUM_CHAN];
      write_neighbour_codes(0, 1);
      for (int e = 0; e < NUM_CHAN; e++) begin
        codes[e] = neighbour_code(e + 2);
      end
      write_code_entry(1, codes);
      range_step(1234, 32'h0);
      range_step(-777, 32'h0002_0020);
      offset_write_step();
      expect_no_drops();
    endtask


    // MATCH written inside a window. Each receiver's pair is scored before the write, and the
    // photon that completes it comes after, so the pair keeps its points under the old
    // tolerances while the photon's own spacing is judged under the new ones. Triples that
    // start after the write are judged under the new tolerances and threshold throughout.
    task match_write_step();
      longint t;
      longint base;
      longint late;
      longint written;
      int pair_errors [$] = '{5, 0, 6, 4, 7, 3, -5, 0, -6, 2, 1};
      int photon_errors [$] = '{0, 5, 4, 6, 0, 3, 0, -5, -4, -2, 1};
      int new_errors [$] = '{0, 1, -1, 4, -4, 5, -5};
      int s1;
      int s2;
      int e1;
      int e2;
      int v3;
      int index;
      int straddling;

      write_ok(ADDR_MATCH, MATCH_DEFAULT);
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      stop_after_step();

      // Pairs before the write, photons after it
      base = cycle + 4;
      late = base + 56;
      for (int channel = 0; channel < NUM_CHAN; channel++) begin
        s1 = model.spacing1(0, channel);
        s2 = model.spacing2(0, channel);
        e1 = pair_errors[channel % pair_errors.size()];
        e2 = photon_errors[channel % photon_errors.size()];
        v3 = 32 * (shot_t0 + s1 + s2) + model.range_offset + 600 + 16 * channel;
        add_photon_must(base, channel, v3 - 32 * (s1 + s2) - e1 - e2);
        add_photon_must(base + 2, channel, v3 - 32 * s2 - e2);
        add_photon_must(late, channel, v3);
      end
      wait_cycles(int'(base + 8 - cycle));
      write_ok(ADDR_MATCH, 32'h0000_0240);
      written = cycle;
      if (written + 3 > late) begin
        fail($sformatf("bench plan: the MATCH write ended at cycle %0d, too close to the photons at %0d", written,
                       late));
      end
      wait_cycles(int'(late + 1 - cycle));
      straddling = model.total();

      // Whole triples under the new setting
      index = 0;
      for (int slot = 0; slot < 2; slot++) begin
        for (int channel = 0; channel < NUM_CHAN; channel++) begin
          s1 = model.spacing1(0, channel);
          s2 = model.spacing2(0, channel);
          e1 = new_errors[index % new_errors.size()];
          e2 = new_errors[(index / new_errors.size()) % new_errors.size()];
          index++;
          v3 = 32 * (shot_t0 + s1 + s2) + model.range_offset + 1500 + 800 * slot + 8 * channel;
          if (!add_triple(late + 4 + 40 * slot, channel, s1, s2, v3 - 32 * (s1 + s2) - e1 - e2, e1, e2)) begin
            fail("bench plan: no room for a triple after the MATCH write");
          end
        end
      end
      wait_cycles(WINDOW_CYCLES);
      $display("MATCH written in a window: %0d of 32 straddling triples and %0d later triples attributed", straddling,
               model.total() - straddling);
      expect_readout("MATCH written in a window readout");
      write_ok(ADDR_MATCH, MATCH_DEFAULT);
    endtask

    // RANGE_OFFSET written inside a window. Triples that end before the write are binned with the
    // old offset and triples that start after it with the new one.
    task offset_write_step();
      longint t;
      longint written;
      int delays [$] = '{0, 7, 8, 4095, 4096, 16383};

      write_ok(ADDR_CHAN_MASK, 32'h0);
      write_ok(ADDR_RANGE_OFFSET, 32'd300);
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      stop_after_step();
      for (int slot = 0; slot < 2; slot++) begin
        foreach (delays[i]) begin
          for (int copy = 0; copy < 2; copy++) begin
            if (!add_delay_triple(cycle + 40 + i, 16 * copy + i, 16 * copy + i, 0, shot_t0, delays[i])) begin
              fail("bench plan: no room for a triple around the RANGE_OFFSET write");
            end
          end
        end
        if (slot == 0) begin
          wait_cycles(50);
          write_ok(ADDR_RANGE_OFFSET, 32'h3FFF & -32'sd300);
          written = cycle;
        end
      end
      if (cycle + 40 > t + WINDOW_CYCLES) begin
        fail($sformatf("bench plan: the RANGE_OFFSET write ended at cycle %0d, too late in the window", written));
      end
      wait_cycles(WINDOW_CYCLES);
      $display("RANGE_OFFSET written in a window: %0d attributed", model.total());
      expect_readout("RANGE_OFFSET written in a window readout");
    endtask

    // Each reset alone, in traffic, in readout and in a transfer
    // Core-side write in the first pclk cycle after core_rst_n rises. Until the release
    // reaches pclk the write may be refused, and then it must leave no trace.
    task write_after_core_release(input logic [31:0] match_value);
      logic [31:0] data;
      int status;
      @(posedge vif.core_rst_n);
      @(negedge vif.apb_pclk);
      apb_transfer_now(1'b1, ADDR_MATCH, match_value, data, status);
      if (status == 0) begin
        mirror_write(ADDR_MATCH, match_value);
        expect_read(ADDR_MATCH, match_value, "MATCH written right after core reset");
      end else begin
        expect_read(ADDR_MATCH, MATCH_DEFAULT, "MATCH after a refused write right after core reset");
      end
      $display("write in the first pclk cycle after core reset: status %0d", status);
    endtask

    task check_defaults(input string what);
      expect_read(ADDR_CTRL, 32'h0, {what, ": CTRL"});
      expect_read(ADDR_SHOT_PERIOD, 32'd192, {what, ": SHOT_PERIOD"});
      expect_read(ADDR_STEP_SHOTS, 32'd1, {what, ": STEP_SHOTS"});
      expect_read(ADDR_RANGE_OFFSET, 32'h0, {what, ": RANGE_OFFSET"});
      expect_read(ADDR_CHAN_MASK, 32'h0, {what, ": CHAN_MASK"});
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, {what, ": STATUS"});
    endtask

    task test_resets();
      longint t;
      logic [31:0] data;
      logic [255:0] captured;
      int status;
      int zero [NUM_PART] = '{0, 0, 0, 0};

      write_random_codes(0, 2);
      write_ok(ADDR_SHOT_PERIOD, 250);
      write_ok(ADDR_RANGE_OFFSET, 32'h0000_3F00);

      // Core reset alone in the middle of traffic, with a TAP scan and APB reads across it
      start_step(2, 250);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 3);
      wait_cycles(60);
      fork
        begin
          expect_ir_capture(IR_IDCODE);
          expect_idcode("IDCODE scan across a core reset");
        end
        begin
          wait_cycles(9);
          for (int channel = 0; channel < NUM_CHAN; channel++) begin
            for (int k = 0; k < 3; k++) begin
              void'(add_photon(cycle + 4 + 2 * k + channel % 2, channel, stamp(cycle, 0)));
            end
          end
          fork
            pulse_core_reset(40);
            begin
              wait_cycles(3);
              expect_read(ADDR_ID, ID_VALUE, "ID during core reset");
              apb_read(ADDR_MATCH, data, status);
              if (status != 1 || data !== 32'h0) begin
                fail($sformatf("MATCH read during core reset: status %0d data %h", status, data));
              end
            end
            write_after_core_release(32'h0000_0245);
          join
        end
      join

      // Registers are back to their reset values while the banks clear
      write_ok(ADDR_ARM_SETTLE, 800);
      expect_read(ADDR_CTRL, 32'h0, "CTRL after core reset");
      expect_read(ADDR_SHOT_PERIOD, 32'd192, "SHOT_PERIOD after core reset");
      expect_read(ADDR_STEP_SHOTS, 32'd1, "STEP_SHOTS after core reset");
      expect_read(ADDR_RANGE_OFFSET, 32'h0, "RANGE_OFFSET after core reset");
      expect_read(ADDR_CHAN_MASK, 32'h0, "CHAN_MASK after core reset");
      read_ok(ADDR_STATUS, data);
      if ((data & ~(32'h1 << ST_READY)) !== 32'h0) begin
        fail($sformatf("STATUS %h after core reset", data));
      end
      expect_no_drops();
      write_ok(ADDR_CODE_INDEX, 1);
      for (int w = 0; w < 8; w++) begin
        expect_read(ADDR_CODE_DATA + 12'(4 * w), model.code_word(1, w), "code table kept through core reset");
      end

      // RUN set before READY, which waits for the settle time
      write_ok(ADDR_MATCH, MATCH_DEFAULT);
      write_ok(ADDR_STEP_SHOTS, 2);
      write_ok(ADDR_CTRL, 32'h1);
      wait_shot(0, t);
      if (t - epoch_cycle < 800) begin
        fail($sformatf("first shot %0d cycles after the first tdc_epoch, with ARM_SETTLE 800", t - epoch_cycle));
      end
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();

      // APB reset in an access and TAP reset in a scan, while the step runs
      fork
        begin
          apb_start_only(1'b1, ADDR_CODE_INDEX, 32'h0000_0055);
          @(negedge vif.apb_pclk);
          #3.0;
          vif.apb_presetn = 1'b0;
          apb_release();
          repeat (3) begin
            @(negedge vif.apb_pclk);
            if (vif.apb_pready !== 1'b0 || vif.apb_pslverr !== 1'b0 || vif.apb_prdata !== '0) begin
              fail("APB outputs not low in APB reset");
            end
          end
          #6.0;
          vif.apb_presetn = 1'b1;
          @(negedge vif.apb_pclk);
          apb_transfer_now(1'b0, ADDR_ID, 32'h0, data, status);
          if (status != 0 || data !== ID_VALUE) begin
            fail($sformatf("first read after APB reset: status %0d data %h", status, data));
          end
          read_ok(ADDR_CODE_INDEX, data);
          if (data !== 32'h0 && data !== 32'h55) begin
            fail($sformatf("CODE_INDEX %h after a write cut by APB reset", data));
          end
          write_ok(ADDR_CODE_INDEX, 0);
        end
        begin
          expect_ir_capture(IR_BYPASS);
          tap_enter_shift_dr(7);
          #11.0;
          vif.tap_trst_n = 1'b0;
          repeat (2) begin
            @(posedge vif.tap_tck);
          end
          #17.0;
          vif.tap_trst_n = 1'b1;
          repeat (3) begin
            tap_move(1'b0);
          end
          expect_idcode("after tap_trst_n in a scan during traffic");
        end
      join
      wait_shot(1, t);
      random_traffic(t, 1, 0, NUM_CHAN - 1, 4);

      // Photons during the readout are dropped and counted
      wait_beat(50);
      while (beat_index >= 50 && beat_index < 950) begin
        for (int k = 0; k < 3; k++) begin
          add_readout_photon(cycle + 1 + k, $urandom_range(NUM_CHAN - 1));
        end
        @(cycle_done);
      end
      expect_readout("readout after APB and TAP resets");
      $display("photons during readout: %0d %0d %0d %0d", drop_readout_expect[0], drop_readout_expect[1],
               drop_readout_expect[2], drop_readout_expect[3]);
      expect_drops(zero, drop_readout_expect);
      for (int p = 0; p < NUM_PART; p++) begin
        write_ok(ADDR_DROP_READOUT + 12'(4 * p), 32'h1);
        drop_readout_expect[p] = 0;
      end
      expect_no_drops();

      // Core reset in the middle of a readout
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();
      wait_beat(1500);
      fork
        pulse_core_reset(6);
        write_after_core_release(32'h0000_0362);
        begin
          @(posedge vif.core_rst_n);
          for (int channel = 0; channel < NUM_CHAN; channel += 5) begin
            void'(add_photon(cycle + 1, channel, stamp(cycle, 0)));
          end
        end
      join
      wait_ready();
      check_defaults("after core reset in readout");

      // The next readout starts at group 0 and holds only the new step
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();
      expect_readout("readout after core reset in readout");
      expect_no_drops();

      // A core reset of the shortest length while partition 3 streams under back-pressure,
      // then an exact readout of a new step
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();
      ready_mode = 1;
      ready_percent = 70;
      wait_beat(3 * 1024 + 1000);
      pulse_core_reset(4);
      ready_mode = 0;
      wait_ready();
      check_defaults("after a four-cycle core reset in readout");
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();
      expect_readout("readout after a four-cycle core reset");
      expect_no_drops();
    endtask

    // Memory BIST
    task wait_bist_done_apb(input int limit_cycles);
      logic [31:0] data;
      longint limit;
      limit = cycle + limit_cycles;
      data = '0;
      while (cycle < limit && !data[ST_BIST_DONE]) begin
        read_ok(ADDR_STATUS, data);
        if (!data[ST_BIST_DONE]) begin
          wait_cycles(100);
        end
      end
      if (!data[ST_BIST_DONE]) begin
        fail("BIST never finished");
        finish_test();
      end
      if (data[ST_BIST_FAIL] || data[ST_BIST_BUSY]) begin
        fail($sformatf("STATUS %h at the end of BIST", data));
      end
    endtask

    // Faults that the memory models plant in the bist_tap run: a port A read
    // bit in partition 0 bank 0, a port B read bit in bank 1, stuck cells in
    // partition 0 bank 2 and partition 3 bank 2, and in the code table cells
    // stuck at 0 in the first BIST run and at 1 in the second. In the second
    // run macro 3 keeps a stuck-at-0 cell whose address comes before its
    // stuck-at-1 one.
    function void expected_results(input int run, output logic [19:0] fails, output logic [8:0] addresses [20]);
      fails = '0;
      for (int m = 0; m < 20; m++) begin
        addresses[m] = '0;
      end
      fails[0] = 1'b1;
      addresses[0] = 9'h0AA;
      fails[1] = 1'b1;
      addresses[1] = 9'h155;
      fails[2] = 1'b1;
      addresses[2] = 9'h063;
      fails[14] = 1'b1;
      addresses[14] = 9'h1A5;
      fails[19:16] = 4'hF;
      if (run == 0) begin
        addresses[16] = 9'h0FF;
        addresses[17] = 9'h064;
        addresses[18] = 9'h03C;
        addresses[19] = 9'h007;
      end else begin
        addresses[16] = 9'h02D;
        addresses[17] = 9'h064;
        addresses[18] = 9'h090;
        addresses[19] = 9'h0C3;
      end
    endfunction

    task tap_bist_run(input int run);
      logic [255:0] captured;
      logic [3:0] ir_captured;
      longint bist_cycles;
      realtime launch_time;
      int polls;
      logic [19:0] fail_expected;
      logic [8:0] address_expected [20];

      tap_launch();
      launch_time = tap_update_time;
      tap_scan_ir(IR_MBIST_STATUS, ir_captured);
      polls = 0;
      captured = '0;
      while (polls < 2000 && !captured[0]) begin
        tap_scan_dr(1, '0, captured);
        polls++;
      end
      if (!captured[0]) begin
        fail($sformatf("MBIST_STATUS done never rose in BIST run %0d", run));
        finish_test();
      end
      bist_cycles = longint'((tap_sample_time - launch_time) / core_period);
      $display("BIST run %0d done seen after %0d polls", run, polls);
      if (run == 0) begin
        figure("bist_cycles", $sformatf("%0d", bist_cycles));
      end
      if (bist_cycles >= 15000) begin
        fail($sformatf("BIST run %0d took %0d core cycles", run, bist_cycles));
      end

      // Status with the planted faults, over the TAP and over APB
      expected_results(run, fail_expected, address_expected);
      tap_scan_dr(MBIST_STATUS_BITS, '0, captured);
      if (captured[3:0] !== 4'b1001) begin
        fail($sformatf("MBIST_STATUS low bits %b after BIST run %0d with planted faults", captured[3:0], run));
      end
      if (captured[23:4] !== fail_expected) begin
        fail($sformatf("MBIST_STATUS fail flags %h in BIST run %0d, expected %h", captured[23:4], run,
                       fail_expected));
      end
      for (int m = 0; m < 20; m++) begin
        if (captured[24 + 9 * m +: 9] !== address_expected[m]) begin
          fail($sformatf("MBIST_STATUS first failing address of macro %0d is %h in BIST run %0d, expected %h", m,
                         captured[24 + 9 * m +: 9], run, address_expected[m]));
        end
      end
      expect_status_bit(ST_BIST_DONE, 1'b1, "BIST_DONE");
      expect_status_bit(ST_BIST_FAIL, 1'b1, "BIST_FAIL");
      expect_status_bit(ST_BIST_BUSY, 1'b0, "BIST_BUSY");
      for (int m = 0; m < 20; m++) begin
        expect_read(ADDR_BIST_RESULT + 12'(4 * m), {fail_expected[m], 22'd0, address_expected[m]},
                    $sformatf("BIST_RESULT%0d after BIST run %0d", m, run));
      end
    endtask

    task test_bist_tap();
      longint t;
      int entries [5] = '{0, 1, 2, 77, 255};

      foreach (entries[i]) begin
        write_random_codes(entries[i], 1);
      end

      tap_bist_run(0);

      // The drop counters share the settings bus with the failing addresses
      expect_no_drops();

      // Second run with the code-table faults of the other polarity
      tap_bist_run(1);

      // Code table and histograms read zero, apart from the entries with stuck-at-1 cells
      bist_erased_codes();
      model.code_known[8'h2D] = 1'b0;
      model.code_known[8'h64] = 1'b0;
      model.code_known[8'h90] = 1'b0;
      model.code_known[8'hB4] = 1'b0;
      model.code_known[8'hC3] = 1'b0;
      foreach (entries[i]) begin
        write_ok(ADDR_CODE_INDEX, entries[i]);
        for (int w = 0; w < 8; w++) begin
          expect_read(ADDR_CODE_DATA + 12'(4 * w), 32'h0, $sformatf("code entry %0d word %0d after BIST", entries[i], w));
        end
      end
      wait_ready();
      landed_updates = 0;
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      stop_after_step();
      expect_readout("readout after BIST");
      if (landed_updates != 0) begin
        fail("histograms not zero after BIST");
      end
    endtask

    // Launches and writes that BIST must refuse, and a core reset in the middle of a run
    task run_and_launch_together(input realtime apb_delay);
      logic [255:0] captured;
      logic [31:0] status_word;
      logic [3:0] ir_captured;
      int status;
      longint t;

      write_uniform_codes(0, 1, 8'h00);
      tap_scan_ir(IR_MBIST_CTRL, ir_captured);
      fork
        tap_scan_dr(1, 256'h1, captured);
        begin
          #(apb_delay);
          apb_write(ADDR_CTRL, 32'h1, status);
        end
      join
      read_ok(ADDR_STATUS, status_word);
      tap_status_bits(4, captured);
      $display("RUN and launch %0.1f ns apart: RUN status %0d, STATUS %h, MBIST_STATUS %b", apb_delay, status,
               status_word, captured[3:0]);
      if (status == 0) begin
        if (!status_word[ST_BIST_REFUSED] || status_word[ST_BIST_BUSY] || !captured[2] || captured[1]) begin
          fail("RUN was taken, but the TAP launch was not refused");
        end
        wait_shot(0, t);
      end else begin
        if (!status_word[ST_START_REFUSED] || status_word[ST_BIST_REFUSED] || !captured[1]) begin
          fail("RUN was refused, but BIST is not running");
        end
        bist_scrambled_codes();
      end
      pulse_core_reset(5);
      wait_ready();
    endtask

    // A code-table write and a TAP launch close together. Whichever reaches the core first wins
    // and the other is refused, and in one core cycle the access wins. Never may both be taken.
    task code_and_launch_together(input realtime apb_delay);
      logic [255:0] captured;
      logic [31:0] status_word;
      logic [31:0] data;
      logic [3:0] ir_captured;
      int status;

      tap_scan_ir(IR_MBIST_CTRL, ir_captured);
      fork
        tap_scan_dr(1, 256'h1, captured);
        begin
          #(apb_delay);
          apb_write(ADDR_CODE_DATA + 12'd24, 32'hC0DE_0000 | 32'(int'(apb_delay)), status);
        end
      join
      if (status == 3) begin
        fail("code write next to a TAP launch got no PREADY");
        finish_test();
      end
      read_ok(ADDR_STATUS, status_word);
      tap_status_bits(4, captured);
      $display("Code write and launch %0.1f ns apart: write status %0d, STATUS %h, MBIST_STATUS %b", apb_delay,
               status, status_word, captured[3:0]);
      if (status == 0) begin
        if (!status_word[ST_BIST_REFUSED] || status_word[ST_BIST_BUSY] || status_word[ST_BIST_DONE]
            || !captured[2] || captured[1] || captured[0]) begin
          fail("code write was taken, but the TAP launch was not refused");
        end
        read_ok(ADDR_CODE_DATA + 12'd24, data);
        if (data !== (32'hC0DE_0000 | 32'(int'(apb_delay)))) begin
          fail($sformatf("code word %h after a write next to a refused launch", data));
        end
        write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
      end else begin
        if (!status_word[ST_CODE_REFUSED] || status_word[ST_BIST_REFUSED] || !status_word[ST_BIST_BUSY]
            || !captured[1]) begin
          fail("code write was refused, but BIST is not running");
        end
        bist_scrambled_codes();
        pulse_core_reset(5);
        wait_ready();
      end
    endtask

    task test_bist_refuse();
      longint t;
      logic [31:0] data;
      logic [255:0] captured;
      int status;

      // Launches during acquisition are refused and leave the step intact
      write_neighbour_codes(0, 2);
      start_step(2, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 6);
      stop_after_step();
      expect_refused_write(ADDR_CTRL, 32'h2, "BIST_START during acquisition");
      expect_status_bit(ST_BIST_REFUSED, 1'b1, "BIST_REFUSED after an APB launch in acquisition");
      write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
      tap_launch();
      tap_status_bits(4, captured);
      if (captured[2:0] !== 3'b100) begin
        fail($sformatf("MBIST_STATUS %b after a TAP launch in acquisition", captured[3:0]));
      end
      expect_status_bit(ST_BIST_REFUSED, 1'b1, "BIST_REFUSED after a TAP launch in acquisition");
      expect_status_bit(ST_BIST_BUSY, 1'b0, "no BIST in acquisition");
      wait_shot(1, t);
      random_traffic(t, 1, 0, NUM_CHAN - 1, 6);
      expect_readout("readout after refused launches");
      write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);

      // RUN and code accesses during BIST
      write_ok(ADDR_CTRL, 32'h2);
      expect_status_bit(ST_BIST_BUSY, 1'b1, "BIST_BUSY after an APB launch");
      expect_refused_write(ADDR_CTRL, 32'h1, "RUN during BIST");
      expect_status_bit(ST_START_REFUSED, 1'b1, "START_REFUSED");
      expect_refused_write(ADDR_CODE_DATA, 32'h1234_5678, "code write during BIST");
      apb_read(ADDR_CODE_DATA + 12'd4, data, status);
      if (status != 1 || data !== 32'h0) begin
        fail($sformatf("code read during BIST: status %0d data %h", status, data));
      end
      expect_status_bit(ST_CODE_REFUSED, 1'b1, "CODE_REFUSED during BIST");
      write_ok(ADDR_STATUS, 32'h1 << ST_START_REFUSED);
      expect_status_bit(ST_START_REFUSED, 1'b0, "START_REFUSED after W1C");
      expect_status_bit(ST_CODE_REFUSED, 1'b1, "CODE_REFUSED kept");
      write_ok(ADDR_STATUS, 32'h1 << ST_CODE_REFUSED);
      expect_refused_write(ADDR_CTRL, 32'h3, "RUN and BIST_START during BIST");
      read_ok(ADDR_STATUS, data);
      if (!data[ST_START_REFUSED] || !data[ST_BIST_REFUSED] || !data[ST_BIST_BUSY]) begin
        fail($sformatf("STATUS %h after RUN and BIST_START during BIST", data));
      end
      write_ok(ADDR_STATUS, (32'h1 << ST_START_REFUSED) | (32'h1 << ST_BIST_REFUSED));
      wait_bist_done_apb(16000);
      expect_read(ADDR_CTRL, 32'h0, "CTRL after a refused RUN");
      bist_erased_codes();

      // Core reset in the middle of BIST, with the memory wrappers checking the enable rule
      write_ok(ADDR_CTRL, 32'h2);
      wait_cycles(2500);
      pulse_core_reset(8);
      bist_scrambled_codes();
      tap_status_bits(4, captured);
      if (captured[3:0] !== 4'b0000) begin
        fail($sformatf("MBIST_STATUS %b after a core reset in BIST", captured[3:0]));
      end
      wait_ready();
      expect_status_bit(ST_BIST_BUSY, 1'b0, "BIST_BUSY after core reset");
      expect_status_bit(ST_BIST_DONE, 1'b0, "BIST_DONE after core reset");

      // Histograms are clear after the aborted run
      write_uniform_codes(0, 1, 8'h00);
      landed_updates = 0;
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      stop_after_step();
      expect_readout("readout after BIST cut by core reset");
      if (landed_updates != 0) begin
        fail("histograms not zero after a core reset in BIST");
      end

      // An APB RUN write and a TAP launch close together: exactly one may win
      run_and_launch_together(170.0);
      run_and_launch_together(215.0);
      run_and_launch_together(260.0);

      // The same for a code-table write, in steps finer than a core cycle
      write_ok(ADDR_CODE_INDEX, 32'd9);
      for (int step = 0; step < 12; step++) begin
        code_and_launch_together(205.0 + 5.0 * step);
      end
    endtask

    // Counts at the saturation limit. Words of bank 1 of partition 1 and bank 3 of partition 2
    // are preloaded just below 65,535 through the SRAM models. Emitters 10, 11, 22 and 23 have
    // code 0x44 and the rest 0x00, so photons 192 LSB apart from receivers 8 to 10 go to
    // emitter 10 and from 11 to 13 to emitter 11, and likewise from 20 to 25 to emitters 22 and
    // 23, with receivers 24 and 25 over the crossing lanes.
    function void saturation_plan(ref saturation_word_t words [$], ref saturation_hit_t hits [$]);
      words = '{
        '{1, 1, 100, 0, 32'hFFFE_FFFD},
        '{2, 3, 1, 0, 32'hFFFE_FFFD},
        '{1, 1, 260, 1, 32'hFFFD_FFFE},
        '{2, 3, 400, 1, 32'hFFFE_FFFF},
        '{1, 1, 511, 2, 32'hFFFB_FFFF}
      };
      hits = '{
        // six in one cycle, then three pairs back to back
        '{0, 8, 0}, '{0, 9, 0}, '{0, 10, 0}, '{0, 11, 0}, '{0, 12, 0}, '{0, 13, 0},
        '{0, 8, 2}, '{0, 11, 2}, '{0, 9, 3}, '{0, 12, 3}, '{0, 10, 4}, '{0, 13, 4},

        // six in one cycle, then one a cycle, with crossing hits
        '{1, 20, 0}, '{1, 21, 0}, '{1, 22, 0}, '{1, 23, 0}, '{1, 24, 0}, '{1, 25, 0},
        '{1, 24, 2}, '{1, 25, 3}, '{1, 24, 4}, '{1, 23, 5}, '{1, 20, 6}, '{1, 21, 7},

        // one hit a cycle, crossing the limit while the word is in flight
        '{2, 8, 0}, '{2, 11, 1}, '{2, 9, 2}, '{2, 12, 3}, '{2, 10, 4}, '{2, 13, 4},
        '{2, 11, 5}, '{2, 8, 7}, '{2, 12, 9},

        // a half already at 65,535, and crossing hits on the other
        '{3, 20, 0}, '{3, 24, 0}, '{3, 22, 1}, '{3, 25, 1}, '{3, 24, 2}, '{3, 21, 3}, '{3, 23, 3},

        // 65,535 reached exactly, and a full half hit twice
        '{4, 10, 0}, '{4, 11, 0}, '{4, 9, 1}, '{4, 12, 1}, '{4, 13, 2}, '{4, 11, 2}
      };
    endfunction

    // Writes one word into a bank and gives the model its two counts
    function void preload_word(int partition, int bank, int bin, logic [31:0] data);
      sram_preload_pkg::preload($sformatf("u_part%0d", partition), $sformatf("g_bank[%0d]", bank), bin, data);
      model.preload(8 * partition + 2 * bank, bin, data[15:0]);
      model.preload(8 * partition + 2 * bank + 1, bin, data[31:16]);
    endfunction

    // Emitter of the half that a receiver hits in its word's bank
    static function int saturation_emitter(saturation_word_t word, int receiver);
      int first;
      first = 8 * word.partition + 2 * word.bank - 2;
      return 8 * word.partition + 2 * word.bank + (receiver - first) / 3;
    endfunction

    // V and V + 192 set up the pair, and every photon at V + 384 after them completes it. V
    // stays in the five-deep history for four such photons.
    function void plan_saturation_train(longint start, int receiver, int bin, int offsets [$]);
      int value;
      value = 32 * (shot_t0 + 12) + model.range_offset + 8 * bin + 3;
      if (offsets.size() > 4) begin
        fail($sformatf("bench plan: %0d hits on receiver %0d, at most 4 fit", offsets.size(), receiver));
      end
      add_photon_must(start + offsets[0] - 4, receiver, value - 384);
      add_photon_must(start + offsets[0] - 2, receiver, value - 192);
      foreach (offsets[i]) begin
        add_photon_must(start + offsets[i], receiver, value);
      end
    endfunction

    task test_saturation();
      saturation_word_t words [$];
      saturation_hit_t hits [$];
      int expected_hits [NUM_CHAN];
      int unsigned expected_count;
      int halves [2];
      int offsets [$];
      int emitter;
      int first_request;
      longint t;
      logic [7:0] codes [NUM_CHAN];

      saturation_plan(words, hits);
      foreach (expected_hits[e]) begin
        expected_hits[e] = 0;
      end
      foreach (hits[i]) begin
        expected_hits[saturation_emitter(words[hits[i].word], hits[i].receiver)]++;
      end

      // Preload the words, their neighbours in the bank and the other bank of their beat
      wait_cycles(1);
      first_request = sram_preload_pkg::requests.size();
      foreach (words[w]) begin
        preload_word(words[w].partition, words[w].bank, words[w].bin, words[w].preload);
        if (words[w].bin > 0) begin
          preload_word(words[w].partition, words[w].bank, words[w].bin - 1, 32'hFFFF_FFFE);
        end
        if (words[w].bin < NUM_BIN - 1) begin
          preload_word(words[w].partition, words[w].bank, words[w].bin + 1, 32'hFFFD_FFFF);
        end
        preload_word(words[w].partition, words[w].bank ^ 1, words[w].bin, 32'hFFFF_FFFF);
      end
      wait_cycles(1);
      for (int i = first_request; i < sram_preload_pkg::requests.size(); i++) begin
        if (sram_preload_pkg::takers[i] != 1) begin
          fail($sformatf("preload of %s %s word %0d taken by %0d macros", sram_preload_pkg::requests[i].partition,
                         sram_preload_pkg::requests[i].bank, sram_preload_pkg::requests[i].address, sram_preload_pkg::takers[i]));
        end
      end
      if (error_count > 0) begin
        finish_test();
      end

      for (int e = 0; e < NUM_CHAN; e++) begin
        codes[e] = 8'h00;
      end
      foreach (words[w]) begin
        codes[8 * words[w].partition + 2 * words[w].bank] = 8'h44;
        codes[8 * words[w].partition + 2 * words[w].bank + 1] = 8'h44;
      end
      for (int entry = 0; entry < 3; entry++) begin
        write_code_entry(entry, codes);
      end

      start_step(3, PERIOD_FLOOR);
      for (int shot = 0; shot < 3; shot++) begin
        wait_shot(shot, t);
        foreach (words[w]) begin
          if (words[w].shot != shot) begin
            continue;
          end
          for (int receiver = 0; receiver < NUM_CHAN; receiver++) begin
            offsets.delete();
            foreach (hits[i]) begin
              if (hits[i].word == w && hits[i].receiver == receiver) begin
                offsets.push_back(hits[i].offset);
              end
            end
            if (offsets.size() > 0) begin
              plan_saturation_train(t + 20, receiver, words[w].bin, offsets);
            end
          end
        end
        if (shot == 0) begin
          stop_after_step();
        end
      end
      wait_cycles(WINDOW_CYCLES);

      // The model must have taken every hit and saturated, not wrapped
      for (int e = 0; e < NUM_CHAN; e++) begin
        if (model.attributed[e] != expected_hits[e]) begin
          fail($sformatf("bench plan: emitter %0d took %0d hits, %0d planned", e, model.attributed[e], expected_hits[e]));
        end
      end
      foreach (words[w]) begin
        halves = '{0, 0};
        foreach (hits[i]) begin
          if (hits[i].word == w) begin
            halves[saturation_emitter(words[w], hits[i].receiver) % 2]++;
          end
        end
        for (int half = 0; half < 2; half++) begin
          emitter = 8 * words[w].partition + 2 * words[w].bank + half;
          expected_count = int'(words[w].preload[16 * half +: 16]) + halves[half];
          if (expected_count > COUNT_MAX) begin
            expected_count = COUNT_MAX;
          end
          if (model.counts[emitter][words[w].bin] != expected_count) begin
            fail($sformatf("bench plan: emitter %0d bin %0d holds %0d in the model, expected %0d", emitter,
                           words[w].bin, model.counts[emitter][words[w].bin], expected_count));
          end
        end
      end
      $display("saturation: %0d photons, %0d attributed", model.photons, model.total());
      expect_readout("saturation readout");
      expect_no_drops();

      // Every bin read, preloaded neighbours included, is zero for the next step
      landed_updates = 0;
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      stop_after_step();
      expect_readout("readout after saturation");
      if (landed_updates != 0) begin
        fail($sformatf("readout after the saturated step held %0d counts", landed_updates));
      end
    endtask

    // Resets in every order, and each reset alone
    // A TAP capture may show busy alone for up to 8 tck cycles after a change of the view, so
    // the tests count tck rises to know which captures must show the new view.
    int tck_rises = 0;

    task count_tck_rises();
      fork
        forever begin
          @(posedge vif.tap_tck);
          tck_rises++;
        end
      join_none
    endtask

    function logic [MBIST_STATUS_BITS-1:0] view_of(logic done, logic busy, logic refused);
      logic [MBIST_STATUS_BITS-1:0] view;
      view = '0;
      view[0] = done;
      view[1] = busy;
      view[2] = refused;
      return view;
    endfunction

    function string view_text(logic [MBIST_STATUS_BITS-1:0] view);
      string rest;
      if ($isunknown(view[MBIST_STATUS_BITS-1:4])) begin
        rest = $sformatf("unknown (%h)", view[MBIST_STATUS_BITS-1:4]);
      end else if (view[MBIST_STATUS_BITS-1:4] == '0) begin
        rest = "0";
      end else begin
        rest = $sformatf("%h", view[MBIST_STATUS_BITS-1:4]);
      end
      return $sformatf("bits 3:0 %b, bits 203:4 %s", view[3:0], rest);
    endfunction

    // Captures the first count bits of MBIST_STATUS, with its instruction loaded and the TAP in
    // Run-Test/Idle, until they show the expected view. A capture at most 8 tck rises after
    // rise since may show busy alone instead, or the former view where that is allowed.
    task expect_view(input int count, input logic [MBIST_STATUS_BITS-1:0] expected,
                     input logic [MBIST_STATUS_BITS-1:0] former, input bit former_allowed, input int since,
                     input string what);
      logic [TAP_MAX_BITS-1:0] captured;
      logic [MBIST_STATUS_BITS-1:0] mask;
      logic [MBIST_STATUS_BITS-1:0] view;
      int capture_rise;
      bit waiting;
      mask = (count >= MBIST_STATUS_BITS) ? '1 : (MBIST_STATUS_BITS'(1) << count) - 1;
      waiting = 1'b1;
      while (waiting) begin
        // The scan below leaves Run-Test/Idle at the next falling edge and captures three rises later.
        @(negedge vif.tap_tck);
        capture_rise = tck_rises + 4;
        tap_scan_dr(count, '0, captured);
        view = captured[MBIST_STATUS_BITS-1:0] & mask;
        waiting = 1'b0;
        if (view !== (expected & mask)) begin
          if (capture_rise - since <= 8
              && (view === (view_of(1'b0, 1'b1, 1'b0) & mask) || (former_allowed && view === (former & mask)))) begin
            waiting = 1'b1;
          end else if (view === (former & mask)) begin
            fail($sformatf("%s: MBIST_STATUS still shows the view from before, %s", what, view_text(view)));
          end else begin
            fail($sformatf("%s: MBIST_STATUS %s, expected %s", what, view_text(view), view_text(expected & mask)));
          end
        end
      end
    endtask

    // All three resets from the unknown start of the run, for 4 core cycles with tck stopped.
    // The bench drives the reset pins low from time 0, before tck first rises.
    task all_resets_from_unknown();
      logic [31:0] data;
      int status;
      int since;

      vif.tap_tck_stop = 1'b1;
      repeat (4) begin
        @(posedge vif.core_clk);
      end
      @(negedge vif.core_clk);
      #(core_period * 0.2);
      vif.core_rst_n = 1'b1;
      #0.7;
      vif.apb_presetn = 1'b1;
      #0.7;
      vif.tap_trst_n = 1'b1;

      fork
        begin
          @(posedge vif.apb_pclk);
          @(negedge vif.apb_pclk);
          apb_transfer_now(1'b0, ADDR_ID, 32'h0, data, status);
          if (status != 0 || data !== ID_VALUE) begin
            fail($sformatf("ID read in the first pclk cycle after all resets: status %0d data %h", status, data));
          end
          $display("ID read in the first pclk cycle after all resets: %0d wait states", apb_last_wait);
        end
        begin
          wait_cycles(40);
          vif.tap_tck_stop = 1'b0;
          since = tck_rises;
          repeat (3) begin
            tap_move(1'b0);
          end
          expect_ir_capture(IR_MBIST_STATUS);
          expect_view(MBIST_STATUS_BITS, '0, '0, 1'b0, since, "all resets from the unknown start");
          expect_view(MBIST_STATUS_BITS, '0, '0, 1'b0, since, "second capture after all resets");
        end
      join
      wait_ready();
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after all resets from the unknown start");
    endtask

    // Core and TAP resets that overlap, in either order of assertion and of release. A refused
    // launch in a step gives a view that is neither busy alone nor the reset view. With tck
    // running, the resets start while the handshake of a second refused launch is on its way.
    // With tck stopped, two edges let the view close and the core raise the new one, which the
    // TAP has not yet taken when the resets start.
    task overlapping_resets(input bit core_in_first, input bit core_out_first, input bit tck_stopped);
      logic [MBIST_STATUS_BITS-1:0] refused;
      longint t;
      int since;
      int lead;
      int overlap;
      int tail;
      string what;

      what = $sformatf("%s reset first in, %s reset first out, tck %s", core_in_first ? "core" : "TAP",
                       core_out_first ? "core" : "TAP", tck_stopped ? "stopped" : "running");
      refused = view_of(1'b0, 1'b0, 1'b1);
      lead = 20;
      overlap = 30;
      tail = core_out_first ? 40 : 300;

      wait_ready();
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, {what, ": STATUS before"});
      start_step(2, 250);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      expect_ir_capture(IR_MBIST_STATUS);
      expect_refused_write(ADDR_CTRL, 32'h2, {what, ": launch in acquisition"});
      since = tck_rises;
      expect_view(8, refused, '0, 1'b1, since, {what, ": view before the resets"});

      if (tck_stopped) begin
        @(negedge vif.tap_tck);
        vif.tap_tck_stop = 1'b1;
        expect_refused_write(ADDR_CTRL, 32'h2, {what, ": launch with tck stopped"});
        wait_cycles(20);
        vif.tap_tck_stop = 1'b0;
        repeat (2) begin
          @(posedge vif.tap_tck);
        end
        vif.tap_tck_stop = 1'b1;
        wait_cycles(20);
      end else begin
        expect_refused_write(ADDR_CTRL, 32'h2, {what, ": second launch in acquisition"});
      end

      // first in
      @(negedge vif.core_clk);
      #(core_period * 0.3);
      if (core_in_first) begin
        vif.core_rst_n = 1'b0;
      end else begin
        vif.tap_trst_n = 1'b0;
      end
      wait_cycles(lead);
      if (core_in_first) begin
        vif.tap_trst_n = 1'b0;
      end else begin
        vif.core_rst_n = 1'b0;
      end
      wait_cycles(overlap);

      // first out, and with tck running a capture while the core is still in reset
      #(core_period * 0.2);
      if (core_out_first) begin
        vif.core_rst_n = 1'b1;
        since = tck_rises;
        wait_cycles(tail);
        vif.tap_trst_n = 1'b1;
      end else begin
        vif.tap_trst_n = 1'b1;
        fork
          begin
            wait_cycles(tail);
            #(core_period * 0.2);
            vif.core_rst_n = 1'b1;
            since = tck_rises;
          end
          begin
            if (!tck_stopped) begin
              repeat (3) begin
                tap_move(1'b0);
              end
              expect_ir_capture(IR_MBIST_STATUS);
              expect_view(8, view_of(1'b0, 1'b1, 1'b0), refused, 1'b0, tck_rises, {what, ": view in core reset"});
              if (vif.core_rst_n !== 1'b0) begin
                fail({what, ": bench left core reset before the capture in it"});
              end
            end
          end
        join
      end

      if (tck_stopped) begin
        wait_cycles(30);
        vif.tap_tck_stop = 1'b0;
        since = tck_rises;
      end
      if (tck_stopped || core_out_first) begin
        repeat (3) begin
          tap_move(1'b0);
        end
        expect_ir_capture(IR_MBIST_STATUS);
      end
      expect_view(MBIST_STATUS_BITS, '0, refused, 1'b0, since, {what, ": view after the resets"});
    endtask

    task test_reset_orders();
      count_tck_rises();
      all_resets_from_unknown();
      write_random_codes(0, 2);
      for (int order = 0; order < 8; order++) begin
        overlapping_resets(order[0], order[1], order[2]);
      end
      wait_ready();
      expect_read(ADDR_STATUS, 32'h1 << ST_READY, "STATUS after overlapping resets");
    endtask

    // Core reset alone in a step, under a view that the core has raised and the TAP has not
    // yet taken. The first capture after the reset must still show it.
    task core_reset_under_raised_view();
      logic [TAP_MAX_BITS-1:0] captured;
      logic [MBIST_STATUS_BITS-1:0] refused;
      longint t;
      int since;

      refused = view_of(1'b0, 1'b0, 1'b1);
      expect_ir_capture(IR_MBIST_STATUS);
      start_step(4, 250);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      wait_cycles(30);

      @(negedge vif.tap_tck);
      vif.tap_tck_stop = 1'b1;
      expect_refused_write(ADDR_CTRL, 32'h2, "launch in acquisition with tck stopped");
      wait_cycles(20);
      vif.tap_tck_stop = 1'b0;
      repeat (2) begin
        @(posedge vif.tap_tck);
      end
      vif.tap_tck_stop = 1'b1;
      wait_cycles(20);

      pulse_core_reset(4);
      wait_cycles(40);
      vif.tap_tck_stop = 1'b0;
      since = tck_rises;
      tap_scan_dr(MBIST_STATUS_BITS, '0, captured);
      if (captured[MBIST_STATUS_BITS-1:0] !== refused) begin
        fail($sformatf("first MBIST_STATUS after a core reset alone under a raised view: %s",
                       view_text(captured[MBIST_STATUS_BITS-1:0])));
      end
      expect_view(MBIST_STATUS_BITS, '0, refused, 1'b1, since, "second capture after a core reset alone");

      wait_ready();
      check_defaults("after a core reset alone in a step");
      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();
      expect_readout("readout after a core reset alone in a step");
      expect_no_drops();
    endtask

    // A launch attempt over APB with a TAP reset pulse that starts offset after the transfer
    // is set off and lasts hold. Returns the tck rise count at the end of the transfer.
    task launch_across_tap_reset(input bit accepted, input realtime offset, input realtime hold, output int since,
                                 input string what);
      int status;
      fork
        begin
          apb_write(ADDR_CTRL, 32'h2, status);
          since = tck_rises;
          if (status != (accepted ? 0 : 1)) begin
            fail($sformatf("%s: launch gave status %0d", what, status));
          end
        end
        begin
          #(offset);
          vif.tap_trst_n = 1'b0;
          #(hold);
          vif.tap_trst_n = 1'b1;
        end
      join
      repeat (3) begin
        tap_move(1'b0);
      end
      expect_ir_capture(IR_MBIST_STATUS);
    endtask

    // TAP reset alone in the handshakes of a BIST run's views. The offsets spread the reset
    // over the few tck cycles of each handshake, and the run ends inside a long TAP reset.
    task tap_reset_in_view_handshakes();
      realtime offsets [10] = '{0.0, 37.0, 81.0, 122.0, 166.0, 19.0, 58.0, 103.0, 144.0, 211.0};
      realtime holds [10] = '{20.0, 60.0, 110.0, 35.0, 160.0, 85.0, 140.0, 45.0, 70.0, 25.0};
      realtime launch_offsets [2] = '{45.0, 95.0};
      logic [MBIST_STATUS_BITS-1:0] former;
      logic [31:0] data;
      int since;
      string what;

      former = '0;
      for (int run = 0; run < 2; run++) begin
        what = $sformatf("BIST run %0d", run);
        launch_across_tap_reset(1'b1, launch_offsets[run], 75.0, since, {what, ": accepted launch"});
        expect_view(MBIST_STATUS_BITS, view_of(1'b0, 1'b1, 1'b0), former, 1'b1, since,
                    {what, ": TAP reset in the launch's handshake"});
        for (int k = 0; k < 4; k++) begin
          launch_across_tap_reset(1'b0, offsets[5 * run + k], holds[5 * run + k], since, {what, ": refused launch"});
          expect_view(MBIST_STATUS_BITS, view_of(1'b0, 1'b1, 1'b1), view_of(1'b0, 1'b1, 1'b0), 1'b1, since,
                      $sformatf("%s: TAP reset %0.1f ns into a refused launch", what, offsets[5 * run + k]));
        end

        // the end of the run inside a TAP reset
        read_ok(ADDR_STATUS, data);
        if (data[ST_BIST_BUSY] !== 1'b1) begin
          fail($sformatf("%s: bench too slow, STATUS %h before the TAP reset at the end", what, data));
        end
        @(negedge vif.tap_tck);
        #(offsets[5 * run + 4]);
        vif.tap_trst_n = 1'b0;
        wait_bist_done_apb(16000);
        since = tck_rises;
        vif.tap_trst_n = 1'b1;
        bist_erased_codes();
        repeat (3) begin
          tap_move(1'b0);
        end
        expect_ir_capture(IR_MBIST_STATUS);
        former = view_of(1'b1, 1'b0, 1'b1);
        expect_view(MBIST_STATUS_BITS, former, view_of(1'b0, 1'b1, 1'b1), 1'b1, since,
                    {what, ": end of the run inside a TAP reset"});
      end
      expect_read(ADDR_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED),
                  "STATUS after BIST runs across TAP resets");
      write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
    endtask

    // Drives a whole APB access, which the slave must ignore while apb_presetn is low, and
    // checks that its outputs stay low
    task access_in_apb_reset(input logic [11:0] address, input logic [31:0] wdata);
      @(negedge vif.apb_pclk);
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b1;
      vif.apb_paddr = address;
      vif.apb_pwdata = wdata;
      for (int k = 0; k < 4; k++) begin
        @(negedge vif.apb_pclk);
        vif.apb_penable = 1'b1;
        if (vif.apb_pready !== 1'b0 || vif.apb_pslverr !== 1'b0 || vif.apb_prdata !== '0) begin
          fail($sformatf("APB outputs %b %b %h in APB reset", vif.apb_pready, vif.apb_pslverr, vif.apb_prdata));
        end
      end
      apb_release();
    endtask

    // APB reset alone in a step, cutting a write at several points of its access. The cut
    // write may or may not take effect, an access during the reset never does, and an access
    // in the first pclk cycle after the pin rises completes normally.
    task apb_reset_in_traffic();
      realtime release_delays [6] = '{1.0, 5.0, 9.5, 12.0, 15.0, 19.5};
      logic [31:0] settle;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] code_word;
      int status;
      int taken;
      longint t;

      write_random_codes(0, 2);
      code_word = model.code_word(1, 0);
      write_ok(ADDR_ARM_SETTLE, 5);
      settle = 5;
      taken = 0;
      start_step(3, 260);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();

      fork
        begin
          expect_ir_capture(IR_IDCODE);
          expect_idcode("IDCODE scan across APB resets");
        end
        begin
          for (int cut = 0; cut < 6; cut++) begin
            value = 32'(20 + cut);
            apb_start_only(1'b1, ADDR_ARM_SETTLE, value);
            repeat (cut) begin
              @(negedge vif.apb_pclk);
            end
            #(2.0 + 1.5 * cut);
            vif.apb_presetn = 1'b0;
            apb_release();
            access_in_apb_reset(ADDR_ARM_SETTLE, 32'd99);
            @(negedge vif.apb_pclk);
            #(release_delays[cut]);
            vif.apb_presetn = 1'b1;

            // first access after the release
            @(posedge vif.apb_pclk);
            @(negedge vif.apb_pclk);
            if (cut % 2 == 0) begin
              apb_transfer_now(1'b0, ADDR_ARM_SETTLE, 32'h0, data, status);
              if (status != 0 || (data !== settle && data !== value)) begin
                fail($sformatf("first read after APB reset cut a write of %0d: status %0d ARM_SETTLE %h, expected %0d or %0d",
                               value, status, data, settle, value));
              end
              taken += (data === value);
              settle = data;
            end else begin
              apb_transfer_now(1'b1, ADDR_ARM_SETTLE, 32'(40 + cut), data, status);
              if (status != 0) begin
                fail($sformatf("first write after APB reset: status %0d", status));
              end
              settle = 32'(40 + cut);
            end
            $display("APB reset %0d pclk cycles into an access: first access after it took %0d wait states", cut,
                     apb_last_wait);
            expect_read(ADDR_ARM_SETTLE, settle, $sformatf("ARM_SETTLE after APB reset %0d", cut));
          end

          // a refused code write cut by the reset
          apb_start_only(1'b1, ADDR_CODE_DATA, 32'hDEAD_BEEF);
          @(negedge vif.apb_pclk);
          #4.0;
          vif.apb_presetn = 1'b0;
          apb_release();
          repeat (2) begin
            @(negedge vif.apb_pclk);
          end
          #7.0;
          vif.apb_presetn = 1'b1;
          @(posedge vif.apb_pclk);
          @(negedge vif.apb_pclk);
          apb_transfer_now(1'b0, ADDR_STATUS, 32'h0, data, status);
          if (status != 0 || $isunknown(data) || (data & ~((32'h1 << ST_CODE_REFUSED) | 32'h3)) !== (32'h1 << ST_BIST_DONE)) begin
            fail($sformatf("first STATUS read after APB reset cut a refused code write: status %0d data %h", status,
                           data));
          end
        end
      join
      $display("cut ARM_SETTLE writes that took effect: %0d of 3", taken);

      // the core went on untouched
      expect_read(ADDR_SHOT_PERIOD, 32'd260, "SHOT_PERIOD after APB resets");
      expect_read(ADDR_STEP_SHOTS, 32'd3, "STEP_SHOTS after APB resets");
      expect_read(ADDR_MATCH, MATCH_DEFAULT, "MATCH after APB resets");
      expect_readout("readout after APB resets in a step");
      expect_no_drops();
      write_ok(ADDR_CODE_INDEX, 1);
      expect_read(ADDR_CODE_DATA, code_word, "code word after a refused write cut by APB reset");
      write_ok(ADDR_STATUS, 32'h1 << ST_CODE_REFUSED);
      expect_read(ADDR_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BIST_DONE), "STATUS after APB resets");
    endtask

    // TAP reset alone in a scan, released in either phase of tck. The TMS sequence after the
    // release sends the TAP off its path if it follows TMS before the third rising edge, or
    // only from the fourth, and the IDCODE scan that it leads to then fails.
    task tap_release_edges();
      logic early [7] = '{0, 0, 1, 0, 1, 0, 0};
      logic late [6] = '{1, 1, 0, 1, 0, 0};
      logic path [$];
      logic [31:0] captured;
      logic bit_out;
      string what;

      for (int kind = 0; kind < 4; kind++) begin
        path.delete();
        if (kind % 2 == 0) begin
          foreach (early[i]) begin
            path.push_back(early[i]);
          end
        end else begin
          foreach (late[i]) begin
            path.push_back(late[i]);
          end
        end
        what = $sformatf("TMS %s the third edge, release in the %s phase", (kind % 2 == 0) ? "before" : "from",
                         (kind < 2) ? "low" : "high");

        expect_ir_capture(IR_MBIST_STATUS);
        tap_enter_shift_dr(50 + 17 * kind);
        @(negedge vif.tap_tck);
        #11.0;
        vif.tap_trst_n = 1'b0;
        repeat (2) begin
          @(posedge vif.tap_tck);
        end
        if (kind < 2) begin
          @(negedge vif.tap_tck);
        end
        vif.tap_tms = path[0];
        #12.5;
        vif.tap_trst_n = 1'b1;

        @(posedge vif.tap_tck);
        for (int i = 1; i < path.size(); i++) begin
          tap_move(path[i]);
        end
        for (int i = 0; i < 32; i++) begin
          tap_clock(i == 31, 1'b0, bit_out);
          captured[i] = bit_out;
        end
        tap_move(1'b1);
        tap_move(1'b0);
        if (captured !== IDCODE_VALUE) begin
          fail($sformatf("%s: IDCODE %h", what, captured));
        end
      end
    endtask

    // Core reset alone, with APB accesses from the first pclk cycle after the release. Until
    // 12 pclk cycles have passed a core-side access may end with PSLVERR, and then it must
    // leave no trace. After that it is handled normally, and the code table may be written
    // during the post-reset clear while a launch is refused.
    task core_release_accesses();
      int starts [5] = '{0, 2, 5, 8, 11};
      logic [31:0] data;
      logic [31:0] value;
      logic [7:0] codes [NUM_CHAN];
      int status;
      realtime released;
      longint t;

      for (int k = 0; k < 5; k++) begin
        value = 32'(60 + k);
        fork
          pulse_core_reset(4);
          begin
            @(posedge vif.core_rst_n);
            released = $realtime;
            repeat (starts[k] + 1) begin
              @(posedge vif.apb_pclk);
            end
            @(negedge vif.apb_pclk);
            if (k % 2 == 0) begin
              apb_transfer_now(1'b1, ADDR_ARM_SETTLE, value, data, status);
            end else begin
              apb_transfer_now(1'b0, ADDR_SHOT_PERIOD, 32'h0, data, status);
            end
          end
        join
        if (status == 3 || (status == 1 && data !== 32'h0)) begin
          fail($sformatf("access %0d pclk cycles after core reset: status %0d PRDATA %h", starts[k], status, data));
        end
        if ($realtime < released + 240.0) begin
          #(released + 240.0 - $realtime);
        end
        if (k % 2 == 0) begin
          expect_read(ADDR_ARM_SETTLE, (status == 0) ? value : 32'h0,
                      $sformatf("ARM_SETTLE after a write %0d pclk cycles after core reset (status %0d)", starts[k],
                                status));
        end else if (status == 0 && data !== 32'd192) begin
          fail($sformatf("SHOT_PERIOD %h read %0d pclk cycles after core reset", data, starts[k]));
        end
        $display("access %0d pclk cycles after core reset: status %0d", starts[k], status);
      end

      // pclk-side ID in the first cycle, core side from 12 cycles on
      fork
        pulse_core_reset(4);
        begin
          @(posedge vif.core_rst_n);
          @(posedge vif.apb_pclk);
          @(negedge vif.apb_pclk);
          apb_transfer_now(1'b0, ADDR_ID, 32'h0, data, status);
          if (status != 0 || data !== ID_VALUE) begin
            fail($sformatf("ID in the first pclk cycle after core reset: status %0d data %h", status, data));
          end
        end
      join
      fork
        pulse_core_reset(4);
        begin
          @(posedge vif.core_rst_n);
          #240.0;
          @(posedge vif.apb_pclk);
          @(negedge vif.apb_pclk);
          apb_transfer_now(1'b0, ADDR_SHOT_PERIOD, 32'h0, data, status);
          if (status != 0 || data !== 32'd192) begin
            fail($sformatf("SHOT_PERIOD 12 pclk cycles after core reset: status %0d data %h", status, data));
          end
        end
      join
      read_ok(ADDR_STATUS, data);
      if (data !== 32'h0) begin
        fail($sformatf("STATUS %h during the post-reset clear", data));
      end
      expect_refused_write(ADDR_CTRL, 32'h2, "launch in the post-reset clear");
      for (int e = 0; e < NUM_CHAN; e++) begin
        codes[e] = 8'(3 * e + 1);
      end
      write_code_entry(0, codes);
      expect_status_bit(ST_READY, 1'b0, "READY in the post-reset clear");
      wait_ready();
      expect_read(ADDR_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BIST_REFUSED), "STATUS after the post-reset clear");
      write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
      write_ok(ADDR_CODE_INDEX, 0);
      for (int w = 0; w < 8; w++) begin
        expect_read(ADDR_CODE_DATA + 12'(4 * w), model.code_word(0, w), "code entry written in the post-reset clear");
      end

      start_step(1, PERIOD_FLOOR);
      wait_shot(0, t);
      random_traffic(t, 0, 0, NUM_CHAN - 1, 4);
      stop_after_step();
      expect_readout("readout after core resets with early accesses");
      expect_no_drops();
    endtask

    task test_reset_alone();
      count_tck_rises();
      write_random_codes(0, 2);
      core_reset_under_raised_view();
      tap_reset_in_view_handshakes();
      apb_reset_in_traffic();
      tap_release_edges();
      core_release_accesses();
    endtask

    task run();
      $display("test %s, core period %0.4f ns", test_name, core_period);
      if (test_name != "reset_orders") begin
        reset_all();
        wait_ready();
      end
      case (test_name)
        "workload": test_workload();
        "readout": test_readout();
        "bist_tap": test_bist_tap();
        "backpressure": test_backpressure();
        "apb_code": test_apb_code();
        "crossings": test_crossings();
        "tap": test_tap();
        "bursts": test_bursts();
        "long_period": test_long_period();
        "range_edges": begin
          test_range_edges();

          // Count edges, after a reset of every domain
          reset_all();
          wait_ready();
          test_saturation();
        end
        "resets": test_resets();
        "bist_refuse": test_bist_refuse();
        "reset_orders": test_reset_orders();
        "reset_alone": test_reset_alone();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    endtask

  endclass

endpackage
