`timescale 1ns / 1ps
// Pins of the histogrammer as the testbench drives and sees them
interface hist_pins;

  logic core_clk;
  logic core_rst_n;
  logic [31:0] tdc_valid;
  logic [447:0] tdc_time;
  logic tdc_arm;
  logic [31:0] tdc_mask;
  logic tdc_epoch;
  logic [31:0] fire_pulse;
  logic fire_shot;
  logic readout_valid;
  logic readout_ready;
  logic [63:0] readout_data;
  logic readout_last;

  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic scan_en;
  logic test_mode;

  logic tap_tck;
  logic tap_trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  // tck held low while set
  logic tap_tck_stop;

endinterface
