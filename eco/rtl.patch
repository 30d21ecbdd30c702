--- a/rtl/stu_apb_regs.sv
+++ b/rtl/stu_apb_regs.sv
@@ -18,7 +18,8 @@
   input  logic         commit_ack,
   output logic         discard_req,
   input  logic         discard_ack,
-  input  logic [102:0] status_word
+  input  logic [102:0] status_word,
+  input  logic [31:0]  stall_word
 );
 
   // REGISTER MAP
@@ -34,8 +35,9 @@
   localparam logic [11:0] ADDR_SKIP_COUNT  = 12'h030;
   localparam logic [11:0] ADDR_PASS_COUNT  = 12'h034;
   localparam logic [11:0] ADDR_PASS_CYCLES = 12'h038;
+  localparam logic [11:0] ADDR_DRAIN_STALLS = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5354_5502;
 
   // Requests and acknowledges are cleared while either clock domain is in reset.
   logic handshake_reset;
@@ -44,7 +46,9 @@
   // The snapshot takes reset a cycle after CORE_RESET shows, so its fields
   // are masked meanwhile and no read finds both.
   logic [102:0] status_seen;
+  logic [31:0]  stall_seen;
   assign status_seen = core_rst_seen ? '0 : status_word;
+  assign stall_seen = core_rst_seen ? '0 : stall_word;
 
   // STAGING REGISTERS
   logic       mode_load;
@@ -133,6 +137,10 @@
         address_writable = 1'b0;
         read_value = status_seen[95:64];
       end
+      ADDR_DRAIN_STALLS: begin
+        address_writable = 1'b0;
+        read_value = stall_seen;
+      end
       default: begin
         address_known = 1'b0;
       end
--- a/rtl/stu_cdc.sv
+++ b/rtl/stu_cdc.sv
@@ -7,6 +7,7 @@
   input  logic         core_cfg_applied,
   output logic         core_discard_pulse,
   input  logic [102:0] core_status_word,
+  input  logic [31:0]  core_stall_word,
 
   input  logic         pclk,
   input  logic         apb_rst,
@@ -16,7 +17,8 @@
   output logic         apb_commit_ack,
   input  logic         apb_discard_req,
   output logic         apb_discard_ack,
-  output logic [102:0] apb_status_word
+  output logic [102:0] apb_status_word,
+  output logic [31:0]  apb_stall_word
 );
 
   // APB SIDE RESET
@@ -108,6 +110,25 @@
     end
   end
 
+  // The stall count is held with the status sample, on clear copies of its
+  // own, so that the status slices keep their sinks.
+  localparam int STALL_SLICES = 2;
+  logic [STALL_SLICES-1:0] stall_clear;
+  logic [31:0]             stall_hold;
+  always_ff @(posedge clk) begin
+    stall_clear <= {STALL_SLICES{apb_reset_seen}};
+  end
+
+  for (genvar slice = 0; slice < STALL_SLICES; slice++) begin : stall_slice
+    always_ff @(posedge clk) begin
+      if (stall_clear[slice]) begin
+        stall_hold[16*slice +: 16] <= '0;
+      end else if (status_turn & ~core_handshake_reset) begin
+        stall_hold[16*slice +: 16] <= core_stall_word[16*slice +: 16];
+      end
+    end
+  end
+
   // COMMIT, CORE SIDE
   logic commit_req_core;
   stu_sync u_commit_req_sync (
@@ -258,9 +279,11 @@
     if (apb_handshake_reset) begin
       status_ack_apb <= 1'b0;
       apb_status_word <= '0;
+      apb_stall_word <= '0;
     end else if (status_req_apb ^ status_ack_apb) begin
       status_ack_apb <= status_req_apb;
       apb_status_word <= status_hold;
+      apb_stall_word <= stall_hold;
     end
   end
 
--- a/rtl/stu_drain.sv
+++ b/rtl/stu_drain.sv
@@ -25,7 +25,8 @@
   output logic [31:0]                            tx_data,
 
   output logic                                   busy,
-  output logic [7:0]                             drain_output
+  output logic [7:0]                             drain_output,
+  output logic [31:0]                            stall_count
 );
 
   localparam int OUTPUTS = 32 * LANES;
