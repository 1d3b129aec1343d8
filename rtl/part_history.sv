// Timestamp history of one receiver, newest entry first. Each entry keeps, for
// every older entry, the code field of their biased difference and the points
// that the difference earned, all taken over from the matcher when it was the
// photon being scored. All but the oldest entry keep their time. Times are
// written from the difference stage and the rest from the scoring stage one
// cycle later, which the two-cycle spacing of a receiver's photons allows.
module part_history
  import hist_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   core_rst_n,
  input  logic                                                   scan_en,
  input  logic [$clog2(AGE_LIMIT)-1:0]                           cycle_count,

  input  logic                                                   time_write,
  input  logic [TS_W-1:0]                                        new_time,
  input  logic                                                   pair_write,
  input  logic [HISTORY_DEPTH-2:0][3:0]                          new_code,
  input  logic [HISTORY_DEPTH-2:0]                               new_fine,
  input  logic [HISTORY_DEPTH-2:0]                               new_any,

  output logic [HISTORY_DEPTH-2:0][TS_W-1:0]                     entry_time,
  output logic [HISTORY_DEPTH-1:0]                               entry_usable,
  output logic [HISTORY_DEPTH*(HISTORY_DEPTH-1)/2-1:0][3:0]     pair_code,
  output logic [HISTORY_DEPTH*(HISTORY_DEPTH-1)/2-1:0]          pair_fine,
  output logic [HISTORY_DEPTH*(HISTORY_DEPTH-1)/2-1:0]          pair_any
);

  localparam int DEPTH = HISTORY_DEPTH;
  localparam int AGE_W = $clog2(AGE_LIMIT);

  // Pairs are listed by newer entry, each followed by its older entries in order.
  function automatic int pair_index(int newer, int older);
    return newer * (2 * DEPTH - newer - 1) / 2 + older - newer - 1;
  endfunction

  logic                        time_clk;
  logic                        pair_clk;
  logic [DEPTH-1:0][AGE_W-1:0] entry_stamp;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            expiring;

  clock_gate u_time_gate (
    .clk(clk),
    .enable(time_write),
    .test_enable(scan_en),
    .gclk(time_clk)
  );

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_write),
    .test_enable(scan_en),
    .gclk(pair_clk)
  );

  // Times
  // The oldest entry is only ever the older one of a pair, so its time is not kept.
  always_ff @(posedge time_clk) begin
    entry_time[0] <= new_time;
    for (int k = 1; k < DEPTH - 1; k++) begin
      entry_time[k] <= entry_time[k-1];
    end
  end

  // Pairs and stamps
  // A pair keeps the points of its spacing rather than the error, so it keeps
  // the tolerances that were in force when its newer entry was scored.
  always_ff @(posedge pair_clk) begin
    entry_stamp <= {entry_stamp[DEPTH-2:0], cycle_count};
    for (int older = 1; older < DEPTH; older++) begin
      pair_code[pair_index(0, older)] <= new_code[older-1];
      pair_fine[pair_index(0, older)] <= new_fine[older-1];
      pair_any[pair_index(0, older)] <= new_any[older-1];
    end
    for (int newer = 1; newer < DEPTH - 1; newer++) begin
      for (int older = newer + 1; older < DEPTH; older++) begin
        pair_code[pair_index(newer, older)] <= pair_code[pair_index(newer - 1, older - 1)];
        pair_fine[pair_index(newer, older)] <= pair_fine[pair_index(newer - 1, older - 1)];
        pair_any[pair_index(newer, older)] <= pair_any[pair_index(newer - 1, older - 1)];
      end
    end
  end

  // Expiry
  // Entries are stamped in the scoring stage, and every photon is scored three
  // cycles after it was at the pins. So an entry stops being usable when the
  // count comes round to its stamp, for a photon 64 cycles younger.
  for (genvar k = 0; k < DEPTH; k++) begin : g_expiry
    assign expiring[k] = entry_stamp[k] == cycle_count;
  end

  assign entry_usable = entry_valid & ~expiring;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
    end else if (pair_write) begin
      entry_valid <= {entry_usable[DEPTH-2:0], 1'b1};
    end else begin
      entry_valid <= entry_usable;
    end
  end

endmodule
