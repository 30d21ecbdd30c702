deliberate test bug: the high half of the stall count never counts.
A fault for sign-off's faults check; the ECO's bench must catch it.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -139,7 +139,7 @@
 +  logic        stalls_high_clock;
 +
 +  assign stall_seen = offered_seen & tx_valid & (head_seen == read_pointer);
-+  assign stall_carry = stall_seen & (stall_count[15:0] == 16'hFFFF);
++  assign stall_carry = 1'b0;
 +  assign next_stall_count = stall_count + 32'd1;
 +
 +  stu_clock_gate u_stalls_low_gate (
