`timescale 1ns / 1ps
// Reference model of attribution and histograms for the testbench
package hist_ref_pkg;

  localparam int NUM_CHAN = 32;
  localparam int NUM_PART = 4;
  localparam int NUM_BIN = 512;
  localparam int NUM_BEAT = 4096;
  localparam int HISTORY_DEPTH = 5;
  localparam int AGE_LIMIT = 64;
  localparam int WINDOW_CYCLES = 192;
  localparam int PERIOD_FLOOR = 192;
  localparam int RANGE_LIMIT = 4096;
  localparam int DIFF_MAX = 1023;
  localparam int COUNT_MAX = 65535;

  // APB addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SHOT_PERIOD = 12'h00C;
  localparam logic [11:0] ADDR_STEP_SHOTS = 12'h010;
  localparam logic [11:0] ADDR_ARM_SETTLE = 12'h014;
  localparam logic [11:0] ADDR_MATCH = 12'h018;
  localparam logic [11:0] ADDR_RANGE_OFFSET = 12'h01C;
  localparam logic [11:0] ADDR_CHAN_MASK = 12'h020;
  localparam logic [11:0] ADDR_CODE_INDEX = 12'h024;
  localparam logic [11:0] ADDR_CODE_DATA = 12'h040;
  localparam logic [11:0] ADDR_DROP_QUEUE = 12'h080;
  localparam logic [11:0] ADDR_DROP_READOUT = 12'h090;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h0C0;

  localparam logic [31:0] ID_VALUE = 32'h4849_5354;
  localparam logic [31:0] IDCODE_VALUE = 32'h1484_9001;
  localparam logic [31:0] MATCH_DEFAULT = 32'h0000_0362;

  // STATUS bits
  localparam int ST_RUNNING = 0;
  localparam int ST_READOUT = 1;
  localparam int ST_READY = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_START_REFUSED = 8;
  localparam int ST_BIST_REFUSED = 9;
  localparam int ST_CODE_REFUSED = 10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MBIST_STATUS_BITS = 204;

  class hist_ref;

    // settings as the core sees them
    bit [7:0] code_table [256][NUM_CHAN];
    bit code_known [256];
    int tol_fine;
    int tol_coarse;
    int threshold;
    int range_offset;
    bit [31:0] chan_mask;

    // per receiver history, newest first
    // Each entry keeps the tolerances it was judged under, because a pair's first
    // spacing keeps the points it earned when its newer entry was the photon.
    int history_value [NUM_CHAN][$];
    longint history_arrival [NUM_CHAN][$];
    int history_fine [NUM_CHAN][$];
    int history_coarse [NUM_CHAN][$];

    int unsigned counts [NUM_CHAN][NUM_BIN];
    int unsigned attributed [NUM_CHAN];
    int unsigned crossing [NUM_CHAN];
    int unsigned photons;

    function new();
      for (int entry = 0; entry < 256; entry++) begin
        code_known[entry] = 0;
        for (int e = 0; e < NUM_CHAN; e++) begin
          code_table[entry][e] = 8'h00;
        end
      end
      reset_core();
    endfunction

    // Core reset: settings to defaults, histories dropped, banks cleared
    function void reset_core();
      set_match(MATCH_DEFAULT);
      range_offset = 0;
      chan_mask = '0;
      for (int r = 0; r < NUM_CHAN; r++) begin
        history_value[r].delete();
        history_arrival[r].delete();
        history_fine[r].delete();
        history_coarse[r].delete();
      end
      clear_counts();
    endfunction

    function void clear_counts();
      for (int e = 0; e < NUM_CHAN; e++) begin
        attributed[e] = 0;
        crossing[e] = 0;
        for (int b = 0; b < NUM_BIN; b++) begin
          counts[e][b] = 0;
        end
      end
      photons = 0;
    endfunction

    // A count written straight into a bank, as the SRAM models allow
    function void preload(int emitter, int bin, int unsigned count);
      counts[emitter][bin] = count;
    endfunction

    function void set_match(logic [31:0] value);
      tol_fine = int'(value[3:0]);
      tol_coarse = int'(value[7:4]);
      threshold = int'(value[10:8]);
      if (threshold == 0) begin
        threshold = 1;
      end
      if (threshold > 4) begin
        threshold = 4;
      end
    endfunction

    function void set_range_offset(logic [31:0] value);
      range_offset = int'($signed(value[13:0]));
    endfunction

    function void set_code_word(int entry, int word, logic [31:0] value);
      for (int k = 0; k < 4; k++) begin
        code_table[entry][4 * word + k] = value[8 * k +: 8];
      end
    endfunction

    function logic [31:0] code_word(int entry, int word);
      logic [31:0] value;
      for (int k = 0; k < 4; k++) begin
        value[8 * k +: 8] = code_table[entry][4 * word + k];
      end
      return value;
    endfunction

    function void forget_codes();
      for (int entry = 0; entry < 256; entry++) begin
        code_known[entry] = 0;
      end
    endfunction

    function int spacing1(int entry, int e);
      return 2 + int'(code_table[entry][e][3:0]);
    endfunction

    function int spacing2(int entry, int e);
      return 2 + int'(code_table[entry][e][7:4]);
    endfunction

    static function int wrap(int value);
      return value & 16'h3FFF;
    endfunction

    static function int saturated_difference(int newer, int older);
      int difference;
      difference = wrap(newer - older);
      return (difference > DIFF_MAX) ? DIFF_MAX : difference;
    endfunction

    function int points(int error);
      return points_under(error, tol_fine, tol_coarse);
    endfunction

    static function int points_under(int error, int fine, int coarse);
      int magnitude;
      magnitude = (error < 0) ? -error : error;
      if (magnitude <= fine) begin
        return 2;
      end
      if (magnitude <= coarse) begin
        return 1;
      end
      return 0;
    endfunction

    // Best pair score of emitter e for a photon at time t
    function int score(int entry, int e, int t, int usable, ref int values [$], ref int fines [$], ref int coarses [$]);
      int best;
      int first;
      int second;
      int error1;
      int error2;
      best = 0;
      for (int a = 0; a < usable; a++) begin
        for (int b = a + 1; b < usable; b++) begin
          error2 = saturated_difference(t, values[a]) - 32 * spacing2(entry, e);
          error1 = saturated_difference(values[a], values[b]) - 32 * spacing1(entry, e);
          second = points(error2);
          first = points_under(error1, fines[a], coarses[a]);
          if (first >= 1 && second >= 1 && first + second > best) begin
            best = first + second;
          end
        end
      end
      return best;
    endfunction

    static function int distance(int a, int b);
      return (a > b) ? a - b : b - a;
    endfunction

    // True when candidate a beats the current owner b at equal score
    static function bit wins_tie(int receiver, int a, int b);
      if (a == receiver) begin
        return 1;
      end
      if (b == receiver) begin
        return 0;
      end
      if (distance(a, receiver) != distance(b, receiver)) begin
        return distance(a, receiver) < distance(b, receiver);
      end
      return a < b;
    endfunction

    function int delay(int entry, int e, int t, int t0);
      return wrap(t - 32 * (t0 + spacing1(entry, e) + spacing2(entry, e)) - range_offset);
    endfunction

    // One valid timestamp at the pins. Returns the owner, or -1.
    function int photon(longint cycle, int receiver, int t, bit window, int t0, int entry, output int bin);
      int usable;
      int owner;
      int owner_score;
      int candidate_score;
      int d;
      bin = -1;
      owner = -1;
      owner_score = 0;
      if (chan_mask[receiver]) begin
        return -1;
      end
      photons++;

      usable = 0;
      while (usable < history_value[receiver].size() && cycle - history_arrival[receiver][usable] < AGE_LIMIT) begin
        usable++;
      end

      if (window) begin
        for (int e = receiver - 2; e <= receiver + 2; e++) begin
          if (e < 0 || e >= NUM_CHAN) begin
            continue;
          end
          candidate_score = score(entry, e, t, usable, history_value[receiver], history_fine[receiver],
                                  history_coarse[receiver]);
          d = delay(entry, e, t, t0);
          if (candidate_score < threshold || d >= RANGE_LIMIT) begin
            continue;
          end
          if (owner < 0 || candidate_score > owner_score || (candidate_score == owner_score && wins_tie(receiver, e, owner))) begin
            owner = e;
            owner_score = candidate_score;
            bin = d >> 3;
          end
        end
      end

      if (owner >= 0) begin
        if (counts[owner][bin] < COUNT_MAX) begin
          counts[owner][bin]++;
        end
        attributed[owner]++;
        if (owner / 8 != receiver / 8) begin
          crossing[owner]++;
        end
      end

      history_value[receiver].push_front(t);
      history_arrival[receiver].push_front(cycle);
      history_fine[receiver].push_front(tol_fine);
      history_coarse[receiver].push_front(tol_coarse);
      while (history_value[receiver].size() > HISTORY_DEPTH) begin
        void'(history_value[receiver].pop_back());
        void'(history_arrival[receiver].pop_back());
        void'(history_fine[receiver].pop_back());
        void'(history_coarse[receiver].pop_back());
      end
      return owner;
    endfunction

    function logic [63:0] beat(int index);
      int group;
      int bin;
      logic [63:0] data;
      group = index / NUM_BIN;
      bin = index % NUM_BIN;
      for (int k = 0; k < 4; k++) begin
        data[16 * k +: 16] = counts[4 * group + k][bin][15:0];
      end
      return data;
    endfunction

    function int unsigned total();
      int unsigned sum;
      sum = 0;
      for (int e = 0; e < NUM_CHAN; e++) begin
        sum += attributed[e];
      end
      return sum;
    endfunction

  endclass

endpackage
