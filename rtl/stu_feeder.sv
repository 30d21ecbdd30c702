// Feeder: finds the nonzero groups of a pass and issues four weight-row slots for each.
module stu_feeder #(
  parameter int TILES = 8
) (
  input  logic                  clk,
  input  logic                  reset_root,
  input  logic                  scan_en,

  // applied configuration
  input  logic                  configured,
  input  logic                  mode_load,
  input  logic                  weights_ready,
  input  logic                  keep,
  input  logic [6:0]            pass_groups,
  input  logic [7:0]            act_base,
  input  logic [7:0]            wgt_base,

  // activation buffers
  input  logic [1:0]            buffer_full,
  input  logic                  head,
  input  logic                  kept,
  output logic                  pass_start,
  output logic                  pass_kept,
  output logic                  buffer_free,
  output logic                  weights_clear,
  output logic                  act_read,
  output logic [7:0]            act_index,
  input  logic [63:0]           act_data,
  output logic [3:0][15:0]      map_select,     // buffer and chunk, one-hot, a copy for each byte
  input  logic [31:0]           map_bits,

  // weight store
  output logic                  row_read,
  output logic [7:0]            row_address,
  output logic [1:0]            row_slot,

  // drain
  input  logic [3:0]            slot_clear,
  input  logic                  drain_active,
  input  logic                  drain_pending,
  output logic                  drain_request,
  output logic                  slots_landed,

  // tiles, one register copy each
  output logic [63:0]           act_group,
  output logic [TILES-1:0]      tile_valid,
  output logic [TILES-1:0][1:0] tile_index,
  output logic [TILES-1:0]      tile_first,
  output logic [TILES-1:0]      tile_act_load,

  output logic                  busy,
  output logic [31:0]           pass_count,
  output logic [31:0]           pass_cycles
);

  // RESET LEAVES
  logic reset_pass;
  logic reset_slot;
  logic reset_tile;
  logic reset_count_low;
  logic reset_count_high;
  logic reset_cycles_low;
  logic reset_cycles_high;

  always_ff @(posedge clk) begin
    reset_pass <= reset_root;
    reset_slot <= reset_root;
    reset_tile <= reset_root;
    reset_count_low <= reset_root;
    reset_count_high <= reset_root;
    reset_cycles_low <= reset_root;
    reset_cycles_high <= reset_root;
  end

  // PASS CONTROL
  logic running;
  logic continuing;
  logic first_group;
  logic had_slot;
  logic pass_end;

  // A pass that continues kept sums reads them in A1 without ctl_first, so it
  // waits for the whole previous drain, not only for the reads its A4 meets.
  // The start is decided a cycle ahead, which is safe because none of these
  // terms can fall between passes, and it keeps the wide start enable off the
  // buffer state.
  logic pass_ready;

  always_ff @(posedge clk) begin
    if (reset_pass) begin
      pass_ready <= 1'b0;
    end else begin
      pass_ready <= ~running & ~pass_start & configured & ~mode_load & weights_ready & buffer_full[head]
                    & ~drain_pending & ~(kept & drain_active);
    end
  end

  // The running term is redundant, but it keeps the start enable, which
  // reaches some 160 registers, a gate rather than the register itself.
  assign pass_start = pass_ready & ~running;

  // SCANNER
  // The window of at most 64 groups spans at most three 32-group chunks of
  // the head map. A chunk is loaded when the last one is used up, and its
  // groups are queued one a cycle, so the next group is always queued before
  // the group ahead of it has sent its four slots.
  logic [8:0]  window_end;
  logic [2:0]  first_chunk;
  logic [2:0]  last_chunk;
  logic [31:0] first_mask;
  logic [31:0] end_mask;
  logic [31:0] pending;          // groups of the loaded chunk not yet queued
  logic        pending_valid;     // pending holds a group
  logic [31:0] loaded;
  logic [31:0] remaining;
  logic [2:0]  pending_chunk;
  logic [2:0]  load_chunk;
  logic [1:0]  chunks_left;
  logic [31:0] load_mask;
  logic [31:0] last_mask;
  logic        scanning;
  logic        chunk_load;
  logic [31:0] lowest;
  logic [4:0]  lowest_offset;
  logic        queue_valid;
  logic [7:0]  queue_group;
  logic        queue_space;
  logic        scan_push;

  assign window_end = {1'b0, act_base} + {2'b00, pass_groups};
  assign first_chunk = act_base[7:5];
  assign last_chunk = 3'((window_end - 9'd1) >> 5);
  assign first_mask = 32'hFFFF_FFFF << act_base[4:0];
  assign end_mask = window_end[4:0] == 5'd0 ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << window_end[4:0]);

  assign chunk_load = running & ~pending_valid & (chunks_left != 2'd0);
  assign loaded = map_bits & load_mask;

  // lowest pending group, through a log-depth prefix OR
  logic [5:0][31:0] prefix;
  logic [31:0]      below;

  assign prefix[0] = pending;

  for (genvar level = 0; level < 5; level++) begin : prefix_level
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign below = prefix[5] << 1;
  assign lowest = pending & ~below;
  assign remaining = pending & below;

  always_comb begin
    lowest_offset = '0;
    for (int i = 0; i < 32; i++) begin
      lowest_offset = lowest_offset | (5'(i) & {5{lowest[i]}});
    end
  end

  assign queue_space = ~queue_valid | act_read;
  assign scan_push = pending_valid & queue_space;

  // The map is read through one-hot selects of buffer and chunk that step to
  // the next chunk after each load.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      chunks_left <= 2'(last_chunk - first_chunk + 3'd1);
      load_mask <= first_mask & (last_chunk == first_chunk ? end_mask : 32'hFFFF_FFFF);
      last_mask <= end_mask;
      map_select <= {4{16'd1 << {head, first_chunk}}};
      load_chunk <= first_chunk;
    end else if (chunk_load) begin
      chunks_left <= chunks_left - 2'd1;
      load_mask <= chunks_left == 2'd2 ? last_mask : 32'hFFFF_FFFF;
      for (int q = 0; q < 4; q++) begin
        map_select[q] <= map_select[q] << 1;
      end
      load_chunk <= load_chunk + 3'd1;
      pending_chunk <= load_chunk;
    end
    if (scan_push) begin
      queue_group <= {pending_chunk, lowest_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      pending <= loaded;
    end else if (scan_push) begin
      pending <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pass) begin
      pending_valid <= 1'b0;
      scanning <= 1'b0;
      queue_valid <= 1'b0;
    end else begin
      if (pass_start) begin
        pending_valid <= 1'b0;
      end else if (chunk_load) begin
        pending_valid <= loaded != '0;
      end else if (scan_push) begin
        pending_valid <= remaining != '0;
      end
      if (pass_start) begin
        scanning <= 1'b1;
      end else if (running) begin
        scanning <= pending_valid | (chunks_left != 2'd0);
      end
      if (scan_push) begin
        queue_valid <= 1'b1;
      end else if (act_read) begin
        queue_valid <= 1'b0;
      end
    end
  end

  // ACTIVATION READ
  // The hold register may take the next group once the group it holds has
  // sent its first slot, which loads the tiles' own copy two cycles later.
  logic       next_valid;
  logic [7:0] next_row;
  logic       active_valid;
  logic [1:0] active_k;
  logic [7:0] active_row;
  logic       active_first;
  logic       act_loading;
  logic       act_clock;

  assign act_read = queue_valid & ~next_valid & ~(active_valid & active_k == 2'd0);
  assign act_index = queue_group;

  always_ff @(posedge clk) begin
    if (act_read) begin
      next_row <= wgt_base + {6'(queue_group - act_base), 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pass) begin
      act_loading <= 1'b0;
    end else begin
      act_loading <= act_read;
    end
  end

  stu_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (act_loading),
    .test_enable (scan_en),
    .gated_clock (act_clock)
  );

  always_ff @(posedge act_clock) begin
    act_group <= act_data;
  end

  // SLOT ISSUE
  // A slot goes when the drain has read, or has room reserved to read before
  // this slot's A4, every accumulator that the slot writes.
  logic issue;
  logic activate;
  logic group_done;

  assign issue = active_valid & slot_clear[active_k];
  assign group_done = issue & active_k == 2'd3;
  assign activate = next_valid & (~active_valid | group_done);
  assign pass_end = running & ~scanning & ~queue_valid & ~next_valid & (~active_valid | group_done);

  always_ff @(posedge clk) begin
    if (reset_pass) begin
      next_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (act_read) begin
        next_valid <= 1'b1;
      end else if (activate) begin
        next_valid <= 1'b0;
      end
      if (activate) begin
        active_valid <= 1'b1;
      end else if (group_done) begin
        active_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      active_k <= 2'd0;
      active_row <= next_row;
      active_first <= first_group;
    end else if (issue) begin
      active_k <= active_k + 2'd1;
      active_row <= active_row + 8'd1;
    end
  end

  assign row_read = issue;
  assign row_address = active_row;
  assign row_slot = active_k;

  // PASS STATE
  always_ff @(posedge clk) begin
    if (reset_pass) begin
      running <= 1'b0;
    end else if (pass_start) begin
      running <= 1'b1;
    end else if (pass_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      continuing <= kept;
      first_group <= ~kept;
      had_slot <= 1'b0;
    end else begin
      if (activate) begin
        first_group <= 1'b0;
      end
      if (issue) begin
        had_slot <= 1'b1;
      end
    end
  end

  // first slot to last
  logic [31:0] span;
  logic        span_clock;

  stu_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clock (span_clock)
  );

  always_ff @(posedge span_clock) begin
    span <= (issue & ~had_slot) ? 32'd1 : span + 32'd1;
  end

  assign pass_kept = pass_end & keep;
  assign buffer_free = pass_end & ~keep;
  assign drain_request = pass_end & ~keep;
  assign weights_clear = pass_end & (keep | continuing);

  // SLOT PIPELINE
  // F0 issues, F1 holds the controls while the macros read, F2 drives the
  // tiles from one register copy per tile.
  logic       slot_valid;
  logic [1:0] slot_index;
  logic       slot_first;
  logic       slot_act_load;

  always_ff @(posedge clk) begin
    if (reset_slot) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
    end
    slot_index <= active_k;
    slot_first <= active_first;
    slot_act_load <= active_k == 2'd0;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (reset_tile) begin
        tile_valid[t] <= 1'b0;
      end else begin
        tile_valid[t] <= slot_valid;
      end
      tile_index[t] <= slot_index;
      tile_first[t] <= slot_first;
      tile_act_load[t] <= slot_act_load;
    end
  end

  assign busy = running | slot_valid;

  // SLOT LANDING
  // The drain may read output 0 four cycles after the last slot's F0.
  logic [1:0] landing;

  always_ff @(posedge clk) begin
    if (reset_slot) begin
      landing <= 2'd0;
    end else if (issue) begin
      landing <= 2'd3;
    end else if (landing != 2'd0) begin
      landing <= landing - 2'd1;
    end
  end

  assign slots_landed = (landing == 2'd0) & ~issue;

  // COUNTERS
  logic [31:0] next_pass_count;

  assign next_pass_count = pass_count + 32'd1;

  always_ff @(posedge clk) begin
    if (reset_count_low) begin
      pass_count[15:0] <= '0;
    end else if (pass_end) begin
      pass_count[15:0] <= next_pass_count[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_count_high) begin
      pass_count[31:16] <= '0;
    end else if (pass_end) begin
      pass_count[31:16] <= next_pass_count[31:16];
    end
  end

  // The span register counts from the first slot, so the last slot's cycle
  // is span + 1 cycles after the first, both included.
  logic        cycles_update;
  logic [31:0] next_pass_cycles;

  assign cycles_update = pass_end & had_slot;
  assign next_pass_cycles = span + 32'd1;

  always_ff @(posedge clk) begin
    if (reset_cycles_low) begin
      pass_cycles[15:0] <= '0;
    end else if (cycles_update) begin
      pass_cycles[15:0] <= next_pass_cycles[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles_high) begin
      pass_cycles[31:16] <= '0;
    end else if (cycles_update) begin
      pass_cycles[31:16] <= next_pass_cycles[31:16];
    end
  end

`ifndef SYNTHESIS
  // Checks wait for the first reset, so that a random start state is not judged.
  logic reset_pass_seen;

  initial reset_pass_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_pass === 1'b1) reset_pass_seen <= 1'b1;
  end

  ends_on_last_slot : assert property (
    @(posedge clk) disable iff (reset_pass !== 1'b0 || !reset_pass_seen)
    pass_end && had_slot |-> issue
  );

  hold_after_first_slot : assert property (
    @(posedge clk) disable iff (reset_pass !== 1'b0 || !reset_pass_seen)
    act_read |-> !(active_valid && active_k == 2'd0) && !next_valid
  );
`endif

endmodule
