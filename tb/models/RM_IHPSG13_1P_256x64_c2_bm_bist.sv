`timescale 1ns / 1ps
// Behavioural model of the 256x64 single-port SRAM with BIST pins, written from its datasheet
// The DLY pin sets internal timings and does nothing in a model.
/* verilator lint_off UNUSEDSIGNAL */
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic [63:0] A_BM,
  input  logic        A_WEN,
  input  logic        A_MEN,
  input  logic        A_REN,
  input  logic        A_CLK,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_REN,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT
);
/* verilator lint_on UNUSEDSIGNAL */

  logic [63:0] memory [256];

  // Planted faults
  // In the bist_tap run every code-table macro has cells that read 0 where 1
  // was written in the first BIST run, and cells that read 1 in the second,
  // with macro 3 keeping a stuck-at-0 cell under its stuck-at-1 one. The BIST
  // result holds only the first failure, so one run can check only one
  // polarity of a macro's compare. Two cells are needed to tell the first
  // failing address from the last, or from the lowest. The run is named by its
  // +test plusarg and the macro by its own path, because a testbench may not
  // reach into the design.
  logic [1:0] fault_on [2];
  logic [7:0] fault_address [2][2];
  logic [5:0] fault_bit [2][2];
  logic [1:0] fault_value [2];
  int         bist_runs;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void plant(int run, int k, logic [7:0] address, int position, logic value);
    fault_on[run][k] = 1'b1;
    fault_address[run][k] = address;
    fault_bit[run][k] = 6'(position);
    fault_value[run][k] = value;
  endfunction

  initial begin
    string test;
    string path;
    bist_runs = 0;
    for (int run = 0; run < 2; run++) begin
      fault_on[run] = '0;
      fault_value[run] = '0;
      for (int k = 0; k < 2; k++) begin
        fault_address[run][k] = '0;
        fault_bit[run][k] = '0;
      end
    end
    path = $sformatf("%m");
    if ($value$plusargs("test=%s", test) && test == "bist_tap") begin
      if (path_has(path, "g_macro[0]")) begin
        plant(0, 0, 8'hFF, 63, 1'b0);
        plant(1, 0, 8'h2D, 6, 1'b1);
      end
      if (path_has(path, "g_macro[1]")) begin
        plant(0, 0, 8'hB4, 44, 1'b0);
        plant(0, 1, 8'h64, 9, 1'b0);
        plant(1, 0, 8'hB4, 44, 1'b1);
        plant(1, 1, 8'h64, 9, 1'b1);
      end
      if (path_has(path, "g_macro[2]")) begin
        plant(0, 0, 8'h3C, 17, 1'b0);
        plant(1, 0, 8'h90, 50, 1'b1);
      end
      if (path_has(path, "g_macro[3]")) begin
        plant(0, 0, 8'hC3, 38, 1'b0);
        plant(0, 1, 8'h07, 2, 1'b0);
        plant(1, 0, 8'hC3, 38, 1'b1);
        plant(1, 1, 8'h07, 2, 1'b0);
      end
    end
  end

  // BIST run count
  always @(posedge A_BIST_EN) begin
    bist_runs <= bist_runs + 1;
  end

  function automatic logic [63:0] seen(logic [63:0] word, logic [7:0] address);
    logic [63:0] result;
    int run;
    result = word;
    run = bist_runs > 1 ? 1 : 0;
    for (int k = 0; k < 2; k++) begin
      if (fault_on[run][k] && address == fault_address[run][k]) begin
        result[fault_bit[run][k]] = fault_value[run][k];
      end
    end
    return result;
  endfunction

  // BIST_EN selects the BIST pins, clock included. A write with REN also set
  // is a write-through, and DOUT holds when nothing is read.
  logic        clock;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
      if (ren) begin
        A_DOUT <= (memory[addr] & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      A_DOUT <= seen(memory[addr], addr);
    end
  end

endmodule
