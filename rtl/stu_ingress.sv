// Router ingress: activation groups into the fill buffer, weight words into the store.
module stu_ingress #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         reset_root,
  input  logic         scan_en,

  // router port
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [31:0]  rx_data,

  // applied configuration
  input  logic         configured,
  input  logic         mode_load,
  input  logic [8:0]   vec_groups,
  input  logic [7:0]   wgt_base,
  input  logic [8:0]   load_rows,
  input  logic         apply,
  input  logic         next_configured,
  input  logic         next_mode_load,
  input  logic         next_commit_waiting,
  input  logic         discard,
  output logic         boundary,

  // activation buffers
  input  logic [1:0]   buffer_full,
  output logic         map_clear,        // first message of a vector
  output logic         group_write,      // nonzero group
  output logic         vector_complete,
  output logic         group_buffer,
  output logic [7:0]   group_index,
  output logic [63:0]  group_word,
  output logic         vector_open,

  // weight store
  output logic         word_write,
  output logic [3:0]   word_macro,
  output logic [7:0]   word_row,
  output logic [127:0] word_data,
  output logic         load_complete,

  output logic [31:0]  skip_count
);

  localparam int ROW_MESSAGES = 9 * LANES;
  localparam int MESSAGE_BITS = $clog2(ROW_MESSAGES);

  // RESET LEAVES
  logic reset_port;
  logic reset_count_low;
  logic reset_count_high;

  always_ff @(posedge clk) begin
    reset_port <= reset_root;
    reset_count_low <= reset_root;
    reset_count_high <= reset_root;
  end

  // ACCEPT
  logic accept;
  logic fill_target;
  logic half;
  logic [7:0] group_count;
  logic last_group;
  logic [MESSAGE_BITS-1:0] row_message;
  logic [8:0] rows_done;
  logic load_done;
  logic load_closed;
  logic last_row_message;
  logic last_load_message;

  assign accept = rx_valid & rx_ready;
  assign last_group = group_count == 8'(vec_groups - 9'd1);
  assign last_row_message = row_message == MESSAGE_BITS'(ROW_MESSAGES - 1);
  assign last_load_message = last_row_message & (rows_done == load_rows - 9'd1);

  // COMPUTE MODE COUNTERS
  logic vector_end;
  logic next_vector_open;
  logic next_fill_target;

  assign vector_end = accept & ~mode_load & half & last_group;
  assign next_fill_target = fill_target ^ vector_end;

  // A discard drops the vector in progress, after this cycle's message.
  assign next_vector_open = ~discard & ((accept & ~mode_load) ? ~vector_end : vector_open);

  always_ff @(posedge clk) begin
    if (reset_port) begin
      fill_target <= 1'b0;
      half <= 1'b0;
      group_count <= '0;
      vector_open <= 1'b0;
    end else begin
      fill_target <= next_fill_target;
      vector_open <= next_vector_open;
      if (discard) begin
        half <= 1'b0;
        group_count <= '0;
      end else if (accept & ~mode_load) begin
        half <= ~half;
        if (half) begin
          group_count <= last_group ? 8'd0 : group_count + 8'd1;
        end
      end
    end
  end

  // LOAD MODE COUNTERS
  // Set up by the commit that applies a load, so only the two flags need a reset.
  logic next_load_done;
  logic next_load_closed;

  always_comb begin
    next_load_done = load_done;
    next_load_closed = load_closed;
    if (apply) begin
      next_load_done = 1'b0;
      next_load_closed = 1'b0;
    end else begin
      if (accept & mode_load & last_load_message) begin
        next_load_done = 1'b1;
      end
      if (discard & mode_load & ~next_load_done) begin
        next_load_closed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_port) begin
      load_done <= 1'b0;
      load_closed <= 1'b0;
    end else begin
      load_done <= next_load_done;
      load_closed <= next_load_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      row_message <= '0;
      rows_done <= '0;
    end else if (accept & mode_load) begin
      row_message <= last_row_message ? '0 : row_message + 1'b1;
      if (last_row_message) begin
        rows_done <= rows_done + 9'd1;
      end
    end
  end

  // HANDSHAKE REGISTER
  // Computed from the state after this cycle, so that a commit, a full buffer
  // or the last message of a load closes the port in the next cycle. A commit
  // that waits before a load's first message closes it too, as one does
  // between vectors, so that no commit is applied in a cycle that takes a
  // message.
  logic load_started;
  logic next_load_started;
  logic next_rx_ready;

  assign load_started = row_message != '0 || rows_done != '0;
  assign next_load_started = ~apply & (load_started | (accept & mode_load));

  always_comb begin
    if (!next_configured) begin
      next_rx_ready = 1'b0;
    end else if (next_mode_load) begin
      next_rx_ready = ~next_load_done & ~next_load_closed & ~(next_commit_waiting & ~next_load_started);
    end else begin
      next_rx_ready = next_vector_open | (~buffer_full[next_fill_target] & ~next_commit_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_port) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= next_rx_ready;
    end
  end

  // MESSAGE REGISTER
  logic        message_valid;
  logic [31:0] message;
  logic        message_second;
  logic        message_first_group;
  logic        message_last_group;
  logic        message_buffer;
  logic [7:0]  message_group;
  logic [1:0]  message_position;
  logic        message_word_end;
  logic [3:0]  message_macro;
  logic [7:0]  message_row;
  logic        message_load_end;
  logic        message_clock;

  always_ff @(posedge clk) begin
    if (reset_port) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= accept;
    end
  end

  stu_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (message_clock)
  );

  always_ff @(posedge message_clock) begin
    message <= rx_data;
    message_second <= half;
    message_first_group <= group_count == 8'd0;
    message_last_group <= last_group;
    message_buffer <= fill_target;
    message_group <= group_count;
    message_position <= row_message[1:0];
    message_word_end <= row_message[1:0] == 2'd3 || last_row_message;
    message_macro <= 4'(row_message >> 2);
    message_row <= wgt_base + rows_done[7:0];
    message_load_end <= last_load_message;
  end

  // WORD ASSEMBLY
  // Part 0 holds the first half of a group in compute mode.
  logic [3:0][31:0] part;

  for (genvar p = 0; p < 4; p++) begin : word_part
    logic        part_enable;
    logic        part_clock;
    logic [31:0] part_word;

    assign part_enable = message_valid && (mode_load ? message_position == 2'(p) : p == 0 && !message_second);

    stu_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (part_enable),
      .test_enable (scan_en),
      .gated_clock (part_clock)
    );

    always_ff @(posedge part_clock) begin
      part_word <= message;
    end

    assign part[p] = part_word;
  end

  // ACTIVATION GROUPS
  logic group_zero;

  assign group_zero = ~|(message & 32'h7FFF_7FFF) & ~|(part[0] & 32'h7FFF_7FFF);
  assign map_clear = message_valid & ~mode_load & ~message_second & message_first_group;
  assign group_write = message_valid & ~mode_load & message_second & ~group_zero;
  assign vector_complete = message_valid & ~mode_load & message_second & message_last_group;
  assign group_buffer = message_buffer;
  assign group_index = message_group;
  assign group_word = {message, part[0]};

  logic        skip_step;
  logic [31:0] next_skip_count;

  assign skip_step = message_valid & ~mode_load & message_second & group_zero;
  assign next_skip_count = skip_count + 32'd1;

  always_ff @(posedge clk) begin
    if (reset_count_low) begin
      skip_count[15:0] <= '0;
    end else if (skip_step) begin
      skip_count[15:0] <= next_skip_count[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_count_high) begin
      skip_count[31:16] <= '0;
    end else if (skip_step) begin
      skip_count[31:16] <= next_skip_count[31:16];
    end
  end

  // WEIGHT WORDS
  // The store registers the request, and the macro takes the data a cycle
  // later, in the cycle that part 0 of the next word can be written.
  assign word_write = message_valid & mode_load & message_word_end;
  assign word_macro = message_macro;
  assign word_row = message_row;
  assign word_data = part;
  assign load_complete = message_valid & mode_load & message_load_end;

  // CLEAN BOUNDARY
  assign boundary = ~message_valid & (mode_load ? load_done | load_closed | ~load_started : ~vector_open);

`ifndef SYNTHESIS
  // Checks wait for the first reset, so that a random start state is not judged.
  logic reset_port_seen;

  initial reset_port_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_port === 1'b1) reset_port_seen <= 1'b1;
  end

  ready_only_when_open : assert property (
    @(posedge clk) disable iff (reset_port !== 1'b0 || !reset_port_seen)
    rx_ready |-> configured
  );

  apply_takes_no_message : assert property (
    @(posedge clk) disable iff (reset_port !== 1'b0 || !reset_port_seen)
    apply |-> !accept
  );
`endif

endmodule
