// Tile of LANES lanes with its input registers, reset tree and accumulator drain.
module stu_tile #(
  parameter int LANES  = 5,
  parameter int CHAINS = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [36*LANES-1:0]         wgt_row,
  input  logic [63:0]                 act_group,
  input  logic                        ctl_valid,
  input  logic [1:0]                  ctl_index,
  input  logic                        ctl_first,
  input  logic                        ctl_act_load,
  input  logic                        drain_read,
  input  logic [$clog2(4*LANES)-1:0]  drain_index,
  output logic [31:0]                 drain_data,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]           scan_in,    // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]           scan_out    // stitched in layout
);

  localparam int INDEX_BITS = $clog2(4 * LANES);

  if (LANES < 3 || LANES > 5) begin : lanes_check
    $error("stu_tile supports 3 to 5 lanes");
  end

  // RESET TREE
  logic             reset_input;
  logic             reset_tile;
  logic [LANES-1:0] reset_lane;

  always_ff @(posedge clk) begin
    reset_input <= rst;
    reset_tile <= reset_input;
    reset_lane <= {LANES{reset_input}};
  end

  // SLOT INPUT REGISTERS
  logic                slot_valid;
  logic [1:0]          slot_index;
  logic                slot_first;
  logic [36*LANES-1:0] slot_row;
  logic [63:0]         act_hold;
  logic                slot_clock;
  logic                act_clock;

  always_ff @(posedge clk) begin
    slot_valid <= ctl_valid & ~reset_tile;
  end

  stu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (ctl_valid),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_row <= wgt_row;
    slot_index <= ctl_index;
    slot_first <= ctl_first;
  end

  // one activation group serves the four slots k = 0 to 3
  stu_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (ctl_valid & ctl_act_load),
    .test_enable (scan_en),
    .gated_clock (act_clock)
  );

  always_ff @(posedge act_clock) begin
    act_hold <= act_group;
  end

  // LANES
  logic [LANES-1:0][3:0]        drain_clear;
  logic [LANES-1:0][3:0][31:0]  acc_data;
  logic [LANES-1:0][3:0]        acc_holds;

  for (genvar l = 0; l < LANES; l++) begin : lane
    stu_lane u_lane (
      .clk         (clk),
      .rst         (reset_lane[l]),
      .scan_en     (scan_en),
      .slot_valid  (slot_valid),
      .slot_index  (slot_index),
      .slot_first  (slot_first),
      .slot_row    (slot_row[36*l +: 36]),
      .act_group   (act_hold),
      .drain_clear (drain_clear[l]),
      .acc_data    (acc_data[l]),
      .acc_holds   (acc_holds[l])
    );
  end

  // DRAIN REQUEST
  logic [1:0]            drain_pending;   // two copies, each for half of the lanes' clears
  logic [INDEX_BITS-1:0] drain_select;
  logic                  drain_index_clock;

  always_ff @(posedge clk) begin
    drain_pending <= {2{drain_read & ~reset_tile}};
  end

  stu_clock_gate u_drain_index_gate (
    .clk         (clk),
    .enable      (drain_read),
    .test_enable (scan_en),
    .gated_clock (drain_index_clock)
  );

  always_ff @(posedge drain_index_clock) begin
    drain_select <= drain_index;
  end

  // DRAIN READ AND CLEAR
  // The read returns the value before any A4 write of the same cycle, and that write then wins over the clear.
  // An accumulator without its holds flag reads as +0.
  logic [LANES-1:0][3:0] drain_hit;
  logic [31:0]           drain_word;
  logic                  drain_data_clock;

  always_comb begin
    drain_word = 32'h0000_0000;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        drain_hit[l][k] = drain_select == INDEX_BITS'(4 * l + k);
        drain_clear[l][k] = drain_pending[2 * l / LANES] & drain_hit[l][k];
        drain_word = drain_word | (acc_data[l][k] & {32{drain_hit[l][k] & acc_holds[l][k]}});
      end
    end
  end

  stu_clock_gate u_drain_data_gate (
    .clk         (clk),
    .enable      (drain_pending[0]),
    .test_enable (scan_en),
    .gated_clock (drain_data_clock)
  );

  always_ff @(posedge drain_data_clock) begin
    drain_data <= drain_word;
  end

  assign scan_out = '0;

endmodule
