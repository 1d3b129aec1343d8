`timescale 1ns / 1ps
// Status view handshake, checked inside the design in our own simulator builds
module hist_view_probe (
  input logic       core_clk,
  input logic       rst_sync_n,
  input logic [1:0] view_state,
  input logic       view_load,
  input logic       tap_reset_seen_n,
  input logic       valid_first,
  input logic       valid_second
);

  localparam logic [1:0] VIEW_RAISED = 2'd1;

  int  met;
  logic reset_before;

  initial begin
    met = 0;
    reset_before = 1'b1;
  end

  // load only with no valid left in the TAP
  always @(posedge core_clk) begin
    assert (!(view_load && (valid_first || valid_second)))
      else $error("view loaded while the TAP valid synchronizer holds %b%b", valid_first, valid_second);
  end

  // Handshake known once the core is out of reset. From the unknown start, a reset of every
  // domain as short as 4 core cycles with tck stopped must leave it so.
  bit unknown_seen;

  initial begin
    unknown_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (rst_sync_n === 1'b1 && !unknown_seen && $isunknown({view_state, view_load, valid_first, valid_second})) begin
      unknown_seen <= 1'b1;
      $error("view handshake unknown out of core reset: state %b load %b valid %b%b", view_state, view_load,
             valid_first, valid_second);
    end
  end

  // core resets that meet a raised view in flight
  always @(posedge core_clk) begin
    if (!rst_sync_n && reset_before && view_state == VIEW_RAISED && tap_reset_seen_n
        && (valid_first || valid_second)) begin
      met <= met + 1;
    end
    reset_before <= rst_sync_n;
  end

  final begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "tap") begin
      $display("VIEW PROBE %0d core resets met a raised view with its valid in flight", met);
      if (met == 0) begin
        $error("no core reset met a raised view with its valid in flight");
      end
    end
  end

endmodule

bind hist_top hist_view_probe u_view_probe (
  .core_clk(core_clk),
  .rst_sync_n(u_regs.rst_sync_n),
  .view_state(u_regs.view_state_q),
  .view_load(u_regs.view_load),
  .tap_reset_seen_n(u_regs.tap_trst_core_n),
  .valid_first(u_tap.u_valid_sync.meta),
  .valid_second(u_tap.u_valid_sync.q)
);
