// Code matcher of one receiver. A photon is scored for five candidate emitters
// (context indices RECEIVER to RECEIVER+4, the own emitter in the middle) in
// three stages: differences to the history with their spacing points, pair
// scores and delays per candidate, and the owner. The differences and their
// points are shared by all candidates, so the only work per candidate and
// difference is a 4-bit compare against the code.
module part_matcher
  import hist_pkg::*;
#(
  parameter int RECEIVER = 0
) (
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  input  logic [$clog2(AGE_LIMIT)-1:0]    cycle_count,

  input  logic                            photon_valid,
  input  logic [TS_W-1:0]                 photon_time,
  input  logic                            photon_window,

  input  logic [4:0][3:0]                 candidate_c1,
  input  logic [4:0][3:0]                 candidate_c2,
  input  logic [4:0][4:0]                 candidate_spacing,
  input  logic [4:0][4:0]                 owner_spacing,
  input  logic [4:0]                      candidate_valid,

  input  logic [3:0]                      tol_fine,
  input  logic [3:0]                      tol_coarse,
  input  logic [2:0]                      threshold,
  input  logic [TS_W-1:0]                 delay_origin,

  output logic                            hit_valid,
  output logic [3:0]                      hit_owner,
  output logic [BIN_W-1:0]                hit_bin,
  output logic                            matcher_idle
);

  localparam int DEPTH = HISTORY_DEPTH;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int CANDIDATES = 5;

  // Differences are taken 48 LSB short of t - h, so a spacing of 2 + c cycles
  // shows as c in bits [8:5] with the error as bits [4:0] around 16. A difference
  // outside 0 to 511 is beyond any tolerance of 15 or less. Its bits [4:0] are
  // cleared, which reads as an error of 16, so nine bits do the work of the
  // saturated ten.
  localparam int SPAN_W = DIFF_W - 1;
  localparam logic [TS_W-1:0] SPACING_BIAS = TS_W'(48);

  // Candidates in order of preference on equal scores: own, r-1, r+1, r-2, r+2
  localparam int PREFERENCE [CANDIDATES] = '{2, 1, 3, 0, 4};

  function automatic int pair_index(int newer, int older);
    return newer * (2 * DEPTH - newer - 1) / 2 + older - newer - 1;
  endfunction

  // Within tolerance, from bits [4:0] of a biased difference. The error is
  // residue - 16 from 16 up and 16 - residue below, and the extra bit turns
  // the compare into a strict one below 16.
  function automatic logic near(logic [4:0] residue, logic [3:0] tolerance);
    return {residue[3:0] ^ {4{~residue[4]}}, ~residue[4]} < {tolerance, 1'b1};
  endfunction

  logic [DEPTH-2:0][TS_W-1:0]   entry_time;
  logic [DEPTH-1:0]             entry_usable;
  logic [PAIRS-1:0][3:0]        pair_code;
  logic [PAIRS-1:0]             gap_fine;
  logic [PAIRS-1:0]             gap_any;
  logic [DEPTH-2:0][3:0]        recent_code;
  logic [DEPTH-2:0]             recent_fine;
  logic [DEPTH-2:0]             recent_any;

  // Stage 1: differences to the history and their points
  // The photon's spacings are judged here, so that only their code field and
  // points go on to the scoring stage and into the history.
  logic [DEPTH-2:0][3:0]        difference_code;
  logic [DEPTH-2:0]             difference_fine;
  logic [DEPTH-2:0]             difference_any;
  // Only bits [13:3] go on, but the low bits borrow into them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TS_W-1:0]              offset_time;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TS_W-1:3]              offset_time_q;
  logic                         score_valid;
  logic                         score_window;

  // The history keeps each time with the bias already added, so that the
  // subtract here has two operands.
  always_comb begin
    logic [TS_W-1:0] biased;
    logic [4:0]      residue;
    for (int a = 0; a < DEPTH - 1; a++) begin
      biased = photon_time - entry_time[a];
      residue = (biased[TS_W-1:SPAN_W] == '0) ? biased[4:0] : 5'd0;
      difference_code[a] = biased[SPAN_W-1:5];
      difference_fine[a] = near(residue, tol_fine);
      difference_any[a] = difference_fine[a] | near(residue, tol_coarse);
    end
  end

  assign offset_time = photon_time - delay_origin;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= photon_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_code <= difference_code;
    recent_fine <= difference_fine;
    recent_any <= difference_any;
    offset_time_q <= offset_time[TS_W-1:3];
    score_window <= photon_window;
  end

  part_history u_history (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cycle_count(cycle_count),
    .time_write(photon_valid),
    .new_time(photon_time + SPACING_BIAS),
    .pair_write(score_valid),
    .new_code(recent_code),
    .new_fine(recent_fine),
    .new_any(recent_any),
    .entry_time(entry_time),
    .entry_usable(entry_usable),
    .pair_code(pair_code),
    .pair_fine(gap_fine),
    .pair_any(gap_any)
  );

  // Stage 2: spacing points, pair scores and delays
  logic [PAIRS-1:0]                       pair_live;
  logic [PAIRS-1:0]                       pair_three;
  logic [PAIRS-1:0]                       pair_four;
  logic [CANDIDATES-1:0][1:0]             score;
  logic [CANDIDATES-1:0]                  eligible;
  logic [CANDIDATES-1:0][TIMEBASE_W-1:0]  delay_high;
  logic [CANDIDATES-1:0][1:0]             score_q;
  logic [CANDIDATES-1:0]                  eligible_q;
  logic [BIN_W-3:0]                       delay_base_q;
  logic [1:0]                             bin_low_q;

  // Points shared by all candidates
  // The points of the history's own pairs were found when their newer entry
  // was the photon, so no spacing is judged again here.
  always_comb begin
    for (int newer = 0; newer < DEPTH - 1; newer++) begin
      for (int older = newer + 1; older < DEPTH; older++) begin
        pair_live[pair_index(newer, older)] = entry_usable[newer] & entry_usable[older]
                                              & recent_any[newer] & gap_any[pair_index(newer, older)];
        pair_three[pair_index(newer, older)] = recent_fine[newer] | gap_fine[pair_index(newer, older)];
        pair_four[pair_index(newer, older)] = recent_fine[newer] & gap_fine[pair_index(newer, older)];
      end
    end
  end

  // Candidate scores
  // Score code 1, 2 and 3 stand for 2, 3 and 4 points. A pair scores only
  // with a point on each spacing, so no candidate scores 1.
  always_comb begin
    logic [DEPTH-2:0] recent_hit;
    logic             both;
    logic             two;
    logic             three;
    logic             four;
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int a = 0; a < DEPTH - 1; a++) begin
        recent_hit[a] = recent_code[a] == candidate_c2[k];
      end
      two = 1'b0;
      three = 1'b0;
      four = 1'b0;
      for (int newer = 0; newer < DEPTH - 1; newer++) begin
        for (int older = newer + 1; older < DEPTH; older++) begin
          both = pair_live[pair_index(newer, older)] & recent_hit[newer]
                 & (pair_code[pair_index(newer, older)] == candidate_c1[k]);
          two = two | both;
          three = three | (both & pair_three[pair_index(newer, older)]);
          four = four | (both & pair_four[pair_index(newer, older)]);
        end
      end
      score[k] = four ? 2'd3 : three ? 2'd2 : two ? 2'd1 : 2'd0;
    end
  end

  // Delay below 4096 LSB, counted from the third fire
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_delay
    assign delay_high[k] = offset_time_q[TS_W-1:5] - TIMEBASE_W'(candidate_spacing[k]);
    assign eligible[k] = score_valid & score_window & candidate_valid[k]
                         & (delay_high[k] < TIMEBASE_W'(RANGE_LIMIT / 32));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
  end

  always_ff @(posedge clk) begin
    score_q <= score;
    delay_base_q <= offset_time_q[BIN_W+2:5];
    bin_low_q <= offset_time_q[4:3];
  end

  // Stage 3: owner
  logic [1:0]            required;
  logic [CANDIDATES-1:0] passing;
  logic [CANDIDATES-1:0] leading;
  logic [1:0]            best;
  logic [2:0]            winner;
  logic [2:0]            hit_candidate_q;

  assign required = (threshold <= 3'd2) ? 2'd1 : 2'(threshold - 3'd1);

  always_comb begin
    logic top;
    logic middle;
    top = 1'b0;
    middle = 1'b0;
    for (int k = 0; k < CANDIDATES; k++) begin
      passing[k] = eligible_q[k] & (score_q[k] >= required);
      top = top | (passing[k] & (score_q[k] == 2'd3));
      middle = middle | (passing[k] & (score_q[k] == 2'd2));
    end
    best = top ? 2'd3 : middle ? 2'd2 : 2'd1;
    for (int k = 0; k < CANDIDATES; k++) begin
      leading[k] = passing[k] & (score_q[k] == best);
    end
  end

  always_comb begin
    winner = 3'(PREFERENCE[CANDIDATES-1]);
    for (int n = CANDIDATES - 2; n >= 0; n--) begin
      if (leading[PREFERENCE[n]]) begin
        winner = 3'(PREFERENCE[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= |passing;
    end
  end

  // Only the owner's bin is built, from its own spacing sum, which
  // owner_spacing holds for this stage one cycle after the scoring stage's copy.
  always_ff @(posedge clk) begin
    hit_candidate_q <= winner;
    hit_bin <= {delay_base_q - (BIN_W-2)'(owner_spacing[winner]), bin_low_q};
  end

  assign hit_owner = 4'(RECEIVER) + 4'(hit_candidate_q);

  // Only a photon inside a shot window can still become a hit, so photons
  // outside it do not hold off the readout.
  assign matcher_idle = ~(score_valid & score_window) & ~|eligible_q & ~hit_valid;

endmodule
