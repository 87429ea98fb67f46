This is a deliberate test bug. It undoes the hold on sends in the cycle in
which a flushed skid is cleared, so the skid may send in cycle W + 1.

--- a/build/flush/src/rtl/ivh_agent_port.sv
+++ b/build/flush/src/rtl/ivh_agent_port.sv
@@ -75,7 +75,7 @@
 
   // ---------------------------------------------------------------- skid pointers
   // A flushed skid sends nothing in the cycle of its clearing.
-  assign send         = (held != '0) && below_limit && !flush;
+  assign send         = (held != '0) && below_limit;
   assign skid_release = send;
 
   always_ff @(posedge clk) begin
