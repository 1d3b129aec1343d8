// Readout merge onto the readout stream
//
// The partitions' streams are passed in order 0 to 3 through the output
// register and one skid register. Ready toward the partitions is a flop, so
// it is only raised when both registers together can still take the beat
// that may arrive in the next cycle. readout_ready itself only selects
// between two prepared next states, to keep it to one gate before a flop.
module top_readout_merge
  import hist_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          rst_async_n,

  input  logic [NUM_PART-1:0]           ro_valid,
  input  logic [NUM_PART-1:0][63:0]     ro_data,
  input  logic [NUM_PART-1:0]           ro_last,
  output logic [NUM_PART-1:0]           ro_ready,

  output logic                          readout_valid,
  output logic [63:0]                   readout_data,
  output logic                          readout_last,
  input  logic                          readout_ready,
  output logic                          ro_done
);

  // incoming beat
  logic [1:0]  select_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_part_last;
  logic        in_last;
  logic [1:0]  select_next;

  // Partitions 0 and 3 share the south end of the spine, so their streams
  // are chosen between there first and only one bus climbs to the north end.
  // The keep holds that first choice as its own net, because synthesis
  // otherwise pairs partitions 0 and 1 in one gate and both buses climb.
  // The south choice has its own copy of select_q[1], placed beside it, so
  // the select does not have to come down the spine before the data climbs.
  logic        south_select_q;
  (* keep *) logic [63:0] south_data;
  (* keep *) logic        south_last;
  logic [63:0] north_data;
  logic        north_last;
  logic        north_select;

  assign south_data = south_select_q ? ro_data[3] : ro_data[0];
  assign south_last = south_select_q ? ro_last[3] : ro_last[0];
  assign north_data = select_q[1] ? ro_data[2] : ro_data[1];
  assign north_last = select_q[1] ? ro_last[2] : ro_last[1];
  assign north_select = select_q[0] ^ select_q[1];

  assign in_valid = |(ro_valid & ro_ready);
  assign in_data = north_select ? north_data : south_data;
  assign in_part_last = north_select ? north_last : south_last;
  assign in_last = in_part_last & (select_q == 2'(NUM_PART - 1));
  assign select_next = select_q + 2'(in_valid & in_part_last);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_q <= '0;
      south_select_q <= 1'b0;
    end else begin
      select_q <= select_next;
      south_select_q <= select_next[1];
    end
  end

  // skid register
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;

  // next states when the output beat is taken and when it is kept
  logic        taken_valid;
  logic [63:0] taken_data;
  logic        taken_last;
  logic        kept_valid;
  logic [63:0] kept_data;
  logic        kept_last;
  logic        skid_taken_valid;
  logic        skid_kept_valid;
  logic [63:0] skid_kept_data;
  logic        skid_kept_last;

  always_comb begin
    taken_valid = skid_valid_q | in_valid;
    taken_data = skid_valid_q ? skid_data_q : in_data;
    taken_last = skid_valid_q ? skid_last_q : in_last;

    kept_valid = readout_valid | in_valid;
    kept_data = readout_valid ? readout_data : in_data;
    kept_last = readout_valid ? readout_last : in_last;

    skid_taken_valid = skid_valid_q & in_valid;
    skid_kept_valid = skid_valid_q | (in_valid & readout_valid);
    skid_kept_data = skid_valid_q ? skid_data_q : in_data;
    skid_kept_last = skid_valid_q ? skid_last_q : in_last;
  end

  // output register
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      readout_valid <= 1'b0;
      readout_data <= '0;
      readout_last <= 1'b0;
    end else begin
      readout_valid <= readout_ready ? taken_valid : kept_valid;
      readout_data <= readout_ready ? taken_data : kept_data;
      readout_last <= readout_ready ? taken_last : kept_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= readout_ready ? skid_taken_valid : skid_kept_valid;
    end
  end

  always_ff @(posedge clk) begin
    skid_data_q <= readout_ready ? in_data : skid_kept_data;
    skid_last_q <= readout_ready ? in_last : skid_kept_last;
  end

  // ready toward the partitions
  // At most two beats are held. Ready goes out for the next cycle when at
  // most one is held after this cycle, counting the beat arriving now and
  // the one leaving now if readout_ready takes it.
  logic                space_if_kept;
  logic                space_if_taken;
  logic [NUM_PART-1:0] ready_if_kept;
  logic [NUM_PART-1:0] ready_if_taken;

  assign space_if_kept = ~skid_valid_q & ~(readout_valid & in_valid);
  assign space_if_taken = (skid_valid_q & ~in_valid) | (~skid_valid_q & readout_valid & in_valid);

  always_comb begin
    for (int part = 0; part < NUM_PART; part++) begin
      ready_if_kept[part] = (select_next == 2'(part)) & space_if_kept;
      ready_if_taken[part] = (select_next == 2'(part)) & space_if_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ro_ready <= '0;
      ro_done <= 1'b0;
    end else begin
      ro_ready <= ready_if_kept | (ready_if_taken & {NUM_PART{readout_ready}});
      ro_done <= readout_valid & readout_last & readout_ready;
    end
  end

endmodule
