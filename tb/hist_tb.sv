`timescale 1ns / 1ps
// Top-level testbench of the histogrammer, run once per +test= name
module hist_tb;

  import hist_test_pkg::*;

  hist_pins pins ();

  hist_top dut (
    .core_clk(pins.core_clk),
    .core_rst_n(pins.core_rst_n),
    .tdc_valid(pins.tdc_valid),
    .tdc_time(pins.tdc_time),
    .tdc_arm(pins.tdc_arm),
    .tdc_mask(pins.tdc_mask),
    .tdc_epoch(pins.tdc_epoch),
    .fire_pulse(pins.fire_pulse),
    .fire_shot(pins.fire_shot),
    .readout_valid(pins.readout_valid),
    .readout_ready(pins.readout_ready),
    .readout_data(pins.readout_data),
    .readout_last(pins.readout_last),
    .apb_pclk(pins.apb_pclk),
    .apb_presetn(pins.apb_presetn),
    .apb_psel(pins.apb_psel),
    .apb_penable(pins.apb_penable),
    .apb_pwrite(pins.apb_pwrite),
    .apb_paddr(pins.apb_paddr),
    .apb_pwdata(pins.apb_pwdata),
    .apb_prdata(pins.apb_prdata),
    .apb_pready(pins.apb_pready),
    .apb_pslverr(pins.apb_pslverr),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out),
    .scan_en(pins.scan_en),
    .test_mode(pins.test_mode),
    .tap_tck(pins.tap_tck),
    .tap_tms(pins.tap_tms),
    .tap_tdi(pins.tap_tdi),
    .tap_tdo(pins.tap_tdo),
    .tap_trst_n(pins.tap_trst_n)
  );

  hist_tests env;
  real core_period;
  string test_name;

  // Clocks with unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.8125;
    end
    pins.core_clk = 1'b0;
    forever begin
      #(core_period / 2.0) pins.core_clk = ~pins.core_clk;
    end
  end

  initial begin
    pins.apb_pclk = 1'b0;
    #1.3;
    forever begin
      #10.0 pins.apb_pclk = ~pins.apb_pclk;
    end
  end

  // A stopped tck finishes its high phase and stays low, on the same grid.
  initial begin
    pins.tap_tck = 1'b0;
    pins.tap_tck_stop = 1'b0;
    #7.1;
    forever begin
      #25.0;
      if (!pins.tap_tck_stop || pins.tap_tck) begin
        pins.tap_tck = ~pins.tap_tck;
      end
    end
  end

  // Monitors
  always @(negedge pins.core_clk) begin
    if (env != null) begin
      env.core_negedge();
    end
  end

  always @(posedge pins.tap_tck or negedge pins.tap_trst_n) begin
    if (env != null) begin
      env.tap_edge();
    end
  end

  initial begin
    pins.core_rst_n = 1'b0;
    pins.apb_presetn = 1'b0;
    pins.tap_trst_n = 1'b0;
    pins.tdc_valid = '0;
    pins.tdc_time = '0;
    pins.readout_ready = 1'b1;
    pins.apb_psel = 1'b0;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = 1'b0;
    pins.apb_paddr = '0;
    pins.apb_pwdata = '0;
    pins.scan_in = '0;
    pins.scan_en = 1'b0;
    pins.test_mode = 1'b0;
    pins.tap_tms = 1'b1;
    pins.tap_tdi = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $timeformat(-9, 3, " ns", 0);
    #0.1;
    env = new(pins, core_period, test_name);
    env.run();
  end

endmodule
