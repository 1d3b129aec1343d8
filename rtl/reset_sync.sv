// Reset synchronizer with two outputs. rst_async_n asserts at once and is
// released on a clock edge; rst_sync_n asserts and releases on clock edges,
// so logic that feeds SRAM pins never sees reset change between edges.
// In test mode both follow the pin so that scan controls reset.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] release_chain;
  logic [1:0] sync_chain;

  // asynchronous assertion, synchronized release
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // both edges synchronized
  always_ff @(posedge clk) begin
    sync_chain <= {sync_chain[0], rst_pin_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  // test bypass
  // Kit multiplexers, so that no synthesis or repair folds the pin into the
  // synchronized output by a reconvergent path that test_mode held at 0
  // does not block in timing and crossing analysis.
  sg13g2_mux2_1 u_async_bypass (
    .A0(release_chain[1]),
    .A1(rst_pin_n),
    .S(test_mode),
    .X(rst_async_n)
  );

  sg13g2_mux2_1 u_sync_bypass (
    .A0(sync_chain[1]),
    .A1(rst_pin_n),
    .S(test_mode),
    .X(rst_sync_n)
  );

endmodule
