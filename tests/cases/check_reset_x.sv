// Stand-in top whose tx_valid register misses the reset, for the four-state reset check.
module stu_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [44:0] scan_in,
  output logic [44:0] scan_out
);

  logic [1:0] core_sync;
  logic [1:0] apb_sync;

  always_ff @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    rx_ready <= core_sync[1] & rx_valid;
    tx_valid <= tx_valid | (rx_valid & rx_ready & ~tx_ready);
    tx_data <= rx_data;
  end

  always_ff @(posedge pclk) begin
    apb_sync <= {apb_sync[0], presetn};
    apb_pready <= apb_sync[1] & apb_psel;
    apb_pslverr <= 1'b0;
    apb_prdata <= '0;
  end

  assign scan_out = scan_in & {45{scan_en}};

endmodule
