// Photon input stage and shot context of one partition. A timestamp crosses
// from the top in two halves on consecutive cycles, so it is whole in the
// cycle after its lower half, and it leaves then with the window bit sampled
// in its start cycle. The codes are copied from the pins two cycles after
// ctx_commit, which is the cycle in which the first photon of the new window
// reaches the matcher's scoring stage, the only stage that reads them. The
// delay origin, 32 (T0 + 4) + range_offset, changes one cycle earlier for the
// difference stage, and a copy of each code's spacing sum one cycle later for
// the owner stage.
module part_input
  import hist_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  input  logic [RX_PER_PART-1:0]              ts_start,
  input  logic [RX_PER_PART-1:0][TS_W/2-1:0]  ts_half,
  input  logic                                ts_window,
  input  logic                                readout_active,
  input  logic [TS_W-1:0]                     range_offset,

  input  logic [CTX_EMIT-1:0][7:0]            ctx_code,
  input  logic [CTX_EMIT-1:0]                 ctx_valid,
  input  logic [TIMEBASE_W-1:0]               ctx_t0,
  input  logic                                ctx_commit,

  output logic [RX_PER_PART-1:0]              photon_valid,
  output logic [RX_PER_PART-1:0][TS_W-1:0]    photon_time,
  output logic [RX_PER_PART-1:0]              photon_window,
  output logic [3:0]                          readout_drops,
  output logic [$clog2(AGE_LIMIT)-1:0]        cycle_count,

  output logic [CTX_EMIT-1:0][3:0]            context_c1,
  output logic [CTX_EMIT-1:0][3:0]            context_c2,
  output logic [CTX_EMIT-1:0][4:0]            context_spacing,
  output logic [CTX_EMIT-1:0][4:0]            owner_spacing,
  output logic [CTX_EMIT-1:0]                 context_valid,
  output logic [TS_W-1:0]                     delay_origin,

  output logic                                input_idle
);

  localparam int HALF_W = TS_W / 2;

  logic [RX_PER_PART-1:0]             start_q;
  logic [RX_PER_PART-1:0][HALF_W-1:0] upper_q;
  logic [RX_PER_PART-1:0][HALF_W-1:0] lower_q;
  logic [RX_PER_PART-1:0]             window_q;
  logic [RX_PER_PART-1:0]             accepted;
  logic [RX_PER_PART-1:0]             dropped;
  logic [3:0]                         drop_count;

  // Timestamp halves
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_q <= '0;
    end else begin
      start_q <= ts_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RX_PER_PART; i++) begin
      if (ts_start[i]) begin
        upper_q[i] <= ts_half[i];
        window_q[i] <= ts_window;
      end
    end
    lower_q <= ts_half;
  end

  // The halves, and the history behind them, need at least two cycles between
  // starts on one receiver. The check starts once core_rst_n has been high at
  // this edge and the three before, because core_rst_n comes through three
  // flops in the top and it and start_q hold power-up values until the first
  // reset has passed them. $past keeps this flop chain inside the assertion,
  // out of synthesis.
  always_ff @(posedge clk) begin
    if (core_rst_n && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3)) begin
      assert ((ts_start & start_q) == '0)
        else $error("part_input: timestamps on consecutive cycles");
    end
  end

  // Drops during readout
  // readout_active is looked at one cycle after the start half, so that it can
  // come from a flop set by ro_start.
  assign accepted = start_q & ~{RX_PER_PART{readout_active}};
  assign dropped = start_q & {RX_PER_PART{readout_active}};

  always_comb begin
    drop_count = '0;
    for (int i = 0; i < RX_PER_PART; i++) begin
      drop_count = drop_count + 4'(dropped[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      photon_valid <= '0;
      readout_drops <= '0;
    end else begin
      photon_valid <= accepted;
      readout_drops <= drop_count;
    end
  end

  // Whole timestamps
  for (genvar i = 0; i < RX_PER_PART; i++) begin : g_photon
    assign photon_time[i] = {upper_q[i], lower_q[i]};
  end

  assign photon_window = window_q;

  // History age count
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // Shot context
  logic                                commit_q;
  logic                                load_context;
  logic                                load_owner;
  logic                                context_clk;
  logic                                owner_clk;
  logic [TIMEBASE_W-1:0]               t0_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_q <= 1'b0;
      load_context <= 1'b0;
    end else begin
      commit_q <= ctx_commit;
      load_context <= commit_q;
    end
  end

  // The owner stage's copy follows the scoring stage's by exactly one cycle,
  // also when a reset cuts in between, so its load enable takes no reset.
  always_ff @(posedge clk) begin
    load_owner <= load_context;
  end

  // Delay origin
  // The third fire of emitter j is at T0 + 4 + c1 + c2, so the matchers take
  // D = t - delay_origin - 32 (c1 + c2). ctx_t0 holds from the commit cycle on.
  always_ff @(posedge clk) begin
    if (ctx_commit) begin
      t0_q <= ctx_t0;
    end
    delay_origin <= {range_offset[TS_W-1:5] + t0_q + TIMEBASE_W'(4), range_offset[4:0]};
  end

  clock_gate u_context_gate (
    .clk(clk),
    .enable(load_context),
    .test_enable(scan_en),
    .gclk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    for (int j = 0; j < CTX_EMIT; j++) begin
      context_c1[j] <= ctx_code[j][3:0];
      context_c2[j] <= ctx_code[j][7:4];
      context_spacing[j] <= 5'(ctx_code[j][3:0]) + 5'(ctx_code[j][7:4]);
    end
    context_valid <= ctx_valid;
  end

  clock_gate u_owner_gate (
    .clk(clk),
    .enable(load_owner),
    .test_enable(scan_en),
    .gclk(owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    owner_spacing <= context_spacing;
  end

  // Photons outside a shot window never become hits, so only windowed ones
  // count as in flight. A noisy channel then cannot hold off the readout.
  assign input_idle = ~|(start_q & window_q) & ~|(photon_valid & photon_window);

endmodule
