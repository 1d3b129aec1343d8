`timescale 1ns / 1ps
// Behavioural model of the 512x32 two-port SRAM with BIST pins, written from its datasheet

// Preloaded words
// A testbench writes words straight into chosen macros through this package, while the
// design leaves them idle. A request names its macro by two parts of the instance path,
// as the planted faults do, so that it finds the macro in the RTL and in the netlists.
package sram_preload_pkg;

  typedef struct {
    string partition;
    string bank;
    int address;
    logic [31:0] data;
  } preload_t;

  preload_t requests [$];
  int unsigned takers [$];
  int unsigned request_count = 0;

  function automatic void preload(string partition, string bank, int address, logic [31:0] data);
    requests.push_back('{partition, bank, address, data});
    takers.push_back(0);
    request_count++;
  endfunction

endpackage

// The DLY pins set internal timings and do nothing in a model.
/* verilator lint_off UNUSEDSIGNAL */
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic [31:0] A_BM,
  input  logic        A_WEN,
  input  logic        A_MEN,
  input  logic        A_REN,
  input  logic        A_CLK,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_REN,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,

  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic [31:0] B_BM,
  input  logic        B_WEN,
  input  logic        B_MEN,
  input  logic        B_REN,
  input  logic        B_CLK,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_REN,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT
);
/* verilator lint_on UNUSEDSIGNAL */

  // Both ports write the array, each on its own clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] memory [512];
  /* verilator lint_on MULTIDRIVEN */

  // Planted fault
  // In the bist_tap run a few histogram macros read one bit of one word as 0,
  // through port A, port B or both (a stuck cell). The run is named by its
  // +test plusarg and the macro by its own path, because a testbench may not
  // reach into the design.
  logic       fault_on;
  logic       fault_port_a;
  logic       fault_port_b;
  logic [8:0] fault_address;
  logic [4:0] fault_bit;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string run;
    string path;
    fault_on = 1'b0;
    fault_port_a = 1'b0;
    fault_port_b = 1'b0;
    fault_address = '0;
    fault_bit = '0;
    path = $sformatf("%m");
    if ($value$plusargs("test=%s", run) && run == "bist_tap") begin
      if (path_has(path, "u_part0") && path_has(path, "g_bank[0]")) begin
        fault_on = 1'b1;
        fault_port_a = 1'b1;
        fault_address = 9'h0AA;
        fault_bit = 5;
      end
      if (path_has(path, "u_part0") && path_has(path, "g_bank[1]")) begin
        fault_on = 1'b1;
        fault_port_b = 1'b1;
        fault_address = 9'h155;
        fault_bit = 30;
      end
      if (path_has(path, "u_part0") && path_has(path, "g_bank[2]")) begin
        fault_on = 1'b1;
        fault_port_a = 1'b1;
        fault_port_b = 1'b1;
        fault_address = 9'h063;
        fault_bit = 12;
      end
      if (path_has(path, "u_part3") && path_has(path, "g_bank[2]")) begin
        fault_on = 1'b1;
        fault_port_a = 1'b1;
        fault_port_b = 1'b1;
        fault_address = 9'h1A5;
        fault_bit = 21;
      end
    end
  end

  // Preload requests that name this macro
  string own_path;
  int next_request = 0;

  initial begin
    own_path = $sformatf("%m");
  end

  always @(sram_preload_pkg::request_count) begin
    while (next_request < sram_preload_pkg::requests.size()) begin
      if (path_has(own_path, sram_preload_pkg::requests[next_request].partition)
          && path_has(own_path, sram_preload_pkg::requests[next_request].bank)) begin
        memory[sram_preload_pkg::requests[next_request].address] <= sram_preload_pkg::requests[next_request].data;
        sram_preload_pkg::takers[next_request]++;
      end
      next_request++;
    end
  end

  function automatic logic [31:0] seen(logic [31:0] word, logic [8:0] address, logic through_port);
    logic [31:0] result;
    result = word;
    if (fault_on && through_port && address == fault_address) begin
      result[fault_bit] = 1'b0;
    end
    return result;
  endfunction

  // Port A
  // BIST_EN selects the BIST pins, clock included. A write with REN also set
  // is a write-through, and DOUT holds when nothing is read.
  logic        a_clock;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge a_clock) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren) begin
        A_DOUT <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= seen(memory[a_addr], a_addr, fault_port_a);
    end
  end

  // Port B, alike and independent, with no conflict handling
  logic        b_clock;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge b_clock) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren) begin
        B_DOUT <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      end
    end else if (b_men && b_ren) begin
      B_DOUT <= seen(memory[b_addr], b_addr, fault_port_b);
    end
  end

endmodule
