This is a deliberate test bug. It undoes the refusal of a PORT_FLUSH write
that names an enabled agent port: the write is taken, flushes every port
that it names and sets no WRITE_ERROR.

--- a/build/flush/src/rtl/ivh_regs.sv
+++ b/build/flush/src/rtl/ivh_regs.sv
@@ -106,7 +106,7 @@
 
   // A flush is refused whole when it names an enabled port; bits written 0
   // name no port.
-  assign flush_refused = flush_write && (|(access_write_data[AGENT_PORTS-1:0] & port_enable));
+  assign flush_refused = 1'b0;
   assign flush_pulse   = {AGENT_PORTS{flush_write && !flush_refused}} & access_write_data[AGENT_PORTS-1:0];
 
   // ---------------------------------------------------------------- control register
