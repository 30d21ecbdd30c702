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
  input  logic [2:0]  map_chunk,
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

  assign map_bits = group_map[head][32*map_chunk +: 32];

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

`ifndef SYNTHESIS
    single_port : assert property (
      @(posedge clk) disable iff (reset)
      !(macro_write && macro_read)
    );
`endif
  end

  assign act_data = read_data[head];

`ifndef SYNTHESIS
  fill_not_head : assert property (
    @(posedge clk) disable iff (reset)
    group_write |-> !buffer_full[group_buffer]
  );

  free_only_full : assert property (
    @(posedge clk) disable iff (reset)
    buffer_free |-> buffer_full[head]
  );
`endif

endmodule
