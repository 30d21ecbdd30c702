package stu_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import stu_fp_pkg::*;
  import stu_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_MODE = 12'h010;
  localparam logic [11:0] ADDRESS_VEC_GROUPS = 12'h014;
  localparam logic [11:0] ADDRESS_PASS_GROUPS = 12'h018;
  localparam logic [11:0] ADDRESS_ACT_BASE = 12'h01C;
  localparam logic [11:0] ADDRESS_WGT_BASE = 12'h020;
  localparam logic [11:0] ADDRESS_LOAD_ROWS = 12'h024;
  localparam logic [11:0] ADDRESS_SKIP_COUNT = 12'h030;
  localparam logic [11:0] ADDRESS_PASS_COUNT = 12'h034;
  localparam logic [11:0] ADDRESS_PASS_CYCLES = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h5354_5501;

  // STATUS FIELDS
  localparam int CONFIGURED = 0;
  localparam int COMMIT_PENDING = 1;
  localparam int CORE_RESET = 2;
  localparam int MODE_LOAD = 3;

  localparam real PCLK_PERIOD = 10.0;
  localparam int PASS_PERIOD_LIMIT = 416;
  localparam int ERROR_LIMIT = 40;

  class stu_bench;

    virtual stu_bench_if ports;

    function new(virtual stu_bench_if ports);
      this.ports = ports;
      model = new();
      staged = new();
      clk_period_seen = ports.clk_period;
      rst_n_pin = 1'b0;
      presetn_pin = 1'b0;
    endfunction

    // BENCH STATE
    stu_unit_model model;
    stu_config staged;
    string test_name = "workload";
    string phase = "start";
    int seed = 1;
    longint unsigned random_state;
    int error_count;
    longint cycle;
    realtime deadline = 2_000_000.0;

    // The shortest reset that the specification allows, 5 pclk cycles
    function real reset_minimum();
      return 5.0 * pclk_period;
    endfunction

    // RANDOM NUMBERS
    // A local generator keeps every run the same in each simulator.
    function int unsigned random_word();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // ERRORS
    function void fail(string text);
      error_count++;
      if (error_count <= ERROR_LIMIT)
        $display("ERROR %0.3f ns cycle %0d [%s %s]: %s", $realtime, cycle, test_name, phase, text);
    endfunction

    function void collect_model_faults();
      while (model.faults.size() > 0)
        fail(model.faults.pop_front());
    endfunction

    // The watchdog ends a run that hangs or has failed too often.
    task watchdog();
      forever begin
        #1000.0;
        if ($realtime > deadline) begin
          fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
          finish_run();
        end
        if (error_count > ERROR_LIMIT)
          finish_run();
      end
    endtask

    // PIN CONTROL
    // The top module owns every input of the unit. It changes them a quarter
    // period after each rising edge and samples at the falling edge, so no
    // input moves at an active edge. This class decides what it drives.
    logic rst_n_pin;
    logic presetn_pin;
    event reset_pins_changed;
    real pclk_period = PCLK_PERIOD;

    function void set_reset_pins(logic core_value, logic apb_value);
      rst_n_pin = core_value;
      presetn_pin = apb_value;
      -> reset_pins_changed;
    endfunction

    // RESET WINDOWS
    int core_reset_edge = -1;     // clk edges since the synchronizer saw rst_n low
    int apb_reset_edge = -1;      // clk edges since the core's synchronizer saw presetn low
    bit reset_active;             // the bench has a reset asserted or just released
    bit outputs_judged;           // the power-on reset has acted
    realtime reset_release_time;
    realtime last_edge_time;
    // The simulator rounds each half period to its time precision, so at
    // 909 ps the clock runs at 910 ps. Edge and phase arithmetic uses the
    // period measured between the last two edges.
    real clk_period_seen;

    // Edge 0 is the first edge at which the core's reset synchronizer samples
    // the pin low. Where its model resolves that edge late, edge 0 is the next.
    int core_reset_sync = -2;     // the synchronizer's model, -1 in a netlist

    task count_edges();
      forever begin
        @(posedge ports.clk);
        if (cycle > 0)
          clk_period_seen = $realtime - last_edge_time;
        cycle++;
        last_edge_time = $realtime;
        if (core_reset_sync == -2)
          core_reset_sync = find_sync("dut.u_core_reset_sync.");
        if (!ports.rst_n && (core_reset_edge >= 0 || !sync_late_next(core_reset_sync, 0)))
          core_reset_edge = core_reset_edge + 1;
        else if (ports.rst_n)
          core_reset_edge = -1;
        if (!ports.presetn && (apb_reset_edge >= 0 || !sync_late_next(core_reset_sync, 1)))
          apb_reset_edge = apb_reset_edge + 1;
        else if (ports.presetn)
          apb_reset_edge = -1;
      end
    endtask

    // Once the core is in reset no port may move a message. With either reset
    // the port registers take reset at edge 4, so they are low in the cycle after it.
    function bit core_quiet();
      return (!ports.rst_n && core_reset_edge >= 4) || (!ports.presetn && apb_reset_edge >= 4);
    endfunction

    function void check_quiet(logic ready_or_valid, string name);
      if (core_quiet() && ready_or_valid !== 1'b0)
        fail($sformatf("core in reset but %s is %b", name, ready_or_valid));
      if (!reset_active && ports.presetn && ports.rst_n && $isunknown(ready_or_valid))
        fail($sformatf("%s unknown out of reset", name));
    endfunction

    // INGRESS
    logic [31:0] rx_queue [$];
    int rx_gap_percent;
    bit rx_flush;
    longint rx_taken;

    function void offer_ingress(output logic valid, output logic [31:0] data);
      if (rx_flush) begin
        rx_queue.delete();
        rx_flush = 1'b0;
      end
      valid = rx_queue.size() > 0 && !(rx_gap_percent > 0 && chance(rx_gap_percent));
      data = valid ? rx_queue[0] : random_word();
    endfunction

    function void sample_ingress(logic valid, logic ready, logic [31:0] data);
      check_quiet(ready, "rx_ready");
      if (!outputs_judged)
        return;
      if (valid && ready === 1'b1) begin
        rx_taken++;
        if (rx_queue.size() > 0)
          void'(rx_queue.pop_front());
        if (!reset_active) begin
          if (race_armed)
            take_racing_message(data);
          else begin
            void'(model.receive(data));
            if (alternate != null)
              void'(alternate.receive(data));
          end
          weigh_faults();
          collect_model_faults();
        end
      end
    endfunction

    // EGRESS
    int tx_stall_percent;         // chance of a one-cycle stall
    int tx_long_stall_percent;    // chance of starting a long stall
    int tx_long_stall_max = 200;
    int tx_stall_left;
    bit tx_hold_low;
    bit tx_waiting;
    logic [31:0] tx_waiting_data;
    longint tx_count;
    longint pass_first_cycle [int];
    longint pass_last_cycle [int];
    int pass_dense [int];

    function logic egress_ready();
      if (tx_hold_low)
        return 1'b0;
      if (tx_stall_left > 0) begin
        tx_stall_left--;
        return 1'b0;
      end
      if (tx_long_stall_percent > 0 && chance(tx_long_stall_percent)) begin
        tx_stall_left = random_range(10, tx_long_stall_max);
        return 1'b0;
      end
      return !(tx_stall_percent > 0 && chance(tx_stall_percent));
    endfunction

    function void sample_egress(logic valid, logic ready, logic [31:0] data);
      int pass_serial;
      logic [31:0] expected;
      check_quiet(valid, "tx_valid");
      if (!outputs_judged)
        return;
      if (valid === 1'b1 && ready) begin
        tx_count++;
        if (alternate != null)
          weigh_result(data);
        if (model.expected.size() == 0)
          fail($sformatf("unexpected egress message %08h", data));
        else begin
          expected = model.expected.pop_front();
          pass_serial = model.expected_pass.pop_front();
          if (data !== expected)
            fail($sformatf("output %0d of pass %0d: got %08h, expected %08h",
                           OUTPUTS - 1 - model.expected.size() % OUTPUTS, pass_serial, data, expected));
          if (!pass_first_cycle.exists(pass_serial))
            pass_first_cycle[pass_serial] = cycle;
          pass_last_cycle[pass_serial] = cycle;
        end
      end

      // A message once offered stays, unchanged, until it is taken.
      if (tx_waiting && !reset_active) begin
        if (valid !== 1'b1)
          fail("tx_valid withdrawn before the transfer");
        else if (data !== tx_waiting_data)
          fail($sformatf("tx_data changed from %08h to %08h before the transfer", tx_waiting_data, data));
      end
      tx_waiting = valid === 1'b1 && !ready;
      tx_waiting_data = data;
      if (valid === 1'b1 && !reset_active && model.expected.size() == 0 && !ready
          && (alternate == null || alternate.expected.size() == 0))
        fail("tx_valid high with no result expected");
    endfunction

    // APB MASTER
    // A task posts one transfer at a time. The pin process runs its setup and
    // access phases, and the task waits for the result.
    bit apb_wait_allowed;
    bit apb_requested;
    bit apb_done;
    bit apb_write_request;
    logic [11:0] apb_address_request;
    logic [31:0] apb_data_request;
    logic [31:0] apb_read_result;
    bit apb_error_result;
    int apb_waits;
    int apb_phase;                // 0 idle, 1 setup, 2 access, 3 completed
    realtime apb_access_time;

    function void apb_drive(output logic select, output logic enable, output logic write,
                            output logic [11:0] address, output logic [31:0] data);
      if (apb_phase == 3)
        apb_phase = 0;
      if (apb_phase == 0 && apb_requested) begin
        apb_requested = 1'b0;
        apb_phase = 1;
      end else if (apb_phase == 1) begin
        apb_phase = 2;
        apb_access_time = $realtime;
      end
      select = apb_phase != 0;
      enable = apb_phase == 2;
      write = apb_phase != 0 && apb_write_request;
      address = apb_address_request;
      data = apb_write_request ? apb_data_request : random_word();
    endfunction

    function void apb_sample(logic ready, logic [31:0] read_data, logic error);
      if (apb_phase != 2)
        return;
      if (ready === 1'b1) begin
        apb_complete_time = $realtime + pclk_period / 2.0;  // the rising edge that ends the access phase
        apb_read_result = read_data;
        apb_error_result = error;
        apb_done = 1'b1;
        apb_phase = 3;
        if ($isunknown(error) || (!apb_write_request && $isunknown(read_data)))
          fail($sformatf("APB transfer at %03h: unknown response %b %h", apb_address_request, error, read_data));
      end else
        apb_waits++;
    endfunction

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                    output logic [31:0] read_data, output bit error);
      apb_write_request = write;
      apb_address_request = address;
      apb_data_request = write_data;
      apb_waits = 0;
      apb_done = 1'b0;
      apb_requested = 1'b1;
      while (!apb_done) begin
        @(posedge ports.pclk);
        if (apb_waits > 100) begin
          fail($sformatf("APB transfer at %03h never completes", address));
          apb_done = 1'b1;
          apb_error_result = 1'b1;
        end
      end
      if (apb_waits > 0 && !apb_wait_allowed)
        fail($sformatf("APB transfer at %03h took %0d wait states", address, apb_waits));
      read_data = apb_read_result;
      error = apb_error_result;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error);
      if (error)
        fail($sformatf("write of %08h to %03h ended with pslverr", data, address));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      apb_access(1'b0, address, '0, data, error);
      if (error)
        fail($sformatf("read of %03h ended with pslverr", address));
    endtask

    task expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== value)
        fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, value));
    endtask

    task expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string what);
      logic [31:0] read_data;
      bit error;
      apb_access(write, address, data, read_data, error);
      if (!error)
        fail($sformatf("%s: %0s of %03h completed without pslverr", what, write ? "write" : "read", address));
      if (!write && read_data !== 0)
        fail($sformatf("%s: erroneous read gave %08h, expected 0", what, read_data));
    endtask

    // STAGING REGISTERS
    function logic [31:0] staged_value(logic [11:0] address);
      case (address)
        ADDRESS_MODE: return {30'h0, staged.keep, staged.load};
        ADDRESS_VEC_GROUPS: return 32'(staged.vec_groups);
        ADDRESS_PASS_GROUPS: return 32'(staged.pass_groups);
        ADDRESS_ACT_BASE: return 32'(staged.act_base);
        ADDRESS_WGT_BASE: return 32'(staged.wgt_base);
        ADDRESS_LOAD_ROWS: return 32'(staged.load_rows);
        default: return '0;
      endcase
    endfunction

    // Reserved bits are dropped, as the registers do.
    task write_staging(input logic [11:0] address, input logic [31:0] data);
      apb_write(address, data);
      case (address)
        ADDRESS_MODE: begin
          staged.load = data[0];
          staged.keep = data[1];
        end
        ADDRESS_VEC_GROUPS: staged.vec_groups = int'(data[8:0]);
        ADDRESS_PASS_GROUPS: staged.pass_groups = int'(data[6:0]);
        ADDRESS_ACT_BASE: staged.act_base = int'(data[7:0]);
        ADDRESS_WGT_BASE: staged.wgt_base = int'(data[7:0]);
        ADDRESS_LOAD_ROWS: staged.load_rows = int'(data[8:0]);
        default: fail("bench fault: not a staging register");
      endcase
    endtask

    task check_staging(input string what);
      expect_read(ADDRESS_MODE, staged_value(ADDRESS_MODE), what);
      expect_read(ADDRESS_VEC_GROUPS, staged_value(ADDRESS_VEC_GROUPS), what);
      expect_read(ADDRESS_PASS_GROUPS, staged_value(ADDRESS_PASS_GROUPS), what);
      expect_read(ADDRESS_ACT_BASE, staged_value(ADDRESS_ACT_BASE), what);
      expect_read(ADDRESS_WGT_BASE, staged_value(ADDRESS_WGT_BASE), what);
      expect_read(ADDRESS_LOAD_ROWS, staged_value(ADDRESS_LOAD_ROWS), what);
    endtask

    function void reset_staging();
      staged = new();
    endfunction

    task stage_load(input int wgt_base, input int load_rows);
      write_staging(ADDRESS_MODE, 32'h1);
      write_staging(ADDRESS_WGT_BASE, 32'(wgt_base));
      write_staging(ADDRESS_LOAD_ROWS, 32'(load_rows));
    endtask

    task stage_compute(input int vec_groups, input int pass_groups, input int act_base, input int wgt_base,
                                 input bit keep);
      write_staging(ADDRESS_MODE, {30'h0, keep, 1'b0});
      write_staging(ADDRESS_VEC_GROUPS, 32'(vec_groups));
      write_staging(ADDRESS_PASS_GROUPS, 32'(pass_groups));
      write_staging(ADDRESS_ACT_BASE, 32'(act_base));
      write_staging(ADDRESS_WGT_BASE, 32'(wgt_base));
    endtask

    // STATUS POLLING
    task wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns,
                               input string what);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        apb_read(ADDRESS_STATUS, status);
        if ((status & mask) == value)
          return;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%s: STATUS %03h after %0.0f ns, waiting for %03h under mask %03h", what, status,
                         timeout_ns, value, mask));
          return;
        end
      end
    endtask

    task expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
      logic [31:0] status;
      apb_read(ADDRESS_STATUS, status);
      if ((status & mask) !== value)
        fail($sformatf("%s: STATUS %03h, expected %03h under mask %03h", what, status, value, mask));
    endtask

    // Sampled fields and counters reach the APB side within 8 pclk cycles.
    task settle_status();
      repeat (10) @(posedge ports.pclk);
    endtask

    // COMMIT AND DISCARD
    // The bench offers no message while a commit or discard is on its way to the
    // core, so that the model and the core meet the same boundary.
    task wait_rx_idle(input real timeout_ns);
      realtime start;
      start = $realtime;
      while (rx_queue.size() > 0 || ports.rx_valid) begin
        @(posedge ports.clk);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%0d messages still not taken after %0.0f ns", rx_queue.size(), timeout_ns));
          rx_flush = 1'b1;
          @(posedge ports.clk);
          @(posedge ports.clk);
          return;
        end
      end
    endtask

    task stop_offering();
      rx_flush = 1'b1;
      @(posedge ports.clk);
      @(posedge ports.clk);
    endtask

    task wait_cycles_until_taken(input longint count, input real timeout_ns);
      realtime start;
      start = $realtime;
      while (rx_taken < count && $realtime - start < timeout_ns)
        @(posedge ports.clk);
    endtask

    task wait_results_below(input int count, input real timeout_ns);
      realtime start;
      start = $realtime;
      while ((model.expected.size() == 0 || model.expected.size() >= count) && $realtime - start < timeout_ns)
        @(posedge ports.clk);
      if (model.expected.size() == 0 || model.expected.size() >= count)
        fail($sformatf("drain never reached %0d outstanding results", count));
    endtask

    task commit(input bit core_in_reset = 1'b0);
      logic [31:0] unused;
      bit error;
      bit should_fail;
      should_fail = !staged.in_range() || model.commit_pending || core_in_reset;
      if (!core_in_reset)
        wait_rx_idle(200_000.0);
      apb_access(1'b1, ADDRESS_CTRL, 32'h1, unused, error);
      if (error != should_fail)
        fail($sformatf("COMMIT of %s: pslverr %0d, expected %0d", staged.describe(), error, should_fail));
      if (!error && !core_in_reset)
        model.commit(staged);
    endtask

    // Commit and wait until the core has applied the configuration.
    task commit_and_apply(input real timeout_ns = 100_000.0);
      commit();
      if (model.commit_pending)
        fail("bench fault: commit not expected to apply");
      wait_status(32'h00B, {28'h0, staged.load, 3'b001}, timeout_ns, "commit applied");
    endtask

    task discard();
      wait_rx_idle(200_000.0);
      apb_write(ADDRESS_CTRL, 32'h2);
      model.discard();
      wait_status(32'h200, 32'h000, 2_000.0, "discard taken");
    endtask

    // RACES
    // A commit or a discard that meets a message is taken in either order when
    // the message is taken in the first RACE_WINDOW clk periods after the pclk
    // edge that completes the write. The bench then keeps a model of each
    // order, and drops the one that an egress word, a fault or the registers
    // contradict. Where both orders have one outcome, both models are kept to
    // the quiet point and must agree.
    localparam real RACE_WINDOW = 5.0;
    localparam int RACE_COMMIT = 1;
    localparam int RACE_DISCARD = 2;
    localparam int ORDER_OPEN = 0;
    localparam int ORDER_REQUEST_FIRST = 1;
    localparam int ORDER_MESSAGE_FIRST = 2;
    localparam int ORDER_EITHER = 3;

    stu_unit_model alternate;     // the message-first order while both are open
    int race_kind;
    stu_config race_config;
    logic [31:0] race_messages [$];
    realtime race_completion;
    realtime apb_complete_time;
    bit race_armed;               // the racing message is still to be taken
    real race_offset;             // clk periods from the completing edge to the taking edge
    int race_order;
    int race_request_first;
    int race_message_first;
    int race_either;
    bit race_one_outcome;         // both orders leave the same state
    bit race_closes_port;         // request first, the message is refused and stays offered

    function void apply_race_request(stu_unit_model target);
      if (race_kind == RACE_COMMIT)
        target.commit(race_config);
      else
        target.discard();
    endfunction

    // Called at the falling edge before the rising edge that takes the message.
    function void take_racing_message(logic [31:0] data);
      realtime taken;
      taken = $realtime + clk_period_seen / 2.0;
      race_offset = (taken - race_completion) / clk_period_seen;
      race_armed = 1'b0;
      if (race_offset < 0.0) begin
        race_order = ORDER_MESSAGE_FIRST;
        void'(model.receive(data));
        apply_race_request(model);
      end else if (race_offset > RACE_WINDOW) begin
        race_order = ORDER_REQUEST_FIRST;
        apply_race_request(model);
        void'(model.receive(data));
      end else begin
        alternate = model.clone();
        apply_race_request(model);
        void'(model.receive(data));
        void'(alternate.receive(data));
        apply_race_request(alternate);
      end
    endfunction

    function void choose_order(bit message_first);
      if (message_first)
        model = alternate;
      alternate = null;
      race_order = message_first ? ORDER_MESSAGE_FIRST : ORDER_REQUEST_FIRST;
    endfunction

    // An order whose model reports a fault is not the one taken, while the other is clean.
    function void weigh_faults();
      if (alternate == null || (model.faults.size() == 0 && alternate.faults.size() == 0))
        return;
      if (race_one_outcome && model.faults.size() != alternate.faults.size())
        fail("bench fault: only one order of a one-outcome race reports a fault");
      choose_order(model.faults.size() > 0 && alternate.faults.size() == 0);
    endfunction

    function void weigh_result(logic [31:0] data);
      bit model_fits;
      bit alternate_fits;
      model_fits = model.expected.size() > 0 && model.expected[0] === data;
      alternate_fits = alternate.expected.size() > 0 && alternate.expected[0] === data;
      if (model_fits && alternate_fits) begin
        void'(alternate.expected.pop_front());
        void'(alternate.expected_pass.pop_front());
        return;
      end
      if (race_one_outcome && model_fits != alternate_fits)
        fail("bench fault: the orders of a one-outcome race expect different results");
      choose_order(alternate_fits);
    endfunction

    function bit registers_fit(stu_unit_model candidate, logic [31:0] status, logic [31:0] skips,
                               logic [31:0] passes);
      return (status & 32'h3FF) === candidate.idle_status() && skips === candidate.skip_count
             && passes === candidate.pass_count;
    endfunction

    // At a quiet point the registers tell the two orders apart.
    task weigh_registers();
      logic [31:0] status;
      logic [31:0] skips;
      logic [31:0] passes;
      bit model_fits;
      bit alternate_fits;
      if (alternate == null)
        return;
      if (race_one_outcome) begin
        weigh_one_outcome();
        return;
      end
      settle_status();
      apb_read(ADDRESS_STATUS, status);
      apb_read(ADDRESS_SKIP_COUNT, skips);
      apb_read(ADDRESS_PASS_COUNT, passes);
      model_fits = registers_fit(model, status, skips, passes);
      alternate_fits = registers_fit(alternate, status, skips, passes);
      if (model_fits && alternate_fits)
        fail("bench fault: the registers do not tell the two orders of the race apart");
      if (!model_fits && !alternate_fits)
        fail($sformatf("STATUS %03h, SKIP_COUNT %0d, PASS_COUNT %0d fit neither order of the race", status, skips,
                       passes));
      choose_order(alternate_fits && !model_fits);
    endtask

    // Both orders were kept to the quiet point. They must agree, and the
    // unit's registers are then checked against them by check_idle.
    function void weigh_one_outcome();
      if (!model.same_outcome(alternate))
        fail("bench fault: the two orders of a one-outcome race left different states");
      alternate = null;
      race_order = ORDER_EITHER;
    endfunction

    function real clk_phase(realtime moment);
      real cycles;
      cycles = (moment - last_edge_time) / clk_period_seen;
      return cycles - $floor(cycles);
    endfunction

    // Post the request so that its write completes at a pclk edge near the
    // given phase of clk, and offer the racing messages so that the first is
    // taken at clk edge `offset` after that pclk edge (edge 1 is the first
    // after it), unless the port holds it.
    task race_request(input int kind, input int offset, input real phase);
      logic [31:0] unused;
      bit error;
      realtime first_edge;
      realtime offer_time;
      real distance;
      do begin
        @(posedge ports.pclk);
        distance = clk_phase($realtime + 2.0 * pclk_period) - phase;
        if (distance < 0.0)
          distance = -distance;
      end while (distance > 0.05 && distance < 0.95);

      race_kind = kind;
      race_config = staged.copy();
      race_completion = $realtime + 2.0 * pclk_period;
      race_order = ORDER_OPEN;
      race_armed = 1'b1;
      first_edge = last_edge_time + ($floor((race_completion - last_edge_time) / clk_period_seen) + 1.0) * clk_period_seen;
      offer_time = first_edge + (offset - 2) * clk_period_seen + clk_period_seen / 8.0;
      fork
        apb_access(1'b1, ADDRESS_CTRL, kind == RACE_COMMIT ? 32'h1 : 32'h2, unused, error);
        begin
          #(offer_time - $realtime);
          foreach (race_messages[index])
            rx_queue.push_back(race_messages[index]);
        end
      join
      if (error)
        fail($sformatf("%s in a race ended with pslverr", kind == RACE_COMMIT ? "COMMIT" : "DISCARD"));
      if (apb_complete_time - race_completion > 0.01 || race_completion - apb_complete_time > 0.01)
        fail($sformatf("bench fault: the racing write completed at %0.3f ns, not %0.3f ns", apb_complete_time,
                       race_completion));

      // Where the request closes the port, a message still waiting 300 cycles
      // after the write was refused, which only the request-first order allows.
      for (int wait_cycle = 0; race_armed && wait_cycle < (race_closes_port ? 300 : 2000); wait_cycle++)
        @(posedge ports.clk);
      if (race_armed) begin
        race_armed = 1'b0;
        apply_race_request(model);
        if (race_closes_port)
          race_order = ORDER_REQUEST_FIRST;
        else
          fail("the racing message was never taken");
      end
    endtask

    // STIMULUS
    function logic [15:0] random_value(int low_exponent = 119, int high_exponent = 135);
      logic [15:0] value;
      value[15] = 1'(random_word());
      value[14:7] = 8'(random_range(low_exponent, high_exponent));
      value[6:0] = 7'(random_word());
      return value;
    endfunction

    // Mostly moderate values, with a share of zeros, subnormals and specials when asked
    function logic [15:0] random_operand(int special_percent);
      if (!chance(special_percent))
        return random_value();
      case (random_range(0, 9))
        0: return 16'h0000;
        1: return 16'h8000;
        2: return {random_word() % 2 == 1, 8'h00, 7'(random_range(1, 127))};
        3: return {random_word() % 2 == 1, 8'hFF, 7'h00};
        4: return {random_word() % 2 == 1, 8'hFF, 7'(random_range(1, 127))};
        5: return random_value(1, 20);
        6: return random_value(230, 254);
        7: return random_value(60, 100);
        default: return random_value(1, 254);
      endcase
    endfunction

    function row_t random_row(int special_percent = 0);
      row_t row;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        row[36 * lane +: 16] = random_operand(special_percent);
        row[36 * lane + 16 +: 16] = random_operand(special_percent);
        row[36 * lane + 32 +: 4] = 4'(random_word());
      end
      return row;
    endfunction

    // zero_percent groups are all zero (mixed +0 and -0), subnormal_percent hold only subnormals and zeros
    function group_t random_group(int zero_percent, int subnormal_percent, int special_percent = 0);
      group_t group;
      if (chance(zero_percent)) begin
        for (int position = 0; position < 4; position++)
          group[16 * position +: 16] = {random_word() % 2 == 1, 15'h0};
        return group;
      end
      if (chance(subnormal_percent)) begin
        for (int position = 0; position < 4; position++)
          group[16 * position +: 16] = {random_word() % 2 == 1, 8'h00, 7'(random_word())};
        group[7:0] = 8'(random_range(1, 255));
        return group;
      end
      for (int position = 0; position < 4; position++)
        group[16 * position +: 16] = random_operand(special_percent);
      return group;
    endfunction

    task push_row(input row_t row);
      for (int message = 0; message < ROW_MESSAGES; message++)
        rx_queue.push_back(row[32 * message +: 32]);
    endtask

    task push_group(input group_t group);
      rx_queue.push_back(group[31:0]);
      rx_queue.push_back(group[63:32]);
    endtask

    task push_vector(input int groups, input int zero_percent, input int subnormal_percent,
                               input int special_percent = 0);
      for (int group_index = 0; group_index < groups; group_index++)
        push_group(random_group(zero_percent, subnormal_percent, special_percent));
    endtask

    // Load random rows and wait for the weights-ready mark.
    task load_random(input int wgt_base, input int load_rows, input int special_percent = 0);
      stage_load(wgt_base, load_rows);
      commit_and_apply();
      for (int row = 0; row < load_rows; row++)
        push_row(random_row(special_percent));
      wait_rx_idle(200_000.0);
      wait_status(32'h010, 32'h010, 5_000.0, "weights ready after the load");
    endtask

    task wait_drained(input real timeout_ns = 200_000.0);
      realtime start;
      start = $realtime;
      while (model.expected.size() > 0 || rx_queue.size() > 0) begin
        @(posedge ports.clk);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%0d results and %0d messages still outstanding after %0.0f ns", model.expected.size(),
                         rx_queue.size(), timeout_ns));
          return;
        end
      end
    endtask

    // Compare STATUS and the counters with the model once the unit is quiet.
    task check_idle(input bit exact_cycles = 1'b1);
      logic [31:0] status;
      logic [31:0] expected;
      logic [31:0] value;
      wait_drained();
      repeat (40) @(posedge ports.clk);
      settle_status();
      apb_read(ADDRESS_STATUS, status);
      expected = model.idle_status();
      if ((status & 32'h3FF) !== expected)
        fail($sformatf("STATUS %03h, expected %03h", status, expected));
      if (status[31:10] != 0)
        fail($sformatf("STATUS reserved bits set: %08h", status));
      apb_read(ADDRESS_SKIP_COUNT, value);
      if (value !== model.skip_count)
        fail($sformatf("SKIP_COUNT %0d, expected %0d", value, model.skip_count));
      apb_read(ADDRESS_PASS_COUNT, value);
      if (value !== model.pass_count)
        fail($sformatf("PASS_COUNT %0d, expected %0d", value, model.pass_count));
      apb_read(ADDRESS_PASS_CYCLES, value);
      if (exact_cycles ? value !== 32'(model.last_pass_slots) : value < 32'(model.last_pass_slots))
        fail($sformatf("PASS_CYCLES %0d, expected %s%0d", value, exact_cycles ? "" : "at least ",
                       model.last_pass_slots));
    endtask

    // RESETS
    // Assert one or both resets off the clock edges, hold them, then release.
    task pulse_reset(input bit core, input bit apb, input real length_ns);
      begin_reset(core, apb);
      #(length_ns);
      end_reset(apb);
    endtask

    task begin_reset(input bit core, input bit apb);
      reset_active = 1'b1;
      apb_wait_allowed = apb;
      set_reset_pins(core ? 1'b0 : ports.rst_n, apb ? 1'b0 : ports.presetn);
      #0;

      // Messages are offered all through the reset, and none may be taken once the core is in reset.
      rx_queue.delete();
      for (int message = 0; message < 400; message++)
        rx_queue.push_back(random_word());
    endtask

    task end_reset(input bit apb);
      set_reset_pins(1'b1, 1'b1);
      #0;
      reset_release_time = $realtime;
      model.reset_core();
      alternate = null;
      race_armed = 1'b0;
      if (apb)
        reset_staging();
      reset_active = 1'b0;
    endtask

    task reset_off_edge(input bit core, input bit apb, input real length_ns);
      @(posedge ports.clk);
      #(ports.clk_period * random_range(10, 90) / 100.0);
      pulse_reset(core, apb, length_ns);
    endtask

    // In the first cycle after a reset a message is offered, which must not be
    // taken, and STATUS must show no configuration and nothing pending.
    task check_after_reset(input bit core, input bit apb);
      logic [31:0] status;
      apb_read(ADDRESS_STATUS, status);
      apb_wait_allowed = 1'b0;
      if ((status & ~(32'h1 << CORE_RESET)) !== 0)
        fail($sformatf("first STATUS after reset %03h, expected 0 apart from CORE_RESET", status));
      if (apb && !core && status[CORE_RESET])
        fail("STATUS.CORE_RESET set after an APB reset alone");
      repeat (200) @(posedge ports.clk);
      stop_offering();
      settle_status();
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS settled after reset");
      expect_read(ADDRESS_SKIP_COUNT, 32'h0, "SKIP_COUNT after reset");
      expect_read(ADDRESS_PASS_COUNT, 32'h0, "PASS_COUNT after reset");
      expect_read(ADDRESS_PASS_CYCLES, 32'h0, "PASS_CYCLES after reset");
      check_staging(apb ? "staging registers after the APB reset" : "staging registers kept through the core reset");
    endtask

    // Load a few rows and run one vector, to show that the unit works again. An
    // all-zero vector runs first, and its pass must drain +0 from every tile,
    // whatever the accumulators held when the reset came.
    task recover(input int groups = 4);
      load_random(0, 4 * groups);
      stage_compute(groups, groups, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(groups, 100, 0);
      wait_drained();
      push_vector(groups, 10, 5);
      check_idle();
    endtask

    // FIGURES
    task print_figures();
      int passes [$];
      int dense [$];
      longint drain_worst;
      longint spacing_worst;
      logic [31:0] pass_cycles;
      foreach (pass_first_cycle[pass_serial])
        passes.push_back(pass_serial);
      foreach (passes[index])
        if (pass_dense.exists(passes[index]))
          dense.push_back(passes[index]);
      if (dense.size() < 4) begin
        fail($sformatf("only %0d dense passes drained, four or more needed for the figures", dense.size()));
        return;
      end

      drain_worst = 0;
      foreach (dense[index])
        if (pass_last_cycle[dense[index]] - pass_first_cycle[dense[index]] + 1 > drain_worst)
          drain_worst = pass_last_cycle[dense[index]] - pass_first_cycle[dense[index]] + 1;

      // The first pair waits on the ingress, so steady state starts at the second.
      spacing_worst = 0;
      for (int index = 2; index < dense.size(); index++)
        if (pass_first_cycle[dense[index]] - pass_first_cycle[dense[index-1]] > spacing_worst)
          spacing_worst = pass_first_cycle[dense[index]] - pass_first_cycle[dense[index-1]];

      apb_read(ADDRESS_PASS_CYCLES, pass_cycles);
      $display("FIGURE compute_cycles %0d", pass_cycles);
      $display("FIGURE drain_cycles %0d", drain_worst);
      $display("FIGURE pass_cycles %0d", spacing_worst);
      if (pass_cycles != 256)
        fail($sformatf("PASS_CYCLES %0d after a dense pass, expected 256", pass_cycles));
      if (drain_worst != OUTPUTS)
        fail($sformatf("a dense drain took %0d cycles, expected %0d", drain_worst, OUTPUTS));
      if (spacing_worst > PASS_PERIOD_LIMIT)
        fail($sformatf("dense passes drained %0d cycles apart, at most %0d allowed", spacing_worst,
                       PASS_PERIOD_LIMIT));
    endtask

    // LANE FIELD PATTERN
    // Every field of every row is distinct: weight 0 carries the lane in its
    // fraction and the row in its exponent, weight 1 the lane reversed, and the
    // positions step through all sixteen pairs. A field read from the wrong row
    // bits or macro word, including the short last word of the last macro,
    // changes the output that it feeds.
    localparam int PATTERN_GROUPS = 4;

    function row_t pattern_row(int row);
      row_t value;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        value[36 * lane +: 16] = {1'(lane % 2), 8'(121 + row % 8), 7'(lane + 1)};
        value[36 * lane + 16 +: 16] = {1'(row % 2), 8'(124 + row / 4), 7'(126 - 3 * lane)};
        value[36 * lane + 32 +: 2] = 2'(lane + row);
        value[36 * lane + 34 +: 2] = 2'(lane / 4 + row);
      end
      return value;
    endfunction

    task run_lane_pattern();
      logic [31:0] results [$];
      phase = "lane field pattern";
      stage_load(0, 4 * PATTERN_GROUPS);
      commit_and_apply();
      for (int row = 0; row < 4 * PATTERN_GROUPS; row++)
        push_row(pattern_row(row));
      wait_rx_idle(20_000.0);
      wait_status(32'h010, 32'h010, 5_000.0, "pattern weights ready");
      stage_compute(PATTERN_GROUPS, PATTERN_GROUPS, 0, 0, 1'b0);
      commit_and_apply();

      // Activations of four different sizes, so that a position read wrongly shows too
      for (int group_index = 0; group_index < PATTERN_GROUPS; group_index++)
        push_group({1'b1, 8'(133 + group_index), 7'(9 + group_index), 1'b0, 8'(127 - group_index), 7'(83),
                    1'b0, 8'(114 + group_index), 7'(37 * group_index), 1'b0, 8'(126), 7'(5 + 11 * group_index)});
      wait_rx_idle(5_000.0);

      // The pass must give a different value at every output.
      results = model.expected;
      if (results.size() != OUTPUTS)
        fail($sformatf("bench fault: %0d results expected from the pattern pass", results.size()));
      results.sort();
      for (int index = 1; index < results.size(); index++)
        if (results[index] == results[index - 1])
          fail($sformatf("bench fault: the pattern gives %08h at two outputs", results[index]));
      check_idle();
    endtask

    // WORKLOAD RUN
    task run_workload();
      int first_pass;
      run_lane_pattern();

      phase = "full load";
      load_random(0, 256);

      phase = "dense passes";
      stage_compute(64, 64, 0, 0, 1'b0);
      commit_and_apply();
      first_pass = model.pass_serial + 1;
      $display("FIGURE workload_start_ns %0d", int'($realtime));
      for (int vector = 0; vector < 10; vector++)
        push_vector(64, 0, 0);
      wait_drained();
      $display("FIGURE workload_end_ns %0d", int'($realtime));
      for (int pass_serial = first_pass; pass_serial <= model.pass_serial; pass_serial++)
        pass_dense[pass_serial] = 1;
      check_idle();
      print_figures();
    endtask

    // SPARSE RUN
    task run_sparse();
      int zero_percents [6] = '{0, 25, 50, 90, 100, 40};
      phase = "load";
      load_random(100, 96);

      // The pass window sits inside the vector, so zero groups outside it are counted but never read.
      phase = "sparse vectors";
      stage_compute(40, 24, 8, 100, 1'b0);
      commit_and_apply();
      foreach (zero_percents[index]) begin
        push_vector(40, zero_percents[index], 20);
        check_idle();
      end

      phase = "subnormal groups only";
      for (int group_index = 0; group_index < 40; group_index++)
        push_group(random_group(30, 100));
      check_idle();

      phase = "back to back";
      for (int vector = 0; vector < 4; vector++)
        push_vector(40, 60, 10);
      check_idle();

      // The second message of a vector's last group comes late, so a pass that
      // started on the first would miss the group.
      phase = "last group late";
      for (int vec_groups = 1; vec_groups <= 4; vec_groups += 3) begin
        stage_compute(vec_groups, vec_groups, 0, 100, 1'b0);
        commit_and_apply();
        push_vector(vec_groups - 1, 100, 0);
        late_group = random_group(0, 0);
        rx_queue.push_back(late_group[31:0]);
        wait_rx_idle(5_000.0);
        repeat (30) @(posedge ports.clk);
        rx_queue.push_back(late_group[63:32]);
        check_idle();
      end

      // Window ends at many offsets within a 32-group chunk of the map, with
      // nonzero groups on both sides of the window
      phase = "window edges";
      foreach (window_bases[index])
        run_window(window_bases[index], window_lengths[index]);
      for (int trial = 0; trial < 4; trial++)
        run_window(random_range(0, 200), random_range(1, 24));
      check_idle();
    endtask

    group_t late_group;
    int window_bases [15] = '{0, 1, 30, 33, 60, 10, 31, 45, 57, 70, 95, 121, 160, 226, 250};
    int window_lengths [15] = '{3, 5, 5, 4, 8, 22, 2, 19, 6, 24, 9, 24, 7, 16, 6};

    task run_window(input int act_base, input int pass_groups);
      int window_end;
      int vec_groups;
      window_end = act_base + pass_groups;
      vec_groups = window_end + 8 > 256 ? 256 : window_end + 8;
      stage_compute(vec_groups, pass_groups, act_base, 100, 1'b0);
      commit_and_apply();
      for (int group_index = 0; group_index < vec_groups; group_index++)
        if (group_index >= act_base && group_index < window_end)
          push_group(random_group(30, 10));
        else if (group_index >= act_base - 8)
          push_group(random_group(0, 0));
        else
          push_group(random_group(100, 0));
    endtask

    // SLICES RUN
    task run_slices();
      row_t slice0 [256];
      row_t slice1 [16];
      phase = "slice 0 load";
      stage_load(0, 256);
      commit_and_apply();
      for (int row = 0; row < 256; row++) begin
        slice0[row] = random_row();
        push_row(slice0[row]);
      end
      wait_rx_idle(200_000.0);
      wait_status(32'h010, 32'h010, 5_000.0, "slice 0 weights ready");

      // Two 128-group vectors, the second waiting in the other buffer
      phase = "slice 0 pass with keep";
      stage_compute(128, 64, 0, 0, 1'b1);
      commit_and_apply();
      push_vector(128, 10, 0);
      push_vector(128, 10, 0);
      wait_rx_idle(20_000.0);
      wait_status(32'h1D0, 32'h1C0, 20_000.0, "slice 0 kept, both buffers full");

      // Slice 1 differs from slice 0 in its first 16 rows only, so a short reload serves.
      phase = "slice 1 load";
      stage_load(0, 16);
      commit_and_apply();
      for (int row = 0; row < 16; row++) begin
        slice1[row] = random_row();
        push_row(slice1[row]);
      end
      wait_rx_idle(50_000.0);

      phase = "slice 1 pass";
      stage_compute(128, 64, 64, 0, 1'b0);
      commit_and_apply();
      check_idle();

      // The waiting vector must not have run with slice 1's weights.
      phase = "second vector waits";
      repeat (500) @(posedge ports.clk);
      if (model.full_buffer_count() != 1)
        fail("bench fault: second vector not waiting");
      check_idle();

      phase = "second vector slices";
      stage_load(0, 16);
      commit_and_apply();
      for (int row = 0; row < 16; row++)
        push_row(slice0[row]);
      wait_rx_idle(50_000.0);
      stage_compute(128, 64, 0, 0, 1'b1);
      commit_and_apply();
      wait_status(32'h100, 32'h100, 20_000.0, "second vector kept");
      stage_load(0, 16);
      commit_and_apply();
      for (int row = 0; row < 16; row++)
        push_row(slice1[row]);
      wait_rx_idle(50_000.0);
      stage_compute(128, 64, 64, 0, 1'b0);
      commit_and_apply();
      check_idle();

      // A slice whose groups are all zero still drains, with the kept sums.
      phase = "all-zero second slice";
      stage_load(0, 16);
      commit_and_apply();
      for (int row = 0; row < 16; row++)
        push_row(slice0[row]);
      wait_rx_idle(50_000.0);
      stage_compute(128, 64, 0, 0, 1'b1);
      commit_and_apply();
      push_vector(64, 20, 0);
      push_vector(64, 100, 0);
      wait_rx_idle(20_000.0);
      wait_status(32'h100, 32'h100, 20_000.0, "kept before the all-zero slice");
      stage_load(16, 1);
      commit_and_apply();
      push_row(random_row());
      wait_rx_idle(50_000.0);
      stage_compute(128, 64, 64, 0, 1'b0);
      commit_and_apply();
      check_idle();

      phase = "all-zero first slice";
      stage_load(16, 1);
      commit_and_apply();
      push_row(random_row());
      wait_rx_idle(50_000.0);
      stage_compute(128, 64, 0, 0, 1'b1);
      commit_and_apply();
      push_vector(64, 100, 0);
      push_vector(64, 20, 0);
      wait_rx_idle(20_000.0);
      wait_status(32'h100, 32'h100, 20_000.0, "all-zero slice kept");
      stage_load(16, 1);
      commit_and_apply();
      push_row(random_row());
      wait_rx_idle(50_000.0);
      stage_compute(128, 64, 64, 0, 1'b0);
      commit_and_apply();
      check_idle();

      phase = "all-zero vector";
      stage_load(16, 1);
      commit_and_apply();
      push_row(random_row());
      wait_rx_idle(50_000.0);
      stage_compute(64, 64, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(64, 100, 0);
      check_idle();
    endtask

    // STALLS RUN
    task run_stalls();
      phase = "load with gaps";
      rx_gap_percent = 30;
      load_random(0, 192);

      phase = "passes under stalls";
      tx_stall_percent = 20;
      tx_long_stall_percent = 2;
      tx_long_stall_max = 300;
      stage_compute(48, 48, 0, 0, 1'b0);
      commit_and_apply();
      for (int vector = 0; vector < 8; vector++)
        push_vector(48, vector % 3 == 2 ? 50 : 0, 5);
      wait_drained(400_000.0);
      check_idle(1'b0);

      // Long stalls across a drain that the next pass overlaps
      phase = "long drain stalls";
      rx_gap_percent = 60;
      tx_stall_percent = 0;
      tx_long_stall_percent = 1;
      tx_long_stall_max = 600;
      for (int vector = 0; vector < 5; vector++)
        push_vector(48, 0, 0);
      wait_drained(400_000.0);
      check_idle(1'b0);

      phase = "egress held low";
      tx_long_stall_percent = 0;
      rx_gap_percent = 0;
      tx_hold_low = 1'b1;
      for (int vector = 0; vector < 4; vector++)
        push_vector(48, 0, 0);
      repeat (3000) @(posedge ports.clk);
      if (rx_queue.size() == 0)
        fail("four vectors were taken while egress was held low");
      tx_hold_low = 1'b0;
      wait_drained(400_000.0);
      check_idle(1'b0);
    endtask

    // RESETS IN HELD STATES
    // A reset while a kept slice waits for its reload, and one while a finished
    // pass waits behind a stalled drain. Neither the kept mark nor the waiting
    // drain may survive.
    task reset_in_held_states(input bit core, input bit apb);
      phase = "reset with kept sums";
      load_random(0, 16);
      stage_compute(8, 4, 0, 0, 1'b1);
      commit_and_apply();
      push_vector(8, 0, 0);
      wait_rx_idle(5_000.0);
      wait_status(32'h100, 32'h100, 5_000.0, "slice kept before the reset");
      reset_off_edge(core, apb, reset_minimum());
      check_after_reset(core, apb);
      recover();

      // The all-zero vector's pass reads nothing and ends at once, so its drain waits.
      phase = "reset with a drain waiting";
      tx_hold_low = 1'b1;
      push_vector(4, 0, 0);
      push_vector(4, 100, 0);
      wait_rx_idle(5_000.0);
      repeat (100) @(posedge ports.clk);
      reset_off_edge(core, apb, reset_minimum());
      tx_hold_low = 1'b0;
      check_after_reset(core, apb);
      recover();
    endtask

    // RESET_CORE RUN
    task run_reset_core();
      // During a load
      phase = "reset during a load";
      stage_load(0, 64);
      commit_and_apply();
      for (int row = 0; row < 64; row++)
        push_row(random_row());
      wait_cycles_until_taken(rx_taken + 700, 20_000.0);
      reset_off_edge(1'b1, 1'b0, reset_minimum());
      check_after_reset(1'b1, 1'b0);
      recover();

      // During a pass, with partial sums in the accumulators
      phase = "reset during a pass";
      load_random(0, 256);
      stage_compute(64, 64, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(64, 0, 0);
      wait_rx_idle(20_000.0);
      repeat (random_range(20, 200)) @(posedge ports.clk);
      reset_off_edge(1'b1, 1'b0, reset_minimum());
      check_after_reset(1'b1, 1'b0);
      recover();

      // During a drain, with egress stalls
      phase = "reset during a drain";
      tx_stall_percent = 30;
      recover();
      push_vector(4, 0, 0);
      wait_results_below(70, 50_000.0);
      reset_off_edge(1'b1, 1'b0, reset_minimum());
      tx_stall_percent = 0;
      check_after_reset(1'b1, 1'b0);
      recover();

      // With half a group received
      phase = "reset with half a group";
      recover();
      push_group(random_group(0, 0));
      push_vector(1, 0, 0);
      void'(rx_queue.pop_back());
      wait_rx_idle(5_000.0);
      repeat (50) @(posedge ports.clk);
      reset_off_edge(1'b1, 1'b0, reset_minimum());
      check_after_reset(1'b1, 1'b0);
      recover();

      // A commit refused while the core is in reset, in a longer reset
      phase = "commit during reset";
      fork
        pulse_reset(1'b1, 1'b0, 600.0);
        begin
          wait_status(32'h004, 32'h004, 300.0, "CORE_RESET set");
          stage_compute(4, 4, 0, 0, 1'b0);
          commit(1'b1);
          expect_read(ADDRESS_STATUS, 32'h004, "STATUS during the core reset");
        end
      join
      check_after_reset(1'b1, 1'b0);
      recover();

      // From traffic in random states
      phase = "random reset points";
      for (int trial = 0; trial < 4; trial++) begin
        load_random(0, 32);
        stage_compute(8, 8, 0, 0, 1'b0);
        commit_and_apply();
        tx_stall_percent = 20;
        for (int vector = 0; vector < 6; vector++)
          push_vector(8, 20, 5);
        repeat (random_range(1, 400)) @(posedge ports.clk);
        reset_off_edge(1'b1, 1'b0, reset_minimum() + random_range(0, 2) * 7.3);
        tx_stall_percent = 0;
        check_after_reset(1'b1, 1'b0);
      end
      recover(16);
      reset_in_held_states(1'b1, 1'b0);
    endtask

    // RESET_APB RUN
    task run_reset_apb();
      // Staging values that differ from the reset values
      phase = "reset during a pass";
      load_random(0, 256);
      stage_compute(64, 64, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(64, 0, 0);
      wait_rx_idle(20_000.0);
      repeat (random_range(20, 200)) @(posedge ports.clk);
      reset_off_edge(1'b0, 1'b1, reset_minimum());
      check_after_reset(1'b0, 1'b1);
      recover();

      phase = "reset with half a group";
      push_group(random_group(0, 0));
      push_vector(1, 0, 0);
      void'(rx_queue.pop_back());
      wait_rx_idle(5_000.0);
      repeat (30) @(posedge ports.clk);
      reset_off_edge(1'b0, 1'b1, reset_minimum());
      check_after_reset(1'b0, 1'b1);
      recover();

      phase = "reset during a load";
      stage_load(0, 32);
      commit_and_apply();
      for (int row = 0; row < 32; row++)
        push_row(random_row());
      wait_cycles_until_taken(rx_taken + 300, 20_000.0);
      reset_off_edge(1'b0, 1'b1, reset_minimum());
      check_after_reset(1'b0, 1'b1);
      recover();

      phase = "reset during a drain";
      tx_stall_percent = 30;
      push_vector(4, 0, 0);
      wait_results_below(80, 50_000.0);
      reset_off_edge(1'b0, 1'b1, reset_minimum());
      tx_stall_percent = 0;
      check_after_reset(1'b0, 1'b1);
      recover();

      // A longer reset, so that the core is seen quiet for a while
      phase = "long reset in traffic";
      load_random(0, 16);
      stage_compute(4, 4, 0, 0, 1'b0);
      commit_and_apply();
      for (int vector = 0; vector < 4; vector++)
        push_vector(4, 20, 0);
      repeat (random_range(10, 60)) @(posedge ports.clk);
      reset_off_edge(1'b0, 1'b1, 400.0);
      check_after_reset(1'b0, 1'b1);
      recover(16);
      reset_in_held_states(1'b0, 1'b1);
    endtask

    // RESET_CDC RUN
    // A reset at every pclk cycle of one commit, from before its APB transfer
    // to after the core's acknowledge, at several clk phases.
    task run_reset_cdc();
      logic [31:0] status;
      phase = "both resets in traffic";
      load_random(0, 16);
      stage_compute(4, 4, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(4, 0, 0);
      push_vector(4, 0, 0);
      repeat (random_range(5, 40)) @(posedge ports.clk);
      reset_off_edge(1'b1, 1'b1, reset_minimum());
      check_after_reset(1'b1, 1'b1);
      recover();

      // A pclk a little slow of 10 ns walks the commit across every clk phase.
      // The commit's transfer takes pclk cycles 1 to 3 after the start. A core
      // reset alone also comes up to 8 cycles before it, so that the commit
      // meets CORE_RESET. An APB reset comes only after it, since that reset
      // would end the transfer too.
      pclk_period = PCLK_PERIOD * 1.0037;
      for (int kind = 0; kind < 3; kind++)
        for (int offset = (kind == 0 ? -8 : 3); offset < 16; offset++) begin
          bit core;
          bit apb;
          realtime reset_delay;
          realtime commit_delay;
          core = kind != 1;
          apb = kind != 0;
          phase = $sformatf("%s reset at pclk %0d of a commit", kind == 0 ? "core" : kind == 1 ? "APB" : "both",
                            offset);
          stage_compute(4, 4, 0, 0, 1'b0);
          reset_delay = (offset > 0 ? offset : 0) * pclk_period + random_range(5, 95) / 10.0;
          commit_delay = (offset < 0 ? -offset : 0) * pclk_period;
          @(posedge ports.pclk);
          fork
            begin
              #(reset_delay);
              pulse_reset(core, apb, reset_minimum());
            end
            begin
              #(commit_delay);
              commit_during_reset_sweep();
            end
          join
          stop_offering();
          apb_wait_allowed = 1'b0;

          // A commit decided before the reset ended is refused or lost with it.
          // One decided after the reset is an ordinary commit and applies.
          if (sweep_commit_taken && sweep_commit_decided > reset_release_time) begin
            sweep_after++;
            model.commit(staged);
            wait_status(32'h00B, 32'h001, 2_000.0, "commit after the reset applied");
          end else begin
            if (sweep_commit_taken)
              sweep_lost++;
            else
              sweep_refused++;
            settle_status();
            apb_read(ADDRESS_STATUS, status);
            if (status[CONFIGURED] || status[COMMIT_PENDING])
              fail($sformatf("STATUS %03h after the reset: a configuration or commit survived", status));
          end
          if (apb)
            check_staging("staging registers after the APB reset");
          if (offset % 4 == 1)
            recover(1);
          else begin
            stage_compute(4, 4, 0, 0, 1'b0);
            commit_and_apply(2_000.0);
          end
        end
      pclk_period = PCLK_PERIOD;
      $display("reset sweep: %0d commits lost with the reset, %0d refused in core reset, %0d after it",
               sweep_lost, sweep_refused, sweep_after);
      if (sweep_lost == 0 || sweep_refused == 0)
        fail("the reset sweep did not meet both a lost and a refused commit");
      recover(8);
      run_nested_resets();
    endtask

    // NESTED RESETS
    // presetn pulsed while rst_n is held low: the APB side takes its reset
    // and leaves it while the core is still in reset, so CORE_RESET reads 1
    // in the first transfer after the APB reset and throughout, a commit is
    // refused and a discard does nothing. Then the other order: rst_n pulsed
    // while presetn is held low, and released 8 pclk cycles before presetn,
    // so the first transfer after the APB reset finds CORE_RESET clear.
    task run_nested_resets();
      logic [31:0] unused;
      bit error;
      for (int trial = 0; trial < 2; trial++) begin
        phase = $sformatf("presetn pulsed while rst_n is held, trial %0d", trial);
        load_random(0, 8);
        stage_compute(2, 2, 0, 0, 1'b0);
        commit_and_apply();
        push_vector(2, 0, 0);
        repeat (random_range(5, 60)) @(posedge ports.clk);
        begin_reset(1'b1, 1'b0);
        wait_status(32'h004, 32'h004, 300.0, "CORE_RESET set before the APB reset");
        apb_wait_allowed = 1'b1;
        set_reset_pins(1'b0, 1'b0);
        #(reset_minimum() + random_range(0, 20) * 1.3);
        set_reset_pins(1'b0, 1'b1);
        #0;
        reset_staging();
        expect_read(ADDRESS_STATUS, 32'h004, "first STATUS after the APB reset, rst_n held");
        apb_wait_allowed = 1'b0;
        for (int read = 0; read < 6; read++)
          expect_read(ADDRESS_STATUS, 32'h004, "STATUS after the APB reset, rst_n held");
        check_staging("staging registers after the APB reset, rst_n held");
        expect_read(ADDRESS_ID, ID_VALUE, "ID after the APB reset, rst_n held");
        stage_compute(4, 4, 0, 0, 1'b0);
        commit(1'b1);
        apb_access(1'b1, ADDRESS_CTRL, 32'h2, unused, error);
        if (error)
          fail("DISCARD with rst_n held ended with pslverr");
        expect_read(ADDRESS_STATUS, 32'h004, "STATUS after a commit and a discard, rst_n held");
        repeat (random_range(2, 6)) @(posedge ports.pclk);
        end_reset(1'b0);
        check_after_reset(1'b1, 1'b1);
        recover(2);

        phase = $sformatf("rst_n pulsed while presetn is held, trial %0d", trial);
        push_vector(2, 0, 0);
        repeat (random_range(5, 60)) @(posedge ports.clk);
        begin_reset(1'b0, 1'b1);
        #(random_range(5, 30) + 0.3);
        set_reset_pins(1'b0, 1'b0);
        #(reset_minimum() + random_range(0, 20) * 1.3);
        set_reset_pins(1'b1, 1'b0);
        #(8.0 * pclk_period);
        end_reset(1'b1);
        expect_read(ADDRESS_STATUS, 32'h000, "first STATUS after presetn, rst_n released before it");
        check_after_reset(1'b1, 1'b1);
        recover(2);
      end
    endtask

    // The sweep's commit meets the reset at any point, so its transfer may end
    // with or without pslverr. The run judges the outcome afterwards.
    int sweep_refused;
    int sweep_lost;
    int sweep_after;
    bit sweep_commit_taken;
    realtime sweep_commit_decided;

    // The register file decides a transfer at the edge that ends its setup phase.
    task commit_during_reset_sweep();
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, ADDRESS_CTRL, 32'h1, unused, error);
      sweep_commit_taken = !error;
      sweep_commit_decided = apb_access_time - pclk_period / 4.0;
    endtask

    // MODES RUN
    task run_modes();
      logic [31:0] status;

      phase = "no configuration";
      push_vector(2, 0, 0);
      repeat (300) @(posedge ports.clk);
      if (rx_queue.size() != 4)
        fail("messages taken with no configuration");
      stop_offering();
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS with no configuration");

      // Compute without weights takes two vectors, and the third waits.
      phase = "no weights";
      stage_compute(4, 4, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(4, 10, 0);
      push_vector(4, 10, 0);
      wait_rx_idle(5_000.0);
      push_vector(4, 0, 0);
      repeat (300) @(posedge ports.clk);
      if (rx_queue.size() != 8)
        fail($sformatf("%0d of the third vector's messages taken with both buffers full", 8 - rx_queue.size()));
      stop_offering();
      check_idle();
      // They then run under the new window, past their own end, which reads as zero groups.
      load_random(0, 32);
      stage_compute(8, 8, 0, 0, 1'b0);
      commit_and_apply();
      check_idle();

      // Messages beyond LOAD_ROWS x 45 are refused.
      phase = "extra load messages";
      stage_load(32, 8);
      commit_and_apply();
      for (int row = 0; row < 8; row++)
        push_row(random_row());
      for (int message = 0; message < 5; message++)
        rx_queue.push_back(random_word());
      repeat (600) @(posedge ports.clk);
      if (rx_queue.size() != 5)
        fail($sformatf("%0d messages left of the 5 beyond the load", rx_queue.size()));
      stop_offering();
      expect_read(ADDRESS_STATUS, 32'h019, "STATUS after a completed load");

      // A load committed while a pass runs and a vector with ready weights waits
      phase = "load behind passes";
      stage_compute(8, 8, 0, 0, 1'b0);
      commit_and_apply();
      tx_hold_low = 1'b1;
      push_vector(8, 0, 0);
      push_vector(8, 0, 0);
      wait_rx_idle(5_000.0);
      stage_load(0, 32);
      commit();
      repeat (20) @(posedge ports.pclk);
      apb_read(ADDRESS_STATUS, status);
      if (!status[COMMIT_PENDING] || status[MODE_LOAD])
        fail($sformatf("STATUS %03h: the load was applied before the waiting passes ran", status));
      for (int row = 0; row < 32; row++)
        push_row(random_row());
      repeat (500) @(posedge ports.clk);
      if (rx_queue.size() != 32 * ROW_MESSAGES)
        fail($sformatf("%0d weight messages taken before the waiting passes ran", 32 * ROW_MESSAGES - rx_queue.size()));
      tx_hold_low = 1'b0;
      wait_rx_idle(50_000.0);
      wait_status(32'h01B, 32'h019, 5_000.0, "load done behind the passes");
      stage_compute(8, 8, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(8, 10, 0);
      check_idle();

      // A commit in mid-load waits for the load to complete.
      phase = "commit in mid-load";
      stage_load(0, 8);
      commit_and_apply();
      for (int row = 0; row < 4; row++)
        push_row(random_row());
      wait_rx_idle(5_000.0);
      stage_compute(8, 8, 0, 0, 1'b0);
      commit();
      repeat (20) @(posedge ports.pclk);
      expect_read(ADDRESS_STATUS, 32'h00B, "STATUS with a commit waiting in mid-load");
      for (int row = 0; row < 4; row++)
        push_row(random_row());
      wait_rx_idle(5_000.0);
      wait_status(32'h01B, 32'h011, 5_000.0, "compute applied after the load");
      push_vector(8, 0, 0);
      check_idle();

      // A commit with half a group received waits for the vector, and the staging
      // registers written meanwhile are seen only by the next commit.
      phase = "commit with half a group";
      push_group(random_group(0, 0));
      void'(rx_queue.pop_back());
      wait_rx_idle(5_000.0);
      stage_load(32, 2);
      commit();
      repeat (20) @(posedge ports.pclk);
      expect_status(32'h33B, 32'h033, "STATUS with a commit waiting on half a group");
      stage_load(0, 5);
      push_group(random_group(0, 0));
      void'(rx_queue.pop_front());
      push_vector(7, 10, 0);
      wait_rx_idle(5_000.0);
      wait_status(32'h00B, 32'h009, 10_000.0, "load applied after the vector");
      for (int row = 0; row < 2; row++)
        push_row(random_row());
      wait_rx_idle(5_000.0);
      wait_status(32'h010, 32'h010, 5_000.0, "two-row load done");
      check_idle();

      // A discard drops part of a vector and lets the waiting commit through.
      phase = "discard part of a vector";
      stage_compute(8, 8, 0, 0, 1'b0);
      commit_and_apply();
      push_group(64'h8000_0000_0000_8000);
      push_group(random_group(0, 0));
      push_group(random_group(0, 0));
      void'(rx_queue.pop_back());
      wait_rx_idle(5_000.0);
      stage_load(0, 4);
      commit();
      repeat (20) @(posedge ports.pclk);
      apb_read(ADDRESS_STATUS, status);
      if (!status[COMMIT_PENDING])
        fail("commit applied with part of a vector received");
      discard();
      wait_status(32'h00B, 32'h009, 5_000.0, "load applied after the discard");
      for (int row = 0; row < 4; row++)
        push_row(random_row());
      wait_rx_idle(5_000.0);
      stage_compute(8, 8, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(8, 0, 0);
      check_idle();

      // A discard in mid-load ends the load without ready weights.
      phase = "discard in mid-load";
      stage_load(0, 8);
      commit_and_apply();
      for (int row = 0; row < 3; row++)
        push_row(random_row());
      wait_rx_idle(5_000.0);
      discard();
      push_row(random_row());
      repeat (300) @(posedge ports.clk);
      if (rx_queue.size() != ROW_MESSAGES)
        fail("messages taken after a discard ended the load");
      stop_offering();
      expect_read(ADDRESS_STATUS, 32'h009, "STATUS after a discarded load");

      // A discard after a completed load keeps the weights.
      phase = "discard after the load";
      load_random(0, 8);
      discard();
      expect_read(ADDRESS_STATUS, 32'h019, "STATUS after a discard of a completed load");
      stage_compute(2, 2, 0, 0, 1'b0);
      commit_and_apply();
      push_vector(2, 0, 0);
      check_idle();

      // A discard with nothing partial in compute mode changes nothing.
      phase = "idle discard";
      discard();
      push_vector(2, 0, 0);
      check_idle();

      // With no ready weights, vectors stay in their buffers. After a discard
      // the next vector takes the buffer that the dropped one had.
      phase = "buffer after a discard";
      stage_load(0, 1);
      commit_and_apply();
      stage_compute(4, 4, 0, 0, 1'b0);
      commit_and_apply();
      for (int round = 0; round < 2; round++) begin
        push_vector(2, 0, 0);
        wait_rx_idle(5_000.0);
        discard();
        push_vector(4, 0, 0);
        check_idle();
      end
      load_random(0, 16);
      stage_compute(4, 4, 0, 0, 1'b0);
      commit_and_apply();
      check_idle();

      run_races();
    endtask

    // RACE SWEEPS
    // Each race is run with its message taken at clk edges -2 to 9 around the
    // write's completion, at four phases of that pclk edge within the clk
    // period. A pclk period of 10.23 ns moves the phase by about a quarter of a
    // clk period from one pclk edge to the next, so every phase comes soon.
    localparam real RACE_PCLK_PERIOD = 10.23;
    localparam int RACE_FIRST_OFFSET = -2;
    localparam int RACE_LAST_OFFSET = 9;
    localparam real RACE_PHASES [4] = '{0.125, 0.375, 0.625, 0.875};

    string race_table [int];

    function void record_order(int offset);
      if (!race_table.exists(offset))
        race_table[offset] = "";
      race_table[offset] = {race_table[offset], race_order == ORDER_MESSAGE_FIRST ? " M"
                                                : race_order == ORDER_REQUEST_FIRST ? " R"
                                                : race_order == ORDER_EITHER ? " E" : " ?"};
      if (race_order == ORDER_MESSAGE_FIRST)
        race_message_first++;
      else if (race_order == ORDER_REQUEST_FIRST)
        race_request_first++;
      else if (race_order == ORDER_EITHER)
        race_either++;
      else
        fail("the race ended with both orders still open");
    endfunction

    // A one-outcome race must have kept both orders to the quiet point at
    // least once, and every other race must have met both orders.
    function void report_races(string name);
      if (race_one_outcome)
        $display("%s race, order by offset (M message first, R request first, E either with one outcome), %s",
                 name, "four phases each:");
      else
        $display("%s race, order by offset (M message first, R request first), four phases each:", name);
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
        $display("  offset %0d:%s", offset, race_table.exists(offset) ? race_table[offset] : " none");
      if (race_one_outcome) begin
        $display("%s race: %0d message first, %0d request first, %0d either", name, race_message_first,
                 race_request_first, race_either);
        if (race_message_first == 0 || race_request_first == 0 || race_either == 0)
          fail($sformatf("the %s race did not meet both forced orders and the window", name));
      end else begin
        $display("%s race: %0d message first, %0d request first", name, race_message_first, race_request_first);
        if (race_message_first == 0 || race_request_first == 0 || race_either != 0)
          fail($sformatf("the %s race did not meet both orders", name));
      end
      race_table.delete();
      race_message_first = 0;
      race_request_first = 0;
      race_either = 0;
    endfunction

    // A commit against the first message of a vector. The two windows read
    // different rows, so every result tells the orders apart.
    task run_commit_race();
      group_t group;
      int iteration;
      phase = "commit race";
      load_random(0, 64);
      stage_compute(8, 8, 0, 0, 1'b0);
      commit_and_apply();
      iteration = 0;
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
        foreach (RACE_PHASES[phase_index]) begin
          phase = $sformatf("commit race at offset %0d, phase %0.2f", offset, RACE_PHASES[phase_index]);
          iteration++;
          if (iteration % 2 == 1)
            stage_compute(8, 4, 4, 32, 1'b0);
          else
            stage_compute(8, 8, 0, 0, 1'b0);
          race_messages.delete();
          for (int group_index = 0; group_index < 8; group_index++) begin
            group = random_group(0, 0);
            race_messages.push_back(group[31:0]);
            race_messages.push_back(group[63:32]);
          end
          race_request(RACE_COMMIT, offset, RACE_PHASES[phase_index]);
          wait_rx_idle(5_000.0);
          for (int wait_cycle = 0; alternate != null && wait_cycle < 1000; wait_cycle++)
            @(posedge ports.clk);
          weigh_registers();
          record_order(offset);
          wait_status(32'h002, 32'h000, 5_000.0, "race commit applied");
          check_idle();
        end
      report_races("commit");
    endtask

    // A discard against the last message of a vector. Discard first leaves
    // that message as half a group of a new vector, which a second discard drops.
    task run_discard_race();
      group_t group;
      phase = "discard race";
      load_random(0, 16);
      stage_compute(4, 4, 0, 0, 1'b0);
      commit_and_apply();
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
        foreach (RACE_PHASES[phase_index]) begin
          phase = $sformatf("discard race at offset %0d, phase %0.2f", offset, RACE_PHASES[phase_index]);
          push_vector(3, 0, 0);
          group = random_group(0, 0);
          rx_queue.push_back(group[31:0]);
          wait_rx_idle(5_000.0);
          race_messages.delete();
          race_messages.push_back(group[63:32]);
          race_request(RACE_DISCARD, offset, RACE_PHASES[phase_index]);
          repeat (300) @(posedge ports.clk);
          weigh_registers();
          record_order(offset);
          discard();
          check_idle();
        end
      report_races("discard");
    endtask

    // A commit against a later message of a vector, in the middle or the
    // last. The message is taken in both orders and the vector runs under the
    // configuration before, so the orders have one outcome. The windows
    // alternate, so the next race's vector shows that the commit was applied.
    localparam int LATER_GROUPS = 8;

    task run_later_commit_race(input bit last_message);
      group_t group;
      int racing;
      int iteration;
      string name;
      name = last_message ? "last message commit" : "middle message commit";
      phase = name;
      load_random(0, 64);
      stage_compute(LATER_GROUPS, LATER_GROUPS, 0, 0, 1'b0);
      commit_and_apply();
      race_one_outcome = 1'b1;
      racing = last_message ? 2 * LATER_GROUPS - 1 : LATER_GROUPS;
      iteration = 0;
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
        foreach (RACE_PHASES[phase_index]) begin
          phase = $sformatf("%s race at offset %0d, phase %0.2f", name, offset, RACE_PHASES[phase_index]);
          iteration++;
          race_messages.delete();
          for (int group_index = 0; group_index < LATER_GROUPS; group_index++) begin
            group = random_group(0, 0);
            for (int half = 0; half < 2; half++)
              if (2 * group_index + half < racing)
                rx_queue.push_back(group[32 * half +: 32]);
              else
                race_messages.push_back(group[32 * half +: 32]);
          end
          wait_rx_idle(5_000.0);
          if (iteration % 2 == 1)
            stage_compute(LATER_GROUPS, 4, 4, 32, 1'b0);
          else
            stage_compute(LATER_GROUPS, LATER_GROUPS, 0, 0, 1'b0);
          race_request(RACE_COMMIT, offset, RACE_PHASES[phase_index]);
          wait_drained();
          weigh_registers();
          record_order(offset);
          wait_status(32'h002, 32'h000, 5_000.0, "race commit applied");
          check_idle();
        end
      report_races(name);
      race_one_outcome = 1'b0;
    endtask

    // A load committed against the second, a middle or the last message of a
    // vector. A pending commit closes the port only between vectors, so the
    // message is taken in both orders and the load is applied at the vector's
    // boundary, after the pass that its ready weights start. Every other race
    // runs without ready weights, because the load before it was discarded
    // before its row, so that the load is applied as the vector completes and
    // the vector then waits for the compute commit after the load. The load
    // writes one row that the next pass reads, and the windows alternate
    // between rows 0 to 31 and rows 32 to 63.
    task run_load_commit_race(input int racing, input string name);
      group_t group;
      int iteration;
      int window_base;
      phase = name;
      race_one_outcome = 1'b1;
      iteration = 0;
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
        foreach (RACE_PHASES[phase_index]) begin
          phase = $sformatf("%s race at offset %0d, phase %0.2f", name, offset, RACE_PHASES[phase_index]);
          iteration++;
          window_base = iteration % 2 == 1 ? 32 : 0;
          write_staging(ADDRESS_MODE, 32'h0);
          write_staging(ADDRESS_WGT_BASE, 32'(window_base));
          commit_and_apply(5_000.0);

          race_messages.delete();
          for (int group_index = 0; group_index < LATER_GROUPS; group_index++) begin
            group = random_group(0, 0);
            for (int half = 0; half < 2; half++)
              if (2 * group_index + half < racing)
                rx_queue.push_back(group[32 * half +: 32]);
              else
                race_messages.push_back(group[32 * half +: 32]);
          end
          wait_rx_idle(5_000.0);
          write_staging(ADDRESS_MODE, 32'h1);
          write_staging(ADDRESS_WGT_BASE, 32'(32 - window_base + (iteration / 2) % LATER_GROUPS));
          race_request(RACE_COMMIT, offset, RACE_PHASES[phase_index]);
          wait_drained();
          weigh_registers();
          record_order(offset);
          wait_status(32'h002, 32'h000, 5_000.0, "race load commit applied");
          check_idle();

          if (iteration % 4 == 1)
            discard();
          else begin
            push_row(random_row());
            wait_rx_idle(5_000.0);
            wait_status(32'h010, 32'h010, 5_000.0, "weights ready after the race load");
          end
        end
      report_races(name);
      race_one_outcome = 1'b0;
    endtask

    task run_load_commit_races();
      phase = "load commit races";
      load_random(0, 64);
      stage_compute(LATER_GROUPS, LATER_GROUPS, 0, 0, 1'b0);
      write_staging(ADDRESS_LOAD_ROWS, 32'd1);
      pclk_period = RACE_PCLK_PERIOD;
      run_load_commit_race(1, "second message load commit");
      run_load_commit_race(LATER_GROUPS, "middle message load commit");
      run_load_commit_race(2 * LATER_GROUPS - 1, "last message load commit");
      pclk_period = PCLK_PERIOD;
    endtask

    // A discard against the last message of a load. Discard first ends the
    // load without ready weights and refuses the message, which stays offered
    // until the bench withdraws it.
    localparam int LOAD_RACE_ROW = 64;

    task run_load_discard_race();
      row_t row;
      phase = "load discard race";
      stage_load(LOAD_RACE_ROW, 1);
      race_closes_port = 1'b1;
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
        foreach (RACE_PHASES[phase_index]) begin
          phase = $sformatf("load discard race at offset %0d, phase %0.2f", offset, RACE_PHASES[phase_index]);
          commit_and_apply(5_000.0);
          row = random_row();
          for (int message = 0; message < ROW_MESSAGES - 1; message++)
            rx_queue.push_back(row[32 * message +: 32]);
          wait_rx_idle(5_000.0);
          race_messages.delete();
          race_messages.push_back(row[32 * (ROW_MESSAGES - 1) +: 32]);
          race_request(RACE_DISCARD, offset, RACE_PHASES[phase_index]);
          weigh_registers();
          record_order(offset);
          if (race_order == ORDER_REQUEST_FIRST) begin
            if (rx_queue.size() != 1)
              fail("the last message was taken after the discard ended the load");
            stop_offering();
          end
          wait_status(32'h200, 32'h000, 2_000.0, "race discard taken");
          check_idle();
        end
      report_races("load discard");
      race_closes_port = 1'b0;
    endtask

    // A load or compute commit against the first message of a one-row load
    // that has taken none. Message first, the load takes the row and the
    // commit is applied after it. Request first, the commit is applied first
    // and the row goes to the new configuration. A load commit is followed by
    // a second row, which only the message-first order takes, and a compute
    // commit by one activation message. A one-group pass over rows 0 to 3
    // then shows where each row went. Its drain runs on into the next race,
    // to keep the sweep short.
    localparam int STARTED_VEC_GROUPS = 23;

    // Outside the window the registers are held to the one model.
    task check_race_registers();
      logic [31:0] status;
      logic [31:0] skips;
      logic [31:0] passes;
      if (alternate != null) begin
        weigh_registers();
        return;
      end
      settle_status();
      apb_read(ADDRESS_STATUS, status);
      apb_read(ADDRESS_SKIP_COUNT, skips);
      apb_read(ADDRESS_PASS_COUNT, passes);
      if (!registers_fit(model, status, skips, passes))
        fail($sformatf("STATUS %03h, SKIP_COUNT %0d, PASS_COUNT %0d after the race, expected %03h, %0d, %0d", status,
                       skips, passes, model.idle_status(), model.skip_count, model.pass_count));
    endtask

    // Rows 0 to 7 loaded, and the staging registers that no race changes
    task prepare_started_load_race();
      load_random(0, 8);
      write_staging(ADDRESS_LOAD_ROWS, 32'd1);
      write_staging(ADDRESS_VEC_GROUPS, 32'd1);
      write_staging(ADDRESS_PASS_GROUPS, 32'd1);
      write_staging(ADDRESS_ACT_BASE, 32'd0);
    endtask

    task run_started_load_race(input bit compute, input string name);
      row_t row;
      group_t group;
      int iteration;
      int first_row;
      int second_row;
      int left;
      int expected_left;
      int errors;
      phase = name;
      prepare_started_load_race();
      iteration = 0;
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
        foreach (RACE_PHASES[phase_index]) begin
          phase = $sformatf("%s race at offset %0d, phase %0.2f", name, offset, RACE_PHASES[phase_index]);
          iteration++;
          errors = error_count;
          first_row = iteration % 4;
          second_row = (first_row + 1 + (iteration / 4) % 3) % 4;
          write_staging(ADDRESS_MODE, 32'h1);
          write_staging(ADDRESS_WGT_BASE, 32'(first_row));
          commit_and_apply(5_000.0);

          race_messages.delete();
          row = random_row();
          for (int message = 0; message < ROW_MESSAGES; message++)
            race_messages.push_back(row[32 * message +: 32]);
          if (compute) begin
            write_staging(ADDRESS_MODE, 32'h0);
            write_staging(ADDRESS_VEC_GROUPS, 32'(STARTED_VEC_GROUPS));
            group = random_group(0, 0);
            race_messages.push_back(group[31:0]);
          end else
            write_staging(ADDRESS_WGT_BASE, 32'(second_row));
          race_request(RACE_COMMIT, offset, RACE_PHASES[phase_index]);
          wait_rx_idle(5_000.0);
          wait_status(32'h002, 32'h000, 5_000.0, "race commit applied");

          if (!compute) begin
            push_row(random_row());
            for (int wait_cycle = 0; rx_queue.size() > 0 && wait_cycle < 100; wait_cycle++)
              @(posedge ports.clk);
            left = rx_queue.size();
            stop_offering();
          end
          check_race_registers();
          record_order(offset);
          if (!compute) begin
            expected_left = race_order == ORDER_MESSAGE_FIRST ? 0 : ROW_MESSAGES;
            if (left != expected_left)
              fail($sformatf("%0d of the second row's %0d messages left untaken, %0d expected with the %s first",
                             left, ROW_MESSAGES, expected_left,
                             race_order == ORDER_MESSAGE_FIRST ? "message" : "commit"));
          end

          // After a failure the next race starts from a reset, so that each
          // offset is judged on its own.
          if (error_count > errors) begin
            reset_off_edge(1'b1, 1'b0, reset_minimum());
            check_after_reset(1'b1, 1'b0);
            prepare_started_load_race();
            continue;
          end

          // Message first, the half group is dropped. Request first, the
          // vector waits for a load and then runs in the pass.
          if (compute) begin
            if (model.full_buffer_count() == 0)
              discard();
            else begin
              write_staging(ADDRESS_MODE, 32'h1);
              write_staging(ADDRESS_WGT_BASE, 32'((first_row + 2) % 4));
              commit_and_apply(5_000.0);
              push_row(random_row());
            end
            write_staging(ADDRESS_VEC_GROUPS, 32'd1);
          end
          write_staging(ADDRESS_MODE, 32'h0);
          write_staging(ADDRESS_WGT_BASE, 32'd0);
          commit_and_apply(5_000.0);
          if (model.full_buffer_count() == 0)
            push_group(random_group(0, 0));
        end
      check_idle();
      report_races(name);
    endtask

    task run_races();
      pclk_period = RACE_PCLK_PERIOD;
      run_commit_race();
      run_discard_race();
      run_later_commit_race(1'b0);
      run_later_commit_race(1'b1);
      run_load_discard_race();
      run_started_load_race(1'b0, "first load message load commit");
      run_started_load_race(1'b1, "first load message compute commit");
      pclk_period = PCLK_PERIOD;
      run_load_commit_races();
    endtask

    // BUSY POLL
    // STATUS is read back to back while two-group vectors arrive one at a
    // time, each with a pause before its last message. A read decided at pclk
    // edge P shows STATUS as it stood after some clk edge in the 8 pclk
    // periods before P, so BUSY must be set in every read whose 8 periods lie
    // between the edge that takes the vector's first message and the edge
    // that takes its last result.
    //
    // The status loop runs on pclk edges, with a sample every three pclk
    // periods in steady state. Each vector's last message is taken a set
    // number of clk edges after a reference pclk edge, a multiple of 12 pclk
    // periods after the first read, so the samples fall at the same places
    // after the reference for every vector. The numbers run over 4 pclk
    // periods of clk edges, longer than the loop, so some vector ends in the
    // edge before a sample.
    localparam int BUSY_POLL_REFERENCE = 12;   // pclk periods between reference edges
    localparam int BUSY_POLL_SPAN = 4;         // pclk periods of last-message offsets

    bit status_poll_on;
    bit status_poll_busy;
    realtime status_poll_decided [$];
    logic [31:0] status_poll_values [$];

    task status_poller();
      logic [31:0] value;
      while (status_poll_on) begin
        apb_read(ADDRESS_STATUS, value);
        status_poll_decided.push_back(apb_complete_time - pclk_period);
        status_poll_values.push_back(value);
      end
      status_poll_busy = 1'b0;
    endtask

    task run_busy_poll();
      group_t group;
      longint taken;
      realtime first_read;
      realtime reference;
      realtime planned;
      realtime first_taken;
      realtime last_taken;
      realtime last_result;
      realtime decided;
      realtime previous;
      logic [31:0] value;
      int offsets;
      int judged;
      int busy_clear;
      phase = "BUSY poll";
      stage_compute(2, 2, 0, 0, 1'b0);
      commit_and_apply();
      check_idle();

      status_poll_decided.delete();
      status_poll_values.delete();
      status_poll_on = 1'b1;
      status_poll_busy = 1'b1;
      fork
        status_poller();
      join_none
      while (status_poll_decided.size() == 0)
        @(posedge ports.pclk);
      first_read = status_poll_decided[0];
      previous = first_read;

      offsets = int'($ceil(BUSY_POLL_SPAN * pclk_period / clk_period_seen - 1.0e-6));
      judged = 0;
      busy_clear = 0;
      for (int offset = 0; offset < offsets; offset++) begin
        phase = $sformatf("BUSY poll, last message %0d clk edges after the reference", offset);
        group = random_group(0, 0);
        taken = rx_taken;
        push_group(random_group(0, 0));
        rx_queue.push_back(group[31:0]);
        while (rx_taken == taken)
          @(posedge ports.clk);
        first_taken = $realtime;
        wait_rx_idle(1_000.0);

        // The pause lets the reads around the last message be judged.
        reference = first_read + BUSY_POLL_REFERENCE * pclk_period
                    * $ceil((first_taken + 9.0 * pclk_period - first_read) / (BUSY_POLL_REFERENCE * pclk_period));
        planned = last_edge_time + ($floor((reference - last_edge_time) / clk_period_seen) + 1.0 + offset)
                  * clk_period_seen;
        #(planned - clk_period_seen * 7.0 / 8.0 - $realtime);
        taken = rx_taken;
        rx_queue.push_back(group[63:32]);
        while (rx_taken == taken)
          @(posedge ports.clk);
        last_taken = $realtime;
        if (last_taken - planned > 0.01 || planned - last_taken > 0.01)
          fail($sformatf("bench fault: last message taken at %0.3f ns, planned at %0.3f ns", last_taken, planned));
        wait_drained(5_000.0);
        last_result = $realtime;
        if (last_result - last_taken < 8.0 * pclk_period)
          fail("bench fault: the last result came too soon for the reads after the last message to be judged");

        while (status_poll_decided.size() > 0 && status_poll_decided[0] < last_result) begin
          decided = status_poll_decided.pop_front();
          value = status_poll_values.pop_front();
          if (decided - previous > 2.0 * pclk_period + 0.01)
            fail($sformatf("bench fault: no STATUS read between %0.3f and %0.3f ns", previous, decided));
          previous = decided;
          if (decided - 8.0 * pclk_period < first_taken)
            continue;
          judged++;
          if (value[5] !== 1'b1) begin
            busy_clear++;
            fail($sformatf("STATUS %03h read at %0.3f ns, %0.1f ns after the vector's last message: BUSY clear",
                           value, decided, decided - last_taken));
          end
        end
      end
      status_poll_on = 1'b0;
      while (status_poll_busy)
        @(posedge ports.pclk);
      $display("BUSY poll: %0d vectors, last messages 0 to %0d clk edges after a reference pclk edge, %0d reads judged, %0d with BUSY clear",
               offsets, offsets - 1, judged, busy_clear);
      check_idle();
    endtask

    // APB RUN
    task run_apb();
      logic [11:0] unmapped [8] = '{12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
      logic [11:0] read_only [5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_SKIP_COUNT, ADDRESS_PASS_COUNT,
                                     ADDRESS_PASS_CYCLES};
      logic [31:0] unused;

      phase = "reset values";
      expect_read(ADDRESS_ID, ID_VALUE, "ID");
      expect_read(ADDRESS_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
      expect_read(ADDRESS_CTRL, 32'h0, "CTRL reads 0");
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS");
      check_staging("reset values");
      expect_read(ADDRESS_VEC_GROUPS, 32'd64, "VEC_GROUPS reset value");
      expect_read(ADDRESS_LOAD_ROWS, 32'd256, "LOAD_ROWS reset value");

      phase = "field widths";
      write_staging(ADDRESS_MODE, 32'hFFFF_FFFF);
      write_staging(ADDRESS_VEC_GROUPS, 32'hFFFF_FFFF);
      write_staging(ADDRESS_PASS_GROUPS, 32'hFFFF_FFFF);
      write_staging(ADDRESS_ACT_BASE, 32'hFFFF_FFFF);
      write_staging(ADDRESS_WGT_BASE, 32'hFFFF_FFFF);
      write_staging(ADDRESS_LOAD_ROWS, 32'hFFFF_FFFF);
      check_staging("all ones written");
      write_staging(ADDRESS_MODE, 32'hA5A5_A5A6);
      write_staging(ADDRESS_VEC_GROUPS, 32'h5A5A_5A5A);
      check_staging("patterns written");

      phase = "unmapped and read-only";
      foreach (unmapped[index]) begin
        expect_refused(1'b0, unmapped[index], '0, "unmapped address");
        expect_refused(1'b1, unmapped[index], 32'hFFFF_FFFF, "unmapped address");
      end
      foreach (read_only[index])
        expect_refused(1'b1, read_only[index], 32'h0000_0001, "read-only register");
      check_staging("after refused writes");
      expect_read(ADDRESS_ID, ID_VALUE, "ID after a refused write");
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS after refused writes");

      phase = "CTRL";
      expect_refused(1'b1, ADDRESS_CTRL, 32'h3, "COMMIT with DISCARD");
      apb_write(ADDRESS_CTRL, 32'h0);
      apb_write(ADDRESS_CTRL, 32'hFFFF_FFF0);
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS after CTRL writes that do nothing");

      // Each range rule, just outside and just inside
      phase = "compute ranges";
      stage_compute(0, 1, 0, 0, 1'b0);
      commit();
      stage_compute(257, 1, 0, 0, 1'b0);
      commit();
      stage_compute(10, 0, 0, 0, 1'b0);
      commit();
      stage_compute(256, 65, 0, 0, 1'b0);
      commit();
      stage_compute(10, 5, 6, 0, 1'b0);
      commit();
      stage_compute(256, 64, 193, 0, 1'b0);
      commit();
      stage_compute(256, 10, 0, 217, 1'b0);
      commit();
      stage_compute(256, 64, 0, 1, 1'b0);
      commit();
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS after refused commits");

      phase = "load ranges";
      stage_load(0, 0);
      commit();
      stage_load(0, 257);
      commit();
      stage_load(200, 57);
      commit();
      stage_load(255, 2);
      commit();
      stage_load(0, 511);
      commit();
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS after refused load commits");

      phase = "bounds inside";
      stage_load(255, 1);
      commit_and_apply();
      stage_load(0, 256);
      commit_and_apply();
      stage_compute(256, 64, 192, 0, 1'b0);
      commit_and_apply();
      stage_compute(64, 1, 63, 252, 1'b0);
      commit_and_apply();
      stage_compute(1, 1, 0, 0, 1'b1);
      commit_and_apply();

      // A second commit while one waits is refused, and the first stays.
      phase = "commit while pending";
      load_random(0, 8);
      stage_compute(2, 2, 0, 0, 1'b0);
      commit_and_apply();
      push_group(random_group(0, 0));
      void'(rx_queue.pop_back());
      wait_rx_idle(5_000.0);
      stage_load(8, 1);
      commit();
      stage_compute(2, 2, 0, 0, 1'b0);
      commit();
      expect_refused(1'b1, ADDRESS_CTRL, 32'h3, "COMMIT with DISCARD while pending");
      repeat (20) @(posedge ports.pclk);
      expect_status(32'h33B, 32'h033, "STATUS with the first commit pending");
      push_group(random_group(0, 0));
      void'(rx_queue.pop_front());
      push_vector(1, 0, 0);
      wait_rx_idle(5_000.0);
      wait_status(32'h00B, 32'h009, 5_000.0, "first commit applied");
      push_row(random_row());
      wait_rx_idle(5_000.0);
      wait_status(32'h010, 32'h010, 5_000.0, "one-row load done");
      check_idle();

      run_busy_poll();

      phase = "commit in core reset";
      fork
        pulse_reset(1'b1, 1'b0, 400.0);
        begin
          wait_status(32'h004, 32'h004, 200.0, "CORE_RESET set");
          stage_compute(4, 4, 0, 0, 1'b0);
          commit(1'b1);
          expect_read(ADDRESS_STATUS, 32'h004, "STATUS after a commit in core reset");
        end
      join
      check_after_reset(1'b1, 1'b0);
      recover();
    endtask

    // FP RUN
    int arithmetic_lines;

    // Hold this bench's arithmetic to the hand-worked cases.
    task check_arith_cases();
      int file;
      string line;
      logic [31:0] accumulator;
      logic [31:0] expected;
      logic [31:0] result;
      logic [15:0] weight0, activation0, weight1, activation1;
      file = $fopen("tests/cases/arith_cases.txt", "r");
      if (file == 0) begin
        fail("tests/cases/arith_cases.txt cannot be read");
        return;
      end
      arithmetic_lines = 0;
      while ($fgets(line, file) != 0)
        if ($sscanf(line, "%h %h %h %h %h %h", accumulator, weight0, activation0, weight1, activation1,
                    expected) == 6) begin
          arithmetic_lines++;
          result = stu_fp::multiply_add(accumulator, weight0, activation0, weight1, activation1);
          if (result !== expected)
            fail($sformatf("bench arithmetic gives %08h for the case: %s", result, line));
        end
      $fclose(file);
      if (arithmetic_lines < 60)
        fail($sformatf("only %0d arithmetic cases read", arithmetic_lines));
    endtask

    // Replay the reference model's corner passes. The unit must give the file's
    // results, and so must this bench's model.
    logic [31:0] corner_words [$];

    task replay_corner_file();
      int file;
      string line;
      logic [31:0] value;
      int word;
      int passes;
      int groups;
      file = $fopen("tests/cases/fp_corners.hex", "r");
      if (file == 0) begin
        fail("tests/cases/fp_corners.hex cannot be read");
        return;
      end
      while ($fgets(line, file) != 0)
        if (line.len() >= 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h", value) == 1)
          corner_words.push_back(value);
      $fclose(file);

      passes = corner_words.size() > 0 ? int'(corner_words[0]) : 0;
      word = 1;
      if (passes < 1 || passes > 64) begin
        fail($sformatf("fp_corners.hex gives %0d passes", passes));
        return;
      end
      for (int pass_index = 0; pass_index < passes; pass_index++) begin
        phase = $sformatf("corner pass %0d", pass_index);
        groups = word < corner_words.size() ? int'(corner_words[word]) : 0;
        word++;
        if (groups < 1 || groups > 64 || word + 4 * groups * ROW_MESSAGES + 2 * groups + OUTPUTS > corner_words.size())
        begin
          fail($sformatf("fp_corners.hex: pass %0d with %0d groups runs past the end", pass_index, groups));
          return;
        end
        stage_load(0, 4 * groups);
        commit_and_apply();
        for (int message = 0; message < 4 * groups * ROW_MESSAGES; message++)
          rx_queue.push_back(corner_words[word++]);
        wait_rx_idle(100_000.0);
        wait_status(32'h010, 32'h010, 5_000.0, "corner weights ready");
        stage_compute(groups, groups, 0, 0, 1'b0);
        commit_and_apply();
        for (int message = 0; message < 2 * groups; message++)
          rx_queue.push_back(corner_words[word++]);
        wait_rx_idle(20_000.0);

        // The model's prediction against the file, then the unit against both
        if (model.expected.size() != OUTPUTS)
          fail($sformatf("model predicts %0d results for corner pass %0d", model.expected.size(), pass_index));
        else
          for (int output_index = 0; output_index < OUTPUTS; output_index++)
            if (model.expected[output_index] !== corner_words[word + output_index])
              fail($sformatf("bench model gives %08h for output %0d of corner pass %0d, the file %08h",
                             model.expected[output_index], output_index, pass_index,
                             corner_words[word + output_index]));
        word += OUTPUTS;
        check_idle();
      end
      if (word != corner_words.size())
        fail($sformatf("fp_corners.hex holds %0d words, its passes use %0d", corner_words.size(), word));
    endtask

    // Directed passes. Each output gets its own case. Groups 0 and 1 build an
    // FP32 accumulator exactly from products with 1, 2^-64 and 2^64, and group
    // 2 adds the two products under test.
    localparam logic [15:0] ONE = 16'h3F80;
    localparam logic [15:0] TWO_TO_MINUS_64 = 16'h1F80;
    localparam logic [15:0] TWO_TO_64 = 16'h5F80;

    logic [31:0] case_accumulator [$];
    logic [35:0] case_final [$];

    function logic [35:0] field(logic [15:0] weight0, int position0, logic [15:0] weight1, int position1);
      return {2'(position1), 2'(position0), weight1, weight0};
    endfunction

    function void add_case(logic [31:0] accumulator, logic [15:0] weight0, int position0,
                                     logic [15:0] weight1, int position1);
      case_accumulator.push_back(accumulator);
      case_final.push_back(field(weight0, position0, weight1, position1));
    endfunction

    // One chunk of up to 8 bits, value * 2^lowest, as a weight and the position
    // of the scale that brings the weight into the BF16 normal range.
    function logic [17:0] chunk_weight(bit sign, logic [7:0] value, int lowest);
      int leading;
      int exponent;
      int position;
      logic [7:0] significand;
      if (value == 0)
        return {2'd0, sign, 15'h0};
      leading = 7;
      while (!value[leading])
        leading--;
      significand = value << (7 - leading);
      exponent = lowest + leading;
      position = 0;
      if (exponent < -126) begin
        exponent += 64;
        position = 1;
      end else if (exponent > 127) begin
        exponent -= 64;
        position = 2;
      end
      return {2'(position), sign, 8'(exponent + 127), significand[6:0]};
    endfunction

    function void build_fields(logic [31:0] accumulator, output logic [35:0] first, output logic [35:0] second);
      logic [17:0] high, middle, low;
      logic [23:0] significand;
      int lowest;
      first = field(16'h0000, 0, 16'h0000, 0);
      second = field(16'h0000, 0, 16'h0000, 0);
      if (accumulator[30:23] == 8'hFF) begin
        first = field(accumulator[22:0] != 0 ? 16'h7FC0 : {accumulator[31], 15'h7F80}, 0, 16'h0000, 0);
        return;
      end
      if (accumulator[30:0] == 0) begin
        // -0 comes from a tiny negative sum flushed with its sign.
        if (accumulator[31]) begin
          first = field(16'h8D80, 1, 16'h0000, 0);
          second = field(16'h8000, 0, 16'h8000, 0);
        end
        return;
      end
      significand = {1'b1, accumulator[22:0]};
      lowest = int'(accumulator[30:23]) - 150;
      high = chunk_weight(accumulator[31], significand[23:16], lowest + 16);
      middle = chunk_weight(accumulator[31], significand[15:8], lowest + 8);
      low = chunk_weight(accumulator[31], significand[7:0], lowest);
      first = field(high[15:0], int'(high[17:16]), middle[15:0], int'(middle[17:16]));
      second = field(low[15:0], int'(low[17:16]), 16'h0000, 0);
    endfunction

    task run_directed_pass(input logic [15:0] final_activations [4]);
      row_t rows [12];
      logic [35:0] first, second;
      logic [31:0] accumulator;
      logic [35:0] final_field;
      while (case_accumulator.size() < OUTPUTS) begin
        accumulator = {random_word() % 2 == 1, 8'(random_range(100, 150)), 23'(random_word())};
        add_case(accumulator, random_operand(20), random_range(0, 3), random_operand(20), random_range(0, 3));
      end
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        accumulator = case_accumulator.pop_front();
        final_field = case_final.pop_front();
        build_fields(accumulator, first, second);
        rows[output_index % 4][36 * (output_index / 4) +: 36] = first;
        rows[4 + output_index % 4][36 * (output_index / 4) +: 36] = second;
        rows[8 + output_index % 4][36 * (output_index / 4) +: 36] = final_field;
      end
      stage_load(0, 12);
      commit_and_apply();
      foreach (rows[row])
        push_row(rows[row]);
      wait_rx_idle(20_000.0);
      wait_status(32'h010, 32'h010, 5_000.0, "directed weights ready");
      stage_compute(3, 3, 0, 0, 1'b0);
      commit_and_apply();
      push_group({ONE, TWO_TO_64, TWO_TO_MINUS_64, ONE});
      push_group({ONE, TWO_TO_64, TWO_TO_MINUS_64, ONE});
      push_group({final_activations[3], final_activations[2], final_activations[1], final_activations[0]});
      check_idle();
    endtask

    task run_fp();
      logic [15:0] ordinary [4];
      logic [15:0] special [4];
      phase = "bench arithmetic";
      check_arith_cases();
      replay_corner_file();

      // Final activations 1, 2^-64, 2^64 and 1.9921875
      phase = "directed ordinary";
      ordinary = '{ONE, TWO_TO_MINUS_64, TWO_TO_64, 16'h3FFF};
      add_case(32'h0000_0000, 16'h3F80, 0, 16'h3F80, 0);
      add_case(32'h3F80_0000, 16'h4040, 0, 16'hBF00, 0);
      add_case(32'h0000_0000, 16'h3FFF, 3, 16'h3FFF, 3);
      add_case(32'h0000_0000, 16'h3FFF, 3, 16'h35FF, 3);
      add_case(32'h3F80_0000, 16'h7180, 2, 16'hF180, 2);
      add_case(32'h0000_0000, 16'h7F7F, 2, 16'hFF7F, 2);
      add_case(32'h0000_0000, 16'h2080, 1, 16'h0000, 0);
      // cancellation
      add_case(32'h3F80_0000, 16'hBF80, 0, 16'h3580, 0);
      add_case(32'h7180_0000, 16'hF180, 0, 16'h0D80, 0);
      add_case(32'h0D80_0000, 16'h7180, 0, 16'hF180, 0);
      add_case(32'h3F80_0001, 16'hBF80, 0, 16'h3080, 0);
      add_case(32'h4E80_0000, 16'hCE7F, 0, 16'h3F40, 0);
      add_case(32'h3F80_0000, 16'hBF80, 0, 16'h8000, 0);
      add_case(32'hBF80_0000, 16'h3F80, 0, 16'h8000, 0);
      add_case(32'h8000_0000, 16'h3F80, 0, 16'hBF80, 0);
      add_case(32'h4B00_0001, 16'hCB00, 0, 16'h2F80, 0);
      add_case(32'h7F7F_FFFF, 16'hFF7F, 0, 16'hF77F, 0);
      add_case(32'h5F80_0000, 16'hBF80, 2, 16'h2F80, 1);
      add_case(32'h6000_0001, 16'hC000, 2, 16'h1F80, 1);
      // the accumulator cancels the smaller product
      add_case(32'h3F80_0000, 16'h4B80, 0, 16'hBF80, 0);
      add_case(32'h0D80_0000, 16'h7180, 0, 16'h8D80, 0);
      add_case(32'hBF80_0000, 16'h4000, 2, 16'h3F80, 0);
      // ties to even
      add_case(32'h0000_0000, 16'h3F80, 0, 16'h3380, 0);
      add_case(32'h0000_0000, 16'h3F80, 0, 16'h3440, 0);
      add_case(32'h3F80_0001, 16'h3380, 0, 16'h0000, 0);
      add_case(32'h3F80_0002, 16'h3380, 0, 16'h0000, 0);
      add_case(32'h0000_0000, 16'hBF80, 0, 16'hB380, 0);
      add_case(32'h3F80_0000, 16'h3380, 0, 16'h2B80, 0);
      add_case(32'h3F80_0000, 16'h3380, 0, 16'hAB80, 0);
      add_case(32'h3F80_0000, 16'h5380, 1, 16'h4B80, 1);
      add_case(32'h3F80_0000, 16'h5380, 1, 16'hCB80, 1);
      add_case(32'hBF80_0003, 16'hB380, 0, 16'h0000, 0);
      // tie with the third operand's lowest bit at the window's edge (T - 50) or one below
      add_case(32'h3F80_0000, 16'h3380, 0, 16'h2680, 0);
      add_case(32'h3F80_0000, 16'h3380, 0, 16'h2600, 0);
      add_case(32'h3F80_0000, 16'h3380, 0, 16'hA600, 0);
      add_case(32'h3F80_0000, 16'h3380, 0, 16'h26C0, 0);
      add_case(32'h3F80_0000, 16'hB380, 0, 16'h26C0, 0);
      add_case(32'h2680_0000, 16'h3F80, 0, 16'h3380, 0);
      add_case(32'h2600_0000, 16'h3F80, 0, 16'h3380, 0);
      add_case(32'hA600_0000, 16'h3F80, 0, 16'h3380, 0);
      add_case(32'h26C0_0000, 16'h3F80, 0, 16'h3380, 0);
      add_case(32'h2680_0001, 16'h3F80, 0, 16'h3380, 0);
      // overflow
      add_case(32'h0000_0000, 16'h7F7F, 2, 16'h0000, 0);
      add_case(32'h0000_0000, 16'hFF7F, 2, 16'h0000, 0);
      add_case(32'h7F00_0000, 16'h7F00, 0, 16'h0000, 0);
      add_case(32'h7F7F_FF00, 16'h777F, 0, 16'h0000, 0);
      add_case(32'h7F7F_FFFF, 16'h7300, 0, 16'h0000, 0);
      add_case(32'h7F7F_FFFF, 16'h7280, 0, 16'h7280, 0);
      add_case(32'h7F7F_FFFF, 16'h7280, 0, 16'h0000, 0);
      add_case(32'hFF7F_FFFF, 16'hF300, 0, 16'h0000, 0);
      add_case(32'h7F7F_FFFF, 16'h7F7F, 0, 16'hFF7F, 0);
      add_case(32'h0000_0000, 16'h5F80, 2, 16'h5F80, 2);
      // smallest normal and flush
      add_case(32'h0000_0000, 16'h0080, 0, 16'h9480, 1);
      add_case(32'h0000_0000, 16'h0080, 0, 16'h9400, 1);
      add_case(32'h0000_0000, 16'h0080, 0, 16'h9380, 1);
      add_case(32'h0000_0000, 16'h8080, 0, 16'h1480, 1);
      add_case(32'h0080_0000, 16'hA000, 1, 16'h0000, 0);
      add_case(32'h0080_0001, 16'h9500, 1, 16'h0000, 0);
      add_case(32'h0080_0000, 16'h9500, 1, 16'h0000, 0);
      add_case(32'h0000_0000, 16'h0D80, 1, 16'h0D80, 1);
      add_case(32'h0000_0000, 16'h0000, 0, 16'h8D80, 1);
      add_case(32'h0100_0000, 16'h8080, 0, 16'h0000, 0);
      add_case(32'h0080_0000, 16'h0080, 0, 16'h8080, 0);
      add_case(32'h8080_0000, 16'h0080, 0, 16'h1480, 1);
      // subnormal weights
      add_case(32'h0000_0000, 16'h0001, 0, 16'h3F80, 0);
      add_case(32'h8000_0000, 16'h8001, 0, 16'h807F, 0);
      add_case(32'h8000_0000, 16'h0001, 0, 16'h8000, 0);
      add_case(32'h3F80_0000, 16'h807F, 3, 16'h0040, 2);
      // infinities
      add_case(32'h0000_0000, 16'h7F80, 0, 16'h3F80, 0);
      add_case(32'h7F80_0000, 16'h3F80, 0, 16'hBF80, 0);
      add_case(32'hFF80_0000, 16'h7F7F, 2, 16'h7F7F, 2);
      add_case(32'h0000_0000, 16'h7F80, 3, 16'h0000, 0);
      add_case(32'h0000_0000, 16'h7F80, 0, 16'h7F80, 3);
      add_case(32'h7F80_0000, 16'hFF80, 0, 16'h0000, 0);
      add_case(32'h0000_0000, 16'h7F80, 0, 16'hFF80, 0);
      add_case(32'hFF80_0000, 16'h3F80, 0, 16'h7F80, 0);
      add_case(32'h7F80_0000, 16'h7F80, 1, 16'h0000, 0);
      add_case(32'hFF80_0000, 16'hFF80, 2, 16'h8000, 0);
      // NaN
      add_case(32'h7FC0_0000, 16'h3F80, 0, 16'h3F80, 0);
      add_case(32'h7FC0_0000, 16'h7F80, 0, 16'h0000, 0);
      add_case(32'h0000_0000, 16'h7FC1, 0, 16'h3F80, 0);
      add_case(32'h0000_0000, 16'h3F80, 0, 16'hFFC0, 0);
      add_case(32'h0000_0000, 16'h7FC0, 0, 16'h0000, 0);
      add_case(32'h7F80_0000, 16'h7FC0, 0, 16'h0000, 0);
      add_case(32'hFF80_0000, 16'h7F80, 0, 16'hFFFF, 1);
      add_case(32'h0000_0000, 16'h7F81, 3, 16'h0000, 2);
      // signed zeros
      add_case(32'h0000_0000, 16'h0000, 0, 16'h0000, 0);
      add_case(32'h0000_0000, 16'h0000, 0, 16'h8000, 0);
      add_case(32'h0000_0000, 16'h8000, 0, 16'h8000, 0);
      add_case(32'h8000_0000, 16'h0000, 0, 16'h0000, 0);
      add_case(32'h8000_0000, 16'h0000, 0, 16'h8000, 0);
      add_case(32'h8000_0000, 16'h8000, 0, 16'h8000, 3);
      add_case(32'h8000_0000, 16'h8000, 2, 16'h0000, 0);
      add_case(32'h8000_0000, 16'h8000, 1, 16'h8001, 2);
      run_directed_pass(ordinary);

      // Final activations +inf, -inf, a NaN and a negative subnormal
      phase = "directed special";
      special = '{16'h7F80, 16'hFF80, 16'h7FA0, 16'h8001};
      add_case(32'h0000_0000, 16'h3F80, 0, 16'h0000, 3);
      add_case(32'h0000_0000, 16'hBF80, 0, 16'h0000, 3);
      add_case(32'h0000_0000, 16'h3F80, 0, 16'h3F80, 1);
      add_case(32'h0000_0000, 16'h0000, 0, 16'h3F80, 3);
      add_case(32'h0000_0000, 16'h3F80, 2, 16'h0000, 3);
      add_case(32'h3F80_0000, 16'h3F80, 3, 16'h3F80, 3);
      add_case(32'h8000_0000, 16'h3F80, 3, 16'h3F80, 3);
      add_case(32'h8000_0000, 16'hBF80, 3, 16'h3F80, 3);
      add_case(32'h7F80_0000, 16'h3F80, 1, 16'h0000, 3);
      add_case(32'hFF80_0000, 16'h3F80, 1, 16'h0000, 3);
      add_case(32'h7FC0_0000, 16'h0000, 3, 16'h0000, 3);
      add_case(32'h7F80_0000, 16'h3F80, 0, 16'h3F80, 0);
      add_case(32'h0000_0000, 16'h8000, 0, 16'h3F80, 3);
      add_case(32'h0000_0000, 16'h7F7F, 0, 16'h0000, 3);
      add_case(32'h0000_0000, 16'h0001, 0, 16'h3F80, 3);
      add_case(32'hFF7F_FFFF, 16'h3F80, 1, 16'h0000, 3);
      add_case(32'h0080_0000, 16'h3F80, 3, 16'h0000, 3);
      add_case(32'h0000_0000, 16'hBF80, 1, 16'h3F80, 0);
      add_case(32'h0000_0000, 16'hBF80, 1, 16'hBF80, 0);
      add_case(32'h7F7F_FFFF, 16'h0000, 3, 16'h8000, 3);
      run_directed_pass(special);

      run_rotated(0);
      run_rotated(1);
      run_rotated(2);
    endtask

    // ROTATED CASES
    // Cases that one lane's own logic decides run in every lane, in both weight
    // slots and with their activations in all four positions, over eight passes
    // for each set of 32. The corner set takes its sources from 1.0, 2^-64,
    // 1.1171875 and a NaN, the normalization set from 1.0, 2^-64, 1.1796875 and
    // 1.1171875, and the carry set from 1.0 and 2^-64.
    localparam logic [15:0] RICH = 16'h3F8F;
    localparam logic [15:0] RICH_SECOND = 16'h3F97;

    // Minor products at the jam edge, added with 1.0 to -(1 - 2^-24). The first
    // twelve have trailing zero counts 2 to 13 and fall on a tie that a spurious
    // jam breaks. The rest have counts 0 to 11 (no case for 7 with these
    // sources) and lose one bit that only the jam keeps.
    localparam int JAM_CASES = 23;
    localparam logic [15:0] JAM_WEIGHTS [JAM_CASES] = '{
      16'hAD86, 16'hAD0C, 16'hAC98, 16'hAC30, 16'hABE0, 16'hAB40, 16'hAA81, 16'hAA02, 16'hA984, 16'hA908,
      16'hA890, 16'hA820, 16'h2D67, 16'h2D07, 16'h2C8E, 16'h2C1C, 16'hABD8, 16'hAB30, 16'h2AE0, 16'hA985,
      16'hA90A, 16'hA894, 16'hA828};
    localparam int JAM_SOURCES [JAM_CASES] = '{2, 2, 2, 2, 2, 2, 0, 0, 0, 0, 0, 0, 2, 2, 2, 2, 2, 2, 2, 0, 0, 0, 0};

    // The rest, in order: 2^-128 - 2^-153 and -(2^-129 - 2^-154), which round up
    // below 2^-126 and flush; 2^-126 - 2^-151, which rounds up onto 2^-126 and
    // stays normal; 2^-126 - 2^-150, exact and flushed; the largest finite value
    // plus 2^103, which rounds to +inf; a NaN activation times 1 and times 0; the
    // accumulator cancelling one product; the two products cancelling.
    localparam int OTHER_CASES = 9;
    localparam logic [31:0] OTHER_ACCUMULATORS [OTHER_CASES] = '{
      32'h0, 32'h0, 32'h0, 32'h0, 32'h7F7F_FFFF, 32'h3F80_0000, 32'h0, 32'h3F80_0000, 32'h0080_0000};
    localparam logic [15:0] OTHER_WEIGHTS0 [OTHER_CASES] = '{
      16'h1F80, 16'h9F00, 16'h2080, 16'h2080, 16'h7300, 16'h3F80, 16'h0000, 16'hBF80, 16'h7180};
    localparam int OTHER_SOURCES0 [OTHER_CASES] = '{1, 1, 1, 1, 0, 3, 3, 0, 0};
    localparam logic [15:0] OTHER_WEIGHTS1 [OTHER_CASES] = '{
      16'h9300, 16'h1280, 16'h9400, 16'h9480, 16'h0000, 16'h3F80, 16'h8000, 16'h0D80, 16'hF180};
    localparam int OTHER_SOURCES1 [OTHER_CASES] = '{1, 1, 1, 1, 0, 0, 0, 0, 0};

    // Normalization depths: 1.0 is taken from an accumulator near 1, and the
    // small product leaves a sum whose leading one lies 38 to 7 places below
    // the add window's reference (window bits 13 to 44). The deeper half needs
    // all three operands to cancel.
    localparam logic [31:0] DEPTH_ACCUMULATORS [32] = '{
      32'h3F7F_FFFE, 32'h3F7F_FFFC, 32'h3F7F_FFF8, 32'h3F7F_FFF0, 32'h3F7F_FFE0, 32'h3F7F_FFC0, 32'h3F7F_FF80,
      32'h3F7F_FFFE, 32'h3F7F_FFFE, 32'h3F7F_FFFC, 32'h3F7F_FFF8, 32'h3F7F_FFF0, 32'h3F7F_FFE0, 32'h3F7F_FFFE,
      32'h3F7F_FFFE, 32'h3F80_0001, 32'h3F80_0002, 32'h3F80_0004, 32'h3F80_0008, 32'h3F80_0010, 32'h3F80_0020,
      32'h3F80_0040, 32'h3F80_0080, 32'h3F80_0100, 32'h3F80_0200, 32'h3F80_0400, 32'h3F80_0800, 32'h3F80_1000,
      32'h3F80_2000, 32'h3F80_4000, 32'h3F80_8000, 32'h3F81_0000};
    localparam logic [15:0] DEPTH_WEIGHTS [32] = '{
      16'h33D9, 16'h3459, 16'h34D9, 16'h3559, 16'h35D9, 16'h3659, 16'h36D9, 16'h33FF, 16'h3401, 16'h3481, 16'h3501,
      16'h3581, 16'h3601, 16'h3381, 16'h2E00, 16'h2F80, 16'h3000, 16'h3080, 16'h3100, 16'h3180, 16'h3200, 16'h3280,
      16'h3300, 16'h3380, 16'h3400, 16'h3480, 16'h3500, 16'h3580, 16'h3600, 16'h3680, 16'h3700, 16'h3780};
    localparam int DEPTH_SOURCES [32] = '{2, 2, 2, 2, 2, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                          0, 0, 0, 0, 0, 0};

    // Rounding carries: (2 - 2^-23) * 2^e plus 1.5 * 2^(e-24) rounds up across
    // the whole significand to 2^(e+1). The result's exponent fields below set
    // and clear every bit of the field, and alternate cases are negative.
    localparam int CARRY_FIELDS [32] = '{
      2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64, 96, 127, 128, 129, 130, 132, 136, 144, 160, 191, 192, 223, 224, 239, 240,
      247, 248, 251, 252, 253, 254};

    function void carry_case(int index, output logic [31:0] accumulator, output logic [15:0] weight,
                             output int source);
      int exponent;
      logic sign;
      sign = 1'(index % 2);
      accumulator = {sign, 8'(CARRY_FIELDS[index] - 1), 23'h7F_FFFF};
      exponent = CARRY_FIELDS[index] - 128 - 24;
      source = exponent < -126 ? 1 : 0;
      weight = {sign, 8'(exponent + 127 + 64 * source), 7'h40};
    endfunction

    function void rotated_case(int set, int index, output logic [31:0] accumulator, output logic [15:0] weight0,
                               output int source0, output logic [15:0] weight1, output int source1);
      if (set == 2) begin
        carry_case(index, accumulator, weight0, source0);
        weight1 = 16'h0000;
        source1 = 2;
      end else if (set == 1) begin
        accumulator = DEPTH_ACCUMULATORS[index];
        weight0 = 16'hBF80;
        source0 = 0;
        weight1 = DEPTH_WEIGHTS[index];
        source1 = DEPTH_SOURCES[index];
      end else if (index < JAM_CASES) begin
        accumulator = 32'hBF7F_FFFF;
        weight0 = ONE;
        source0 = 0;
        weight1 = JAM_WEIGHTS[index];
        source1 = JAM_SOURCES[index];
      end else begin
        accumulator = OTHER_ACCUMULATORS[index - JAM_CASES];
        weight0 = OTHER_WEIGHTS0[index - JAM_CASES];
        source0 = OTHER_SOURCES0[index - JAM_CASES];
        weight1 = OTHER_WEIGHTS1[index - JAM_CASES];
        source1 = OTHER_SOURCES1[index - JAM_CASES];
      end
    endfunction

    task run_rotated(input int set);
      logic [15:0] nans [8] = '{16'h7FA0, 16'hFF81, 16'h7FFF, 16'hFFC0, 16'h7F81, 16'hFFA5, 16'h7FC0, 16'hFFFE};
      logic [15:0] sources [4];
      logic [15:0] final_activations [4];
      logic [31:0] accumulator;
      logic [15:0] weight0, weight1;
      int source0, source1;
      int lane, k;
      for (int rotation = 0; rotation < 8; rotation++) begin
        if (set == 2)
          phase = $sformatf("rotated carries %0d", rotation);
        else if (set == 1)
          phase = $sformatf("rotated depths %0d", rotation);
        else
          phase = $sformatf("rotated corners %0d", rotation);
        if (set == 2)
          sources = '{ONE, TWO_TO_MINUS_64, RICH, RICH_SECOND};
        else if (set == 1)
          sources = '{ONE, TWO_TO_MINUS_64, RICH_SECOND, RICH};
        else
          sources = '{ONE, TWO_TO_MINUS_64, RICH, nans[rotation]};
        foreach (sources[source])
          final_activations[(source + rotation) % 4] = sources[source];
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
          lane = output_index / 4;
          k = output_index % 4;
          rotated_case(set, (lane + 8 * k + rotation) % 32, accumulator, weight0, source0, weight1, source1);
          source0 = (source0 + rotation) % 4;
          source1 = (source1 + rotation) % 4;
          if ((k + rotation) % 2 == 1)
            add_case(accumulator, weight1, source1, weight0, source0);
          else
            add_case(accumulator, weight0, source0, weight1, source1);
        end
        run_directed_pass(final_activations);
      end
    endtask

    // RANDOM RUN
    task run_random();
      int pass_groups;
      int vec_groups;
      int act_base;
      int wgt_base;
      int vectors;
      bit keep;
      bit core_reset;
      bit apb_reset;
      rx_gap_percent = random_range(0, 40);
      for (int step = 0; step < 12; step++) begin
        phase = $sformatf("random step %0d", step);
        tx_stall_percent = random_range(0, 50);
        tx_long_stall_percent = chance(30) ? 1 : 0;
        pass_groups = random_range(1, 24);
        act_base = random_range(0, 8);
        vec_groups = act_base + pass_groups + random_range(0, 8);
        wgt_base = random_range(0, 256 - 4 * pass_groups);
        keep = chance(25) && vec_groups >= 2 * pass_groups + act_base;
        load_random(wgt_base, 4 * pass_groups, random_range(0, 3) == 0 ? 3 : 0);
        stage_compute(vec_groups, pass_groups, act_base, wgt_base, keep);
        commit_and_apply();
        vectors = keep ? random_range(1, 2) : random_range(1, 4);
        for (int vector = 0; vector < vectors; vector++)
          push_vector(vec_groups, random_range(0, 60), random_range(0, 10), random_range(0, 3));
        if (keep) begin
          // Second slice of the head vector, after a reload
          wait_rx_idle(100_000.0);
          wait_status(32'h100, 32'h100, 50_000.0, "random slice kept");
          load_random(wgt_base, 4 * pass_groups, 0);
          stage_compute(vec_groups, pass_groups, act_base + pass_groups, wgt_base, 1'b0);
          commit_and_apply();
          check_idle(1'b0);
          // Vectors left behind the kept one need a load of their own.
          while (model.full_buffer_count() > 0) begin
            load_random(wgt_base, 4 * pass_groups, 0);
            stage_compute(vec_groups, pass_groups, act_base, wgt_base, 1'b0);
            commit_and_apply();
            check_idle(1'b0);
          end
        end
        case (random_range(0, 5))
          0: begin
            // Reset in mid-traffic
            push_vector(vec_groups, 10, 0);
            repeat (random_range(1, 300)) @(posedge ports.clk);
            core_reset = chance(60);
            apb_reset = !core_reset || chance(30);
            reset_off_edge(core_reset, apb_reset, reset_minimum() + random_range(0, 3) * 11.0);
            check_after_reset(core_reset, apb_reset);
          end
          1: begin
            // Discard part of a vector
            for (int message = 0; message < random_range(1, 2 * vec_groups - 1); message++)
              rx_queue.push_back(random_word());
            wait_rx_idle(50_000.0);
            discard();
            check_idle(1'b0);
          end
          default: check_idle(1'b0);
        endcase
      end
    endtask

    // The model is added to focused runs by hand, and a netlist has no
    // synchronizer to bind it to.
    function void report_late_syncs();
      if (sync_paths.size() == 0)
        $display("late synchronizer model: not in this build");
      else
        $display("late synchronizer model: %0d synchronizers, %0d of %0d transitions resolved late (share %0d%%)",
                 sync_paths.size(), sync_late_transitions, sync_transitions, late_share());
    endfunction

    // RUN CONTROL
    task finish_run();
      collect_model_faults();
      if (error_count == 0 && test_name != "")
        $display("BENCH PASS");
      else
        $fatal(1, "BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      fork
        count_edges();
        watchdog();
      join_none
      case (test_name)
        "workload", "sparse", "stalls", "apb": deadline = 400_000.0;
        default: deadline = 1_000_000.0;
      endcase

      // Power-on reset of both domains
      // The unit starts in any state, so no transfer counts until the reset has
      // been held for its minimum length. The ports must still be quiet from
      // edge 4 on.
      apb_wait_allowed = 1'b1;
      reset_active = 1'b1;
      set_reset_pins(1'b0, 1'b0);
      #(reset_minimum());
      outputs_judged = 1'b1;
      #13.1;
      set_reset_pins(1'b1, 1'b1);
      #0;
      reset_active = 1'b0;
      expect_read(ADDRESS_ID, ID_VALUE, "ID after power-on reset");
      apb_wait_allowed = 1'b0;
      settle_status();

      case (test_name)
        "workload": run_workload();
        "sparse": run_sparse();
        "slices": run_slices();
        "stalls": run_stalls();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_cdc": run_reset_cdc();
        "modes": run_modes();
        "apb": run_apb();
        "load_commit_race": run_load_commit_races();
        "reset_nested": run_nested_resets();
        "fp": run_fp();
        "random": run_random();
        default: fail($sformatf("no run named %s", test_name));
      endcase

      phase = "end";
      wait_drained();
      if (model.expected.size() == 0 && ports.tx_valid === 1'b1)
        fail("egress still offering a message at the end");
      $display("run %s seed %0d: %0d messages in, %0d results out, %0d passes", test_name, seed, rx_taken, tx_count,
               model.pass_serial);
      report_late_syncs();
      finish_run();
    endtask

  endclass

endpackage
