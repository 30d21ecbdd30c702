// Both resets at their shortest from an unknown start, with the control outputs watched for unknowns.
module reset_x_tb;

  localparam real CLK_HALF = 0.5;      // ns, 1.0 GHz
  localparam real PCLK_HALF = 5.0;     // ns, 100 MHz
  localparam real PCLK_PHASE = 1.3;    // ns, so that no pclk edge meets a clk edge
  localparam int  RESET_PCLKS = 4;     // shortest reset, in pclk cycles
  localparam int  ACTED = 4;           // edges after the first one that samples the reset low
  localparam int  CLK_CYCLES = 400;    // core cycles watched after the reset

  logic        clk;
  logic        rst_n;
  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [44:0] scan_in;
  logic [44:0] scan_out;

  stu_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // STIMULUS
  // Every input is known and idle from the start, and both resets are low
  // for exactly their shortest length.
  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    tx_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_PCLKS * 2 * PCLK_HALF);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // CHECKS
  // Edges are counted from the first one at which the reset is seen low.
  // From ACTED edges on, each domain's control outputs must be known at
  // every falling edge until the end.
  int clk_edges = -1;
  int pclk_edges = -1;
  int errors = 0;
  int core_checks = 0;
  int apb_checks = 0;

  always @(posedge clk) begin
    if (clk_edges >= 0 || !rst_n) begin
      clk_edges <= clk_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (pclk_edges >= 0 || !presetn) begin
      pclk_edges <= pclk_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (clk_edges >= ACTED) begin
      core_checks++;
      if ($isunknown({rx_ready, tx_valid})) begin
        errors++;
        if (errors <= 10) begin
          $error("core edge %0d: rx_ready %b, tx_valid %b", clk_edges, rx_ready, tx_valid);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= ACTED) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        errors++;
        if (errors <= 10) begin
          $error("APB edge %0d: apb_pready %b, apb_pslverr %b", pclk_edges, apb_pready, apb_pslverr);
        end
      end
    end
  end

  initial begin
    #(RESET_PCLKS * 2 * PCLK_HALF + CLK_CYCLES * 2 * CLK_HALF);
    $display("reset from unknown: %0d core and %0d APB samples, rx_ready %b, tx_valid %b, apb_pready %b, apb_pslverr %b",
             core_checks, apb_checks, rx_ready, tx_valid, apb_pready, apb_pslverr);
    if (errors == 0 && core_checks > 0 && apb_checks > 0) begin
      $display("reset from unknown: control outputs known from edge %0d of each clock", ACTED);
    end else begin
      $error("reset from unknown: failed, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
