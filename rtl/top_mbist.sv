// Memory BIST controller. One launch runs March C- on all 20 macros at once,
// first the whole March on port A of every macro and then the whole March on
// port B of the 16 histogram macros. The code-table macros join the port A
// half on their 256 addresses and are compared here, while the partitions
// compare their own macros and report at the end. BIST_EN and every enable
// come from flops, and no enable is high next to a change of BIST_EN.
module top_mbist
  import hist_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_sync_n,

  input  logic                          bist_launch,
  output logic                          bist_busy,
  output logic                          bist_hold,
  output logic                          bist_done,
  output logic [NUM_MACROS-1:0]         bist_fail,
  output logic [3:0][7:0]               bist_code_address,

  output logic                          bist_en,
  output logic                          bist_port,
  output logic                          bist_men,
  output logic                          bist_wen,
  output logic                          bist_ren,
  output logic [8:0]                    bist_addr,
  output logic                          bist_data,
  output logic                          bist_clear,
  output logic                          bist_end,
  input  logic [NUM_PART-1:0][3:0]      part_bist_fail,
  input  logic [NUM_PART-1:0]           part_bist_done,

  output logic                          cbist_en,
  output logic [3:0]                    cbist_men,
  output logic [3:0]                    cbist_wen,
  output logic [3:0]                    cbist_ren,
  output logic [7:0]                    cbist_addr,
  output logic [3:0]                    cbist_data,
  input  logic [3:0]                    code_ones_q,
  input  logic [3:0]                    code_zeros_q
);

  // Run phases
  // Entry takes four cycles (hold and clear, hold, then two of BIST_EN
  // without enables) and exit two (end pulse, then BIST_EN low with the hold
  // still high), so no enable is high next to a change of BIST_EN.
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ENTER,
    PHASE_RUN,
    PHASE_EXIT,
    PHASE_WAIT
  } phase_t;

  phase_t     phase_q;
  phase_t     phase_next;
  logic [1:0] count_q;
  logic [1:0] count_next;

  // op pointer
  logic       port_q;
  logic [2:0] element_q;
  logic [8:0] step_q;
  logic       second_q;
  logic       last_q;

  // part results
  logic [NUM_PART-1:0][3:0] part_fail_q;
  logic [NUM_PART-1:0]      part_done_q;

  always_ff @(posedge core_clk) begin
    part_fail_q <= part_bist_fail;
    part_done_q <= part_bist_done;
  end

  // March elements
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       op_read;
  logic       op_data;
  logic [8:0] op_addr;
  logic       op_code;
  logic       op_last;
  logic       issue;

  assign element_reads = element_q != 3'd0;
  assign element_writes = element_q != 3'd5;
  assign element_down = element_q == 3'd3 || element_q == 3'd4;

  assign op_read = element_reads && !second_q;
  assign op_data = op_read ? (element_q == 3'd2 || element_q == 3'd4)
                           : (element_q == 3'd1 || element_q == 3'd3);
  assign op_addr = element_down ? ~step_q : step_q;
  assign op_code = !port_q && !op_addr[8];
  assign op_last = port_q && element_q == 3'd5 && step_q == 9'd511;

  assign issue = (phase_q == PHASE_ENTER && count_q == 2'd3)
              || (phase_q == PHASE_RUN && !last_q);

  always_comb begin
    phase_next = phase_q;
    count_next = count_q + 2'd1;

    case (phase_q)
      PHASE_IDLE: begin
        count_next = '0;
        if (bist_launch) begin
          phase_next = PHASE_ENTER;
        end
      end
      PHASE_ENTER: begin
        if (count_q == 2'd3) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        count_next = '0;
        if (last_q) begin
          phase_next = PHASE_EXIT;
        end
      end
      PHASE_EXIT: begin
        if (count_q == 2'd1) begin
          phase_next = PHASE_WAIT;
        end
      end
      default: begin
        count_next = '0;
        if (&part_done_q) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n || phase_q == PHASE_IDLE) begin
      port_q <= 1'b0;
      element_q <= '0;
      step_q <= '0;
      second_q <= 1'b0;
      last_q <= 1'b0;
    end else if (issue) begin
      last_q <= op_last;
      if (element_reads && element_writes && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        step_q <= step_q + 9'd1;
        if (step_q == 9'd511) begin
          if (element_q == 3'd5) begin
            element_q <= '0;
            port_q <= !port_q;
          end else begin
            element_q <= element_q + 3'd1;
          end
        end
      end
    end
  end

  // macro pins, all from flops
  // On a core reset the enables fall at the first reset edge and BIST_EN at
  // the next one, and the hold outlasts BIST_EN by a cycle, so even an
  // aborted run keeps the datasheet's gap around the BIST_EN change.
  logic       reset_seen_q;
  logic       en_q;
  logic       hold_q;
  logic       part_men_q;
  logic       code_men_q;
  logic       port_out_q;
  logic       wen_q;
  logic       ren_q;
  logic [8:0] addr_q;
  logic       data_q;
  // Each code table macro has its own copy of the data flop, because one flop
  // driving all 256 BIST_DIN pins along the columns needed a buffer chain
  // longer than the cycle.
  logic [3:0] code_data_q;
  logic       clear_q;
  logic       end_q;
  logic       busy_q;
  logic       done_q;

  always_ff @(posedge core_clk) begin
    reset_seen_q <= !rst_sync_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      phase_q <= PHASE_IDLE;
      count_q <= '0;
      part_men_q <= 1'b0;
      code_men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      clear_q <= 1'b0;
      end_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      hold_q <= en_q;
      if (reset_seen_q) begin
        en_q <= 1'b0;
      end
    end else begin
      phase_q <= phase_next;
      count_q <= count_next;
      en_q <= (phase_next == PHASE_ENTER && count_next[1])
           || phase_next == PHASE_RUN
           || (phase_next == PHASE_EXIT && count_next == 2'd0);
      hold_q <= phase_next == PHASE_ENTER
             || phase_next == PHASE_RUN
             || phase_next == PHASE_EXIT;
      clear_q <= phase_next == PHASE_ENTER && count_next == 2'd0;
      end_q <= phase_next == PHASE_EXIT && count_next == 2'd0;
      busy_q <= phase_next != PHASE_IDLE;
      done_q <= phase_q == PHASE_WAIT && phase_next == PHASE_IDLE;
      part_men_q <= issue;
      code_men_q <= issue && op_code;
      wen_q <= issue && !op_read;
      ren_q <= issue && op_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      port_out_q <= port_q;
      addr_q <= op_addr;
      data_q <= op_data;
      code_data_q <= {4{op_data}};
    end
  end

  // code table compare
  // The code table's flags are three cycles after the op at the pins.
  logic            check_first_q;
  logic            check_second_q;
  logic            check_third_q;
  logic            expect_first_q;
  logic            expect_second_q;
  logic            expect_third_q;
  logic [7:0]      where_first_q;
  logic [7:0]      where_second_q;
  logic [7:0]      where_third_q;
  logic [3:0]      code_fail_q;
  logic [3:0][7:0] code_address_q;
  logic [3:0]      code_mismatch;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      check_first_q <= 1'b0;
      check_second_q <= 1'b0;
      check_third_q <= 1'b0;
    end else begin
      check_first_q <= code_men_q && ren_q;
      check_second_q <= check_first_q;
      check_third_q <= check_second_q;
    end
  end

  always_ff @(posedge core_clk) begin
    expect_first_q <= data_q;
    expect_second_q <= expect_first_q;
    expect_third_q <= expect_second_q;
    where_first_q <= addr_q[7:0];
    where_second_q <= where_first_q;
    where_third_q <= where_second_q;
  end

  assign code_mismatch = expect_third_q ? ~code_ones_q : ~code_zeros_q;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n || clear_q) begin
      code_fail_q <= '0;
      code_address_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (check_third_q && !code_fail_q[k] && code_mismatch[k]) begin
          code_fail_q[k] <= 1'b1;
          code_address_q[k] <= where_third_q;
        end
      end
    end
  end

  // outputs
  assign bist_busy = busy_q;
  assign bist_hold = hold_q;
  assign bist_done = done_q;
  assign bist_code_address = code_address_q;

  always_comb begin
    for (int p = 0; p < NUM_PART; p++) begin
      bist_fail[4 * p +: 4] = part_fail_q[p];
    end
    bist_fail[19:16] = code_fail_q;
  end

  assign bist_en = en_q;
  assign bist_port = port_out_q;
  assign bist_men = part_men_q;
  assign bist_wen = wen_q;
  assign bist_ren = ren_q;
  assign bist_addr = addr_q;
  assign bist_data = data_q;
  assign bist_clear = clear_q;
  assign bist_end = end_q;

  assign cbist_en = en_q;
  assign cbist_men = {4{code_men_q}};
  assign cbist_wen = {4{wen_q}};
  assign cbist_ren = {4{ren_q}};
  assign cbist_addr = addr_q[7:0];
  assign cbist_data = code_data_q;

endmodule
