This is a deliberate test bug. It undoes the emptying of a flushed skid:
the write and read pointers and the held count keep their values.

--- a/build/flush/src/rtl/ivh_agent_port.sv
+++ b/build/flush/src/rtl/ivh_agent_port.sv
@@ -83,10 +83,6 @@
       write_index <= '0;
       read_index  <= '0;
       held        <= '0;
-    end else if (flush) begin
-      write_index <= '0;
-      read_index  <= '0;
-      held        <= '0;
     end else begin
       if (skid_write) begin
         write_index <= (write_index == INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : write_index + 1'b1;
