// Weight store: one row of every macro per read, one macro word per write.
module stu_weight_store #(
  parameter int LANES = 5
) (
  input  logic                     clk,
  input  logic                     reset_root,

  // pass reads, one row in F0
  input  logic                     row_read,
  input  logic [7:0]               row_address,

  // load writes
  input  logic                     word_write,
  input  logic [3:0]               word_macro,
  input  logic [7:0]               word_row,
  input  logic [127:0]             word_data,

  output logic [36*8*LANES-1:0]    row_data,
  output logic                     reading     // macros read at the end of this cycle
);

  localparam int ROW_BITS = 36 * 8 * LANES;
  localparam int MACROS = (ROW_BITS + 127) / 128;

  // RESET LEAVES
  // Two leaves, each for half of the macros' strobes, keep every leaf well
  // under the fanout limit at twelve macros.
  localparam int LEAF_MACROS = (MACROS + 1) / 2;

  logic [1:0] reset;

  always_ff @(posedge clk) begin
    reset <= {2{reset_root}};
  end

  // MACRO PORT REGISTERS
  // Each macro has its own copy of the address and strobes, placed beside it,
  // because the macros spread over most of the die width.
  logic [MACROS-1:0]       macro_enable;
  logic [MACROS-1:0]       macro_write;
  logic [MACROS-1:0][7:0]  macro_address;
  logic [MACROS*128-1:0]   macro_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset[m / LEAF_MACROS]) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
      end else begin
        macro_enable[m] <= row_read | (word_write && word_macro == 4'(m));
        macro_write[m] <= word_write && word_macro == 4'(m);
      end
      if (row_read) begin
        macro_address[m] <= row_address;
      end else if (word_write && word_macro == 4'(m)) begin
        macro_address[m] <= word_row;
      end
    end
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : macro
    stu_wgt_sram u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (word_data),
      .read_data  (macro_data[128*m +: 128])
    );
  end

  assign row_data = macro_data[ROW_BITS-1:0];
  assign reading = macro_enable[0] & ~macro_write[0];

`ifndef SYNTHESIS
  reads_apart_from_writes : assert property (
    @(posedge clk) disable iff (reset[0] !== 1'b0)
    !(row_read && word_write)
  );
`endif

endmodule