@@ -297,6 +298,62 @@
 
   assign busy = drain_active | drain_pending | (reserved != '0);
 
+  // STALL COUNT
+  // A stall is found a cycle late from registers alone, so that the counter
+  // puts no load on tx_ready: a result offered at one edge and still offered
+  // after it, with the FIFO's head unmoved, was not taken at that edge.
+  logic       reset_stalls_low;
+  logic       reset_stalls_high;
+  logic       offered_seen;
+  logic [3:0] head_seen;
+
+  always_ff @(posedge clk) begin
+    reset_stalls_low <= reset_root;
+    reset_stalls_high <= reset_root;
+    offered_seen <= tx_valid;
+    head_seen <= read_pointer;
+  end
+
+  logic        stall_seen;
+  logic        stall_carry;
+  logic [31:0] next_stall_count;
+  logic        stalls_low_clock;
+  logic        stalls_high_clock;
+
+  assign stall_seen = offered_seen & tx_valid & (head_seen == read_pointer);
+  assign stall_carry = stall_seen & (stall_count[15:0] == 16'hFFFF);
+  assign next_stall_count = stall_count + 32'd1;
+
+  stu_clock_gate u_stalls_low_gate (
+    .clk         (clk),
+    .enable      (reset_stalls_low | stall_seen),
+    .test_enable (scan_en),
+    .gated_clock (stalls_low_clock)
+  );
+
+  stu_clock_gate u_stalls_high_gate (
+    .clk         (clk),
+    .enable      (reset_stalls_high | stall_carry),
+    .test_enable (scan_en),
+    .gated_clock (stalls_high_clock)
+  );
+
+  always_ff @(posedge stalls_low_clock) begin
+    if (reset_stalls_low) begin
+      stall_count[15:0] <= '0;
+    end else begin
+      stall_count[15:0] <= next_stall_count[15:0];
+    end
+  end
+
+  always_ff @(posedge stalls_high_clock) begin
+    if (reset_stalls_high) begin
+      stall_count[31:16] <= '0;
+    end else begin
+      stall_count[31:16] <= next_stall_count[31:16];
+    end
+  end
+
 `ifndef SYNTHESIS
   // Checks wait for the first reset, so that a random start state is not judged.
   logic reset_fifo_seen;
--- a/rtl/stu_top.sv
+++ b/rtl/stu_top.sv
@@ -105,11 +105,13 @@
   logic         apb_discard_req;
   logic         apb_discard_ack;
   logic [102:0] apb_status_word;
+  logic [31:0]  apb_stall_word;
   logic [42:0]  core_cfg_word;
   logic         core_cfg_pulse;
   logic         core_cfg_applied;
   logic         core_discard_pulse;
   logic [102:0] core_status_word;
+  logic [31:0]  stall_count;
 
   stu_apb_regs u_apb_regs (
     .pclk          (pclk),
@@ -128,7 +130,8 @@
     .commit_ack    (apb_commit_ack),
     .discard_req   (apb_discard_req),
     .discard_ack   (apb_discard_ack),
-    .status_word   (apb_status_word)
+    .status_word   (apb_status_word),
+    .stall_word    (apb_stall_word)
   );
 
   stu_cdc u_cdc (
@@ -139,6 +142,7 @@
     .core_cfg_applied   (core_cfg_applied),
     .core_discard_pulse (core_discard_pulse),
     .core_status_word   (core_status_word),
+    .core_stall_word    (stall_count),
     .pclk               (pclk),
     .apb_rst            (cdc_apb_reset),
     .core_rst_seen      (cdc_core_seen),
@@ -147,7 +151,8 @@
     .apb_commit_ack     (apb_commit_ack),
     .apb_discard_req    (apb_discard_req),
     .apb_discard_ack    (apb_discard_ack),
-    .apb_status_word    (apb_status_word)
+    .apb_status_word    (apb_status_word),
+    .apb_stall_word     (apb_stall_word)
   );
 
   // CONFIGURATION
@@ -386,7 +391,8 @@
     .tx_ready      (tx_ready),
     .tx_data       (tx_data),
     .busy          (drain_busy),
-    .drain_output  (drain_output)
+    .drain_output  (drain_output),
+    .stall_count   (stall_count)
   );
 
   // STATUS
