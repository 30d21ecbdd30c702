deliberate test bug: ID reads release 1.1's value.
A fault for sign-off's faults check; the ECO's bench must catch it.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -17,7 +17,7 @@
 +  localparam logic [11:0] ADDR_DRAIN_STALLS = 12'h03C;
  
 -  localparam logic [31:0] ID_VALUE = 32'h5354_5501;
-+  localparam logic [31:0] ID_VALUE = 32'h5354_5502;
++  localparam logic [31:0] ID_VALUE = 32'h5354_5501;
  
    // Requests and acknowledges are cleared while either clock domain is in reset.
    logic handshake_reset;
