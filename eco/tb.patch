--- a/tb/stu_bench_pkg.sv
+++ b/tb/stu_bench_pkg.sv
@@ -19,7 +19,8 @@
   localparam logic [11:0] ADDRESS_SKIP_COUNT = 12'h030;
   localparam logic [11:0] ADDRESS_PASS_COUNT = 12'h034;
   localparam logic [11:0] ADDRESS_PASS_CYCLES = 12'h038;
-  localparam logic [31:0] ID_VALUE = 32'h5354_5501;
+  localparam logic [11:0] ADDRESS_DRAIN_STALLS = 12'h03C;
+  localparam logic [31:0] ID_VALUE = 32'h5354_5502;
 
   // STATUS FIELDS
   localparam int CONFIGURED = 0;
@@ -39,6 +40,7 @@
       this.ports = ports;
       model = new();
       staged = new();
+      stall_monitor = new();
       clk_period_seen = ports.clk_period;
       rst_n_pin = 1'b0;
       presetn_pin = 1'b0;
@@ -111,7 +113,11 @@
     event reset_pins_changed;
     real pclk_period = PCLK_PERIOD;
 
+    realtime reset_fall_time = -1.0;  // the first pin's fall in the last reset
+
     function void set_reset_pins(logic core_value, logic apb_value);
+      if (rst_n_pin === 1'b1 && presetn_pin === 1'b1 && !(core_value && apb_value))
+        reset_fall_time = $realtime;
       rst_n_pin = core_value;
       presetn_pin = apb_value;
       -> reset_pins_changed;
@@ -150,9 +156,17 @@
           apb_reset_edge = apb_reset_edge + 1;
         else if (ports.presetn)
           apb_reset_edge = -1;
+        if (core_reset_edge == 4 || apb_reset_edge == 4)
+          clear_stalls();
       end
     endtask
 
+    // The last clk edge at or before a moment, which may lie ahead. The clk
+    // period is fixed for the run.
+    function longint edge_at(realtime moment);
+      return cycle - longint'($ceil((last_edge_time - moment) / clk_period_seen - 1.0e-6));
+    endfunction
+
     // Once the core is in reset no port may move a message. With either reset
     // the port registers take reset at edge 4, so they are low in the cycle after it.
     function bit core_quiet();
@@ -216,7 +230,29 @@
     longint pass_last_cycle [int];
     int pass_dense [int];
 
+    // Planned stalls
+    bit tx_low_edges [longint];
+    int tx_plan_output;
+    int tx_plan_left;
+    bit tx_low_while_idle;
+
+    function int offered_output();
+      return (OUTPUTS - model.expected.size() % OUTPUTS) % OUTPUTS;
+    endfunction
+
+    // Called a quarter period after edge `cycle`, for edge cycle + 1. The
+    // unit's tx_valid for that edge is already on the pin.
     function logic egress_ready();
