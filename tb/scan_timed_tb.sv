// Scan shift through every chain of a stitched netlist with delays and timing checks on.
module scan_timed_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains::*;

  localparam int PATTERN = 64;
  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + PATTERN;
  localparam int BURSTS = 2;
  localparam string CLOCK_NAME [2] = '{"clk", "pclk"};

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  function automatic int chain_at(int port);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (OUTPUT[chain] == port) begin
        return chain;
      end
    end
    return -1;
  endfunction

  // PORT TIMING
  // All in ns, from plusargs in ps. The port delays count from the clock's
  // mean arrival at the unit's registers, not from the pin.
  realtime period;
  realtime pclk_offset;
  realtime arrival [2];
  realtime input_delay;
  realtime output_max;
  realtime output_min;
  string   corner;

  logic             clocks [2];
  logic             scan_en;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;
  logic             pattern [BURSTS][CHAINS][CYCLES];
  realtime          edge_time [2];
  bit               armed;
  int               errors;
  int               late_changes;
  int               early_changes;
  int               mismatches;
  int               compared [BURSTS][CHAINS];
  int               captured_unknown;

  scan_timed_dut u_dut (
    .clk      (clocks[0]),
    .pclk     (clocks[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  function automatic realtime setting(string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) begin
      $fatal(1, "scan shift timed: plusarg +%s missing", name);
    end
    return value / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $error("%s", message);
    end
  endfunction

  // CLOCKS
  // Rising edges at start + n periods, pclk a fixed offset later.
  task automatic run_clock(int clock, realtime start, int count);
    realtime first = start + (clock == 1 ? pclk_offset : 0.0);
    for (int cycle = 0; cycle < count; cycle++) begin
      #(first + cycle * period - $realtime);
      clocks[clock] = 1'b1;
      edge_time[clock] = $realtime;
      #(period / 2.0);
      clocks[clock] = 1'b0;
    end
  endtask

  // SCAN INPUTS
  // Bit n of a burst is on the input before edge n; bit n + 1 follows the
  // input delay after that edge.
  task automatic drive(int clock, realtime start, int burst);
    realtime first = start + (clock == 1 ? pclk_offset : 0.0);
    for (int cycle = 0; cycle + 1 < CYCLES; cycle++) begin
      #(first + cycle * period + arrival[clock] + input_delay - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == clock) begin
          scan_in[INPUT[chain]] = pattern[burst][chain][cycle + 1];
        end
      end
    end
  endtask

  // SCAN OUTPUTS
  // After edge n the output must have settled by the output delay before
  // edge n + 1. It shows the chain's last flop, which holds bit
  // n + 1 - length of the burst once the chain is loaded, inverted where the
  // chain inverts. Before that, the first burst starts from unknown flops and
  // the output must stay unknown; the second shows the captured state, which
  // is not compared.
  task automatic sample(int clock, realtime start, int burst);
    realtime first = start + (clock == 1 ? pclk_offset : 0.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(first + cycle * period + arrival[clock] + period - output_max - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        int   shifts;
        if (CLOCK[chain] != clock) begin
          continue;
        end
        seen = scan_out[OUTPUT[chain]];
        shifts = cycle + 1;
        if (shifts < LENGTH[chain]) begin
          if (burst == 0 && !$isunknown(seen)) begin
            mismatches++;
            fail($sformatf("chain %0d: scan_out[%0d] is %b after %0d shifts, before its length of %0d",
                           chain, OUTPUT[chain], seen, shifts, LENGTH[chain]));
          end
          if (burst == 1 && $isunknown(seen)) begin
            captured_unknown++;
          end
          continue;
        end
        expected = pattern[burst][chain][shifts - LENGTH[chain]] ^ 1'(INVERTED[chain]);
        compared[burst][chain]++;
        if (seen !== expected) begin
          mismatches++;
          fail($sformatf("chain %0d: scan_out[%0d] is %b at %.3f ns, burst %0d shift %0d, %b expected",
                         chain, OUTPUT[chain], seen, $realtime, burst + 1, shifts, expected));
        end
      end
    end
  endtask

  task automatic burst(int number, realtime start);
    fork
      run_clock(0, start, CYCLES);
      run_clock(1, start, CYCLES);
      drive(0, start, number);
      drive(1, start, number);
      sample(0, start, number);
      sample(1, start, number);
    join
  endtask

  // OUTPUT WINDOWS
  // A scan output may change only after the old value's hold (the minimum
  // output delay after its clock's arrival) and before the maximum output
  // delay ahead of the next edge. Every change counts, X included, from the
  // first edge on.
  for (genvar port = 0; port < PORTS; port++) begin : window
    localparam int CHAIN = chain_at(port);
    if (CHAIN >= 0) begin : watched
      always @(scan_out[port]) begin
        realtime last;
        if (armed) begin
          last = edge_time[CLOCK[CHAIN]] + arrival[CLOCK[CHAIN]];
          if ($realtime <= last + output_min) begin
            early_changes++;
            fail($sformatf("scan_out[%0d] changed to %b at %.3f ns, %.3f ns after %s arrived, inside its hold",
                           port, scan_out[port], $realtime, $realtime - last, CLOCK_NAME[CLOCK[CHAIN]]));
          end else if ($realtime > last + period - output_max) begin
            late_changes++;
            fail($sformatf("scan_out[%0d] changed to %b at %.3f ns, %.3f ns after %s arrived, past the output delay",
                           port, scan_out[port], $realtime, $realtime - last, CLOCK_NAME[CLOCK[CHAIN]]));
          end
        end
      end
    end
  end

  // SEQUENCE
  // Two bursts of shifts with a capture between them. scan_en changes only
  // while both clocks are stopped, since neither mode's constraints time a
  // change of it against a clock edge.
  initial begin
    realtime start;
    int      seed;
    int      flops;

    period = setting("period_ps");
    pclk_offset = setting("pclk_offset_ps");
    arrival[0] = setting("clk_arrival_ps");
    arrival[1] = setting("pclk_arrival_ps");
    input_delay = setting("input_delay_ps");
    output_max = setting("output_max_ps");
    output_min = setting("output_min_ps");
    if (!$value$plusargs("corner=%s", corner)) begin
      corner = "?";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CLOCK[chain] < 0) begin
        $fatal(1, "scan shift timed: chain %0d has no single clock", chain);
      end
    end
    $display("scan shift timed: corner %s, period %.3f ns, pclk %.3f ns after clk, arrival clk %.4f ns pclk %.4f ns",
             corner, period, pclk_offset, arrival[0], arrival[1]);
    $display("scan shift timed: inputs change %.4f ns after arrival, outputs settle %.4f ns before it and hold %.4f ns",
             input_delay, output_max, output_min);

    errors = 0;
    for (int number = 0; number < BURSTS; number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          pattern[number][chain][cycle] = 1'($urandom);
        end
      end
    end

    clocks = '{1'b0, 1'b0};
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[INPUT[chain]] = pattern[0][chain][0];
    end
    edge_time = '{0.0, 0.0};
    start = 4 * period;
    fork
      begin
        #(start - $realtime);
        armed = 1'b1;
      end
      burst(0, start);
    join

    // Capture: clocks stopped, scan_en low, one edge of each clock, scan_en
    // high again, with two periods between each step.
    start = start + CYCLES * period + 2 * period;
    #(start - $realtime);
    scan_en = 1'b0;
    start = start + 2 * period;
    fork
      run_clock(0, start, 1);
      run_clock(1, start, 1);
    join
    start = start + 2 * period;
    #(start - $realtime);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[INPUT[chain]] = pattern[1][chain][0];
    end
    start = start + 2 * period;
    burst(1, start);
    #(2 * period);

    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += LENGTH[chain];
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %s, %s, %0d and %0d bits compared",
               chain, INPUT[chain], OUTPUT[chain], LENGTH[chain], CLOCK_NAME[CLOCK[chain]],
               INVERTED[chain] ? "inverted" : "upright", compared[0][chain], compared[1][chain]);
      if (compared[0][chain] == 0 || compared[1][chain] == 0) begin
        fail($sformatf("chain %0d: no bit compared", chain));
      end
    end
    $display("scan shift timed: %0d chains, %0d flops, %0d shifts in two bursts and one capture, %0d captured outputs unknown",
             CHAINS, flops, 2 * CYCLES, captured_unknown);
    if (errors == 0) begin
      $display("scan shift timed: passed at %s", corner);
    end else begin
      $error("scan shift timed: failed at %s, %0d mismatches, %0d changes inside the hold, %0d past the output delay",
             corner, mismatches, early_changes, late_changes);
    end
    $finish;
  end

endmodule
