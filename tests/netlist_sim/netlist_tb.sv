`timescale 1ns / 1ps
// BIST, launch refusals and the TAP on the final netlists of both levels, driven at the pins of hist_top
module netlist_tb;

  import hist_ref_pkg::*;

  // Clocks
  // The core half period is rounded to whole picoseconds. pclk and tck start
  // with offsets of their own, so no edge of theirs meets a core edge.
  localparam realtime CORE_HALF = 3.906ns;
  localparam realtime PCLK_HALF = 10ns;
  localparam realtime TCK_HALF = 25ns;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(PCLK_HALF) apb_pclk = ~apb_pclk;
  end

  initial begin
    #7.1;
    forever #(TCK_HALF) tap_tck = ~tap_tck;
  end

  // Pins
  // The resets start released, so that reset_all alone places their window.
  logic         core_rst_n = 1'b1;
  logic         apb_presetn = 1'b1;
  logic         tap_trst_n = 1'b1;
  logic [31:0]  tdc_valid = '0;
  logic [447:0] tdc_time = '0;
  logic         readout_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [23:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;

  wire          tdc_arm;
  wire  [31:0]  tdc_mask;
  wire          tdc_epoch;
  wire  [31:0]  fire_pulse;
  wire          fire_shot;
  wire          readout_valid;
  wire  [63:0]  readout_data;
  wire          readout_last;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [23:0]  scan_out;
  wire          tap_tdo;

  hist_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tdc_valid(tdc_valid),
    .tdc_time(tdc_time),
    .tdc_arm(tdc_arm),
    .tdc_mask(tdc_mask),
    .tdc_epoch(tdc_epoch),
    .fire_pulse(fire_pulse),
    .fire_shot(fire_shot),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout_data(readout_data),
    .readout_last(readout_last),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n)
  );

  // Errors and figures
  localparam int BIST_LIMIT_CYCLES = 15000;
  localparam realtime WATCHDOG = 2ms;

  string  run_name;
  string  start_state;
  int     errors = 0;
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic finish_run();
    if (errors != 0) begin
      $fatal(1, "NETLIST SIM FAIL: run %s from %s, %0d errors", run_name, start_state, errors);
    end
    $display("NETLIST SIM PASS: run %s from %s, %0d core cycles", run_name, start_state, core_cycles);
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog: run %s still going", run_name));
    finish_run();
  end

  // Readout and fire monitor
  int   beats = 0;
  int   nonzero_beats = 0;
  int   last_beats = 0;
  int   shots = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && readout_valid === 1'b1 && readout_ready === 1'b1) begin
      beats++;
      if (readout_data !== 64'h0) begin
        nonzero_beats++;
      end
      if (readout_last === 1'b1) begin
        last_beats++;
        if (beats % NUM_BEAT != 0) begin
          fail($sformatf("readout_last on beat %0d", beats - 1));
        end
      end
    end
    if (core_rst_n === 1'b1 && fire_shot === 1'b1) begin
      shots++;
    end
  end

  // APB master
  // Signals change on the falling edge of pclk. An access ends at the rising
  // edge after a falling edge that sees apb_pready high.
  localparam int APB_WAIT_LIMIT = 15;
  localparam int APB_WAIT_ABANDON = 64;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_WAIT_ABANDON) begin
      @(negedge apb_pclk);
      waited++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h got no PREADY", address));
      error = 1'bx;
    end else if (waited > APB_WAIT_LIMIT) begin
      fail($sformatf("APB access to %h took %0d wait states", address, waited));
    end
    if ($isunknown({apb_pslverr, apb_prdata})) begin
      fail($sformatf("APB access to %h answered PSLVERR %b PRDATA %h", address, apb_pslverr, apb_prdata));
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of %h to %h got PSLVERR %b", data, address, error));
    end
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b1) begin
      fail($sformatf("%s: write of %h to %h not refused", what, data, address));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h got PSLVERR %b", address, error));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
    end
  endtask

  // STATUS bits that must hold, by mask
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(ADDR_STATUS, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, expected, mask));
    end
  endtask

  task automatic wait_status(input int position, input logic value, input int attempts, input string what);
    logic [31:0] data;
    int tried;
    tried = 0;
    data = '0;
    data[position] = ~value;
    while (data[position] !== value && tried < attempts) begin
      read_ok(ADDR_STATUS, data);
      tried++;
    end
    if (data[position] !== value) begin
      fail($sformatf("%s: STATUS bit %0d not %b after %0d reads, STATUS %h", what, position, value, tried, data));
      finish_run();
    end
  endtask

  // TAP master with its own copy of the controller
  // TMS and TDI change on the falling edge of tck and TDO is read on the
  // rising edge. TDO must be low at every rising edge outside Shift-IR and
  // Shift-DR.
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam int TAP_BITS = 256;

  tap_state_t tap_state = TLR;
  longint     update_dr_cycle = 0;
  longint     sample_cycle = 0;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TLR:        return tms ? TLR : RTI;
      RTI:        return tms ? SELECT_DR : RTI;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : RTI;
      SELECT_IR:  return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    sample_cycle = core_cycles;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tap_tdo %b in %s", tdo, tap_state.name()));
    end
    tap_state = tap_next(tap_state, tms);
    if (tap_state == UPDATE_DR) begin
      update_dr_cycle = core_cycles;
    end
  endtask

  task automatic tap_move(input logic tms);
    logic unused;
    tap_clock(tms, 1'b0, unused);
  endtask

  // Shortest TMS path from Run-Test/Idle to a state
  task automatic tap_goto(input tap_state_t target);
    logic path [$];
    case (target)
      TLR:        path = '{1, 1, 1};
      RTI:        path.delete();
      SELECT_DR:  path = '{1};
      CAPTURE_DR: path = '{1, 0};
      SHIFT_DR:   path = '{1, 0, 0};
      EXIT1_DR:   path = '{1, 0, 1};
      PAUSE_DR:   path = '{1, 0, 1, 0};
      EXIT2_DR:   path = '{1, 0, 1, 0, 1};
      UPDATE_DR:  path = '{1, 0, 1, 1};
      SELECT_IR:  path = '{1, 1};
      CAPTURE_IR: path = '{1, 1, 0};
      SHIFT_IR:   path = '{1, 1, 0, 0};
      EXIT1_IR:   path = '{1, 1, 0, 1};
      PAUSE_IR:   path = '{1, 1, 0, 1, 0};
      EXIT2_IR:   path = '{1, 1, 0, 1, 0, 1};
      default:    path = '{1, 1, 0, 1, 1};
    endcase
    foreach (path[i]) begin
      tap_move(path[i]);
    end
    if (tap_state != target) begin
      fail($sformatf("bench: TMS path reached %s, not %s", tap_state.name(), target.name()));
    end
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR, LSB first, and back
  task automatic tap_scan(input bit instruction, input int count, input logic [TAP_BITS-1:0] value,
                          output logic [TAP_BITS-1:0] captured);
    captured = '0;
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < count; i++) begin
      tap_clock(i == count - 1, value[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [TAP_BITS-1:0] captured;
    tap_scan(1'b1, 4, TAP_BITS'(instruction), captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("IR captured %b while loading %b", captured[3:0], instruction));
    end
  endtask

  task automatic scan_dr(input int count, input logic [TAP_BITS-1:0] value, output logic [TAP_BITS-1:0] captured);
    tap_scan(1'b0, count, value, captured);
  endtask

  // A register of length bits that captures expected, with 16 bits after it
  // that must come back as the first 16 shifted in
  task automatic expect_register(input int length, input logic [TAP_BITS-1:0] expected, input string what);
    logic [TAP_BITS-1:0] value;
    logic [TAP_BITS-1:0] captured;
    logic [TAP_BITS-1:0] mask;
    value = '0;
    for (int i = 0; i < TAP_BITS / 32; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    value[length + 15] = 1'b1;
    scan_dr(length + 16, value, captured);
    mask = (TAP_BITS'(1) << length) - 1;
    if ((captured & mask) !== (expected & mask)) begin
      fail($sformatf("%s: captured %h, expected %h", what, captured & mask, expected & mask));
    end
    if (captured[length +: 16] !== value[15:0]) begin
      fail($sformatf("%s: %0d-bit register gave %h after it for %h", what, length, captured[length +: 16], value[15:0]));
    end
  endtask

  task automatic tap_launch();
    logic [TAP_BITS-1:0] captured;
    load_ir(IR_MBIST_CTRL);
    scan_dr(1, TAP_BITS'(1), captured);
  endtask

  task automatic read_mbist_status(output logic [TAP_BITS-1:0] captured);
    load_ir(IR_MBIST_STATUS);
    scan_dr(MBIST_STATUS_BITS, '0, captured);
  endtask

  // Resets
  // All three are held together for exactly 4 core cycles, placed just after
  // a tck rise so that tck never rises inside any of them. From X, the TAP's
  // copy of the view valid must then come out known from its reset alone.
  task automatic reset_all();
    @(posedge tap_tck);
    @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    tap_state = TLR;

    repeat (4) @(posedge core_clk);
    #1.1;
    core_rst_n = 1'b1;
    #3.7;
    apb_presetn = 1'b1;
    #5.3;
    tap_trst_n = 1'b1;
    repeat (4) tap_move(1'b0);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The start state must be what the simulator was asked for: unknown flops
  // from X, and known ones from a random draw.
  task automatic check_start_state();
    logic [127:0] flops;
    #0.5;
    flops = {readout_data, tdc_mask, apb_prdata};
    if (start_state == "x" && !$isunknown(flops)) begin
      fail($sformatf("outputs known before any reset in a run from X: %h", flops));
    end
    if (start_state == "random" && $isunknown(flops)) begin
      fail($sformatf("outputs unknown before any reset in a run from a random state: %h", flops));
    end
  endtask

  // BIST results
  // MBIST_STATUS bit 0 done, 1 busy, 2 refused, 3 any fail, 4 + m fail of
  // macro m and 24 + 9m its first failing address.
  logic [19:0] fail_expected;
  logic [8:0]  address_expected [20];

  // Faults that the SRAM models plant under +test=bist_tap, by macro
  function automatic void expect_planted();
    fail_expected = '0;
    foreach (address_expected[m]) begin
      address_expected[m] = '0;
    end
    fail_expected[0] = 1'b1;
    address_expected[0] = 9'h0AA;
    fail_expected[1] = 1'b1;
    address_expected[1] = 9'h155;
    fail_expected[2] = 1'b1;
    address_expected[2] = 9'h063;
    fail_expected[14] = 1'b1;
    address_expected[14] = 9'h1A5;
    fail_expected[16] = 1'b1;
    address_expected[16] = 9'h0FF;
    fail_expected[17] = 1'b1;
    address_expected[17] = 9'h064;
    fail_expected[18] = 1'b1;
    address_expected[18] = 9'h03C;
    fail_expected[19] = 1'b1;
    address_expected[19] = 9'h007;
  endfunction

  function automatic void expect_clean();
    fail_expected = '0;
    foreach (address_expected[m]) begin
      address_expected[m] = '0;
    end
  endfunction

  function automatic logic [TAP_BITS-1:0] status_expected(logic done, logic busy, logic refused);
    logic [TAP_BITS-1:0] value;
    value = '0;
    value[0] = done;
    value[1] = busy;
    value[2] = refused;
    if (done) begin
      value[3] = |fail_expected;
      value[23:4] = fail_expected;
      for (int m = 0; m < 20; m++) begin
        value[24 + 9 * m +: 9] = address_expected[m];
      end
    end
    return value;
  endfunction

  task automatic check_mbist_status(input logic [TAP_BITS-1:0] captured, input logic [TAP_BITS-1:0] expected,
                                    input string what);
    if ($isunknown(captured[MBIST_STATUS_BITS-1:0])) begin
      fail($sformatf("%s: MBIST_STATUS has unknown bits, %h", what, captured[MBIST_STATUS_BITS-1:0]));
      return;
    end
    if (captured[3:0] !== expected[3:0]) begin
      fail($sformatf("%s: MBIST_STATUS done, busy, refused, fail %b, expected %b", what,
                     {captured[3], captured[2], captured[1], captured[0]},
                     {expected[3], expected[2], expected[1], expected[0]}));
    end
    for (int m = 0; m < 20; m++) begin
      if (captured[4 + m] !== expected[4 + m]) begin
        fail($sformatf("%s: macro %0d fail flag %b, expected %b", what, m, captured[4 + m], expected[4 + m]));
      end
      if (captured[24 + 9 * m +: 9] !== expected[24 + 9 * m +: 9]) begin
        fail($sformatf("%s: macro %0d first failing address %h, expected %h", what, m,
                       captured[24 + 9 * m +: 9], expected[24 + 9 * m +: 9]));
      end
    end
  endtask

  task automatic check_bist_results_apb(input string what);
    for (int m = 0; m < 20; m++) begin
      expect_read(ADDR_BIST_RESULT + 12'(4 * m), {fail_expected[m], 22'd0, address_expected[m]},
                  $sformatf("%s: BIST_RESULT%0d", what, m));
    end
  endtask

  // Done polled over the TAP, with done and busy in each scan
  // An unknown status ends the polls, and done is then read over APB, so that
  // the rest of the run is still checked.
  task automatic poll_tap_done(output int busy_polls, output bit seen);
    logic [TAP_BITS-1:0] captured;
    int polls;
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    busy_polls = 0;
    captured = '0;
    seen = 1'b0;
    while (captured[0] !== 1'b1 && !$isunknown(captured[1:0]) && polls < 4000) begin
      scan_dr(2, '0, captured);
      if (captured[1] === 1'b1) begin
        busy_polls++;
      end
      polls++;
    end
    if ($isunknown(captured[1:0])) begin
      fail($sformatf("MBIST_STATUS done and busy %b in poll %0d, done read over APB instead", captured[1:0], polls));
      wait_status(ST_BIST_DONE, 1'b1, 4000, "BIST_DONE");
      return;
    end
    if (captured[0] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS done not seen in %0d polls", polls));
      finish_run();
    end
    seen = 1'b1;
  endtask

  task automatic write_zero_codes(input int entries);
    for (int entry = 0; entry < entries; entry++) begin
      write_ok(ADDR_CODE_INDEX, entry);
      for (int w = 0; w < 8; w++) begin
        write_ok(ADDR_CODE_DATA + 12'(4 * w), 32'h0);
      end
    end
  endtask

  task automatic expect_zero_codes(input int entry, input string what);
    write_ok(ADDR_CODE_INDEX, entry);
    for (int w = 0; w < 8; w++) begin
      expect_read(ADDR_CODE_DATA + 12'(4 * w), 32'h0, $sformatf("%s: code entry %0d word %0d", what, entry, w));
    end
  endtask

  localparam logic [31:0] BIST_BITS = (32'h1 << ST_BIST_BUSY) | (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_FAIL);
  localparam logic [31:0] STEP_BITS = (32'h1 << ST_RUNNING) | (32'h1 << ST_READOUT);

  // Runs
  // BIST launched and polled through the TAP, with healthy or faulty macros
  task automatic run_bist_tap(input bit planted);
    logic [TAP_BITS-1:0] captured;
    int busy_polls;
    bit seen;
    longint launch_cycle;
    longint cycles;

    if (planted) begin
      expect_planted();
    end else begin
      expect_clean();
    end

    read_mbist_status(captured);
    check_mbist_status(captured, status_expected(1'b0, 1'b0, 1'b0), "before the launch");

    tap_launch();
    launch_cycle = update_dr_cycle;
    poll_tap_done(busy_polls, seen);
    if (seen) begin
      cycles = sample_cycle - launch_cycle;
      $display("BIST done after %0d polls that saw busy", busy_polls);
      figure("bist_tap_cycles", cycles);
      if (busy_polls == 0) begin
        fail("MBIST_STATUS never showed busy after the launch");
      end
      if (cycles >= BIST_LIMIT_CYCLES) begin
        fail($sformatf("BIST took %0d core cycles from Update-DR to done", cycles));
      end
    end

    scan_dr(MBIST_STATUS_BITS, '0, captured);
    check_mbist_status(captured, status_expected(1'b1, 1'b0, 1'b0), "after the run");
    expect_status(BIST_BITS, (32'h1 << ST_BIST_DONE) | (32'(planted) << ST_BIST_FAIL), "after the run");
    check_bist_results_apb("after the run");

    // The run leaves the code table erased, stuck-at-1 entries aside
    expect_zero_codes(0, "after BIST");
    expect_zero_codes(255, "after BIST");
  endtask

  // BIST from APB, refused during acquisition from both sides
  task automatic run_bist_apb();
    logic [TAP_BITS-1:0] captured;
    logic [31:0] data;
    logic error;
    longint launch_cycle;

    expect_clean();
    write_zero_codes(2);
    write_ok(ADDR_STEP_SHOTS, 2);
    write_ok(ADDR_SHOT_PERIOD, PERIOD_FLOOR);
    write_ok(ADDR_CTRL, 32'h1);
    wait_status(ST_RUNNING, 1'b1, 50, "step start");
    write_ok(ADDR_CTRL, 32'h0);

    write_refused(ADDR_CTRL, 32'h2, "APB launch in acquisition");
    expect_status(BIST_BITS | (32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_RUNNING), (32'h1 << ST_BIST_REFUSED) | (32'h1 << ST_RUNNING),
                  "after an APB launch in acquisition");
    write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
    expect_status(32'h1 << ST_BIST_REFUSED, 32'h0, "BIST_REFUSED cleared");

    tap_launch();
    repeat (10) tap_move(1'b0);
    read_mbist_status(captured);
    check_mbist_status(captured, status_expected(1'b0, 1'b0, 1'b1), "after a TAP launch in acquisition");
    expect_status(BIST_BITS | (32'h1 << ST_BIST_REFUSED), 32'h1 << ST_BIST_REFUSED, "after a TAP launch in acquisition");

    // The step finishes with its shots and a whole readout of zeros.
    wait_status(ST_READOUT, 1'b1, 400, "readout start");
    wait_status(ST_READY, 1'b1, 800, "ready after the readout");
    expect_status(STEP_BITS, 32'h0, "idle after the step");
    if (shots != 2 || beats != NUM_BEAT || nonzero_beats != 0 || last_beats != 1) begin
      fail($sformatf("step with refused launches: %0d shots, %0d beats, %0d not zero, %0d last", shots, beats,
                     nonzero_beats, last_beats));
    end

    // Accepted launch, and RUN and code accesses refused while it runs
    write_ok(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
    launch_cycle = core_cycles;
    write_ok(ADDR_CTRL, 32'h2);
    expect_status(BIST_BITS | (32'h1 << ST_BIST_REFUSED), 32'h1 << ST_BIST_BUSY, "after an APB launch");
    write_refused(ADDR_CTRL, 32'h1, "RUN during BIST");
    write_refused(ADDR_CODE_DATA, 32'h1234_5678, "code write during BIST");
    apb_access(1'b0, ADDR_CODE_DATA + 12'd4, 32'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0) begin
      fail($sformatf("code read during BIST: PSLVERR %b PRDATA %h", error, data));
    end
    expect_status((32'h1 << ST_START_REFUSED) | (32'h1 << ST_CODE_REFUSED) | (32'h1 << ST_BIST_BUSY),
                  (32'h1 << ST_START_REFUSED) | (32'h1 << ST_CODE_REFUSED) | (32'h1 << ST_BIST_BUSY),
                  "refusals during BIST");
    write_ok(ADDR_STATUS, (32'h1 << ST_START_REFUSED) | (32'h1 << ST_CODE_REFUSED));

    wait_status(ST_BIST_DONE, 1'b1, 4000, "BIST_DONE after an APB launch");
    $display("APB launch to BIST_DONE read: %0d core cycles", core_cycles - launch_cycle);
    expect_status(32'h0000_073F, (32'h1 << ST_BIST_DONE) | (32'h1 << ST_READY), "after the APB run");
    expect_read(ADDR_CTRL, 32'h0, "CTRL after the APB run");
    check_bist_results_apb("after the APB run");
    read_mbist_status(captured);
    check_mbist_status(captured, status_expected(1'b1, 1'b0, 1'b0), "TAP view of the APB run");
    expect_zero_codes(200, "after the APB run");
  endtask

  // Instructions and data registers of the TAP
  task automatic run_tap();
    logic [TAP_BITS-1:0] captured;
    logic [TAP_BITS-1:0] value;
    tap_state_t from_state;
    int busy_polls;
    bit seen;
    logic unused;

    expect_clean();

    // IDCODE selected by the reset, with no IR scan
    expect_register(32, TAP_BITS'(IDCODE_VALUE), "IDCODE after tap_trst_n");

    load_ir(IR_IDCODE);
    expect_register(32, TAP_BITS'(IDCODE_VALUE), "IDCODE");

    // BYPASS and every code without a register of its own
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) begin
        continue;
      end
      load_ir(4'(code));
      expect_register(1, '0, $sformatf("instruction %b as BYPASS", 4'(code)));
    end

    // MBIST_CTRL captures 0, and Update-DR with 0 launches nothing
    load_ir(IR_MBIST_CTRL);
    value = '0;
    value[15:0] = 16'h5A5A;
    scan_dr(17, value, captured);
    if (captured[0] !== 1'b0 || captured[16:1] !== value[15:0]) begin
      fail($sformatf("MBIST_CTRL gave %h for %h", captured[16:0], value[15:0]));
    end

    // MBIST_STATUS after reset, whose Update-DR launches nothing either
    load_ir(IR_MBIST_STATUS);
    expect_register(MBIST_STATUS_BITS, status_expected(1'b0, 1'b0, 1'b0), "MBIST_STATUS after reset");
    expect_status(BIST_BITS, 32'h0, "no launch from other registers");

    // Five TMS cycles reach Test-Logic-Reset from every state
    for (int state = 0; state < 16; state++) begin
      from_state = tap_state_t'(state);
      load_ir(IR_BYPASS);
      tap_goto(from_state);
      repeat (5) begin
        tap_clock(1'b1, 1'b1, unused);
      end
      if (tap_state != TLR) begin
        fail($sformatf("bench: own controller in %s after five TMS cycles", tap_state.name()));
      end
      tap_move(1'b0);
      expect_register(32, TAP_BITS'(IDCODE_VALUE), $sformatf("IDCODE after five TMS cycles from %s", from_state.name()));
    end

    // tap_trst_n in the middle of a scan
    load_ir(IR_BYPASS);
    tap_goto(SHIFT_DR);
    repeat (9) tap_move(1'b0);
    @(negedge tap_tck);
    #7.0;
    tap_trst_n = 1'b0;
    tap_state = TLR;
    repeat (2) @(posedge tap_tck);
    if (tap_tdo !== 1'b0) begin
      fail($sformatf("tap_tdo %b with tap_trst_n low", tap_tdo));
    end
    #13.0;
    tap_trst_n = 1'b1;
    repeat (3) tap_move(1'b0);
    expect_register(32, TAP_BITS'(IDCODE_VALUE), "IDCODE after tap_trst_n in a scan");

    // Update-DR of MBIST_CTRL with 1 launches, and a TAP reset leaves the run going
    tap_launch();
    load_ir(IR_MBIST_STATUS);
    scan_dr(2, '0, captured);
    if (captured[1:0] !== 2'b10) begin
      fail($sformatf("MBIST_STATUS done and busy %b after a launch", captured[1:0]));
    end
    expect_status(BIST_BITS, 32'h1 << ST_BIST_BUSY, "BIST_BUSY after a TAP launch");
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    tap_state = TLR;
    repeat (3) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    repeat (3) tap_move(1'b0);
    expect_status(BIST_BITS, 32'h1 << ST_BIST_BUSY, "BIST_BUSY after tap_trst_n");
    poll_tap_done(busy_polls, seen);
    scan_dr(MBIST_STATUS_BITS, '0, captured);
    check_mbist_status(captured, status_expected(1'b1, 1'b0, 1'b0), "run across tap_trst_n");
  endtask

  // Sequence
  initial begin
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "bist_tap";
    end
    if (!$value$plusargs("start=%s", start_state)) begin
      start_state = "x";
    end
    $display("run %s from %s", run_name, start_state);
    check_start_state();

    reset_all();
    wait_status(ST_READY, 1'b1, 400, "READY after reset");
    expect_read(ADDR_ID, ID_VALUE, "ID");

    case (run_name)
      "bist_tap": run_bist_tap(1'b0);
      "bist_faults": run_bist_tap(1'b1);
      "bist_apb": run_bist_apb();
      "tap": run_tap();
      default: fail($sformatf("no run named %s", run_name));
    endcase
    finish_run();
  end

endmodule
