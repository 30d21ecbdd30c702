module timed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import stu_timed_pkg::*;

  // PORT TIMES
  // In ps, given by the make rule from the constraints and the mean clock
  // arrivals. The bench's clocks are the unit's pin clocks delayed by the
  // mean arrival, so they tick where the port budgets count from.
  real clk_period = 1000.0;
  real pclk_period = 10000.0;
  real clk_arrival = 0.0;
  real pclk_arrival = 0.0;
  real router_input = 250.0;        // input change after the bench's edge
  real apb_input = 2500.0;
  real router_output = 500.0;       // outputs stable this long before the bench's edge
  real apb_output = 5000.0;
  real pclk_offset = 370.0;         // first pclk edge after the clocks start
  real clock_start = 10000.0;

  stu_bench_if ports ();

  // UNIT PINS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [31:0] rx_data = '0;
  logic tx_valid;
  logic tx_ready = 1'b1;
  logic [31:0] tx_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [44:0] scan_out;

  stu_top dut (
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
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  stu_timed_bench bench;

  // OUTPUT WINDOWS
  // Each output must keep its value from the budget's time before a bench
  // edge up to that edge. A change at the edge itself is the next cycle's.
  bit judged;
  realtime changed [6];
  string output_names [6] = '{"rx_ready", "tx_valid", "tx_data", "apb_pready", "apb_pslverr", "apb_prdata"};

  initial changed = '{6{-1.0e9}};
  always @(rx_ready) changed[0] = $realtime;
  always @(tx_valid) changed[1] = $realtime;
  always @(tx_data) changed[2] = $realtime;
  always @(apb_pready) changed[3] = $realtime;
  always @(apb_pslverr) changed[4] = $realtime;
  always @(apb_prdata) changed[5] = $realtime;

  function void judge_window(int first, int last, real window);
    for (int index = first; index <= last; index++)
      if (judged && changed[index] > $realtime - window && changed[index] < $realtime)
        bench.fail($sformatf("%s changed at %0.3f ns, inside %0.3f ns before the port edge at %0.3f ns",
                             output_names[index], changed[index], window, $realtime));
  endfunction

  // Outputs are known from the power-on reset's release on, and tx_data
  // whenever tx_valid is high, since its register has no reset.
  function void judge_known_router();
    if (!judged)
      return;
    if ($isunknown({rx_ready, tx_valid}))
      bench.fail($sformatf("unknown router output: rx_ready %b tx_valid %b", rx_ready, tx_valid));
    if (tx_valid === 1'b1 && $isunknown(tx_data))
      bench.fail($sformatf("tx_data %h while tx_valid is high", tx_data));
  endfunction

  function void judge_known_apb();
    if (judged && $isunknown({apb_pready, apb_pslverr, apb_prdata}))
      bench.fail($sformatf("unknown APB output: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("clk_period_ps=%f", clk_period));
    void'($value$plusargs("pclk_period_ps=%f", pclk_period));
    void'($value$plusargs("clk_arrival_ps=%f", clk_arrival));
    void'($value$plusargs("pclk_arrival_ps=%f", pclk_arrival));
    void'($value$plusargs("router_input_ps=%f", router_input));
    void'($value$plusargs("apb_input_ps=%f", apb_input));
    void'($value$plusargs("router_output_ps=%f", router_output));
    void'($value$plusargs("apb_output_ps=%f", apb_output));
    void'($value$plusargs("clock_start_ps=%f", clock_start));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // The pclk phase against clk moves with the seed, in steps of 1 ps.
    pclk_offset = 370.0 + real'($urandom(seed) % 10000);
    $display("port times: clk %0.1f ps, arrival %0.1f ps; pclk %0.1f ps, arrival %0.1f ps, offset %0.1f ps",
             clk_period, clk_arrival, pclk_period, pclk_arrival, pclk_offset);
    $display("port times: both clocks start at %0.1f ps, the resets low from 0 ps", clock_start);
    $display("port times: router inputs %0.1f ps after the port edge, outputs stable %0.1f ps before it",
             router_input, router_output);
    $display("port times: APB inputs %0.1f ps after the port edge, outputs stable %0.1f ps before it",
             apb_input, apb_output);
    clk_period /= 1000.0;
    pclk_period /= 1000.0;
    clk_arrival /= 1000.0;
    pclk_arrival /= 1000.0;
    router_input /= 1000.0;
    apb_input /= 1000.0;
    router_output /= 1000.0;
    apb_output /= 1000.0;
    pclk_offset /= 1000.0;
    clock_start /= 1000.0;
    ports.clk_period = clk_period;
    bench = new(ports);
    bench.power_up = clock_start;
    if (pclk_period != bench.pclk_period)
      $fatal(1, "pclk period %0.3f ns, the bench runs %0.3f ns", pclk_period, bench.pclk_period);

    fork
      // CLOCKS
      // They start once the netlist has settled from its inputs at time 0,
      // because that first settling would otherwise meet the first edge's
      // check windows in flops that are still unknown.
      begin
        #(clock_start);
        forever #(ports.clk_period / 2.0) clk = ~clk;
      end
      begin
        #(clock_start + pclk_offset);
        forever #(bench.pclk_period / 2.0) pclk = ~pclk;
      end
      forever @(clk) ports.clk <= #(clk_arrival) clk;
      forever @(pclk) ports.pclk <= #(pclk_arrival) pclk;

      // RESETS
      forever begin
        @(bench.reset_pins_changed);
        rst_n = bench.rst_n_pin;
        presetn = bench.presetn_pin;
        ports.rst_n = rst_n;
        ports.presetn = presetn;
        if (rst_n && presetn)
          judged = 1'b1;
      end

      // ROUTER PORTS
      // The bench's cycle count moves at its edge, so the drive waits for it.
      forever begin
        @(posedge ports.clk);
        judge_window(0, 2, router_output);
        #0;
        #(router_input);
        bench.offer_ingress(rx_valid, rx_data);
        tx_ready = bench.egress_ready();
        ports.rx_valid = rx_valid;
        ports.rx_data = rx_data;
        ports.tx_ready = tx_ready;
        #(ports.clk_period - router_output - router_input + 0.001);
        judge_known_router();
        ports.rx_ready = rx_ready;
        ports.tx_valid = tx_valid;
        ports.tx_data = tx_data;
        bench.sample_ingress(rx_valid, rx_ready, rx_data);
        bench.sample_egress(tx_valid, tx_ready, tx_data);
      end

      // APB
      forever begin
        @(posedge ports.pclk);
        judge_window(3, 5, apb_output);
        #0;
        #(apb_input);
        bench.apb_drive(apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata);
        ports.apb_psel = apb_psel;
        ports.apb_penable = apb_penable;
        ports.apb_pwrite = apb_pwrite;
        ports.apb_paddr = apb_paddr;
        ports.apb_pwdata = apb_pwdata;
        #(bench.pclk_period - apb_output - apb_input + 0.001);
        judge_known_apb();
        ports.apb_pready = apb_pready;
        ports.apb_prdata = apb_prdata;
        ports.apb_pslverr = apb_pslverr;
        bench.apb_sample(apb_pready, apb_prdata, apb_pslverr);
      end
    join_none
    bench.run();
  end

  // Scan outputs end their chains on any flop, reset or not, so they are
  // counted and not judged.
  final begin
    int unknown;
    foreach (scan_out[index])
      unknown += $isunknown(scan_out[index]);
    $display("scan_out bits unknown at the end: %0d of 45", unknown);
  end

endmodule
