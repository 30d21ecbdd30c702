// Applied configuration, commit at a clean boundary, and the weights-ready mark.
module stu_control (
  input  logic        clk,
  input  logic        reset_root,
  input  logic        scan_en,

  // commits from the APB side
  input  logic [42:0] cfg_word,
  input  logic        cfg_pulse,
  output logic        cfg_applied,

  // boundary conditions
  input  logic        ingress_boundary,  // no half group, vector, word or load in progress
  input  logic        feeder_busy,       // a pass has weight reads left
  input  logic [1:0]  buffer_full,
  input  logic        load_complete,     // last weight word written
  input  logic        weights_clear,     // end of a kept or a continuing pass

  // applied configuration
  output logic        configured,
  output logic        mode_load,
  output logic        keep,
  output logic [8:0]  vec_groups,
  output logic [6:0]  pass_groups,
  output logic [7:0]  act_base,
  output logic [7:0]  wgt_base,
  output logic [8:0]  load_rows,
  output logic        weights_ready,

  // state after this cycle, for the ingress handshake register
  output logic        apply,
  output logic        next_configured,
  output logic        next_mode_load,
  output logic        next_commit_waiting
);

  // RESET LEAF
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // CLEAN BOUNDARY
  logic commit_waiting;
  logic pass_pending;
  logic boundary;

  assign pass_pending = weights_ready & (|buffer_full);

  always_comb begin
    if (!configured) begin
      boundary = 1'b1;
    end else if (mode_load) begin
      boundary = ingress_boundary;
    end else begin
      boundary = ingress_boundary & ~feeder_busy & ~pass_pending;
    end
  end

  assign apply = commit_waiting & boundary;

  assign next_configured = configured | apply;
  assign next_mode_load = apply ? cfg_word[41] : mode_load;
  assign next_commit_waiting = (commit_waiting | cfg_pulse) & ~apply;

  // COMMIT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      configured <= 1'b0;
      commit_waiting <= 1'b0;
      cfg_applied <= 1'b0;
      weights_ready <= 1'b0;
    end else begin
      configured <= next_configured;
      commit_waiting <= next_commit_waiting;
      cfg_applied <= apply;
      if (apply & cfg_word[41]) begin
        weights_ready <= 1'b0;
      end else if (load_complete) begin
        weights_ready <= 1'b1;
      end else if (weights_clear) begin
        weights_ready <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // Read only while configured is set, so they need no reset.
  logic cfg_clock;

  stu_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clock (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    vec_groups <= cfg_word[8:0];
    pass_groups <= cfg_word[15:9];
    act_base <= cfg_word[23:16];
    wgt_base <= cfg_word[31:24];
    load_rows <= cfg_word[40:32];
    mode_load <= cfg_word[41];
    keep <= cfg_word[42];
  end

`ifndef SYNTHESIS
  // Checks wait for the first reset, so that a random start state is not judged.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) reset_seen <= 1'b1;
  end

  apply_between_passes : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    apply && configured && !mode_load |-> !feeder_busy && !(weights_ready && |buffer_full)
  );

  ready_mark_alone : assert property (
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    !(load_complete && (weights_clear || apply))
  );
`endif

endmodule
