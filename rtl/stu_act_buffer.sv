// Two activation buffers with their nonzero maps, filled and read in turn.
module stu_act_buffer (
  input  logic        clk,
  input  logic        reset_root,

  // ingress side, written to the fill buffer
  input  logic        map_clear,
  input  logic        group_write,
  input  logic        vector_complete,
  input  logic        group_buffer,
  input  logic [7:0]  group_index,
  input  logic [63:0] group_word,

  // feeder side, read from the head buffer
  input  logic        act_read,
  input  logic [7:0]  act_index,
  output logic [63:0] act_data,
  input  logic [3:0][15:0] map_select,  // buffer and chunk, one-hot, a copy for each byte
  output logic [31:0] map_bits,
  input  logic        pass_start,
  input  logic        pass_kept,
  input  logic        buffer_free,

  output logic [1:0]  buffer_full,
  output logic        head,
  output logic        kept
);

  // RESET LEAF
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // BUFFER ORDER
  // Buffers fill in turn, so the oldest full one is the head.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 2'b00;
      head <= 1'b0;
      kept <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (vector_complete && group_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (buffer_free && head == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
      if (buffer_free) begin
        head <= ~head;
      end
      if (pass_start) begin
        kept <= 1'b0;
      end else if (pass_kept) begin
        kept <= 1'b1;
      end
    end
  end

  // NONZERO MAPS
  // A map is cleared when its next vector starts, so a longer window in a
  // later configuration never sees groups of an older vector.
  logic [1:0][255:0] group_map;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (map_clear && group_buffer == 1'(b)) begin
        group_map[b] <= '0;
      end else if (group_write && group_buffer == 1'(b)) begin
        group_map[b][group_index] <= 1'b1;
      end
    end
  end

  always_comb begin
    map_bits = '0;
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 8; c++) begin
          map_bits[8*q +: 8] = map_bits[8*q +: 8] | (group_map[b][32*c+8*q +: 8] & {8{map_select[q][8*b+c]}});
        end
      end
    end
  end

  // MACROS
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : buffer
    logic macro_write;
    logic macro_read;

    assign macro_write = group_write && group_buffer == 1'(b);
    assign macro_read = act_read && head == 1'(b);

    stu_act_sram u_sram (
      .clk        (clk),
      .enable     (macro_write | macro_read),
      .write      (macro_write),
      .address    (macro_write ? group_index : act_index),
      .write_data (group_word),
      .read_data  (read_data[b])
    );

  end

  // The read data is steered by copies of the head pointer, one for each byte
  // of the word. They are taken through one more register, so that the
  // pointer itself drives few sinks. The head only moves at the end of a
  // pass, several cycles before the next pass reads, which an assertion checks.
  logic            head_copy;
  logic [7:0][1:0] read_source;

  always_ff @(posedge clk) begin
    head_copy <= head;
    for (int q = 0; q < 8; q++) begin
      read_source[q] <= {head_copy, ~head_copy};
    end
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      act_data[8*q +: 8] = (read_data[0][8*q +: 8] & {8{read_source[q][0]}})
                         | (read_data[1][8*q +: 8] & {8{read_source[q][1]}});
    end
  end

`ifndef SYNTHESIS
  // Checks wait for the first reset, so that a random start state is not judged.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) reset_seen <= 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : ports
    single_port : assert property (
      @(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
      !(buffer[b].macro_write && buffer[b].macro_read)
    );
  end

  fill_not_head : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    group_write |-> !buffer_full[group_buffer]
  );

  read_source_settled : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    act_read |-> head_copy == head
  );

  free_only_full : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    buffer_free |-> buffer_full[head]
  );
`endif

endmodule
