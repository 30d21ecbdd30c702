interface stu_bench_if;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // ROUTER PORTS
  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [31:0] rx_data = '0;
  logic tx_valid;
  logic tx_ready = 1'b1;
  logic [31:0] tx_data;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // SCAN
  logic scan_en = 1'b0;
  logic [44:0] scan_in = '0;
  logic [44:0] scan_out;

endinterface
