// Shot code table in four single-port SRAMs
//
// Memory k holds the code bytes of emitters 8k to 8k+7 at every entry, so
// the sequencer's fetch reads all four at one address and gets the whole
// entry. Register accesses reach one 32-bit half of one memory and take
// precedence over a waiting fetch. Read data is taken into code_dout_q
// straight from DOUT. Register reads and the BIST compare are reduced beside
// each column pair, so only 32 read bits and a few flags leave a column.
module top_code_table
  import hist_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,

  input  logic                          fetch_req,
  input  logic [7:0]                    fetch_entry,
  output logic                          fetch_valid,
  output logic [NUM_EMIT*8-1:0]         fetch_data,

  input  logic                          code_req,
  input  logic                          code_write,
  input  logic [7:0]                    code_entry,
  input  logic [2:0]                    code_word,
  input  logic [31:0]                   code_wdata,
  output logic                          code_ack,
  output logic [31:0]                   code_rdata,

  input  logic                          bist_hold,
  input  logic                          cbist_en,
  input  logic [NUM_PART-1:0]           cbist_men,
  input  logic [NUM_PART-1:0]           cbist_wen,
  input  logic [NUM_PART-1:0]           cbist_ren,
  input  logic [7:0]                    cbist_addr,
  input  logic [NUM_PART-1:0]           cbist_data,
  output logic [NUM_PART-1:0]           code_ones_q,
  output logic [NUM_PART-1:0]           code_zeros_q
);

  // access arbitration
  // No functional access may reach the pins in the cycle before or after a
  // BIST_EN change. bist_hold gives the warning ahead of the rise, and the
  // delayed enable covers the cycle after the fall.
  logic bist_en_q;
  logic code_pending_q;
  logic fetch_pending_q;
  logic blocked;
  logic code_issue;
  logic fetch_issue;

  assign blocked = bist_hold | cbist_en | bist_en_q;
  assign code_issue = code_pending_q & ~blocked;
  assign fetch_issue = fetch_pending_q & ~code_pending_q & ~code_req & ~blocked;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_en_q <= 1'b0;
      code_pending_q <= 1'b0;
      fetch_pending_q <= 1'b0;
    end else begin
      bist_en_q <= cbist_en;
      code_pending_q <= (code_pending_q & ~code_issue) | code_req;
      fetch_pending_q <= (fetch_pending_q & ~fetch_issue) | fetch_req;
    end
  end

  // SRAM pin flops
  // A register access loads address, data and mask when it arrives, and
  // its enable follows once the table is free. A fetch can't load the
  // address meanwhile because it waits for every register access.
  logic [7:0]          mem_addr_q;
  logic [31:0]         mem_wdata_q;
  logic                mem_upper_q;
  logic [1:0]          mem_macro_q;
  logic                mem_wen_q;
  logic                mem_ren_q;
  logic [NUM_PART-1:0] mem_men_q;

  always_ff @(posedge clk) begin
    if (code_req) begin
      mem_addr_q <= code_entry;
      mem_wdata_q <= code_wdata;
      mem_upper_q <= code_word[0];
      mem_macro_q <= code_word[2:1];
    end else if (fetch_issue) begin
      mem_addr_q <= fetch_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mem_wen_q <= 1'b0;
      mem_ren_q <= 1'b0;
      mem_men_q <= '0;
    end else begin
      if (code_req) begin
        mem_wen_q <= code_write;
        mem_ren_q <= ~code_write;
      end else if (fetch_issue) begin
        mem_wen_q <= 1'b0;
        mem_ren_q <= 1'b1;
      end
      if (code_issue) begin
        mem_men_q <= NUM_PART'(1) << mem_macro_q;
      end else begin
        mem_men_q <= {NUM_PART{fetch_issue}};
      end
    end
  end

  // memories
  // Macros 2 and 3 stand in the east column turned the other way round from
  // the west ones, so their data pins are wired in reverse. Bit i of every
  // macro then lies at the same height along its column pair.
  logic [NUM_PART-1:0][63:0] dout;
  logic [NUM_PART-1:0][63:0] code_dout_q;
  logic [63:0]               word_din;
  logic [63:0]               word_bm;

  assign word_din = {2{mem_wdata_q}};
  assign word_bm = {{32{mem_upper_q}}, {32{~mem_upper_q}}};

  for (genvar macro = 0; macro < NUM_PART; macro++) begin : g_macro
    localparam bit EAST = macro == 2 || macro == 3;

    logic [63:0] pin_din;
    logic [63:0] pin_bm;
    logic [63:0] pin_dout;

    if (EAST) begin : g_reversed
      assign pin_din = {<<{word_din}};
      assign pin_bm = {<<{word_bm}};
      assign dout[macro] = {<<{pin_dout}};
    end else begin : g_straight
      assign pin_din = word_din;
      assign pin_bm = word_bm;
      assign dout[macro] = pin_dout;
    end

    sram_1p_256x64 u_sram (
      .clk(clk),
      .check_rst_n(rst_sync_n),
      .men(mem_men_q[macro]),
      .wen(mem_wen_q),
      .ren(mem_ren_q),
      .addr(mem_addr_q),
      .din(pin_din),
      .bm(pin_bm),
      .dout(pin_dout),
      .bist_en(cbist_en),
      .bist_men(cbist_men[macro]),
      .bist_wen(cbist_wen[macro]),
      .bist_ren(cbist_ren[macro]),
      .bist_addr(cbist_addr),
      .bist_din({64{cbist_data[macro]}})
    );
  end

  always_ff @(posedge clk) begin
    code_dout_q <= dout;
  end

  // BIST compare flags
  // A March read expects every bit of the word equal, so each macro's word is
  // reduced to two flags beside its column. The keep holds the byte results,
  // because synthesis otherwise mixes bits from both ends of a column in one
  // gate. The controller compares the flags one cycle after code_dout_q.
  (* keep *) logic [NUM_PART-1:0][7:0] byte_ones;
  (* keep *) logic [NUM_PART-1:0][7:0] byte_zeros;

  always_comb begin
    for (int macro = 0; macro < NUM_PART; macro++) begin
      for (int index = 0; index < 8; index++) begin
        byte_ones[macro][index] = &code_dout_q[macro][index*8 +: 8];
        byte_zeros[macro][index] = ~|code_dout_q[macro][index*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < NUM_PART; macro++) begin
      code_ones_q[macro] <= &byte_ones[macro];
      code_zeros_q[macro] <= &byte_zeros[macro];
    end
  end

  // answers
  // Issue, macro access and capture take one cycle each, and a register
  // read takes one more in the pair flops.
  logic [2:0] fetch_stage_q;
  logic [3:0] code_stage_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_stage_q <= '0;
      code_stage_q <= '0;
    end else begin
      fetch_stage_q <= {fetch_stage_q[1:0], fetch_issue};
      code_stage_q <= {code_stage_q[2:0], code_issue};
    end
  end

  assign fetch_valid = fetch_stage_q[2];
  assign fetch_data = code_dout_q;
  assign code_ack = code_stage_q[3];

  // register read, chosen per column pair
  // Macros 0 and 3 share the south pair (pair_rdata_q[0]) and 1 and 2 the
  // north pair (pair_rdata_q[1]). The floorplan holds each pair's flops
  // beside its column, so only one 32-bit word leaves each pair.
  logic [63:0]      south_word;
  logic [63:0]      north_word;
  logic [1:0][31:0] pair_rdata_q;

  assign south_word = mem_macro_q[1] ? code_dout_q[3] : code_dout_q[0];
  assign north_word = mem_macro_q[1] ? code_dout_q[2] : code_dout_q[1];

  always_ff @(posedge clk) begin
    if (mem_upper_q) begin
      pair_rdata_q[0] <= south_word[63:32];
      pair_rdata_q[1] <= north_word[63:32];
    end else begin
      pair_rdata_q[0] <= south_word[31:0];
      pair_rdata_q[1] <= north_word[31:0];
    end
  end

  assign code_rdata = pair_rdata_q[mem_macro_q[0] ^ mem_macro_q[1]];

endmodule
