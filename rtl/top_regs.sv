// Core-side register file. Host accesses come one at a time from the APB
// crossing, whose address and data stay still until we acknowledge, so we
// decode straight from them. The partition settings bus is shared by host
// accesses and by the collection of BIST results at the end of a run, which
// goes first. The TAP reads its own copy of the BIST status, which we renew
// after each change in a four-phase handshake with the TAP over its valid flag.
module top_regs
  import hist_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_sync_n,

  input  logic                        csr_req,
  input  logic                        csr_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 csr_addr,     // bits 1:0 are byte lanes, ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ack,
  output logic [31:0]                 csr_rdata,
  output logic                        csr_error,

  output logic                        cfg_run,
  output logic [15:0]                 cfg_period,
  output logic [15:0]                 cfg_shots,
  output logic [15:0]                 cfg_settle,
  output logic [31:0]                 cfg_mask,
  input  logic                        seq_running,
  input  logic                        seq_readout,
  input  logic                        seq_ready,
  input  logic                        seq_idle,

  output logic                        code_req,
  output logic                        code_write,
  output logic [7:0]                  code_entry,
  output logic [2:0]                  code_word,
  output logic [31:0]                 code_wdata,
  input  logic                        code_ack,
  input  logic [31:0]                 code_rdata,

  output logic [NUM_PART-1:0]         reg_wr,
  output logic [3:0]                  reg_addr,
  output logic [15:0]                 reg_wdata,
  input  logic [NUM_PART-1:0][15:0]   reg_rdata,
  input  logic [NUM_PART-1:0]         part_ready,

  input  logic                        tap_launch_request,
  output logic                        bist_launch,
  input  logic                        bist_done,
  input  logic [NUM_MACROS-1:0]       bist_fail,
  input  logic [3:0][7:0]             bist_code_address,
  output logic [24+9*NUM_MACROS-1:0]  tap_status,
  output logic                        tap_status_valid,
  input  logic                        tap_status_ack,
  input  logic                        tap_trst_n
);

  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_PERIOD = 10'h003;
  localparam logic [9:0] WORD_SHOTS = 10'h004;
  localparam logic [9:0] WORD_SETTLE = 10'h005;
  localparam logic [9:0] WORD_MATCH = 10'h006;
  localparam logic [9:0] WORD_RANGE = 10'h007;
  localparam logic [9:0] WORD_MASK = 10'h008;
  localparam logic [9:0] WORD_INDEX = 10'h009;
  localparam logic [9:0] WORD_RESULT = 10'h030;

  localparam logic [10:0] MATCH_RESET = {3'd3, 4'd6, 4'd2};

  localparam logic [3:0] PART_MATCH = 4'd0;
  localparam logic [3:0] PART_RANGE = 4'd1;
  localparam logic [3:0] PART_DROP_QUEUE = 4'd2;
  localparam logic [3:0] PART_DROP_READOUT = 4'd3;
  localparam logic [3:0] PART_BIST_ADDR = 4'd4;

  // TAP launch, from tck
  // The synchronizer and the edge detector keep running through a core
  // reset, so a request level that is high across the reset is not taken
  // for a new launch afterwards.
  logic tap_request_core;
  logic tap_request_last_q;
  logic tap_launch;

  sync_2ff u_tap_launch_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(tap_launch_request),
    .q(tap_request_core)
  );

  always_ff @(posedge core_clk) begin
    tap_request_last_q <= tap_request_core;
  end

  assign tap_launch = tap_request_core && !tap_request_last_q;

  // address decode
  logic [9:0] word;
  logic [9:0] result_offset;
  logic [4:0] result_index;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_period;
  logic       hit_shots;
  logic       hit_settle;
  logic       hit_match;
  logic       hit_range;
  logic       hit_mask;
  logic       hit_index;
  logic       hit_code;
  logic       hit_drop;
  logic       hit_result;
  logic       hit_any;

  assign word = csr_addr[11:2];
  assign result_offset = word - WORD_RESULT;
  assign result_index = result_offset[4:0];

  assign hit_ctrl = word == WORD_CTRL;
  assign hit_status = word == WORD_STATUS;
  assign hit_period = word == WORD_PERIOD;
  assign hit_shots = word == WORD_SHOTS;
  assign hit_settle = word == WORD_SETTLE;
  assign hit_match = word == WORD_MATCH;
  assign hit_range = word == WORD_RANGE;
  assign hit_mask = word == WORD_MASK;
  assign hit_index = word == WORD_INDEX;
  assign hit_code = word[9:3] == 7'h02;
  assign hit_drop = word[9:3] == 7'h04;
  assign hit_result = word >= WORD_RESULT && result_offset < 10'(NUM_MACROS);

  assign hit_any = hit_ctrl || hit_status || hit_period || hit_shots || hit_settle
                || hit_match || hit_range || hit_mask || hit_index || hit_code
                || hit_drop || hit_result;

  // registers
  logic        run_q;
  logic [15:0] period_q;
  logic [15:0] shots_q;
  logic        shots_zero_q;
  logic [15:0] settle_q;
  logic [10:0] match_q;
  logic [13:0] range_q;
  logic [31:0] mask_q;
  logic [7:0]  index_q;
  logic        start_refused_q;
  logic        bist_refused_q;
  logic        code_refused_q;
  logic        bist_active_q;
  logic        bist_done_q;
  logic        bist_fail_q;
  logic        attempt_refused_q;

  // BIST results
  logic [NUM_MACROS-1:0]            result_fail_q;
  logic [NUM_MACROS-1:0][8:0]       result_address_q;

  // access sequencing
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUS,
    ACCESS_CODE
  } access_state_t;

  access_state_t access_state_q;
  logic          access_pending_q;
  logic          bus_wait_q;
  logic [1:0]    bus_part_q;
  logic          collect_wait_q;
  logic          collect_active_q;
  logic [2:0]    collect_step_q;
  logic          collect_start;
  logic          serve;

  assign serve = access_state_q == ACCESS_IDLE && access_pending_q
              && !collect_wait_q && !collect_active_q;

  // launch arbitration
  // A CTRL write that sets RUN wins over a launch in the same cycle, and so
  // does a code-table access, whether already handed to the code table or
  // served in this cycle.
  logic apb_launch;
  logic run_set;
  logic launch_attempt;
  logic launch_free;
  logic launch_accept;
  logic launch_refuse;
  logic run_refuse;
  logic code_refuse;

  assign apb_launch = serve && csr_write && hit_ctrl && csr_wdata[1];
  assign run_set = serve && csr_write && hit_ctrl && csr_wdata[0];
  assign launch_attempt = apb_launch || tap_launch;
  assign launch_free = seq_idle && !run_q && (&part_ready) && !bist_active_q
                    && access_state_q != ACCESS_CODE && !(serve && hit_code);
  assign launch_accept = launch_attempt && launch_free && !run_set;
  assign launch_refuse = launch_attempt && !launch_accept;
  assign run_refuse = run_set && bist_active_q;
  assign code_refuse = hit_code && (!seq_idle || bist_active_q);

  // read data of local registers
  logic [31:0] local_rdata;
  logic [31:0] status_word;
  logic [31:0] result_word;

  assign status_word = {21'd0, code_refused_q, bist_refused_q, start_refused_q, 2'd0,
                        bist_fail_q, bist_done_q, bist_active_q,
                        seq_ready, seq_readout, seq_running};

  // results read as zero until a run has finished
  assign result_word = bist_done_q
                     ? {result_fail_q[result_index], 22'd0, result_address_q[result_index]}
                     : '0;

  always_comb begin
    local_rdata = '0;
    if (hit_ctrl) begin
      local_rdata = {31'd0, run_q};
    end
    if (hit_status) begin
      local_rdata = status_word;
    end
    if (hit_period) begin
      local_rdata = {16'd0, period_q};
    end
    if (hit_shots) begin
      local_rdata = {16'd0, shots_q};
    end
    if (hit_settle) begin
      local_rdata = {16'd0, settle_q};
    end
    if (hit_match) begin
      local_rdata = {21'd0, match_q};
    end
    if (hit_range) begin
      local_rdata = {18'd0, range_q};
    end
    if (hit_mask) begin
      local_rdata = mask_q;
    end
    if (hit_index) begin
      local_rdata = {24'd0, index_q};
    end
    if (hit_result) begin
      local_rdata = result_word;
    end
  end

  // host access
  logic        csr_ack_q;
  logic [31:0] csr_rdata_q;
  logic        csr_error_q;
  logic        code_req_q;
  logic        code_write_q;
  logic [7:0]  code_entry_q;
  logic [2:0]  code_word_q;
  logic [31:0] code_wdata_q;
  logic [3:0]  reg_wr_q;
  logic [3:0]  reg_addr_q;
  logic [15:0] reg_wdata_q;
  logic        bist_launch_q;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      access_state_q <= ACCESS_IDLE;
      access_pending_q <= 1'b0;
      bus_wait_q <= 1'b0;
      bus_part_q <= '0;
      csr_ack_q <= 1'b0;
      csr_rdata_q <= '0;
      csr_error_q <= 1'b0;
      code_req_q <= 1'b0;
      code_write_q <= 1'b0;
      code_entry_q <= '0;
      code_word_q <= '0;
      code_wdata_q <= '0;
      reg_wr_q <= '0;
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
      run_q <= 1'b0;
      period_q <= 16'(PERIOD_FLOOR);
      shots_q <= 16'd1;
      shots_zero_q <= 1'b0;
      settle_q <= '0;
      match_q <= MATCH_RESET;
      range_q <= '0;
      mask_q <= '0;
      index_q <= '0;
      start_refused_q <= 1'b0;
      bist_refused_q <= 1'b0;
      code_refused_q <= 1'b0;
    end else begin
      csr_ack_q <= 1'b0;
      code_req_q <= 1'b0;
      reg_wr_q <= '0;

      if (csr_req) begin
        access_pending_q <= 1'b1;
      end

      // serve a host access
      if (serve) begin
        access_pending_q <= 1'b0;
        csr_rdata_q <= '0;
        csr_error_q <= 1'b0;
        csr_ack_q <= 1'b1;

        if (!hit_any) begin
          csr_error_q <= 1'b1;
        end else if (hit_code) begin
          if (code_refuse) begin
            csr_error_q <= 1'b1;
          end else begin
            csr_ack_q <= 1'b0;
            code_req_q <= 1'b1;
            code_write_q <= csr_write;
            code_entry_q <= index_q;
            code_word_q <= word[2:0];
            code_wdata_q <= csr_wdata;
            access_state_q <= ACCESS_CODE;
          end
        end else if (hit_drop) begin
          reg_addr_q <= word[2] ? PART_DROP_READOUT : PART_DROP_QUEUE;
          reg_wdata_q <= csr_wdata[15:0];
          if (csr_write) begin
            reg_wr_q <= 4'b0001 << word[1:0];
          end else begin
            csr_ack_q <= 1'b0;
            bus_part_q <= word[1:0];
            bus_wait_q <= 1'b0;
            access_state_q <= ACCESS_BUS;
          end
        end else if (csr_write) begin
          if (hit_ctrl) begin
            csr_error_q <= run_refuse || (apb_launch && !launch_accept);
            if (!run_refuse) begin
              run_q <= csr_wdata[0];
            end
          end
          if (hit_period) begin
            period_q <= csr_wdata[15:0] < 16'(PERIOD_FLOOR) ? 16'(PERIOD_FLOOR) : csr_wdata[15:0];
          end
          if (hit_shots) begin
            shots_q <= csr_wdata[15:0];
            shots_zero_q <= csr_wdata[15:0] == 16'd0;
          end
          if (hit_settle) begin
            settle_q <= csr_wdata[15:0];
          end
          if (hit_match) begin
            match_q <= csr_wdata[10:0];
            reg_wr_q <= '1;
            reg_addr_q <= PART_MATCH;
            reg_wdata_q <= {5'd0, csr_wdata[10:0]};
          end
          if (hit_range) begin
            range_q <= csr_wdata[13:0];
            reg_wr_q <= '1;
            reg_addr_q <= PART_RANGE;
            reg_wdata_q <= {2'd0, csr_wdata[13:0]};
          end
          if (hit_mask) begin
            mask_q <= csr_wdata;
          end
          if (hit_index) begin
            index_q <= csr_wdata[7:0];
          end
        end else begin
          csr_rdata_q <= local_rdata;
        end
      end

      // partition read, one cycle in the partition and one here
      if (access_state_q == ACCESS_BUS) begin
        bus_wait_q <= 1'b1;
        if (bus_wait_q) begin
          csr_ack_q <= 1'b1;
          csr_rdata_q <= {16'd0, reg_rdata[bus_part_q]};
          access_state_q <= ACCESS_IDLE;
        end
      end

      // code table access
      if (access_state_q == ACCESS_CODE && code_ack) begin
        csr_ack_q <= 1'b1;
        csr_rdata_q <= code_write_q ? '0 : code_rdata;
        access_state_q <= ACCESS_IDLE;
      end

      // result collection
      if (collect_active_q) begin
        if (!collect_step_q[2]) begin
          reg_addr_q <= PART_BIST_ADDR + 4'(collect_step_q[1:0]);
        end
      end

      // sticky status, set wins over clear
      if (serve && csr_write && hit_status) begin
        start_refused_q <= start_refused_q && !csr_wdata[8];
        bist_refused_q <= bist_refused_q && !csr_wdata[9];
        code_refused_q <= code_refused_q && !csr_wdata[10];
      end
      if (run_refuse) begin
        start_refused_q <= 1'b1;
      end
      if (launch_refuse) begin
        bist_refused_q <= 1'b1;
      end
      if (serve && code_refuse) begin
        code_refused_q <= 1'b1;
      end
    end
  end

  // BIST run

  logic [1:0] collect_bank;
  logic       collect_last;

  assign collect_start = collect_wait_q && !collect_active_q && access_state_q == ACCESS_IDLE;
  assign collect_bank = 2'(collect_step_q - 3'd2);
  assign collect_last = collect_active_q && collect_step_q == 3'd5;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      bist_launch_q <= 1'b0;
      bist_active_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
      attempt_refused_q <= 1'b0;
      collect_wait_q <= 1'b0;
      collect_active_q <= 1'b0;
      collect_step_q <= '0;
    end else begin
      bist_launch_q <= launch_accept;

      if (launch_attempt) begin
        attempt_refused_q <= launch_refuse;
      end

      if (launch_accept) begin
        bist_active_q <= 1'b1;
        bist_done_q <= 1'b0;
        bist_fail_q <= 1'b0;
      end

      if (bist_done && bist_active_q) begin
        collect_wait_q <= 1'b1;
      end

      if (collect_start) begin
        collect_wait_q <= 1'b0;
        collect_active_q <= 1'b1;
        collect_step_q <= '0;
      end

      if (collect_active_q) begin
        collect_step_q <= collect_step_q + 3'd1;
      end

      if (collect_last) begin
        collect_active_q <= 1'b0;
        bist_active_q <= 1'b0;
        bist_done_q <= 1'b1;
        bist_fail_q <= |bist_fail;
      end
    end
  end

  // Results, read as zero until bist_done_q
  always_ff @(posedge core_clk) begin
    if (collect_active_q && collect_step_q >= 3'd2) begin
      for (int p = 0; p < NUM_PART; p++) begin
        result_address_q[4 * p + int'(collect_bank)] <= reg_rdata[p][8:0];
      end
    end
    if (collect_last) begin
      result_fail_q <= bist_fail;
      for (int k = 0; k < 4; k++) begin
        result_address_q[16 + k] <= {1'b0, bist_code_address[k]};
      end
    end
  end

  // TAP view
  // The TAP captures view_* only while its synchronized copy of view_valid_q
  // is high, and returns that copy as tap_status_ack. To change the view we
  // drop valid, wait for the ack to fall, load the view and raise valid, and
  // we drop valid next only after the ack has risen. The view is a copy, so
  // that neither a BIST run nor APB ever waits for tck.
  typedef enum logic [1:0] {
    VIEW_CLOSED,
    VIEW_RAISED,
    VIEW_OPEN
  } view_state_t;

  logic        status_ack_core;
  view_state_t view_state_q;
  view_state_t view_state_next;
  logic        view_valid_q;
  logic        view_stale_q;
  logic        view_load;
  logic        view_change;

  logic                       view_done_q;
  logic                       view_busy_q;
  logic                       view_refused_q;
  logic                       view_fail_any_q;
  logic [NUM_MACROS-1:0]      view_fail_q;
  logic [NUM_MACROS-1:0][8:0] view_address_q;

  sync_2ff u_status_ack_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(tap_status_ack),
    .q(status_ack_core)
  );

  // TAP reset pin, as a level on core_clk
  logic tap_trst_core_n;

  sync_2ff u_tap_reset_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(tap_trst_n),
    .q(tap_trst_core_n)
  );

  assign view_change = launch_attempt || collect_last;

  always_comb begin
    view_state_next = view_state_q;
    view_load = 1'b0;

    case (view_state_q)
      VIEW_RAISED: begin
        if (status_ack_core) begin
          view_state_next = view_stale_q ? VIEW_CLOSED : VIEW_OPEN;
        end
      end
      VIEW_OPEN: begin
        if (view_stale_q) begin
          view_state_next = VIEW_CLOSED;
        end
      end
      default: begin
        if (!status_ack_core && rst_sync_n) begin
          view_load = 1'b1;
          view_state_next = VIEW_RAISED;
        end
      end
    endcase

    // A core reset cuts a raised valid short only while the TAP reset is
    // asserted too, because a running TAP may have half taken it and would
    // then acknowledge late. A TAP leaving reset needs 15 tck edges to reach
    // Capture-DR, and the valid synchronizer has cleared after two of them.
    if (!rst_sync_n && (view_state_q != VIEW_RAISED || !tap_trst_core_n)) begin
      view_state_next = VIEW_CLOSED;
    end
  end

  always_ff @(posedge core_clk) begin
    view_state_q <= view_state_next;
    view_valid_q <= view_state_next != VIEW_CLOSED;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      view_stale_q <= 1'b1;
    end else begin
      view_stale_q <= (view_stale_q && !view_load) || view_change;
    end
  end

  // view content, no reset
  always_ff @(posedge core_clk) begin
    if (view_load) begin
      view_done_q <= bist_done_q;
      view_busy_q <= bist_active_q;
      view_refused_q <= attempt_refused_q;
      view_fail_any_q <= bist_fail_q;
      view_fail_q <= bist_done_q ? result_fail_q : '0;
      view_address_q <= bist_done_q ? result_address_q : '0;
    end
  end

  // view layout
  always_comb begin
    tap_status = '0;
    tap_status[0] = view_done_q;
    tap_status[1] = view_busy_q;
    tap_status[2] = view_refused_q;
    tap_status[3] = view_fail_any_q;
    tap_status[23:4] = view_fail_q;
    for (int m = 0; m < NUM_MACROS; m++) begin
      tap_status[24 + 9 * m +: 9] = view_address_q[m];
    end
  end

  assign tap_status_valid = view_valid_q;

  // outputs
  assign csr_ack = csr_ack_q;
  assign csr_rdata = csr_rdata_q;
  assign csr_error = csr_error_q;

  assign cfg_run = run_q;
  assign cfg_period = period_q;
  assign cfg_shots = {shots_q[15:1], shots_q[0] || shots_zero_q};
  assign cfg_settle = settle_q;
  assign cfg_mask = mask_q;

  assign code_req = code_req_q;
  assign code_write = code_write_q;
  assign code_entry = code_entry_q;
  assign code_word = code_word_q;
  assign code_wdata = code_wdata_q;

  assign reg_wr = reg_wr_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

  assign bist_launch = bist_launch_q;

endmodule
