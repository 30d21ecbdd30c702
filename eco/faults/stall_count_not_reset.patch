deliberate test bug: the low half of the stall count keeps its value through a core reset.
A fault for sign-off's faults check; the ECO's bench must catch it.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -144,7 +144,7 @@
 +
 +  stu_clock_gate u_stalls_low_gate (
 +    .clk         (clk),
-+    .enable      (reset_stalls_low | stall_seen),
++    .enable      (stall_seen),
 +    .test_enable (scan_en),
 +    .gated_clock (stalls_low_clock)
 +  );
