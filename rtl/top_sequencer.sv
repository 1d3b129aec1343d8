// Time base, shot sequencer, fire pulses and shot context
//
// A free-running 9-bit time base drives tdc_epoch. Once RUN is set and the
// partitions are ready, a step fires STEP_SHOTS shots one period apart,
// fetching each shot's code entry ahead of its first fire, and hands every
// shot's codes and T0 to the partitions in the cycle its window reaches them.
// After the last period we wait for the pipelines to drain, start the
// readout-and-clear and, while RUN stays set, begin the next step.
module top_sequencer
  import hist_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_sync_n,
  input  logic                                  rst_async_n,

  input  logic                                  cfg_run,
  input  logic [15:0]                           cfg_period,
  input  logic [15:0]                           cfg_shots,
  input  logic [15:0]                           cfg_settle,
  input  logic                                  bist_busy,

  output logic                                  seq_running,
  output logic                                  seq_readout,
  output logic                                  seq_ready,
  output logic                                  seq_idle,

  output logic                                  tdc_epoch,
  output logic                                  tdc_arm,
  output logic [NUM_EMIT-1:0]                   fire_pulse,
  output logic                                  fire_shot,
  output logic                                  window,

  output logic                                  fetch_req,
  output logic [7:0]                            fetch_entry,
  input  logic                                  fetch_valid,
  input  logic [NUM_EMIT*8-1:0]                 fetch_data,

  output logic [NUM_PART-1:0][CTX_EMIT*8-1:0]   ctx_code,
  output logic [NUM_PART-1:0][CTX_EMIT-1:0]     ctx_valid,
  output logic [NUM_PART-1:0][TIMEBASE_W-1:0]   ctx_t0,
  output logic [NUM_PART-1:0]                   ctx_commit,

  input  logic [NUM_PART-1:0]                   part_ready,
  input  logic [NUM_PART-1:0]                   part_empty,
  input  logic                                  crossing_empty,
  output logic [NUM_PART-1:0]                   ro_start,
  input  logic                                  ro_done
);

  // A timestamp at the TDC pins reaches the partitions this many cycles
  // later, so the context is committed that many cycles after T0.
  localparam int CAPTURE_LATENCY = 2;

  // Fetch the next entry once the longest code (last fire at T0 + 34) is out.
  localparam int FETCH_CYCLE = 40;

  localparam int EMPTY_HOLD = 8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_SHOT,
    STATE_DRAIN,
    STATE_READOUT,
    STATE_WAIT
  } step_state_t;

  // time base
  // It resets to 511 rather than 0. The tdc_epoch flop is held by the
  // asynchronous reset until the release edge, so this lets its first pulse
  // and time base 0 fall in the first cycle that flop can load.
  logic [TIMEBASE_W-1:0] timebase_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      timebase_q <= '1;
    end else begin
      timebase_q <= timebase_q + 1'b1;
    end
  end

  // settle count from the first epoch
  logic [15:0] settle_count_q;
  logic        settled_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      settle_count_q <= '0;
      settled_q <= 1'b0;
    end else begin
      if (settle_count_q != 16'hffff) begin
        settle_count_q <= settle_count_q + 1'b1;
      end
      settled_q <= settle_count_q >= cfg_settle;
    end
  end

  // step control
  // The shot position saturates at 255, which is past the window and the
  // fetch, and a separate count runs down the period.
  step_state_t state_q;
  logic [7:0]  entry_q;
  logic [15:0] shots_left_q;
  logic [15:0] period_left_q;
  logic [7:0]  shot_cycle_q;
  logic [2:0]  empty_count_q;
  logic        start_ok_q;
  logic        fetch_req_q;
  logic        ro_start_q;

  logic        all_empty;
  logic        step_start;
  logic        shot_end;
  logic        last_shot;
  logic [15:0] period;
  logic [15:0] shots;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_ok_q <= 1'b0;
    end else begin
      start_ok_q <= settled_q & (&part_ready) & ~bist_busy;
    end
  end

  // A windowed timestamp spends two cycles in the capture stages, where
  // neither part_empty nor crossing_empty can see it.
  logic [CAPTURE_LATENCY-1:0] window_history_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_history_q <= '0;
    end else begin
      window_history_q <= {window_history_q[CAPTURE_LATENCY-2:0], window};
    end
  end

  assign all_empty = (&part_empty) & crossing_empty & ~window & ~|window_history_q;
  assign shot_end = period_left_q == 16'd1;
  assign last_shot = shots_left_q == 16'd1;

  always_comb begin
    period = cfg_period;
    if (cfg_period < 16'(PERIOD_FLOOR)) begin
      period = 16'(PERIOD_FLOOR);
    end
    shots = cfg_shots;
    if (cfg_shots == '0) begin
      shots = 16'd1;
    end
  end

  assign step_start = cfg_run
                    & start_ok_q
                    & (state_q == STATE_IDLE || state_q == STATE_WAIT || (state_q == STATE_READOUT && ro_done));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= STATE_IDLE;
      entry_q <= '0;
      shots_left_q <= '0;
      period_left_q <= '0;
      shot_cycle_q <= '0;
      empty_count_q <= '0;
      fetch_req_q <= 1'b0;
      ro_start_q <= 1'b0;
    end else begin
      fetch_req_q <= 1'b0;
      ro_start_q <= 1'b0;

      if (fetch_valid) begin
        entry_q <= entry_q + 1'b1;
      end

      // The shot count is taken once per step and the period once per shot.
      // Only a start from idle rewinds the code entry, so a run walks the
      // table across its steps.
      if (step_start) begin
        state_q <= STATE_LOAD;
        shots_left_q <= shots;
        fetch_req_q <= 1'b1;
        if (state_q == STATE_IDLE) begin
          entry_q <= '0;
        end
      end else begin
        case (state_q)
          STATE_LOAD: begin
            if (fetch_valid) begin
              state_q <= STATE_SHOT;
              shot_cycle_q <= '0;
              period_left_q <= period;
            end
          end

          STATE_SHOT: begin
            if (shot_cycle_q != '1) begin
              shot_cycle_q <= shot_cycle_q + 1'b1;
            end
            period_left_q <= period_left_q - 1'b1;
            if (shot_cycle_q == 8'(FETCH_CYCLE) && !last_shot) begin
              fetch_req_q <= 1'b1;
            end
            if (shot_end) begin
              if (last_shot) begin
                state_q <= STATE_DRAIN;
                empty_count_q <= '0;
              end else begin
                shots_left_q <= shots_left_q - 1'b1;
                shot_cycle_q <= '0;
                period_left_q <= period;
              end
            end
          end

          STATE_DRAIN: begin
            if (!all_empty) begin
              empty_count_q <= '0;
            end else if (empty_count_q == 3'(EMPTY_HOLD - 1)) begin
              state_q <= STATE_READOUT;
              ro_start_q <= 1'b1;
            end else begin
              empty_count_q <= empty_count_q + 1'b1;
            end
          end

          STATE_READOUT: begin
            if (ro_done) begin
              if (cfg_run) begin
                state_q <= STATE_WAIT;
              end else begin
                state_q <= STATE_IDLE;
              end
            end
          end

          STATE_WAIT: begin
            if (!cfg_run) begin
              state_q <= STATE_IDLE;
            end
          end

          default: begin
            state_q <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  assign fetch_req = fetch_req_q;
  assign fetch_entry = entry_q;

  // status
  assign seq_idle = state_q == STATE_IDLE;
  assign seq_readout = state_q == STATE_READOUT;
  assign seq_running = ~seq_idle & ~seq_readout;
  assign seq_ready = seq_idle & start_ok_q;

  // codes of the coming shot
  logic [NUM_EMIT*8-1:0] shot_code_q;

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      shot_code_q <= fetch_data;
    end
  end

  // fire, arm and window
  logic                  shooting;
  logic                  early;
  logic [5:0]            after_first;
  logic [5:0]            after_second;
  logic [NUM_EMIT-1:0]   fire_next;
  logic                  window_next;

  assign shooting = state_q == STATE_SHOT;
  assign early = shot_cycle_q[7:6] == '0;
  assign after_first = shot_cycle_q[5:0] - 6'd2;
  assign after_second = shot_cycle_q[5:0] - 6'd4;
  assign window_next = shooting & (shot_cycle_q < 8'(WINDOW_CYCLES));

  logic [NUM_EMIT-1:0][3:0] first_gap;
  logic [NUM_EMIT-1:0][4:0] both_gaps;

  always_comb begin
    for (int emitter = 0; emitter < NUM_EMIT; emitter++) begin
      first_gap[emitter] = shot_code_q[emitter*8 +: 4];
      both_gaps[emitter] = {1'b0, shot_code_q[emitter*8 +: 4]} + {1'b0, shot_code_q[emitter*8+4 +: 4]};
      fire_next[emitter] = shooting
                         & early
                         & ((shot_cycle_q[5:0] == 6'd0)
                           | (after_first == {2'b00, first_gap[emitter]})
                           | (after_second == {1'b0, both_gaps[emitter]}));
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      fire_pulse <= '0;
      fire_shot <= 1'b0;
      tdc_arm <= 1'b0;
      tdc_epoch <= 1'b0;
    end else begin
      fire_pulse <= fire_next;
      fire_shot <= shooting & (shot_cycle_q == '0);
      tdc_arm <= window_next;
      tdc_epoch <= timebase_q == '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window <= 1'b0;
    end else begin
      window <= window_next;
    end
  end

  // shot context
  // The time base is T0 + 1 in the cycle that loads the context. Each
  // partition has its own context flops, loaded from the shot code bytes
  // beside its code table SRAM, so that only the two neighbour bytes on
  // each side run to another SRAM's column.
  logic                  commit_q;
  logic [TIMEBASE_W-1:0] context_t0_q;
  logic                  commit_next;

  assign commit_next = shooting & (shot_cycle_q == 8'(CAPTURE_LATENCY));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      commit_q <= 1'b0;
      context_t0_q <= '0;
    end else begin
      commit_q <= commit_next;
      if (commit_next) begin
        context_t0_q <= timebase_q - 1'b1;
      end
    end
  end

  // per-partition views
  for (genvar part = 0; part < NUM_PART; part++) begin : g_part
    for (genvar slot = 0; slot < CTX_EMIT; slot++) begin : g_slot
      localparam int EMITTER = part * RX_PER_PART - 2 + slot;
      if (EMITTER >= 0 && EMITTER < NUM_EMIT) begin : g_present
        logic [7:0] context_q;

        always_ff @(posedge clk) begin
          if (!rst_sync_n) begin
            context_q <= '0;
          end else if (commit_next) begin
            context_q <= shot_code_q[EMITTER*8 +: 8];
          end
        end

        assign ctx_code[part][slot*8 +: 8] = context_q;
        assign ctx_valid[part][slot] = 1'b1;
      end else begin : g_absent
        assign ctx_code[part][slot*8 +: 8] = '0;
        assign ctx_valid[part][slot] = 1'b0;
      end
    end
    assign ctx_t0[part] = context_t0_q;
    assign ctx_commit[part] = commit_q;
    assign ro_start[part] = ro_start_q;
  end

endmodule
