module hist_top (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // TDC array
  input  logic [31:0]   tdc_valid,
  input  logic [447:0]  tdc_time,
  output logic          tdc_arm,
  output logic [31:0]   tdc_mask,
  output logic          tdc_epoch,

  // laser fire controller
  output logic [31:0]   fire_pulse,
  output logic          fire_shot,

  // readout stream
  output logic          readout_valid,
  input  logic          readout_ready,
  output logic [63:0]   readout_data,
  output logic          readout_last,

  // APB
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode,

  // TAP
  input  logic          tap_tck,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  input  logic          tap_trst_n
);

  import hist_pkg::*;

  // Core resets
  logic rst_async_n;
  logic rst_sync_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n)
  );

  // One flop per partition drives its synchronous reset, so the reset tree
  // of each partition starts at the partition's pin. Scan takes the pin.
  logic [NUM_PART-1:0] part_rst_q;
  logic [NUM_PART-1:0] part_rst_n;

  always_ff @(posedge core_clk) begin
    part_rst_q <= {NUM_PART{rst_sync_n}};
  end

  assign part_rst_n = test_mode ? {NUM_PART{core_rst_n}} : part_rst_q;

  // Unit wiring
  logic                                      window;
  logic [31:0]                               cfg_mask;
  logic [NUM_PART-1:0][RX_PER_PART-1:0]      ts_start;
  logic [NUM_PART-1:0][RX_PER_PART*TS_W/2-1:0] ts_half;
  logic [NUM_PART-1:0]                       ts_window;

  logic                                      cfg_run;
  logic [15:0]                               cfg_period;
  logic [15:0]                               cfg_shots;
  logic [15:0]                               cfg_settle;
  logic                                      seq_running;
  logic                                      seq_readout;
  logic                                      seq_ready;
  logic                                      seq_idle;

  logic                                      fetch_req;
  logic [7:0]                                fetch_entry;
  logic                                      fetch_valid;
  logic [NUM_EMIT*8-1:0]                     fetch_data;

  logic [NUM_PART-1:0][CTX_EMIT*8-1:0]       ctx_code;
  logic [NUM_PART-1:0][CTX_EMIT-1:0]         ctx_valid;
  logic [NUM_PART-1:0][TIMEBASE_W-1:0]       ctx_t0;
  logic [NUM_PART-1:0]                       ctx_commit;

  logic [NUM_PART-1:0]                       part_ready;
  logic [NUM_PART-1:0]                       part_empty;
  logic                                      crossing_empty;
  logic [NUM_PART-1:0]                       ro_start;
  logic                                      ro_done;
  logic [NUM_PART-1:0]                       ro_valid;
  logic [NUM_PART-1:0][63:0]                 ro_data;
  logic [NUM_PART-1:0]                       ro_last;
  logic [NUM_PART-1:0]                       ro_ready;

  logic [NUM_PART-1:0][1:0]                  xout_lo_valid;
  logic [NUM_PART-1:0][1:0]                  xout_lo_emit;
  logic [NUM_PART-1:0][2*BIN_W-1:0]          xout_lo_bin;
  logic [NUM_PART-1:0][1:0]                  xout_hi_valid;
  logic [NUM_PART-1:0][1:0]                  xout_hi_emit;
  logic [NUM_PART-1:0][2*BIN_W-1:0]          xout_hi_bin;
  logic [NUM_PART-1:0][1:0]                  xin_lo_valid;
  logic [NUM_PART-1:0][1:0]                  xin_lo_emit;
  logic [NUM_PART-1:0][2*BIN_W-1:0]          xin_lo_bin;
  logic [NUM_PART-1:0][1:0]                  xin_hi_valid;
  logic [NUM_PART-1:0][1:0]                  xin_hi_emit;
  logic [NUM_PART-1:0][2*BIN_W-1:0]          xin_hi_bin;

  logic                                      csr_req;
  logic                                      csr_write;
  logic [11:0]                               csr_addr;
  logic [31:0]                               csr_wdata;
  logic                                      csr_ack;
  logic [31:0]                               csr_rdata;
  logic                                      csr_error;

  logic                                      code_req;
  logic                                      code_write;
  logic [7:0]                                code_entry;
  logic [2:0]                                code_word;
  logic [31:0]                               code_wdata;
  logic                                      code_ack;
  logic [31:0]                               code_rdata;

  logic [NUM_PART-1:0]                       reg_wr;
  logic [3:0]                                reg_addr;
  logic [15:0]                               reg_wdata;
  logic [NUM_PART-1:0][15:0]                 reg_rdata;

  logic                                      tap_launch_request;
  logic [24+9*NUM_MACROS-1:0]                tap_status;
  logic                                      tap_status_valid;
  logic                                      tap_status_ack;

  logic                                      bist_launch;
  logic                                      bist_busy;
  logic                                      bist_hold;
  logic                                      bist_done;
  logic [NUM_MACROS-1:0]                     bist_fail;
  logic [3:0][7:0]                           bist_code_address;
  logic                                      bist_en;
  logic                                      bist_port;
  logic                                      bist_men;
  logic                                      bist_wen;
  logic                                      bist_ren;
  logic [8:0]                                bist_addr;
  logic                                      bist_data;
  logic                                      bist_clear;
  logic                                      bist_end;
  logic [NUM_PART-1:0][3:0]                  part_bist_fail;
  logic [NUM_PART-1:0]                       part_bist_done;

  logic                                      cbist_en;
  logic [3:0]                                cbist_men;
  logic [3:0]                                cbist_wen;
  logic [3:0]                                cbist_ren;
  logic [7:0]                                cbist_addr;
  logic [3:0]                                cbist_data;
  logic [3:0]                                code_ones_q;
  logic [3:0]                                code_zeros_q;

  // TDC capture
  top_tdc_capture u_capture (
    .clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .tdc_valid(tdc_valid),
    .tdc_time(tdc_time),
    .tdc_mask(tdc_mask),
    .window(window),
    .cfg_mask(cfg_mask),
    .ts_start(ts_start),
    .ts_half(ts_half),
    .ts_window(ts_window)
  );

  // Time base and shot sequencer
  top_sequencer u_sequencer (
    .clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .rst_async_n(rst_async_n),
    .cfg_run(cfg_run),
    .cfg_period(cfg_period),
    .cfg_shots(cfg_shots),
    .cfg_settle(cfg_settle),
    .bist_busy(bist_busy),
    .seq_running(seq_running),
    .seq_readout(seq_readout),
    .seq_ready(seq_ready),
    .seq_idle(seq_idle),
    .tdc_epoch(tdc_epoch),
    .tdc_arm(tdc_arm),
    .fire_pulse(fire_pulse),
    .fire_shot(fire_shot),
    .window(window),
    .fetch_req(fetch_req),
    .fetch_entry(fetch_entry),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .ctx_code(ctx_code),
    .ctx_valid(ctx_valid),
    .ctx_t0(ctx_t0),
    .ctx_commit(ctx_commit),
    .part_ready(part_ready),
    .part_empty(part_empty),
    .crossing_empty(crossing_empty),
    .ro_start(ro_start),
    .ro_done(ro_done)
  );

  // Code table
  top_code_table u_code_table (
    .clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .fetch_req(fetch_req),
    .fetch_entry(fetch_entry),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .code_req(code_req),
    .code_write(code_write),
    .code_entry(code_entry),
    .code_word(code_word),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata),
    .bist_hold(bist_hold),
    .cbist_en(cbist_en),
    .cbist_men(cbist_men),
    .cbist_wen(cbist_wen),
    .cbist_ren(cbist_ren),
    .cbist_addr(cbist_addr),
    .cbist_data(cbist_data),
    .code_ones_q(code_ones_q),
    .code_zeros_q(code_zeros_q)
  );

  // Crossing registers
  top_crossing u_crossing (
    .clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .xout_lo_valid(xout_lo_valid),
    .xout_lo_emit(xout_lo_emit),
    .xout_lo_bin(xout_lo_bin),
    .xout_hi_valid(xout_hi_valid),
    .xout_hi_emit(xout_hi_emit),
    .xout_hi_bin(xout_hi_bin),
    .xin_lo_valid(xin_lo_valid),
    .xin_lo_emit(xin_lo_emit),
    .xin_lo_bin(xin_lo_bin),
    .xin_hi_valid(xin_hi_valid),
    .xin_hi_emit(xin_hi_emit),
    .xin_hi_bin(xin_hi_bin),
    .crossing_empty(crossing_empty)
  );

  // Readout merge
  top_readout_merge u_readout (
    .clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .rst_async_n(rst_async_n),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .readout_valid(readout_valid),
    .readout_data(readout_data),
    .readout_last(readout_last),
    .readout_ready(readout_ready),
    .ro_done(ro_done)
  );

  // APB slave and register file
  top_apb u_apb (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error)
  );

  top_regs u_regs (
    .core_clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .cfg_run(cfg_run),
    .cfg_period(cfg_period),
    .cfg_shots(cfg_shots),
    .cfg_settle(cfg_settle),
    .cfg_mask(cfg_mask),
    .seq_running(seq_running),
    .seq_readout(seq_readout),
    .seq_ready(seq_ready),
    .seq_idle(seq_idle),
    .code_req(code_req),
    .code_write(code_write),
    .code_entry(code_entry),
    .code_word(code_word),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .part_ready(part_ready),
    .tap_launch_request(tap_launch_request),
    .bist_launch(bist_launch),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_code_address(bist_code_address),
    .tap_status(tap_status),
    .tap_status_valid(tap_status_valid),
    .tap_status_ack(tap_status_ack),
    .tap_trst_n(tap_trst_n)
  );

  // TAP
  top_tap u_tap (
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .core_rst_async_n(rst_async_n),
    .tap_launch_request(tap_launch_request),
    .tap_status(tap_status),
    .tap_status_valid(tap_status_valid),
    .tap_status_ack(tap_status_ack)
  );

  // Memory BIST controller
  top_mbist u_mbist (
    .core_clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .bist_launch(bist_launch),
    .bist_busy(bist_busy),
    .bist_hold(bist_hold),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_code_address(bist_code_address),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_end(bist_end),
    .part_bist_fail(part_bist_fail),
    .part_bist_done(part_bist_done),
    .cbist_en(cbist_en),
    .cbist_men(cbist_men),
    .cbist_wen(cbist_wen),
    .cbist_ren(cbist_ren),
    .cbist_addr(cbist_addr),
    .cbist_data(cbist_data),
    .code_ones_q(code_ones_q),
    .code_zeros_q(code_zeros_q)
  );

  // Partitions
  // The chains of each partition continue through top segments that the
  // flow inserts, so the partitions' scan outputs end here in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PART-1:0][SCAN_PER_PART-1:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  hist_part u_part0 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(part_scan_out[0]),
    .ts_start(ts_start[0]),
    .ts_half(ts_half[0]),
    .ts_window(ts_window[0]),
    .ctx_code(ctx_code[0]),
    .ctx_valid(ctx_valid[0]),
    .ctx_t0(ctx_t0[0]),
    .ctx_commit(ctx_commit[0]),
    .ro_start(ro_start[0]),
    .ro_valid(ro_valid[0]),
    .ro_ready(ro_ready[0]),
    .ro_data(ro_data[0]),
    .ro_last(ro_last[0]),
    .part_empty(part_empty[0]),
    .part_ready(part_ready[0]),
    .reg_wr(reg_wr[0]),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[0]),
    .xout_lo_valid(xout_lo_valid[0]),
    .xout_lo_emit(xout_lo_emit[0]),
    .xout_lo_bin(xout_lo_bin[0]),
    .xout_hi_valid(xout_hi_valid[0]),
    .xout_hi_emit(xout_hi_emit[0]),
    .xout_hi_bin(xout_hi_bin[0]),
    .xin_lo_valid(xin_lo_valid[0]),
    .xin_lo_emit(xin_lo_emit[0]),
    .xin_lo_bin(xin_lo_bin[0]),
    .xin_hi_valid(xin_hi_valid[0]),
    .xin_hi_emit(xin_hi_emit[0]),
    .xin_hi_bin(xin_hi_bin[0]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_end(bist_end),
    .bist_fail(part_bist_fail[0]),
    .bist_done(part_bist_done[0])
  );

  hist_part u_part1 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(part_scan_out[1]),
    .ts_start(ts_start[1]),
    .ts_half(ts_half[1]),
    .ts_window(ts_window[1]),
    .ctx_code(ctx_code[1]),
    .ctx_valid(ctx_valid[1]),
    .ctx_t0(ctx_t0[1]),
    .ctx_commit(ctx_commit[1]),
    .ro_start(ro_start[1]),
    .ro_valid(ro_valid[1]),
    .ro_ready(ro_ready[1]),
    .ro_data(ro_data[1]),
    .ro_last(ro_last[1]),
    .part_empty(part_empty[1]),
    .part_ready(part_ready[1]),
    .reg_wr(reg_wr[1]),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[1]),
    .xout_lo_valid(xout_lo_valid[1]),
    .xout_lo_emit(xout_lo_emit[1]),
    .xout_lo_bin(xout_lo_bin[1]),
    .xout_hi_valid(xout_hi_valid[1]),
    .xout_hi_emit(xout_hi_emit[1]),
    .xout_hi_bin(xout_hi_bin[1]),
    .xin_lo_valid(xin_lo_valid[1]),
    .xin_lo_emit(xin_lo_emit[1]),
    .xin_lo_bin(xin_lo_bin[1]),
    .xin_hi_valid(xin_hi_valid[1]),
    .xin_hi_emit(xin_hi_emit[1]),
    .xin_hi_bin(xin_hi_bin[1]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_end(bist_end),
    .bist_fail(part_bist_fail[1]),
    .bist_done(part_bist_done[1])
  );

  hist_part u_part2 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(part_scan_out[2]),
    .ts_start(ts_start[2]),
    .ts_half(ts_half[2]),
    .ts_window(ts_window[2]),
    .ctx_code(ctx_code[2]),
    .ctx_valid(ctx_valid[2]),
    .ctx_t0(ctx_t0[2]),
    .ctx_commit(ctx_commit[2]),
    .ro_start(ro_start[2]),
    .ro_valid(ro_valid[2]),
    .ro_ready(ro_ready[2]),
    .ro_data(ro_data[2]),
    .ro_last(ro_last[2]),
    .part_empty(part_empty[2]),
    .part_ready(part_ready[2]),
    .reg_wr(reg_wr[2]),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[2]),
    .xout_lo_valid(xout_lo_valid[2]),
    .xout_lo_emit(xout_lo_emit[2]),
    .xout_lo_bin(xout_lo_bin[2]),
    .xout_hi_valid(xout_hi_valid[2]),
    .xout_hi_emit(xout_hi_emit[2]),
    .xout_hi_bin(xout_hi_bin[2]),
    .xin_lo_valid(xin_lo_valid[2]),
    .xin_lo_emit(xin_lo_emit[2]),
    .xin_lo_bin(xin_lo_bin[2]),
    .xin_hi_valid(xin_hi_valid[2]),
    .xin_hi_emit(xin_hi_emit[2]),
    .xin_hi_bin(xin_hi_bin[2]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_end(bist_end),
    .bist_fail(part_bist_fail[2]),
    .bist_done(part_bist_done[2])
  );

  hist_part u_part3 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(part_scan_out[3]),
    .ts_start(ts_start[3]),
    .ts_half(ts_half[3]),
    .ts_window(ts_window[3]),
    .ctx_code(ctx_code[3]),
    .ctx_valid(ctx_valid[3]),
    .ctx_t0(ctx_t0[3]),
    .ctx_commit(ctx_commit[3]),
    .ro_start(ro_start[3]),
    .ro_valid(ro_valid[3]),
    .ro_ready(ro_ready[3]),
    .ro_data(ro_data[3]),
    .ro_last(ro_last[3]),
    .part_empty(part_empty[3]),
    .part_ready(part_ready[3]),
    .reg_wr(reg_wr[3]),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata[3]),
    .xout_lo_valid(xout_lo_valid[3]),
    .xout_lo_emit(xout_lo_emit[3]),
    .xout_lo_bin(xout_lo_bin[3]),
    .xout_hi_valid(xout_hi_valid[3]),
    .xout_hi_emit(xout_hi_emit[3]),
    .xout_hi_bin(xout_hi_bin[3]),
    .xin_lo_valid(xin_lo_valid[3]),
    .xin_lo_emit(xin_lo_emit[3]),
    .xin_lo_bin(xin_lo_bin[3]),
    .xin_hi_valid(xin_hi_valid[3]),
    .xin_hi_emit(xin_hi_emit[3]),
    .xin_hi_bin(xin_hi_bin[3]),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_end(bist_end),
    .bist_fail(part_bist_fail[3]),
    .bist_done(part_bist_done[3])
  );

endmodule
