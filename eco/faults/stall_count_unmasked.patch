deliberate test bug: DRAIN_STALLS is not masked while CORE_RESET reads 1.
A fault for sign-off's faults check; the ECO's bench must catch it.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -27,7 +27,7 @@
    logic [102:0] status_seen;
 +  logic [31:0]  stall_seen;
    assign status_seen = core_rst_seen ? '0 : status_word;
-+  assign stall_seen = core_rst_seen ? '0 : stall_word;
++  assign stall_seen = stall_word;
  
    // STAGING REGISTERS
    logic       mode_load;
