module stu_sync_late #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] d
);

  timeunit 1ns;
  timeprecision 1ps;

  import stu_model_pkg::*;

  int index = -1;
  int share;
  int seed;
  string path;
  longint unsigned random_state;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late_before = '0;  // resolved late at the last edge

  // SEED
  // Each instance draws from its own stream, seeded by the run's seed and its
  // path, so that the draws do not depend on the order of events.
  initial begin
    path = $sformatf("%m");
    index = register_sync(path);
    share = late_share();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    for (int position = 0; position < path.len(); position++)
      random_state = (random_state ^ 64'(path[position])) * 64'h0000_0100_0000_01B3;
  end

  function automatic bit draw_late();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32) % 100 < 32'(share);
  endfunction

  // DRAW
  // A transition is drawn when it reaches d, ahead of the edge that samples
  // it, so that the bench can count reset edges from the edge at which the
  // synchronizer really samples the pin.
  always @(d) begin
    if (index >= 0)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        if (d[bit_index] !== stu_sync.first_stage[bit_index])
          sync_late_armed[index][bit_index] = draw_late();
  end

  // LATE RESOLUTION
  // The first stage takes the new value at the edge and is then forced back
  // to the old one until the falling edge. Once released it keeps that value
  // until the next edge samples d again, so the change reaches q one cycle late.
  always @(posedge clk) begin
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] late;
    previous = stu_sync.first_stage;
    late = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      if (index >= 0 && rst !== 1'b1 && d[bit_index] !== previous[bit_index] && !late_before[bit_index]) begin
        sync_transitions++;
        if (sync_late_armed[index][bit_index] === 1'b1) begin
          late[bit_index] = 1'b1;
          sync_late_transitions++;
        end
      end
    late_before = late;
    if (late != '0) begin
      #0.001;
      held = (stu_sync.first_stage & ~late) | (previous & late);
      force stu_sync.first_stage = held;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        if (late[bit_index])
          sync_late_armed[index][bit_index] = 1'b0;
      @(negedge clk);
      release stu_sync.first_stage;
    end
  end

endmodule

bind stu_sync stu_sync_late #(.WIDTH(WIDTH)) u_late (
  .clk (clk),
  .rst (rst),
  .d   (d)
);
