This is a deliberate test bug. It undoes the clearing of a flushed port's
outstanding credit count and of the compares kept beside it.

--- a/build/flush/src/rtl/ivh_agent_port.sv
+++ b/build/flush/src/rtl/ivh_agent_port.sv
@@ -181,11 +181,6 @@
       below_limit        <= 1'b0;
       none_outstanding   <= 1'b1;
       one_outstanding    <= 1'b0;
-    end else if (flush) begin
-      credit_outstanding <= '0;
-      below_limit        <= (CREDIT_BITS'(0) < credit_limit);
-      none_outstanding   <= 1'b1;
-      one_outstanding    <= 1'b0;
     end else begin
       credit_outstanding <= outstanding_next;
       if (count_up) begin
