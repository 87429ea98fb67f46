This is a deliberate test bug. It undoes the refill of the fanout's free
skid count for a flushed port, which keeps the count it had before.

--- a/build/flush/src/rtl/ivh_fanout.sv
+++ b/build/flush/src/rtl/ivh_fanout.sv
@@ -67,9 +67,6 @@
       if (!reset_n) begin
         free[port]     <= FREE_BITS'(SKID_DEPTH);
         has_free[port] <= 1'b1;
-      end else if (port_flush[port]) begin
-        free[port]     <= FREE_BITS'(SKID_DEPTH);
-        has_free[port] <= 1'b1;
       end else begin
         free[port]     <= free_next[port];
         has_free[port] <= (free_next[port] != '0);
