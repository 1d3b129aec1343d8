module hist_part (
  input  logic         core_clk,
  input  logic         core_rst_n,
  // test_mode and scan_in drive only what the flow inserts
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,

  // timestamp halves
  input  logic [7:0]   ts_start,
  input  logic [55:0]  ts_half,
  input  logic         ts_window,

  // shot context
  input  logic [95:0]  ctx_code,
  input  logic [11:0]  ctx_valid,
  input  logic [8:0]   ctx_t0,
  input  logic         ctx_commit,

  // readout stream
  input  logic         ro_start,
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [63:0]  ro_data,
  output logic         ro_last,

  // status
  output logic         part_empty,
  output logic         part_ready,

  // settings bus
  input  logic         reg_wr,
  input  logic [3:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,

  // crossing lanes
  output logic [1:0]   xout_lo_valid,
  output logic [1:0]   xout_lo_emit,
  output logic [17:0]  xout_lo_bin,
  output logic [1:0]   xout_hi_valid,
  output logic [1:0]   xout_hi_emit,
  output logic [17:0]  xout_hi_bin,
  input  logic [1:0]   xin_lo_valid,
  input  logic [1:0]   xin_lo_emit,
  input  logic [17:0]  xin_lo_bin,
  input  logic [1:0]   xin_hi_valid,
  input  logic [1:0]   xin_hi_emit,
  input  logic [17:0]  xin_hi_bin,

  // memory BIST broadcast
  input  logic         bist_en,
  input  logic         bist_port,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic         bist_end,
  output logic [3:0]   bist_fail,
  output logic         bist_done
);

  import hist_pkg::*;

  // In the RTL the chains are empty; the flow stitches them
  assign scan_out = '0;

  // Input stage
  logic                                readout_active;
  logic [RX_PER_PART-1:0]              photon_valid;
  logic [RX_PER_PART-1:0][TS_W-1:0]    photon_time;
  logic [RX_PER_PART-1:0]              photon_window;
  logic [3:0]                          readout_drops;
  logic [$clog2(AGE_LIMIT)-1:0]        cycle_count;
  logic [CTX_EMIT-1:0][3:0]            context_c1;
  logic [CTX_EMIT-1:0][3:0]            context_c2;
  logic [CTX_EMIT-1:0][4:0]            context_spacing;
  logic [CTX_EMIT-1:0][4:0]            owner_spacing;
  logic [CTX_EMIT-1:0]                 context_valid;
  logic [TS_W-1:0]                     delay_origin;
  logic                                input_idle;
  logic [TS_W-1:0]                     range_offset;

  part_input u_input (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ts_start(ts_start),
    .ts_half(ts_half),
    .ts_window(ts_window),
    .readout_active(readout_active),
    .range_offset(range_offset),
    .ctx_code(ctx_code),
    .ctx_valid(ctx_valid),
    .ctx_t0(ctx_t0),
    .ctx_commit(ctx_commit),
    .photon_valid(photon_valid),
    .photon_time(photon_time),
    .photon_window(photon_window),
    .readout_drops(readout_drops),
    .cycle_count(cycle_count),
    .context_c1(context_c1),
    .context_c2(context_c2),
    .context_spacing(context_spacing),
    .owner_spacing(owner_spacing),
    .context_valid(context_valid),
    .delay_origin(delay_origin),
    .input_idle(input_idle)
  );

  // Settings and status
  logic [3:0]                  tol_fine;
  logic [3:0]                  tol_coarse;
  logic [2:0]                  threshold;
  logic [NUM_BANK-1:0][2:0]    queue_drops;
  logic [NUM_BANK-1:0][8:0]    bist_fail_address;

  part_regs u_regs (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .queue_drops(queue_drops),
    .readout_drops(readout_drops),
    .bist_fail(bist_fail),
    .bist_fail_address(bist_fail_address),
    .tol_fine(tol_fine),
    .tol_coarse(tol_coarse),
    .threshold(threshold),
    .range_offset(range_offset)
  );

  // Matchers
  logic [RX_PER_PART-1:0]            hit_valid;
  logic [RX_PER_PART-1:0][3:0]       hit_owner;
  logic [RX_PER_PART-1:0][BIN_W-1:0] hit_bin;
  logic [RX_PER_PART-1:0]            matcher_idle;

  for (genvar i = 0; i < RX_PER_PART; i++) begin : g_matcher
    part_matcher #(
      .RECEIVER(i)
    ) u_matcher (
      .clk(core_clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .cycle_count(cycle_count),
      .photon_valid(photon_valid[i]),
      .photon_time(photon_time[i]),
      .photon_window(photon_window[i]),
      .candidate_c1(context_c1[i+4:i]),
      .candidate_c2(context_c2[i+4:i]),
      .candidate_spacing(context_spacing[i+4:i]),
      .owner_spacing(owner_spacing[i+4:i]),
      .candidate_valid(context_valid[i+4:i]),
      .tol_fine(tol_fine),
      .tol_coarse(tol_coarse),
      .threshold(threshold),
      .delay_origin(delay_origin),
      .hit_valid(hit_valid[i]),
      .hit_owner(hit_owner[i]),
      .hit_bin(hit_bin[i]),
      .matcher_idle(matcher_idle[i])
    );
  end

  // Bank router and crossing lanes
  logic [NUM_BANK-1:0][5:0]            source_valid;
  logic [NUM_BANK-1:0][5:0]            source_half;
  logic [NUM_BANK-1:0][5:0][BIN_W-1:0] source_bin;
  logic                                photon_idle;

  part_router u_router (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .hit_valid(hit_valid),
    .hit_owner(hit_owner),
    .hit_bin(hit_bin),
    .xin_lo_valid(xin_lo_valid),
    .xin_lo_emit(xin_lo_emit),
    .xin_lo_bin(xin_lo_bin),
    .xin_hi_valid(xin_hi_valid),
    .xin_hi_emit(xin_hi_emit),
    .xin_hi_bin(xin_hi_bin),
    .source_valid(source_valid),
    .source_half(source_half),
    .source_bin(source_bin),
    .xout_lo_valid(xout_lo_valid),
    .xout_lo_emit(xout_lo_emit),
    .xout_lo_bin(xout_lo_bin),
    .xout_hi_valid(xout_hi_valid),
    .xout_hi_emit(xout_hi_emit),
    .xout_hi_bin(xout_hi_bin),
    .input_idle(input_idle),
    .matcher_idle(matcher_idle),
    .photon_idle(photon_idle)
  );

  // Memory BIST interface
  logic                       bist_hold;
  logic                       macro_bist_en;
  logic                       macro_bist_a_men;
  logic                       macro_bist_a_wen;
  logic                       macro_bist_a_ren;
  logic [8:0]                 macro_bist_a_addr;
  logic [31:0]                macro_bist_a_din;
  logic                       macro_bist_b_men;
  logic                       macro_bist_b_wen;
  logic                       macro_bist_b_ren;
  logic [8:0]                 macro_bist_b_addr;
  logic [31:0]                macro_bist_b_din;
  logic [NUM_BANK-1:0][31:0]  a_dout_q;
  logic [NUM_BANK-1:0][31:0]  b_dout_q;

  part_bist u_bist (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bist_en(bist_en),
    .bist_port(bist_port),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_end(bist_end),
    .bist_fail(bist_fail),
    .bist_fail_address(bist_fail_address),
    .bist_done(bist_done),
    .bist_hold(bist_hold),
    .macro_bist_en(macro_bist_en),
    .macro_bist_a_men(macro_bist_a_men),
    .macro_bist_a_wen(macro_bist_a_wen),
    .macro_bist_a_ren(macro_bist_a_ren),
    .macro_bist_a_addr(macro_bist_a_addr),
    .macro_bist_a_din(macro_bist_a_din),
    .macro_bist_b_men(macro_bist_b_men),
    .macro_bist_b_wen(macro_bist_b_wen),
    .macro_bist_b_ren(macro_bist_b_ren),
    .macro_bist_b_addr(macro_bist_b_addr),
    .macro_bist_b_din(macro_bist_b_din),
    .a_dout_q(a_dout_q),
    .b_dout_q(b_dout_q)
  );

  // Histogram banks
  logic [NUM_BANK-1:0]       bank_empty;
  logic [NUM_BANK-1:0]       bank_ready;
  logic [NUM_BANK-1:0]       readout_read;
  logic [BIN_W-1:0]          readout_bin;

  for (genvar b = 0; b < NUM_BANK; b++) begin : g_bank
    part_bank u_bank (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .hit_valid(source_valid[b]),
      .hit_half(source_half[b]),
      .hit_bin(source_bin[b]),
      .drop_count(queue_drops[b]),
      .bank_empty(bank_empty[b]),
      .bank_ready(bank_ready[b]),
      .readout_read(readout_read[b]),
      .readout_bin(readout_bin),
      .a_dout_q(a_dout_q[b]),
      .b_dout_q(b_dout_q[b]),
      .bist_hold(bist_hold),
      .bist_en(macro_bist_en),
      .bist_a_men(macro_bist_a_men),
      .bist_a_wen(macro_bist_a_wen),
      .bist_a_ren(macro_bist_a_ren),
      .bist_a_addr(macro_bist_a_addr),
      .bist_a_din(macro_bist_a_din),
      .bist_b_men(macro_bist_b_men),
      .bist_b_wen(macro_bist_b_wen),
      .bist_b_ren(macro_bist_b_ren),
      .bist_b_addr(macro_bist_b_addr),
      .bist_b_din(macro_bist_b_din)
    );
  end

  // Readout and clear
  part_readout u_readout (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ro_start(ro_start),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .readout_active(readout_active),
    .readout_read(readout_read),
    .readout_bin(readout_bin),
    .bank_dout(a_dout_q)
  );

  // Status to the top
  // A BIST run owns the memories, so the partition is not ready while it holds them.
  assign part_empty = photon_idle & (&bank_empty);
  assign part_ready = (&bank_ready) & ~bist_hold;

endmodule
