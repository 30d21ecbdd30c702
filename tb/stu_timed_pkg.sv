package stu_timed_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import stu_model_pkg::*;
  import stu_bench_pkg::*;

  // The released bench, run once through the sequence of the timed gate-level
  // simulation. Every step is one of the parent's tasks, so the model, the
  // port checks and the register checks are those of every other run.
  class stu_timed_bench extends stu_bench;

    function new(virtual stu_bench_if ports);
      super.new(ports);
    endfunction

    longint results_before;
    real power_up;                // resets held before the clocks start

    // A pass whose results must all arrive and match the model
    task expect_results(input int count, input string what);
      if (tx_count - results_before != count)
        fail($sformatf("%s: %0d results compared, %0d expected", what, tx_count - results_before, count));
      $display("%s: %0d results compared at %0.0f ns, %0d egress stalls counted", what, tx_count - results_before,
               $realtime, stall_monitor.total());
      results_before = tx_count;
    endtask

    // REGISTERS
    // Every register of the map, read at a quiet point against the model
    task read_registers(input string what);
      check_idle();
      expect_read(ADDRESS_ID, ID_VALUE, {what, ": ID"});
      expect_read(ADDRESS_CTRL, 32'h0, {what, ": CTRL"});
      check_staging(what);
    endtask

    // SEQUENCE
    task run_timed();
      phase = "full load";
      load_random(0, 256);
      results_before = tx_count;

      phase = "dense pass";
      stage_compute(64, 64, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(64, 0, 0);
      wait_drained();
      expect_results(OUTPUTS, phase);
      read_registers(phase);

      phase = "sparse pass";
      push_vector(64, 50, 10);
      wait_drained();
      expect_results(OUTPUTS, phase);
      read_registers(phase);
      if (model.skip_count == 0)
        fail("sparse pass: no zero group was skipped");

      // tx_ready is held low for 60 edges once half of the results are out.
      phase = "egress stall";
      push_vector(64, 0, 0);
      wait_results_below(OUTPUTS / 2, 20_000.0);
      tx_hold_low = 1'b1;
      repeat (60) @(posedge ports.clk);
      tx_hold_low = 1'b0;
      wait_drained();
      expect_results(OUTPUTS, phase);
      read_registers(phase);

      // rst_n falls 100 edges after the vector's last message, in mid-pass.
      phase = "core reset";
      push_vector(64, 0, 0);
      wait_rx_idle(20_000.0);
      repeat (100) @(posedge ports.clk);
      reset_off_edge(1'b1, 1'b0, reset_minimum());
      check_after_reset(1'b1, 1'b0);
      results_before = tx_count;
      recover();
      expect_results(2 * OUTPUTS, phase);
      read_registers(phase);
    endtask

    // The power-on reset of the parent's runs, then the sequence
    task run();
      void'($value$plusargs("seed=%d", seed));
      test_name = "timed";
      random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 23) ^ 64'(seed);
      deadline = 400_000.0;
      fork
        count_edges();
        watchdog();
      join_none

      phase = "power-on reset";
      apb_wait_allowed = 1'b1;
      reset_active = 1'b1;
      set_reset_pins(1'b0, 1'b0);
      #(power_up + reset_minimum());
      outputs_judged = 1'b1;
      #13.1;
      set_reset_pins(1'b1, 1'b1);
      #0;
      release_stalls();
      reset_active = 1'b0;
      expect_read(ADDRESS_ID, ID_VALUE, "ID after power-on reset");
      apb_wait_allowed = 1'b0;
      settle_status();

      run_timed();

      phase = "end";
      wait_drained();
      repeat (40) @(posedge ports.clk);
      settle_status();
      check_drain_stalls("DRAIN_STALLS at the end of the run");
      $display("run %s seed %0d: %0d messages in, %0d results out, %0d passes, %0d egress stalls", test_name, seed,
               rx_taken, tx_count, model.pass_serial, stall_monitor.total());
      finish_run();
    endtask

  endclass

endpackage
