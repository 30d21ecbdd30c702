// Drain: reads the tiles' accumulators in output order into the egress FIFO.
module stu_drain #(
  parameter int LANES = 5,
  parameter int TILES = 8
) (
  input  logic                                   clk,
  input  logic                                   reset_root,
  input  logic                                   scan_en,

  // feeder
  input  logic                                   drain_request,
  input  logic                                   slots_landed,
  output logic                                   drain_active,
  output logic                                   drain_pending,
  output logic [3:0]                             slot_clear,

  // tiles, one register copy each
  output logic [TILES-1:0]                       tile_read,
  output logic [TILES-1:0][$clog2(4*LANES)-1:0]  tile_index,
  input  logic [TILES-1:0][31:0]                 tile_data,

  // router port
  output logic                                   tx_valid,
  input  logic                                   tx_ready,
  output logic [31:0]                            tx_data,

  output logic                                   busy,
  output logic [7:0]                             drain_output
);

  localparam int OUTPUTS = 32 * LANES;
  localparam int TILE_OUTPUTS = 4 * LANES;
  localparam int INDEX_BITS = $clog2(TILE_OUTPUTS);
  localparam int TILE_BITS = $clog2(TILES);
  localparam int DEPTH = 16;

  // slot_clear is computed a cycle ahead of the slot's F0. A read issued d
  // cycles after that reaches its accumulator d + 2 cycles after, and the
  // slot's A4 writes 9 cycles after, so the read is in time for d up to 7.
  localparam int READ_LEAD = 7;

  // RESET LEAVES
  logic reset_state;
  logic reset_room;
  logic reset_read;
  logic reset_fifo;

  always_ff @(posedge clk) begin
    reset_state <= reset_root;
    reset_room <= reset_root;
    reset_read <= reset_root;
    reset_fifo <= reset_root;
  end

  // READ ORDER
  logic [TILE_BITS-1:0]  read_tile;
  logic [INDEX_BITS-1:0] read_index;
  logic [7:0]            read_count;
  logic [4:0]            reserved;
  logic                  start;
  logic                  drain_issue;
  logic                  last_read;

  // A read is issued only with FIFO room held for its result, so a read
  // in flight never waits, whatever tx_ready does.
  assign start = drain_pending & ~drain_active & slots_landed;
  assign drain_issue = (drain_active | start) & (reserved < 5'(DEPTH));
  assign drain_output = read_count;
  assign last_read = read_count == 8'(OUTPUTS - 1);

  always_ff @(posedge clk) begin
    if (reset_state) begin
      drain_active <= 1'b0;
      drain_pending <= 1'b0;
      read_count <= '0;
      read_tile <= '0;
      read_index <= '0;
    end else begin
      if (drain_request) begin
        drain_pending <= 1'b1;
      end else if (start) begin
        drain_pending <= 1'b0;
      end
      if (drain_issue & last_read) begin
        drain_active <= 1'b0;
        read_count <= '0;
        read_tile <= '0;
        read_index <= '0;
      end else begin
        if (start) begin
          drain_active <= 1'b1;
        end
        if (drain_issue) begin
          read_count <= read_count + 8'd1;
          if (read_index == INDEX_BITS'(TILE_OUTPUTS - 1)) begin
            read_index <= '0;
            read_tile <= read_tile + 1'b1;
          end else begin
            read_index <= read_index + 1'b1;
          end
        end
      end
    end
  end

  // FEEDER INTERLOCK
  // slot_clear[k] lets a slot with index k issue in the next cycle. Its A4
  // writes outputs 4j + k of every lane j, of which the drain reads the
  // largest last.
  logic [4:0] room;
  logic [3:0] next_slot_clear;

  assign room = 5'(DEPTH) - reserved;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int unsigned last_output;
      int unsigned distance;
      last_output = OUTPUTS - 4 + k;
      distance = last_output - 32'(read_count);
      if (drain_pending) begin
        next_slot_clear[k] = 1'b0;
      end else if (!drain_active || 32'(read_count) > last_output) begin
        next_slot_clear[k] = 1'b1;
      end else begin
        next_slot_clear[k] = distance <= READ_LEAD && distance < room;
      end
    end
  end

  logic pop;

  assign pop = tx_valid & tx_ready;

  always_ff @(posedge clk) begin
    if (reset_room) begin
      reserved <= '0;
      slot_clear <= '0;
    end else begin
      reserved <= reserved + 5'(drain_issue) - 5'(pop);
      slot_clear <= next_slot_clear;
    end
  end

  // TILE READ REGISTERS
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (reset_read) begin
        tile_read[t] <= 1'b0;
      end else begin
        tile_read[t] <= drain_issue && read_tile == TILE_BITS'(t);
      end
      if (drain_issue && read_tile == TILE_BITS'(t)) begin
        tile_index[t] <= read_index;
      end
    end
  end

  // RESULT PIPELINE
  // The tile registers the read in the next cycle and its data a cycle
  // later, so the result is selected three cycles after the issue.
  logic                  issued_valid;
  logic [TILE_BITS-1:0]  issued_tile;
  logic                  request_valid;
  logic [TILE_BITS-1:0]  request_tile;
  logic                  select_valid;
  logic [3:0][TILES-1:0] select;       // one copy for each byte

  always_ff @(posedge clk) begin
    if (reset_read) begin
      issued_valid <= 1'b0;
      request_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      issued_valid <= drain_issue;
      request_valid <= issued_valid;
      select_valid <= request_valid;
    end
    issued_tile <= read_tile;
    request_tile <= issued_tile;
    for (int q = 0; q < 4; q++) begin
      for (int t = 0; t < TILES; t++) begin
        select[q][t] <= request_tile == TILE_BITS'(t);
      end
    end
  end

  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int q = 0; q < 4; q++) begin
      for (int t = 0; t < TILES; t++) begin
        selected[8*q +: 8] = selected[8*q +: 8] | (tile_data[t][8*q +: 8] & {8{select[q][t]}});
      end
    end
  end

  logic        result_valid;
  logic [31:0] result;
  logic        result_clock;

  always_ff @(posedge clk) begin
    if (reset_read) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= select_valid;
    end
  end

  stu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= selected;
  end

  // EGRESS FIFO
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0]            next_read_pointer;
  logic [4:0]            stored;
  logic                  load;
  logic [DEPTH-1:0][31:0] entry;
  logic [3:0][DEPTH-1:0] read_select;       // one copy for each byte

  assign load = (stored != '0) & (~tx_valid | tx_ready);
  assign next_read_pointer = reset_fifo ? 4'd0 : read_pointer + 4'(load);

  always_ff @(posedge clk) begin
    if (reset_fifo) begin
      write_pointer <= '0;
      stored <= '0;
      tx_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(result_valid);
      stored <= stored + 5'(result_valid) - 5'(load);
      tx_valid <= load | (tx_valid & ~tx_ready);
    end
    read_pointer <= next_read_pointer;
  end

  // The read selects are decoded from the next pointer, so they follow its
  // reset without a reset of their own.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < DEPTH; e++) begin
        read_select[q][e] <= next_read_pointer == 4'(e);
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : fifo_entry
    logic        entry_clock;
    logic [31:0] entry_word;

    stu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (result_valid && write_pointer == 4'(e)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= result;
    end

    assign entry[e] = entry_word;
  end

  logic [31:0] head_word;
  logic        tx_clock;

  always_comb begin
    head_word = '0;
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < DEPTH; e++) begin
        head_word[8*q +: 8] = head_word[8*q +: 8] | (entry[e][8*q +: 8] & {8{read_select[q][e]}});
      end
    end
  end

  stu_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    tx_data <= head_word;
  end

  assign busy = drain_active | drain_pending | (reserved != '0);

`ifndef SYNTHESIS
  // Checks wait for the first reset, so that a random start state is not judged.
  logic reset_fifo_seen;

  initial reset_fifo_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_fifo === 1'b1) reset_fifo_seen <= 1'b1;
  end

  logic reset_state_seen;

  initial reset_state_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_state === 1'b1) reset_state_seen <= 1'b1;
  end

  reservation_holds : assert property (
    @(posedge clk) disable iff (reset_fifo !== 1'b0 || !reset_fifo_seen)
    reserved <= 5'(DEPTH) && stored + 5'(tx_valid) <= reserved
  );

  one_drain_waits : assert property (
    @(posedge clk) disable iff (reset_state !== 1'b0 || !reset_state_seen)
    drain_request |-> !drain_pending
  );
`endif

endmodule
