module stu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import stu_bench_pkg::*;

  stu_bench_if ports ();

  stu_top dut (
    .clk         (ports.clk),
    .rst_n       (ports.rst_n),
    .rx_valid    (ports.rx_valid),
    .rx_ready    (ports.rx_ready),
    .rx_data     (ports.rx_data),
    .tx_valid    (ports.tx_valid),
    .tx_ready    (ports.tx_ready),
    .tx_data     (ports.tx_data),
    .pclk        (ports.pclk),
    .presetn     (ports.presetn),
    .apb_psel    (ports.apb_psel),
    .apb_penable (ports.apb_penable),
    .apb_pwrite  (ports.apb_pwrite),
    .apb_paddr   (ports.apb_paddr),
    .apb_pwdata  (ports.apb_pwdata),
    .apb_prdata  (ports.apb_prdata),
    .apb_pready  (ports.apb_pready),
    .apb_pslverr (ports.apb_pslverr),
    .scan_en     (ports.scan_en),
    .scan_in     (ports.scan_in),
    .scan_out    (ports.scan_out)
  );

  stu_bench bench;

  initial begin
    void'($value$plusargs("period_ns=%f", ports.clk_period));
    bench = new(ports);
    fork
      // CLOCKS
      forever #(ports.clk_period / 2.0) ports.clk = ~ports.clk;
      begin
        #0.37;
        forever #(bench.pclk_period / 2.0) ports.pclk = ~ports.pclk;
      end

      // RESETS
      forever begin
        @(bench.reset_pins_changed);
        ports.rst_n = bench.rst_n_pin;
        ports.presetn = bench.presetn_pin;
      end

      // INGRESS
      forever begin
        @(posedge ports.clk);
        #(ports.clk_period / 4.0);
        bench.offer_ingress(ports.rx_valid, ports.rx_data);
        @(negedge ports.clk);
        bench.sample_ingress(ports.rx_valid, ports.rx_ready, ports.rx_data);
      end

      // EGRESS
      forever begin
        @(posedge ports.clk);
        #(ports.clk_period / 4.0);
        ports.tx_ready = bench.egress_ready();
        @(negedge ports.clk);
        bench.sample_egress(ports.tx_valid, ports.tx_ready, ports.tx_data);
      end

      // APB
      forever begin
        @(posedge ports.pclk);
        #(bench.pclk_period / 4.0);
        bench.apb_drive(ports.apb_psel, ports.apb_penable, ports.apb_pwrite, ports.apb_paddr, ports.apb_pwdata);
        @(negedge ports.pclk);
        bench.apb_sample(ports.apb_pready, ports.apb_prdata, ports.apb_pslverr);
      end
    join_none
    bench.run();
  end

endmodule
