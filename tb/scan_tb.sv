// Scan shift through every chain of a stitched netlist, from an unknown start.
module scan_tb;
  import scan_chains::*;

  localparam int PATTERN = 64;
  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + PATTERN;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  logic             clk;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;
  logic             pattern [CHAINS][CYCLES];
  int               errors;

  scan_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // SHIFT AND COMPARE
  // Every flop starts unknown, so a chain's output must stay unknown until
  // exactly its length of shifts has passed, and then repeat the pattern,
  // inverted where the chain holds an odd number of inversions.
  initial begin
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[INPUT[chain]] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        seen = scan_out[OUTPUT[chain]];
        if (cycle + 1 < LENGTH[chain]) begin
          if (!$isunknown(seen)) begin
            errors++;
            $error("chain %0d: scan_out[%0d] is %b after %0d shifts, before its length of %0d",
                   chain, OUTPUT[chain], seen, cycle + 1, LENGTH[chain]);
          end
        end else if (cycle + 1 < LENGTH[chain] + PATTERN) begin
          expected = pattern[chain][cycle + 1 - LENGTH[chain]] ^ 1'(INVERTED[chain]);
          if (seen !== expected) begin
            errors++;
            $error("chain %0d: scan_out[%0d] is %b after %0d shifts, %b expected",
                   chain, OUTPUT[chain], seen, cycle + 1, expected);
          end
        end
      end
      if (errors > 20) begin
        break;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %s", chain, INPUT[chain], OUTPUT[chain],
               LENGTH[chain], INVERTED[chain] ? "inverted" : "upright");
    end
    if (errors == 0) begin
      $display("scan shift: passed, %0d chains", CHAINS);
    end else begin
      $error("scan shift: failed, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
