deliberate test bug: counts a stall where no result is offered any more.
A fault for sign-off's faults check; the ECO's bench must catch it.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -138,7 +138,7 @@
 +  logic        stalls_low_clock;
 +  logic        stalls_high_clock;
 +
-+  assign stall_seen = offered_seen & tx_valid & (head_seen == read_pointer);
++  assign stall_seen = offered_seen & (head_seen == read_pointer);
 +  assign stall_carry = stall_seen & (stall_count[15:0] == 16'hFFFF);
 +  assign next_stall_count = stall_count + 32'd1;
 +
