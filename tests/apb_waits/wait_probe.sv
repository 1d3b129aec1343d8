// Wait states of APB accesses to the code table, counted at the bench's pins
module wait_probe;

  localparam logic [11:0] CODE_FIRST = 12'h040;
  localparam logic [11:0] CODE_LAST = 12'h05C;

  int accesses = 0;
  int fewest = 0;
  int most = 0;

  initial begin
    int waits;
    forever begin
      @(posedge hist_tb.pins.apb_pclk);
      if (hist_tb.pins.apb_psel && hist_tb.pins.apb_penable
          && hist_tb.pins.apb_paddr >= CODE_FIRST && hist_tb.pins.apb_paddr <= CODE_LAST) begin
        waits = 0;
        while (!hist_tb.pins.apb_pready) begin
          waits++;
          @(posedge hist_tb.pins.apb_pclk);
        end
        if (accesses == 0 || waits < fewest) fewest = waits;
        if (waits > most) most = waits;
        accesses++;
      end
    end
  end

  final begin
    $display("CODE TABLE WAITS %0d accesses, %0d to %0d wait states", accesses, fewest, most);
  end

endmodule