+      if (tx_low_edges.exists(cycle + 1)) begin
+        tx_low_edges.delete(cycle + 1);
+        return 1'b0;
+      end
+      if (tx_low_while_idle && ports.tx_valid !== 1'b1)
+        return 1'b0;
+      if (tx_plan_left > 0 && ports.tx_valid === 1'b1 && offered_output() == tx_plan_output) begin
+        tx_plan_left--;
+        return 1'b0;
+      end
       if (tx_hold_low)
         return 1'b0;
       if (tx_stall_left > 0) begin
@@ -234,6 +270,7 @@
       int pass_serial;
       logic [31:0] expected;
       check_quiet(valid, "tx_valid");
+      stall_monitor.clock(cycle + 1, valid, ready);
       if (!outputs_judged)
         return;
       if (valid === 1'b1 && ready) begin
@@ -336,6 +373,8 @@
         fail($sformatf("APB transfer at %03h took %0d wait states", address, apb_waits));
       read_data = apb_read_result;
       error = apb_error_result;
+      if (!write && !error && address[11:2] == ADDRESS_STATUS[11:2])
+        observe_status(read_data, apb_complete_time - pclk_period);
     endtask
 
     task apb_write(input logic [11:0] address, input logic [31:0] data);
@@ -371,6 +410,159 @@
         fail($sformatf("%s: erroneous read gave %08h, expected 0", what, read_data));
     endtask
 
+    // DRAIN_STALLS
+    // A read decided at a pclk edge returns the stalls through some clk edge
+    // no more than 8 pclk periods before it, and no more than the core had
+    // counted by then.
+    stu_stall_monitor stall_monitor;
+    stu_stall_monitor stall_previous;  // the count that the last reset cleared
+    int stall_epoch;                   // core resets since the start
+    longint stall_clear_edge;
+    realtime stall_clear_time;
+    realtime stall_fall_time = -1.0;   // the pin's fall before that clear
+    bit stall_reset_open;              // cleared, and the reset pins not yet both high
+    bit stall_core_alone;
+    realtime stall_release_time;
+    realtime core_reset_seen_time;     // first STATUS read in the reset with CORE_RESET set
+    realtime stall_zero_time;          // first read of 0 in the reset where the old count was not 0
+    logic [31:0] stall_last_value;
+    int stall_last_epoch = -1;
+
+    // The core takes either reset at edge 4. A second reset before the first
+    // is released keeps the count from before both.
+    function void clear_stalls();
+      if (!stall_reset_open) begin
+        stall_previous = stall_monitor;
+        stall_clear_edge = cycle;
+        stall_clear_time = $realtime;
+        stall_fall_time = reset_fall_time;
+        stall_core_alone = 1'b1;
+        core_reset_seen_time = -1.0;
+        stall_zero_time = -1.0;
+        stall_epoch++;
+      end
+      if (ports.presetn !== 1'b1)
+        stall_core_alone = 1'b0;
+      stall_monitor = new();
+      stall_reset_open = 1'b1;
+    endfunction
+
+    function void release_stalls();
+      stall_reset_open = 1'b0;
+      stall_release_time = $realtime;
+    endfunction
+
+    function bit inside_reset(realtime decided);
+      return stall_previous != null && decided >= stall_clear_time
+             && (stall_reset_open || decided < stall_release_time);
+    endfunction
+
+    // A window that holds the wrap runs from low up to 2^32 - 1 and on from 0
+    // to high, and a read may fall below the one before only across the wrap.
+    function void judge_bounds(logic [31:0] value, int unsigned low, int unsigned high, int epoch, string what);
+      bit wrapped_window;
+      bit wrapped_since;
+      wrapped_window = stall_monitor.wrapped() && low > high && low >= 32'h8000_0000 && high < 32'h8000_0000;
+      wrapped_since = stall_monitor.wrapped() && stall_last_value >= 32'h8000_0000 && value < 32'h8000_0000;
+      if (wrapped_window ? value < low && value > high : value < low || value > high)
+        fail($sformatf("%s: DRAIN_STALLS %0d, expected %0d to %0d", what, value, low, high));
+      if (stall_last_epoch == epoch && value < stall_last_value && !wrapped_since)
+        fail($sformatf("%s: DRAIN_STALLS %0d after %0d, with no reset between", what, value, stall_last_value));
+      stall_last_value = value;
+      stall_last_epoch = epoch;
+    endfunction
+
+    function void judge_window(stu_stall_monitor counted, logic [31:0] value, longint first_edge, longint last_edge,
+                               int epoch, string what);
+      judge_bounds(value, counted.stalls_through(first_edge), counted.count_at(last_edge), epoch, what);
+    endfunction
+
+    function void judge_drain_stalls(logic [31:0] value, realtime decided, string what);
+      longint first_edge;
+      longint last_edge;
+      longint counted_edge;
+      int unsigned before_reset;
+      int unsigned last_read;
+      if ($isunknown(value)) begin
+        fail($sformatf("%s: DRAIN_STALLS read %h", what, value));
+        return;
+      end
+      first_edge = edge_at(decided - 8.0 * pclk_period) + 1;
+      last_edge = edge_at(decided);
+
+      // Between the pin's fall and the clear of the APB copy the read returns
+      // the last count sampled before the core's reset, however old it is.
+      // The 8 pclk window does not hold there: a sample in flight when the
+      // core's reset came may never reach pclk. The read must not fall below
+      // the last read before it nor exceed the count at the core's clear.
+      if (stall_previous != null && decided >= stall_fall_time)
+        last_read = stall_last_epoch == stall_epoch - 1 ? stall_last_value : 0;
+
+      // Decided before the clear
+      if (stall_previous != null && decided < stall_clear_time) begin
+        if (decided >= stall_fall_time)
+          judge_bounds(value, last_read, stall_previous.count_at(last_edge), stall_epoch - 1, what);
+        else
+          judge_window(stall_previous, value, first_edge, last_edge, stall_epoch - 1, what);
+        return;
+      end
+
+      // Inside a reset, after the core's clear: the count from before the
+      // reset until STATUS.CORE_RESET reads 1, then 0. A read cannot be decided
+      // at the same edge as a STATUS read, so 0 is allowed here, and a later
+      // STATUS read with CORE_RESET still clear shows that it came too soon.
+      if (inside_reset(decided) && !(core_reset_seen_time >= 0.0 && decided > core_reset_seen_time)) begin
+        before_reset = stall_previous.count_at(stall_clear_edge - 1);
+        if (value == 0) begin
+          if (stall_zero_time < 0.0 && (before_reset > 0 || (stall_last_epoch == stall_epoch - 1 && stall_last_value > 0)))
+            stall_zero_time = decided;
+          stall_last_value = 0;
+          stall_last_epoch = stall_epoch;
+          return;
+        end
+        if (stall_zero_time >= 0.0 || stall_last_epoch == stall_epoch) begin
+          fail($sformatf("%s: DRAIN_STALLS %0d in a reset, after it had read 0", what, value));
+          return;
+        end
+        counted_edge = last_edge < stall_clear_edge - 1 ? last_edge : stall_clear_edge - 1;
+        judge_bounds(value, last_read, stall_previous.count_at(counted_edge), stall_epoch - 1, what);
+        return;
+      end
+
+      // Since the core's last reset
+      judge_window(stall_monitor, value, first_edge, last_edge, stall_epoch, what);
+    endfunction
+
+    function void observe_status(logic [31:0] status, realtime decided);
+      if (!inside_reset(decided))
+        return;
+      if (status[CORE_RESET] === 1'b1) begin
+        if (core_reset_seen_time < 0.0)
+          core_reset_seen_time = decided;
+      end else if (stall_core_alone && stall_zero_time >= 0.0 && decided > stall_zero_time && core_reset_seen_time < 0.0)
+        fail($sformatf("DRAIN_STALLS read 0 at %0.3f ns in a core reset, but STATUS.CORE_RESET still read 0 at %0.3f ns",
+                       stall_zero_time, decided));
+    endfunction
+
+    // A waited transfer is decided when the APB side leaves its reset, one
+    // cycle before it completes.
+    task read_drain_stalls(output logic [31:0] value, input string what);
+      apb_read(ADDRESS_DRAIN_STALLS, value);
+      judge_drain_stalls(value, apb_complete_time - pclk_period, what);
+    endtask
+
+    task expect_drain_stalls(input logic [31:0] expected, input string what);
+      logic [31:0] value;
+      read_drain_stalls(value, what);
+      if (value !== expected)
+        fail($sformatf("%s: DRAIN_STALLS %0d, expected %0d", what, value, expected));
+    endtask
+
+    // Quiet unit, sampled registers caught up
+    task check_drain_stalls(input string what);
+      expect_drain_stalls(stall_monitor.total(), what);
+    endtask
+
     // STAGING REGISTERS
     function logic [31:0] staged_value(logic [11:0] address);
       case (address)
@@ -837,6 +1029,7 @@
       if (exact_cycles ? value !== 32'(model.last_pass_slots) : value < 32'(model.last_pass_slots))
         fail($sformatf("PASS_CYCLES %0d, expected %s%0d", value, exact_cycles ? "" : "at least ",
                        model.last_pass_slots));
+      check_drain_stalls("DRAIN_STALLS at a quiet point");
     endtask
 
     // RESETS
@@ -863,6 +1056,7 @@
       set_reset_pins(1'b1, 1'b1);
       #0;
       reset_release_time = $realtime;
+      release_stalls();
       model.reset_core();
       alternate = null;
       race_armed = 1'b0;
@@ -882,6 +1076,7 @@
     task check_after_reset(input bit core, input bit apb);
       logic [31:0] status;
       apb_read(ADDRESS_STATUS, status);
+      expect_drain_stalls(32'h0, "DRAIN_STALLS just after reset");
       apb_wait_allowed = 1'b0;
       if ((status & ~(32'h1 << CORE_RESET)) !== 0)
         fail($sformatf("first STATUS after reset %03h, expected 0 apart from CORE_RESET", status));
@@ -894,6 +1089,7 @@
       expect_read(ADDRESS_SKIP_COUNT, 32'h0, "SKIP_COUNT after reset");
       expect_read(ADDRESS_PASS_COUNT, 32'h0, "PASS_COUNT after reset");
       expect_read(ADDRESS_PASS_CYCLES, 32'h0, "PASS_CYCLES after reset");
+      expect_drain_stalls(32'h0, "DRAIN_STALLS after reset");
       check_staging(apb ? "staging registers after the APB reset" : "staging registers kept through the core reset");
     endtask
 
@@ -1334,6 +1530,7 @@
           stage_compute(4, 4, 0, 0, 1'b0);
           commit(1'b1);
           expect_read(ADDRESS_STATUS, 32'h004, "STATUS during the core reset");
+          expect_drain_stalls(32'h0, "DRAIN_STALLS during the core reset");
         end
       join
       check_after_reset(1'b1, 1'b0);
@@ -1479,6 +1676,7 @@
             if (status[CONFIGURED] || status[COMMIT_PENDING])
               fail($sformatf("STATUS %03h after the reset: a configuration or commit survived", status));
           end
+          expect_drain_stalls(32'h0, "DRAIN_STALLS after the reset");
           if (apb)
             check_staging("staging registers after the APB reset");
           if (offset % 4 == 1)
@@ -1526,6 +1724,7 @@
         apb_wait_allowed = 1'b0;
         for (int read = 0; read < 6; read++)
           expect_read(ADDRESS_STATUS, 32'h004, "STATUS after the APB reset, rst_n held");
+        expect_drain_stalls(32'h0, "DRAIN_STALLS after the APB reset, rst_n held");
         check_staging("staging registers after the APB reset, rst_n held");
         expect_read(ADDRESS_ID, ID_VALUE, "ID after the APB reset, rst_n held");
         stage_compute(4, 4, 0, 0, 1'b0);
@@ -2290,9 +2489,9 @@
 
     // APB RUN
     task run_apb();
-      logic [11:0] unmapped [8] = '{12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
-      logic [11:0] read_only [5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_SKIP_COUNT, ADDRESS_PASS_COUNT,
-                                     ADDRESS_PASS_CYCLES};
+      logic [11:0] unmapped [8] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
+      logic [11:0] read_only [6] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_SKIP_COUNT, ADDRESS_PASS_COUNT,
+                                     ADDRESS_PASS_CYCLES, ADDRESS_DRAIN_STALLS};
       logic [31:0] unused;
 
       phase = "reset values";
@@ -2303,6 +2502,7 @@
       check_staging("reset values");
       expect_read(ADDRESS_VEC_GROUPS, 32'd64, "VEC_GROUPS reset value");
       expect_read(ADDRESS_LOAD_ROWS, 32'd256, "LOAD_ROWS reset value");
+      expect_drain_stalls(32'h0, "DRAIN_STALLS reset value");
 
       phase = "field widths";
       write_staging(ADDRESS_MODE, 32'hFFFF_FFFF);
@@ -2326,6 +2526,9 @@
       check_staging("after refused writes");
       expect_read(ADDRESS_ID, ID_VALUE, "ID after a refused write");
       expect_read(ADDRESS_STATUS, 32'h0, "STATUS after refused writes");
+      expect_refused(1'b1, ADDRESS_DRAIN_STALLS, 32'hFFFF_FFFF, "read-only register");
+      expect_drain_stalls(32'h0, "DRAIN_STALLS after refused writes");
+      expect_read(ADDRESS_DRAIN_STALLS | 12'h3, 32'h0, "DRAIN_STALLS with address bits 1:0 set");
 
       phase = "CTRL";
       expect_refused(1'b1, ADDRESS_CTRL, 32'h3, "COMMIT with DISCARD");
@@ -2413,6 +2616,7 @@
           stage_compute(4, 4, 0, 0, 1'b0);
           commit(1'b1);
           expect_read(ADDRESS_STATUS, 32'h004, "STATUS after a commit in core reset");
+          expect_drain_stalls(32'h0, "DRAIN_STALLS in core reset");
         end
       join
       check_after_reset(1'b1, 1'b0);
@@ -2972,6 +3176,609 @@
                  sync_paths.size(), sync_late_transitions, sync_transitions, late_share());
     endfunction
 
+    // STALL READER
+    // No other transfer may run while the reader is on.
+    bit stall_reader_on;
+    bit stall_reader_busy;
+    bit stall_reader_status;
+    realtime stall_reader_end;         // no read starts that could end after this
+    realtime stall_read_decided;       // the reader's last DRAIN_STALLS read
+    realtime stall_read_spacing;
+    realtime stall_trace_start = -1.0;
+    string stall_trace;
+
+    // CORE_RESET AND DRAIN_STALLS AT ONE EDGE
+    // The interface note has DRAIN_STALLS read 0 at every edge at which
+    // STATUS.CORE_RESET reads 1, and no single read returns both. The core
+    // reset sweep lets rst_n fall at the same place between pclk edges in
+    // several trials, and its reader takes STATUS in some and DRAIN_STALLS in
+    // others at each edge after the fall. Without the late synchronizer model
+    // the pin reaches CORE_RESET at the same edge in each of them, so reads
+    // decided at the same time after the fall see the same edge: wherever a
+    // STATUS read showed CORE_RESET set, every DRAIN_STALLS read at that time
+    // must be 0. The pairing rests on that repeatability, which is judged too:
+    // for each place of the fall between pclk edges, every STATUS read that
+    // showed CORE_RESET clear must come before every one that showed it set.
+    // With the model bound the edge moves between trials by design, and the
+    // pairs are counted and not judged; those runs judge the first read after
+    // the pin rises instead.
+    bit reset_pair_set [string];
+    bit reset_pair_clear [string];
+    real reset_place_set_first [string];   // earliest time with CORE_RESET set, by place of the fall
+    real reset_place_clear_last [string];  // latest time with it clear
+    string reset_pair_keys [$];
+    logic [31:0] reset_pair_values [$];
+    string reset_pair_phases [$];
+
+    function string reset_pair_key(realtime decided);
+      return $sformatf("%0.3f ns after rst_n fell, pclk %0.3f ns", decided - stall_trace_start, pclk_period);
+    endfunction
+
+    // The place of the fall: pclk's period and the time from the fall to the
+    // next pclk edge
+    function string reset_place(realtime decided);
+      real after;
+      after = decided - stall_trace_start;
+      return $sformatf("pclk %0.3f ns, fall %0.3f ns before an edge", pclk_period,
+                       after - pclk_period * $floor((after + 0.0005) / pclk_period));
+    endfunction
+
+    function void note_pair_status(logic core_reset, realtime decided);
+      string place;
+      real after;
+      place = reset_place(decided);
+      after = decided - stall_trace_start;
+      if (core_reset === 1'b1) begin
+        reset_pair_set[reset_pair_key(decided)] = 1'b1;
+        if (!reset_place_set_first.exists(place) || after < reset_place_set_first[place])
+          reset_place_set_first[place] = after;
+      end else begin
+        reset_pair_clear[reset_pair_key(decided)] = 1'b1;
+        if (!reset_place_clear_last.exists(place) || after > reset_place_clear_last[place])
+          reset_place_clear_last[place] = after;
+      end
+    endfunction
+
+    function void note_pair_stalls(logic [31:0] value, realtime decided);
+      reset_pair_keys.push_back(reset_pair_key(decided));
+      reset_pair_values.push_back(value);
+      reset_pair_phases.push_back(phase);
+    endfunction
+
+    function void clear_reset_pairs();
+      reset_pair_set.delete();
+      reset_pair_clear.delete();
+      reset_place_set_first.delete();
+      reset_place_clear_last.delete();
+      reset_pair_keys.delete();
+      reset_pair_values.delete();
+      reset_pair_phases.delete();
+    endfunction
+
+    function void judge_reset_pairs();
+      int judged_set;
+      int judged_clear;
+      string key;
+      judged_set = 0;
+      judged_clear = 0;
+      foreach (reset_pair_keys[index])
+        if (reset_pair_set.exists(reset_pair_keys[index]))
+          judged_set++;
+        else if (reset_pair_clear.exists(reset_pair_keys[index]))
+          judged_clear++;
+      if (sync_paths.size() > 0) begin
+        $display("CORE_RESET pairing: not judged with the late synchronizer model bound; %0d DRAIN_STALLS reads at a time where a STATUS read showed CORE_RESET set",
+                 judged_set);
+        return;
+      end
+      foreach (reset_place_set_first[key])
+        if (reset_place_clear_last.exists(key) && reset_place_clear_last[key] >= reset_place_set_first[key])
+          fail($sformatf("CORE_RESET pairing: with %s, STATUS.CORE_RESET read 1 at %0.3f ns after rst_n fell and 0 at %0.3f ns, so repeated core resets do not set it at one edge",
+                         key, reset_place_set_first[key], reset_place_clear_last[key]));
+      foreach (reset_pair_keys[index])
+        if (reset_pair_set.exists(reset_pair_keys[index]) && reset_pair_values[index] !== 32'h0)
+          fail($sformatf("CORE_RESET pairing: [%s] DRAIN_STALLS %0d at %s, where STATUS.CORE_RESET read 1 in another trial",
+                         reset_pair_phases[index], reset_pair_values[index], reset_pair_keys[index]));
+      $display("CORE_RESET pairing: %0d DRAIN_STALLS reads at a time where STATUS showed CORE_RESET set, %0d where it showed it clear, %0d times with CORE_RESET set, %0d places of the fall",
+               judged_set, judged_clear, reset_pair_set.size(), reset_place_set_first.size());
+      foreach (reset_place_set_first[key])
+        $display("CORE_RESET pairing: with %s, CORE_RESET first read 1 at %0.3f ns after rst_n fell, last read 0 at %0.3f ns",
+                 key, reset_place_set_first[key], reset_place_clear_last.exists(key) ? reset_place_clear_last[key] : -1.0);
+      if (judged_set == 0)
+        fail("CORE_RESET pairing: no DRAIN_STALLS read fell at a time where a STATUS read showed CORE_RESET set, so nothing was judged");
+    endfunction
+
+    // Each read after the first is posted at the pclk edge that ends the one
+    // before, and so ends two periods later.
+    task stall_reader();
+      logic [31:0] value;
+      bit status_turn;
+      realtime decided;
+      status_turn = 1'b0;
+      while (stall_reader_on && $realtime + 2.0 * pclk_period + 1.0 < stall_reader_end) begin
+        if (stall_reader_status && status_turn) begin
+          apb_read(ADDRESS_STATUS, value);
+          decided = apb_complete_time - pclk_period;
+          if (stall_trace_start >= 0.0 && decided >= stall_trace_start) begin
+            stall_trace = {stall_trace, stall_trace == "" ? "" : ",",
+                           $sformatf(" CORE_RESET %0d at %0.1f", value[CORE_RESET], decided - stall_trace_start)};
+            note_pair_status(value[CORE_RESET], decided);
+          end
+        end else begin
+          read_drain_stalls(value, "reader");
+          decided = apb_complete_time - pclk_period;
+          if (stall_monitor.preload != 0) begin
+            if (value >= 32'h8000_0000)
+              wrap_last_before = value;
+            else if (wrap_first_after == 0 && value != 0)
+              wrap_first_after = value;
+          end
+          stall_read_decided = decided;
+          note_stall_read(value, decided);
+          if (stall_trace_start >= 0.0 && decided >= stall_trace_start) begin
+            stall_trace = {stall_trace, stall_trace == "" ? "" : ",",
+                           $sformatf(" DRAIN_STALLS %0d at %0.1f", value, decided - stall_trace_start)};
+            note_pair_stalls(value, decided);
+          end
+        end
+        status_turn = !status_turn;
+      end
+      stall_reader_busy = 1'b0;
+    endtask
+
+    task start_stall_reader(input bit with_status = 1'b0);
+      stall_reader_on = 1'b1;
+      stall_reader_busy = 1'b1;
+      stall_reader_status = with_status;
+      stall_reader_end = 1.0e12;
+      stall_read_spacing = (with_status ? 4.0 : 2.0) * pclk_period;
+      stall_read_decided = -1.0;
+      fork
+        stall_reader();
+      join_none
+      while (stall_read_decided < 0.0)
+        @(posedge ports.pclk);
+    endtask
+
+    task stop_stall_reader();
+      stall_reader_on = 1'b0;
+      while (stall_reader_busy)
+        @(posedge ports.pclk);
+    endtask
+
+    // Next reader read of DRAIN_STALLS after a moment
+    function realtime next_stall_read(realtime after);
+      realtime decided;
+      decided = stall_read_decided;
+      while (decided <= after)
+        decided += stall_read_spacing;
+      return decided;
+    endfunction
+
+    // SINGLE STALL SWEEP
+    // One stall at a time, placed 1 to N clk edges after the last clk edge
+    // before a read, with that read's pclk edge in each quarter of the clk
+    // period. The offset of a read is its last clk edge before the pclk edge
+    // that decides it, less the stall's edge.
+    //
+    // Both follow from the clk period of the run. Reads come every two pclk
+    // periods, and the sweep's pclk period makes that spacing a whole number
+    // of clk periods and about 0.46 more, so that the deciding pclk edge moves
+    // through the clk period from read to read. It is the shortest such
+    // period not under 10.23 ns, on the 2 ps grid that keeps its half period
+    // exact. N is the spacing rounded up, so that the shifts reach every clk
+    // edge between two reads. At 1 ns this is 10.23 ns and N = 21, and at
+    // 910 ps (909 ps as the simulator runs it) 10.674 ns and N = 24.
+    localparam real SWEEP_PCLK_FLOOR = 10.23;
+    localparam real SWEEP_STEP = 0.46;
+    localparam int SWEEP_FIRST_OFFSET = -20;
+    localparam int SWEEP_LAST_OFFSET = 100;
+
+    longint single_stall_edge = -1;
+    int unsigned single_stall_base;
+    bit single_offset_read [int];
+    int single_first_seen;
+    int single_last_missed;
+    int single_quarter_count [4];
+    real sweep_pclk_period;
+    real sweep_spacing;                // clk periods from one read to the next
+    int sweep_shifts;
+
+    function void plan_single_stall_sweep();
+      real whole;
+      whole = $ceil(2.0 * SWEEP_PCLK_FLOOR / clk_period_seen - SWEEP_STEP - 1.0e-6);
+      sweep_pclk_period = 0.002 * $floor((whole + SWEEP_STEP) * clk_period_seen / 0.004 + 0.5);
+      sweep_spacing = 2.0 * sweep_pclk_period / clk_period_seen;
+      sweep_shifts = int'($ceil(sweep_spacing - 1.0e-6));
+    endfunction
+
+    function void note_stall_read(logic [31:0] value, realtime decided);
+      int offset;
+      if (single_stall_edge < 0)
+        return;
+      offset = int'(edge_at(decided) - single_stall_edge);
+      if (offset < SWEEP_FIRST_OFFSET || offset > SWEEP_LAST_OFFSET)
+        return;
+      single_offset_read[offset] = 1'b1;
+      if (value > single_stall_base && offset < single_first_seen)
+        single_first_seen = offset;
+      if (value == single_stall_base && offset > single_last_missed)
+        single_last_missed = offset;
+    endfunction
+
+    function int clk_quarter(realtime moment);
+      int quarter;
+      quarter = int'($floor(clk_phase(moment) * 4.0));
+      return quarter > 3 ? 3 : quarter;
+    endfunction
+
+    task run_single_stall_sweep();
+      realtime decided;
+      longint taken;
+      plan_single_stall_sweep();
+      pclk_period = sweep_pclk_period;
+      single_first_seen = SWEEP_LAST_OFFSET + 1;
+      single_last_missed = SWEEP_FIRST_OFFSET - 1;
+      start_stall_reader();
+      for (int target = 0; target < 4; target++)
+        for (int shift = 1; shift <= sweep_shifts; shift++) begin
+          phase = $sformatf("single stall %0d edges after a read, quarter %0d", shift, target);
+          single_stall_base = stall_monitor.total();
+          taken = tx_count;
+          push_vector(2, 0, 0);
+          while (tx_count == taken)
+            @(posedge ports.clk);
+
+          // The drain is running. Take the first read ahead whose pclk edge
+          // falls in the wanted quarter of the clk period, if one comes soon.
+          decided = next_stall_read($realtime + 4.0);
+          for (int step = 0; step < 4 && clk_quarter(decided) != target; step++)
+            decided += stall_read_spacing;
+          single_quarter_count[clk_quarter(decided)]++;
+          single_stall_edge = edge_at(decided) + shift;
+          tx_low_edges[single_stall_edge] = 1'b1;
+
+          wait_drained();
+          while (cycle < single_stall_edge + SWEEP_LAST_OFFSET + 25)
+            @(posedge ports.clk);
+          if (stall_monitor.total() != single_stall_base + 1
+              || stall_monitor.stall_edges[stall_monitor.stall_edges.size() - 1] != single_stall_edge)
+            fail($sformatf("bench fault: the planned stall at edge %0d did not meet an offered result",
+                           single_stall_edge));
+          single_stall_edge = -1;
+        end
+      stop_stall_reader();
+      pclk_period = PCLK_PERIOD;
+
+      $display("single stall sweep: clk %0.3f ns, pclk %0.3f ns, reads every %0.3f clk periods, shifts 1 to %0d",
+               clk_period_seen, sweep_pclk_period, sweep_spacing, sweep_shifts);
+      $display("single stall sweep: %0d stalls, the read ahead of each in quarters %0d %0d %0d %0d of the clk period",
+               4 * sweep_shifts, single_quarter_count[0], single_quarter_count[1], single_quarter_count[2],
+               single_quarter_count[3]);
+      $display("single stall sweep: reads at offsets %0d to %0d, first that held the stall at %0d, last that did not at %0d",
+               SWEEP_FIRST_OFFSET, SWEEP_LAST_OFFSET, single_first_seen, single_last_missed);
+      for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET; offset++)
+        if (!single_offset_read.exists(offset))
+          fail($sformatf("single stall sweep: no read at offset %0d", offset));
+      foreach (single_quarter_count[index])
+        if (single_quarter_count[index] == 0)
+          fail($sformatf("single stall sweep: no read in quarter %0d of the clk period", index));
+    endtask
+
+    // DRAIN_STALLS RUN
+    localparam int EDGE_STALL_LENGTHS [2] = '{1, 4};
+
+    task expect_new_stalls(input int unsigned base, input int unsigned added, input string what);
+      if (stall_monitor.total() != base + added)
+        fail($sformatf("bench fault: %s gave %0d stalls, planned %0d", what, stall_monitor.total() - base, added));
+    endtask
+
+    task run_drain_stalls();
+      int unsigned base;
+      phase = "load";
+      load_random(0, 64);
+      stage_compute(2, 2, 0, 0, 1'b0);
+      commit_and_apply();
+      check_idle();
+
+      run_single_stall_sweep();
+
+      phase = "tx_ready low with nothing offered";
+      start_stall_reader();
+      tx_low_while_idle = 1'b1;
+      base = stall_monitor.total();
+      repeat (600) @(posedge ports.clk);
+      expect_new_stalls(base, 0, "an idle egress");
+
+      // tx_ready stays low while nothing is offered, so the first result of
+      // the drain meets it, and the edges after the last result are not counted.
+      foreach (EDGE_STALL_LENGTHS[index]) begin
+        phase = $sformatf("%0d stalls at the first result", EDGE_STALL_LENGTHS[index]);
+        base = stall_monitor.total();
+        tx_plan_output = 0;
+        tx_plan_left = EDGE_STALL_LENGTHS[index];
+        push_vector(2, 0, 0);
+        wait_drained();
+        repeat (100) @(posedge ports.clk);
+        expect_new_stalls(base, EDGE_STALL_LENGTHS[index], phase);
+
+        phase = $sformatf("%0d stalls at the last result", EDGE_STALL_LENGTHS[index]);
+        base = stall_monitor.total();
+        tx_plan_output = OUTPUTS - 1;
+        tx_plan_left = EDGE_STALL_LENGTHS[index];
+        push_vector(2, 0, 0);
+        wait_drained();
+        repeat (100) @(posedge ports.clk);
+        expect_new_stalls(base, EDGE_STALL_LENGTHS[index], phase);
+      end
+      tx_low_while_idle = 1'b0;
+      stop_stall_reader();
+      check_idle();
+
+      // Passes of 64 rows, so that the next pass is ready while the drain
+      // before it waits on tx_ready.
+      phase = "stall against a waiting pass";
+      stage_compute(16, 16, 0, 0, 1'b0);
+      commit_and_apply();
+      start_stall_reader();
+      base = stall_monitor.total();
+      tx_plan_output = 3;
+      tx_plan_left = 300;
+      for (int vector = 0; vector < 3; vector++)
+        push_vector(16, 0, 0);
+      while (tx_plan_left > 0)
+        @(posedge ports.clk);
+      tx_plan_output = 150;
+      tx_plan_left = 40;
+      wait_drained();
+      repeat (100) @(posedge ports.clk);
+      expect_new_stalls(base, 340, phase);
+      stop_stall_reader();
+      check_idle(1'b0);
+
+      phase = "random stalls";
+      start_stall_reader();
+      tx_stall_percent = 30;
+      tx_long_stall_percent = 2;
+      tx_long_stall_max = 120;
+      for (int vector = 0; vector < 6; vector++)
+        push_vector(16, 10, 0);
+      wait_drained();
+      tx_stall_percent = 0;
+      tx_long_stall_percent = 0;
+      repeat (100) @(posedge ports.clk);
+      stop_stall_reader();
+      check_idle(1'b0);
+    endtask
+
+    // DRAIN_STALLS_CARRY RUN
+    // One result is held until the count is past 2^16, so that the upper half
+    // of the count is used and the reads around the carry into bit 16 are judged.
+    task run_drain_stalls_carry();
+      phase = "load";
+      load_random(0, 4);
+      stage_compute(1, 1, 0, 0, 1'b0);
+      commit_and_apply();
+
+      phase = "count past 16 bits";
+      start_stall_reader();
+      tx_hold_low = 1'b1;
+      push_vector(1, 0, 0);
+      while (stall_monitor.total() < 32'h0001_0000 + 1000)
+        @(posedge ports.clk);
+      tx_hold_low = 1'b0;
+      wait_drained();
+      repeat (100) @(posedge ports.clk);
+      stop_stall_reader();
+      check_idle();
+    endtask
+
+    // DRAIN_STALLS_WRAP RUN
+    // The count is forced to WRAP_PRELOAD in the counter's register while the
+    // unit is idle, and one result is then held until the count has wrapped
+    // and run on 1000 past 0. The reader's reads on both sides of the wrap are
+    // judged as every other read.
+    localparam logic [31:0] WRAP_PRELOAD = 32'hFFFF_FD44;
+
+    logic [31:0] wrap_last_before;
+    logic [31:0] wrap_first_after;
+
+    task run_drain_stalls_wrap();
+      logic [31:0] value;
+      phase = "load";
+      load_random(0, 4);
+      stage_compute(1, 1, 0, 0, 1'b0);
+      commit_and_apply();
+      check_idle();
+      if (stall_preload_instances != 1) begin
+        $display("drain stalls wrap: no preload bound to the stall counter in this build, wrap not checked");
+        return;
+      end
+
+      phase = "count forced near 2^32";
+      stall_preload_value = WRAP_PRELOAD;
+      stall_preload_done = 1'b0;
+      stall_preload_requested = 1'b1;
+      while (!stall_preload_done)
+        @(posedge ports.clk);
+      stall_monitor.preload += WRAP_PRELOAD - stall_monitor.total();
+      $display("drain stalls wrap: DRAIN_STALLS forced to %0d (%08h) by the bench, not counted at the ports",
+               WRAP_PRELOAD, WRAP_PRELOAD);
+      settle_status();
+      check_drain_stalls("DRAIN_STALLS after the forced count");
+
+      phase = "count through the wrap";
+      start_stall_reader();
+      tx_hold_low = 1'b1;
+      push_vector(1, 0, 0);
+      wrap_last_before = 0;
+      wrap_first_after = 0;
+      while (!stall_monitor.wrapped() || stall_monitor.total() < 1000)
+        @(posedge ports.clk);
+      tx_hold_low = 1'b0;
+      wait_drained();
+      repeat (100) @(posedge ports.clk);
+      stop_stall_reader();
+      check_idle();
+      $display("drain stalls wrap: last read before the wrap %0d (%08h), first after it %0d (%08h)",
+               wrap_last_before, wrap_last_before, wrap_first_after, wrap_first_after);
+      if (wrap_last_before < 32'h8000_0000 || wrap_first_after == 0 || wrap_first_after >= 32'h8000_0000)
+        fail("drain stalls wrap: no read on each side of the wrap");
+    endtask
+
+    // DRAIN_STALLS_RESET RUN
+    // Each reset comes while the count rises by one an edge. A core reset alone
+    // is read through, with STATUS between the reads of DRAIN_STALLS, and one
+    // of those reads is decided 0.3 to 3.8 pclk periods after rst_n falls. The
+    // second round holds rst_n 8 pclk periods past the minimum, so that STATUS
+    // shows CORE_RESET. The reader stops before presetn falls, since no
+    // transfer completes in the APB reset.
+    localparam int CORE_RESET_OFFSETS = 8;
+    localparam int PIN_RESET_ROUNDS = 3;
+    localparam int AFTER_RESET_CYCLES = 20;
+
+    string reset_kind_names [5] = '{"rst_n alone", "presetn alone", "presetn then rst_n", "rst_n then presetn",
+                                    "both at once"};
+
+    task run_drain_stalls_reset();
+      // Core reset alone
+      clear_reset_pairs();
+      for (int round = 0; round < 2; round++)
+        for (int offset = 0; offset < CORE_RESET_OFFSETS; offset++) begin
+          phase = $sformatf("rst_n alone in a count, read at %0.1f pclk, round %0d", 0.3 + 0.5 * offset, round);
+          core_reset_trial(0.3 + 0.5 * offset, reset_minimum() + round * 8.0 * pclk_period);
+        end
+      phase = "core resets, CORE_RESET and DRAIN_STALLS at one edge";
+      judge_reset_pairs();
+
+      // APB reset, alone and with the core's, longer in the last round
+      for (int round = 0; round < PIN_RESET_ROUNDS; round++)
+        for (int kind = 1; kind < 5; kind++) begin
+          phase = $sformatf("%s in a count, round %0d", reset_kind_names[kind], round);
+          pin_reset_trial(kind, reset_minimum() + (round == 2 ? random_range(1, 30) * 1.3 : 0.0));
+        end
+
+      phase = "count after the last reset";
+      load_random(0, 4);
+      stage_compute(1, 1, 0, 0, 1'b0);
+      commit_and_apply();
+      tx_stall_percent = 30;
+      for (int vector = 0; vector < 3; vector++)
+        push_vector(1, 0, 0);
+      wait_drained();
+      tx_stall_percent = 0;
+      check_idle(1'b0);
+    endtask
+
+    // Checked count, then one result held back
+    task start_count();
+      load_random(0, 4);
+      stage_compute(1, 1, 0, 0, 1'b0);
+      commit_and_apply();
+      tx_stall_percent = 30;
+      push_vector(1, 0, 0);
+      wait_drained();
+      tx_stall_percent = 0;
+      check_idle();
+
+      tx_hold_low = 1'b1;
+      push_vector(1, 0, 0);
+      while (ports.tx_valid !== 1'b1)
+        @(posedge ports.clk);
+      repeat (random_range(20, 300)) @(posedge ports.clk);
+    endtask
+
+    // Reads through the end of CORE_RESET, then the released checks
+    task follow_reset_end(input bit core, input bit apb);
+      tx_hold_low = 1'b0;
+      start_stall_reader(1'b1);
+      repeat (AFTER_RESET_CYCLES) @(posedge ports.pclk);
+      stop_stall_reader();
+      check_after_reset(core, apb);
+    endtask
+
+    task core_reset_trial(input real read_offset, input real length);
+      realtime start;
+      start_count();
+      start_stall_reader(1'b1);
+      start = next_stall_read($realtime + 60.0) - read_offset * pclk_period;
+      stall_reader_end = start + length;
+      stall_trace_start = start;
+      stall_trace = "";
+      #(start - $realtime);
+
+      fork
+        pulse_reset(1'b1, 1'b0, length);
+        reads_after_releases(start + length, start + length);
+      join
+      stop_stall_reader();
+      stall_trace_start = -1.0;
+      $display("%s: %0d stalls counted before the reset, reads from rst_n falling (ns):%s", phase,
+               stall_previous.count_at(stall_clear_edge - 1), stall_trace);
+      follow_reset_end(1'b1, 1'b0);
+    endtask
+
+    task pin_reset_trial(input int kind, input real length);
+      realtime start;
+      real lead;
+      start_count();
+      start_stall_reader(1'b0);
+      start = $realtime + random_range(40, 120) + random_range(1, 9) / 10.0;
+      lead = kind == 2 || kind == 3 ? random_range(5, 30) + 0.3 : 0.0;
+      stall_reader_end = start + (kind == 3 ? lead : 0.0);
+      #(start - $realtime);
+      fork
+        begin
+          if (kind == 1)
+            pulse_reset(1'b0, 1'b1, length);
+          else if (kind == 4)
+            pulse_reset(1'b1, 1'b1, length);
+          else
+            staggered_resets(kind == 3, lead, length);
+        end
+        reads_after_releases(start + length, start + lead + length);
+      join
+      stop_stall_reader();
+      follow_reset_end(kind != 1, 1'b1);
+    endtask
+
+    // One pin falls, the other lead_ns later, each is held for length_ns, and
+    // they rise in the same order.
+    task staggered_resets(input bit core_first, input real lead_ns, input real length_ns);
+      begin_reset(core_first, !core_first);
+      #(lead_ns);
+      apb_wait_allowed = 1'b1;
+      set_reset_pins(1'b0, 1'b0);
+      #(length_ns - lead_ns);
+      set_reset_pins(!core_first, core_first);
+      #(lead_ns);
+      end_reset(1'b1);
+    endtask
+
+    // Reads posted as each reset pin rises, so that the setup phase starts at
+    // the next pclk edge. Where the APB side is still in reset a read waits,
+    // and the second then follows it.
+    task reads_after_releases(input realtime first_release, input realtime second_release);
+      #(first_release - $realtime);
+      #0;
+      read_after_release("first read after a reset pin rises");
+      if (second_release <= first_release)
+        return;
+      if (second_release > $realtime)
+        #(second_release - $realtime);
+      #0;
+      read_after_release("first read after the second reset pin rises");
+    endtask
+
+    task read_after_release(input string what);
+      realtime posted;
+      posted = $realtime;
+      expect_drain_stalls(32'h0, what);
+      if (apb_access_time - 1.25 * pclk_period - posted > pclk_period)
+        fail($sformatf("bench fault: %s began its setup phase %0.1f ns after it was posted", what,
+                       apb_access_time - 1.25 * pclk_period - posted));
+    endtask
+
     // RUN CONTROL
     task finish_run();
       collect_model_faults();
@@ -3007,6 +3814,7 @@
       #13.1;
       set_reset_pins(1'b1, 1'b1);
       #0;
+      release_stalls();
       reset_active = 1'b0;
       expect_read(ADDRESS_ID, ID_VALUE, "ID after power-on reset");
       apb_wait_allowed = 1'b0;
@@ -3016,8 +3824,22 @@
         "workload": run_workload();
         "sparse": run_sparse();
         "slices": run_slices();
-        "stalls": run_stalls();
-        "reset_core": run_reset_core();
+        // The bench has twelve runs at most, so the stall counter's own runs
+        // follow the egress stall and core reset runs.
+        "stalls": begin
+          run_stalls();
+          wait_drained();
+          run_drain_stalls();
+          wait_drained();
+          run_drain_stalls_carry();
+          wait_drained();
+          run_drain_stalls_wrap();
+        end
+        "reset_core": begin
+          run_reset_core();
+          wait_drained();
+          run_drain_stalls_reset();
+        end
         "reset_apb": run_reset_apb();
         "reset_cdc": run_reset_cdc();
         "modes": run_modes();
@@ -3026,6 +3848,10 @@
         "reset_nested": run_nested_resets();
         "fp": run_fp();
         "random": run_random();
+        "drain_stalls": run_drain_stalls();
+        "drain_stalls_reset": run_drain_stalls_reset();
+        "drain_stalls_carry": run_drain_stalls_carry();
+        "drain_stalls_wrap": run_drain_stalls_wrap();
         default: fail($sformatf("no run named %s", test_name));
       endcase
 
@@ -3033,8 +3859,11 @@
       wait_drained();
       if (model.expected.size() == 0 && ports.tx_valid === 1'b1)
         fail("egress still offering a message at the end");
-      $display("run %s seed %0d: %0d messages in, %0d results out, %0d passes", test_name, seed, rx_taken, tx_count,
-               model.pass_serial);
+      repeat (40) @(posedge ports.clk);
+      settle_status();
+      check_drain_stalls("DRAIN_STALLS at the end of the run");
+      $display("run %s seed %0d: %0d messages in, %0d results out, %0d passes, %0d egress stalls", test_name, seed,
+               rx_taken, tx_count, model.pass_serial, stall_monitor.total());
       report_late_syncs();
       finish_run();
     endtask
--- a/tb/stu_model_pkg.sv
+++ b/tb/stu_model_pkg.sv
@@ -453,4 +453,57 @@
     return index >= 0 && sync_late_armed[index][bit_index] === 1'b1;
   endfunction
 
+  // Requests to the preload model bound into the counter's block
+  int stall_preload_instances = 0;
+  bit stall_preload_requested = 1'b0;
+  bit stall_preload_done = 1'b0;
+  logic [31:0] stall_preload_value;
+
+  // EGRESS STALLS
+  // Clk edges with tx_valid high and tx_ready low, since the core's last
+  // reset. The unit counts from registered copies of both, so a stall at edge
+  // e is in the core's count from edge e + 2 on.
+  localparam int STALL_LAG = 2;
+
+  class stu_stall_monitor;
+    longint stall_edges [$];
+    int unsigned preload;   // a count forced into the unit's counter, not seen at the ports
+
+    function void clock(longint edge_index, logic valid, logic ready);
+      if (valid === 1'b1 && ready === 1'b0)
+        stall_edges.push_back(edge_index);
+    endfunction
+
+    // Stalls at the edges up to and including edge_index
+    function int unsigned stalls_through(longint edge_index);
+      int low;
+      int high;
+      int middle;
+      low = 0;
+      high = stall_edges.size();
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (stall_edges[middle] <= edge_index)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      return preload + 32'(low);
+    endfunction
+
+    // The core's count just after edge_index
+    function int unsigned count_at(longint edge_index);
+      return stalls_through(edge_index - STALL_LAG);
+    endfunction
+
+    function int unsigned total();
+      return preload + 32'(stall_edges.size());
+    endfunction
+
+    // The count has passed 2^32 since the monitor was cleared.
+    function bit wrapped();
+      return 64'(preload) + 64'(stall_edges.size()) >= 64'h1_0000_0000;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/stu_stall_preload.sv
+++ b/tb/stu_stall_preload.sv
@@ -0,0 +1,35 @@
+module stu_stall_preload (
+  input logic clk
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import stu_model_pkg::*;
+
+  logic [31:0] forced_count;
+
+  initial stall_preload_instances++;
+
+  // PRELOAD
+  // 2^32 stalls take 4.3 s at the ports, so the wrap run has a count near
+  // 2^32 forced into the counter's register, while the unit is idle, and
+  // released before the next edge. The register keeps the value until the
+  // next stall, and the count then runs on from it.
+  always @(posedge clk) begin
+    if (stall_preload_requested) begin
+      stall_preload_requested = 1'b0;
+      forced_count = stall_preload_value;
+      #0.25;
+      force stu_drain.stall_count = forced_count;
+      #0.25;
+      release stu_drain.stall_count;
+      stall_preload_done = 1'b1;
+    end
+  end
+
+endmodule
+
+bind stu_drain stu_stall_preload u_stall_preload (
+  .clk (clk)
+);
