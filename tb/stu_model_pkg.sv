package stu_model_pkg;

  import stu_fp_pkg::*;

  // SIZES AT LANES = 5
  localparam int LANE_COUNT = 40;
  localparam int OUTPUTS = 160;
  localparam int ROW_BITS = 1440;
  localparam int ROW_MESSAGES = 45;
  localparam int ROWS = 256;
  localparam int MAX_VECTOR_GROUPS = 256;
  localparam int MAX_PASS_GROUPS = 64;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [63:0] group_t;

  class stu_config;
    bit load;
    bit keep;
    int vec_groups = 64;
    int pass_groups = 64;
    int act_base;
    int wgt_base;
    int load_rows = 256;

    function stu_config copy();
      copy = new();
      copy.load = load;
      copy.keep = keep;
      copy.vec_groups = vec_groups;
      copy.pass_groups = pass_groups;
      copy.act_base = act_base;
      copy.wgt_base = wgt_base;
      copy.load_rows = load_rows;
    endfunction

    // Range rules that the commit checks, in the mode that it selects
    function bit in_range();
      if (load)
        return load_rows >= 1 && load_rows <= ROWS && wgt_base + load_rows <= ROWS;
      return vec_groups >= 1 && vec_groups <= MAX_VECTOR_GROUPS && pass_groups >= 1
             && pass_groups <= MAX_PASS_GROUPS && act_base + pass_groups <= vec_groups
             && wgt_base + 4 * pass_groups <= ROWS;
    endfunction

    function string describe();
      if (load)
        return $sformatf("load WGT_BASE %0d LOAD_ROWS %0d", wgt_base, load_rows);
      return $sformatf("compute VEC_GROUPS %0d PASS_GROUPS %0d ACT_BASE %0d WGT_BASE %0d KEEP %0d",
                       vec_groups, pass_groups, act_base, wgt_base, keep);
    endfunction
  endclass

  // Transaction-level model of the unit. Passes run at once when their
  // vector and weights are ready, so the expected egress words are known
  // as soon as the last message of a vector has been taken.
  class stu_unit_model;

    // WEIGHT STORE
    row_t rows [ROWS];
    bit row_loaded [ROWS];

    // CONFIGURATION
    bit configured;
    stu_config applied;
    stu_config held;
    bit commit_pending;

    // LOAD
    int load_messages;
    bit load_ended;
    bit weights_ready;

    // ACTIVATION BUFFERS
    group_t buffer_groups [2][MAX_VECTOR_GROUPS];
    bit buffer_nonzero [2][MAX_VECTOR_GROUPS];
    int buffer_length [2];
    int full_buffers [$];
    int filling;
    int filled_groups;
    bit half_valid;
    logic [31:0] half_message;
    int next_buffer;

    // ACCUMULATORS
    logic [31:0] accumulators [OUTPUTS];
    bit kept;

    // COUNTERS
    int unsigned skip_count;
    int unsigned pass_count;
    int last_pass_slots;

    // RESULTS AND FAULTS
    logic [31:0] expected [$];
    int expected_pass [$];
    int pass_serial;  // counts every pass of the run, across resets
    string faults [$];

    function new();
      applied = new();
      held = new();
      for (int row = 0; row < ROWS; row++)
        row_loaded[row] = 1'b0;
      reset_core();
    endfunction

    // A core reset (and the APB reset, which resets the core too)
    function void reset_core();
      configured = 1'b0;
      commit_pending = 1'b0;
      load_messages = 0;
      load_ended = 1'b1;
      weights_ready = 1'b0;
      full_buffers.delete();
      filling = -1;
      filled_groups = 0;
      half_valid = 1'b0;
      next_buffer = 0;
      buffer_length[0] = 0;
      buffer_length[1] = 0;
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        accumulators[output_index] = POSITIVE_ZERO;
      kept = 1'b0;
      skip_count = 0;
      pass_count = 0;
      last_pass_slots = 0;
      expected.delete();
      expected_pass.delete();

      // Memories keep their contents, but the bench never reads a row that it has not loaded since reset.
      for (int row = 0; row < ROWS; row++)
        row_loaded[row] = 1'b0;
    endfunction

    function void fault(string text);
      faults.push_back(text);
    endfunction

    // An independent copy, for the second order of a race
    function stu_unit_model clone();
      clone = new();
      clone.rows = rows;
      clone.row_loaded = row_loaded;
      clone.configured = configured;
      clone.applied = applied.copy();
      clone.held = held.copy();
      clone.commit_pending = commit_pending;
      clone.load_messages = load_messages;
      clone.load_ended = load_ended;
      clone.weights_ready = weights_ready;
      clone.buffer_groups = buffer_groups;
      clone.buffer_nonzero = buffer_nonzero;
      clone.buffer_length = buffer_length;
      clone.full_buffers = full_buffers;
      clone.filling = filling;
      clone.filled_groups = filled_groups;
      clone.half_valid = half_valid;
      clone.half_message = half_message;
      clone.next_buffer = next_buffer;
      clone.accumulators = accumulators;
      clone.kept = kept;
      clone.skip_count = skip_count;
      clone.pass_count = pass_count;
      clone.last_pass_slots = last_pass_slots;
      clone.expected = expected;
      clone.expected_pass = expected_pass;
      clone.pass_serial = pass_serial;
      clone.faults = faults;
    endfunction

    // Both orders of a race that the specification gives one outcome must
    // leave the same state, results and faults included. Unwritten rows and
    // groups are unknown in both copies, so the comparison is case equality.
    function bit same_outcome(stu_unit_model other);
      if (configured != other.configured || applied.describe() != other.applied.describe()
          || held.describe() != other.held.describe() || commit_pending != other.commit_pending
          || load_messages != other.load_messages || load_ended != other.load_ended
          || weights_ready != other.weights_ready || kept != other.kept || skip_count != other.skip_count
          || pass_count != other.pass_count || last_pass_slots != other.last_pass_slots
          || filling != other.filling || filled_groups != other.filled_groups || half_valid != other.half_valid
          || half_message !== other.half_message || next_buffer != other.next_buffer
          || buffer_length[0] != other.buffer_length[0] || buffer_length[1] != other.buffer_length[1]
          || full_buffers.size() != other.full_buffers.size() || expected.size() != other.expected.size()
          || faults.size() != other.faults.size())
        return 1'b0;
      for (int row = 0; row < ROWS; row++)
        if (row_loaded[row] != other.row_loaded[row] || rows[row] !== other.rows[row])
          return 1'b0;
      for (int buffer = 0; buffer < 2; buffer++)
        for (int group_index = 0; group_index < MAX_VECTOR_GROUPS; group_index++)
          if (buffer_nonzero[buffer][group_index] != other.buffer_nonzero[buffer][group_index]
              || buffer_groups[buffer][group_index] !== other.buffer_groups[buffer][group_index])
            return 1'b0;
      foreach (full_buffers[index])
        if (full_buffers[index] != other.full_buffers[index])
          return 1'b0;
      foreach (accumulators[index])
        if (accumulators[index] !== other.accumulators[index])
          return 1'b0;
      foreach (expected[index])
        if (expected[index] !== other.expected[index] || expected_pass[index] != other.expected_pass[index])
          return 1'b0;
      return 1'b1;
    endfunction

    // APB SIDE
    function void commit(stu_config staged);
      held = staged.copy();
      commit_pending = 1'b1;
      try_apply();
    endfunction

    // The next vector fills the buffer that the dropped one had.
    function void discard();
      if (filling >= 0) begin
        buffer_length[filling] = 0;
        next_buffer = filling;
        filling = -1;
        filled_groups = 0;
      end
      half_valid = 1'b0;
      if (configured && applied.load && !load_ended) begin
        load_ended = 1'b1;
        weights_ready = 1'b0;
      end
      try_apply();
    endfunction

    function bit partial_vector();
      return filling >= 0 || half_valid;
    endfunction

    function bit clean_boundary();
      if (!configured)
        return 1'b1;
      if (applied.load)
        return load_messages == 0 || load_ended;
      return !partial_vector();
    endfunction

    function void try_apply();
      if (!commit_pending || !clean_boundary())
        return;
      applied = held.copy();
      configured = 1'b1;
      commit_pending = 1'b0;
      if (applied.load) begin
        weights_ready = 1'b0;
        load_messages = 0;
        load_ended = 1'b0;
      end
      try_start_passes();
    endfunction

    // INGRESS
    // Returns 0 when the specification says that the message must not have been taken.
    function bit receive(logic [31:0] message);
      if (!configured) begin
        fault($sformatf("message %08h taken with no configuration applied", message));
        return 1'b0;
      end
      if (applied.load)
        return receive_weight(message);
      return receive_activation(message);
    endfunction

    function bit receive_weight(logic [31:0] message);
      int row;
      if (load_ended) begin
        fault($sformatf("message %08h taken after the load had ended", message));
        return 1'b0;
      end
      row = applied.wgt_base + load_messages / ROW_MESSAGES;
      rows[row][32 * (load_messages % ROW_MESSAGES) +: 32] = message;
      row_loaded[row] = 1'b1;
      load_messages++;
      if (load_messages == applied.load_rows * ROW_MESSAGES) begin
        load_ended = 1'b1;
        weights_ready = 1'b1;
        try_apply();
      end
      return 1'b1;
    endfunction

    function bit receive_activation(logic [31:0] message);
      group_t group;
      if (filling < 0) begin
        if (full_buffers.size() == 2) begin
          fault($sformatf("message %08h taken with both buffers full", message));
          return 1'b0;
        end
        if (commit_pending) begin
          fault($sformatf("message %08h started a vector while a commit was pending", message));
          return 1'b0;
        end
        filling = next_buffer;
        next_buffer = 1 - next_buffer;
        filled_groups = 0;
        buffer_length[filling] = applied.vec_groups;
      end
      if (!half_valid) begin
        half_message = message;
        half_valid = 1'b1;
        return 1'b1;
      end
      half_valid = 1'b0;
      group = {message, half_message};
      if (stu_fp::is_zero_bf16(group[15:0]) && stu_fp::is_zero_bf16(group[31:16]) && stu_fp::is_zero_bf16(group[47:32])
          && stu_fp::is_zero_bf16(group[63:48])) begin
        buffer_nonzero[filling][filled_groups] = 1'b0;
        skip_count++;
      end else begin
        buffer_nonzero[filling][filled_groups] = 1'b1;
        buffer_groups[filling][filled_groups] = group;
      end
      filled_groups++;
      if (filled_groups == buffer_length[filling]) begin
        full_buffers.push_back(filling);
        filling = -1;
        try_start_passes();
        try_apply();
      end
      return 1'b1;
    endfunction

    // PASSES
    function void try_start_passes();
      while (configured && !applied.load && weights_ready && full_buffers.size() > 0)
        run_pass();
    endfunction

    function void run_pass();
      int buffer;
      int slots;
      int row;
      bit continues;
      logic [35:0] lane_field;
      logic [15:0] activations [4];
      group_t group;

      buffer = full_buffers[0];
      continues = kept;
      if (!continues)
        for (int output_index = 0; output_index < OUTPUTS; output_index++)
          accumulators[output_index] = POSITIVE_ZERO;
      kept = 1'b0;
      slots = 0;

      // Groups past the end of a shorter vector read as zero groups.
      for (int group_index = applied.act_base; group_index < applied.act_base + applied.pass_groups; group_index++) begin
        if (group_index >= buffer_length[buffer] || !buffer_nonzero[buffer][group_index])
          continue;
        group = buffer_groups[buffer][group_index];
        for (int position = 0; position < 4; position++)
          activations[position] = group[16 * position +: 16];
        for (int k = 0; k < 4; k++) begin
          row = applied.wgt_base + 4 * (group_index - applied.act_base) + k;
          if (!row_loaded[row])
            fault($sformatf("bench fault: pass reads row %0d, not loaded since reset", row));
          slots++;
          for (int lane = 0; lane < LANE_COUNT; lane++) begin
            lane_field = rows[row][36 * lane +: 36];
            accumulators[4 * lane + k] = stu_fp::multiply_add(accumulators[4 * lane + k], lane_field[15:0],
                                                      activations[lane_field[33:32]], lane_field[31:16],
                                                      activations[lane_field[35:34]]);
          end
        end
      end

      pass_count++;
      pass_serial++;
      if (slots > 0)
        last_pass_slots = slots;

      if (applied.keep) begin
        kept = 1'b1;
        weights_ready = 1'b0;
        return;
      end

      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        expected.push_back(accumulators[output_index]);
        expected_pass.push_back(pass_serial);
        accumulators[output_index] = POSITIVE_ZERO;
      end
      void'(full_buffers.pop_front());
      buffer_length[buffer] = 0;
      if (continues)
        weights_ready = 1'b0;
    endfunction

    // STATUS
    // The fields that the core samples, as they stand once the unit is idle
    function logic [31:0] idle_status();
      logic [31:0] status;
      status = '0;
      status[0] = configured;
      status[1] = commit_pending;
      status[3] = configured && applied.load;
      status[4] = weights_ready;
      status[5] = full_buffers.size() > 0 || partial_vector();
      foreach (full_buffers[index])
        status[6 + full_buffers[index]] = 1'b1;
      status[8] = kept;
      return status;
    endfunction

    function int full_buffer_count();
      return full_buffers.size();
    endfunction

  endclass

  // LATE SYNCHRONIZER RESOLUTION
  // The model stu_sync_late, bound to every stu_sync, lets the first stage
  // resolve to the old value on a share of the transitions, so that the
  // destination sees the change one cycle late. The share is +late_sync=PERCENT
  // (50 by default, 0 turns the model off), and the seed picks the transitions.
  // Sign-off's bench may not reach inside the design, so the model is added to
  // the simulator's runs by hand and these stay empty without it.
  int sync_late_percent = -1;
  string sync_paths [$];
  logic [7:0] sync_late_armed [$];   // the next transition of each bit resolves late
  longint sync_transitions = 0;
  longint sync_late_transitions = 0;

  function automatic int late_share();
    if (sync_late_percent < 0) begin
      sync_late_percent = 50;
      void'($value$plusargs("late_sync=%d", sync_late_percent));
    end
    return sync_late_percent;
  endfunction

  function automatic int register_sync(string path);
    sync_paths.push_back(path);
    sync_late_armed.push_back('0);
    return sync_paths.size() - 1;
  endfunction

  // The synchronizer whose path holds the given instance name, or -1 where
  // the build has none (a netlist)
  function automatic int find_sync(string instance_name);
    foreach (sync_paths[index])
      for (int start = 0; start + instance_name.len() <= sync_paths[index].len(); start++)
        if (sync_paths[index].substr(start, start + instance_name.len() - 1) == instance_name)
          return index;
    return -1;
  endfunction

  function automatic bit sync_late_next(int index, int bit_index);
    return index >= 0 && sync_late_armed[index][bit_index] === 1'b1;
  endfunction

endpackage
