// Simulation model of the kit's 256 x 128 single-port macro, in which a write replaces the word.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] words [0:WORD_DEPTH-1];
  integer        index;

  // A read in a write cycle returns the old word, and the output holds while ce_in is low.
  // An unknown address or write enable makes the whole array unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (index = 0; index < WORD_DEPTH; index = index + 1) begin
          words[index] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
      end else begin
        if (we_in) begin
          words[addr_in] <= wd_in;
        end
        rd_out <= words[addr_in];
      end
    end
  end

endmodule
