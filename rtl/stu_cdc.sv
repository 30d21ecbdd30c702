// Request and acknowledge handshakes between the APB clock and the core clock.
module stu_cdc (
  input  logic         clk,
  input  logic         core_rst,
  output logic [42:0]  core_cfg_word,
  output logic         core_cfg_pulse,
  input  logic         core_cfg_applied,
  output logic         core_discard_pulse,
  input  logic [102:0] core_status_word,

  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         core_rst_seen,
  input  logic [42:0]  apb_cfg_word,
  input  logic         apb_commit_req,
  output logic         apb_commit_ack,
  input  logic         apb_discard_req,
  output logic         apb_discard_ack,
  output logic [102:0] apb_status_word
);

  // APB SIDE RESET
  logic apb_handshake_reset;
  assign apb_handshake_reset = apb_rst | core_rst_seen;

  logic apb_reset_level;  // registered copy sent to clk
  always_ff @(posedge pclk) begin
    apb_reset_level <= apb_handshake_reset;
  end

  // CORE SIDE RESET
  // After a minimum-length reset the APB side can enter its reset only once
  // core_rst has ended. The core side keeps its handshakes in reset until it
  // has seen the APB side's reset begin and end, so no old request is taken.
  logic apb_reset_seen;
  stu_sync u_apb_reset_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (apb_reset_level),
    .q   (apb_reset_seen)
  );

  logic apb_reset_entered;
  logic apb_wait;
  always_ff @(posedge clk) begin
    if (core_rst) begin
      apb_reset_entered <= 1'b0;
      apb_wait <= 1'b1;
    end else begin
      if (apb_reset_seen) begin
        apb_reset_entered <= 1'b1;
      end
      if (apb_reset_entered & ~apb_reset_seen) begin
        apb_wait <= 1'b0;
      end
    end
  end

  logic core_handshake_reset;
  assign core_handshake_reset = core_rst | apb_wait;

  // STATUS LOOP, CORE SIDE
  logic status_ack_apb;
  logic status_ack_core;
  stu_sync u_status_ack_sync (
    .clk (clk),
    .rst (core_handshake_reset),
    .d   (status_ack_apb),
    .q   (status_ack_core)
  );

  logic         status_req;
  logic [102:0] status_hold;
  logic         status_turn;  // previous sample captured by pclk
  assign status_turn = status_ack_core == status_req;

  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      status_req <= 1'b0;
    end else if (status_turn) begin
      status_req <= ~status_req;
    end
  end

  // The holding register is cleared only while the APB side is in reset.
  // Clearing it at core_rst could change it under a capture that pclk has
  // already begun, because the APB side enters its reset later.
  // The clear reaches the 103 holding bits through six copies of the
  // synchronized reset, a cycle later, so that no register drives more than
  // 20 sinks. Loads are blocked meanwhile, since the core side is in reset
  // whenever the APB side is.
  localparam int HOLD_SLICES = 6;
  localparam int HOLD_SLICE = (103 + HOLD_SLICES - 1) / HOLD_SLICES;
  logic [HOLD_SLICES-1:0] hold_clear;
  always_ff @(posedge clk) begin
    hold_clear <= {HOLD_SLICES{apb_reset_seen}};
  end

  for (genvar slice = 0; slice < HOLD_SLICES; slice++) begin : hold_slice
    localparam int LOW = slice * HOLD_SLICE;
    localparam int HIGH = (LOW + HOLD_SLICE > 103) ? 102 : LOW + HOLD_SLICE - 1;
    always_ff @(posedge clk) begin
      if (hold_clear[slice]) begin
        status_hold[HIGH:LOW] <= '0;
      end else if (status_turn & ~core_handshake_reset) begin
        status_hold[HIGH:LOW] <= core_status_word[HIGH:LOW];
      end
    end
  end

  // COMMIT, CORE SIDE
  logic commit_req_core;
  stu_sync u_commit_req_sync (
    .clk (clk),
    .rst (core_handshake_reset),
    .d   (apb_commit_req),
    .q   (commit_req_core)
  );

  logic commit_taken;  // last request toggle acted on
  logic commit_new;
  assign commit_new = commit_req_core ^ commit_taken;

  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      commit_taken <= 1'b0;
      core_cfg_pulse <= 1'b0;
      core_cfg_word <= '0;
    end else begin
      commit_taken <= commit_req_core;
      core_cfg_pulse <= commit_new;
      if (commit_new) begin
        core_cfg_word <= apb_cfg_word;
      end
    end
  end

  // The acknowledge is held until a status sample taken two cycles after
  // core_cfg_applied has reached pclk, so that a STATUS read that finds
  // COMMIT_PENDING clear already shows the applied configuration.
  logic commit_applied;
  logic commit_settled;
  logic commit_sampled;
  logic commit_release;
  assign commit_release = status_turn & commit_sampled;

  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      commit_applied <= 1'b0;
      commit_settled <= 1'b0;
      commit_sampled <= 1'b0;
    end else if (commit_release) begin
      commit_applied <= 1'b0;
      commit_settled <= 1'b0;
      commit_sampled <= 1'b0;
    end else begin
      if (core_cfg_applied) begin
        commit_applied <= 1'b1;
      end
      commit_settled <= commit_applied;
      if (status_turn) begin
        commit_sampled <= commit_settled;
      end
    end
  end

  // DISCARD, CORE SIDE
  logic discard_req_core;
  stu_sync u_discard_req_sync (
    .clk (clk),
    .rst (core_handshake_reset),
    .d   (apb_discard_req),
    .q   (discard_req_core)
  );

  logic discard_taken;
  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      discard_taken <= 1'b0;
      core_discard_pulse <= 1'b0;
    end else begin
      discard_taken <= discard_req_core;
      core_discard_pulse <= discard_req_core ^ discard_taken;
    end
  end

  // Same status wait as for a commit, counted from the discard pulse.
  logic discard_given;
  logic discard_settled;
  logic discard_sampled;
  logic discard_release;
  assign discard_release = status_turn & discard_sampled;

  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      discard_given <= 1'b0;
      discard_settled <= 1'b0;
      discard_sampled <= 1'b0;
    end else if (discard_release) begin
      discard_given <= 1'b0;
      discard_settled <= 1'b0;
      discard_sampled <= 1'b0;
    end else begin
      if (core_discard_pulse) begin
        discard_given <= 1'b1;
      end
      discard_settled <= discard_given;
      if (status_turn) begin
        discard_sampled <= discard_settled;
      end
    end
  end

  // ACKNOWLEDGES
  // Like status_hold, the acknowledges are cleared only while the APB side is
  // in reset. Clearing them at core_rst would make a finished commit or
  // discard look pending again until the APB side sees the reset.
  logic commit_ack_core;
  logic discard_ack_core;
  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      commit_ack_core <= 1'b0;
      discard_ack_core <= 1'b0;
    end else begin
      if (commit_release) begin
        commit_ack_core <= commit_taken;
      end
      if (discard_release) begin
        discard_ack_core <= discard_taken;
      end
    end
  end

  stu_sync u_commit_ack_sync (
    .clk (pclk),
    .rst (apb_handshake_reset),
    .d   (commit_ack_core),
    .q   (apb_commit_ack)
  );

  stu_sync u_discard_ack_sync (
    .clk (pclk),
    .rst (apb_handshake_reset),
    .d   (discard_ack_core),
    .q   (apb_discard_ack)
  );

  // STATUS LOOP, APB SIDE
  logic status_req_apb;
  stu_sync u_status_req_sync (
    .clk (pclk),
    .rst (apb_handshake_reset),
    .d   (status_req),
    .q   (status_req_apb)
  );

  always_ff @(posedge pclk) begin
    if (apb_handshake_reset) begin
      status_ack_apb <= 1'b0;
      apb_status_word <= '0;
    end else if (status_req_apb ^ status_ack_apb) begin
      status_ack_apb <= status_req_apb;
      apb_status_word <= status_hold;
    end
  end

endmodule
