--- a/rtl/ivh_regs.sv
+++ b/rtl/ivh_regs.sv
@@ -48,7 +48,7 @@
 
   logic                         write_access;
   logic                         ctrl_write;
-  logic [AGENT_PORTS-1:0]       enable_change;
+  logic [AGENT_PORTS-1:0]       enable_set;
   logic [AGENT_PORTS-1:0]       port_locked;
   logic                         ctrl_refused;
   logic                         ctrl_load;
@@ -80,18 +80,21 @@
   end
 
   // ---------------------------------------------------------------- write rules
-  // An agent port enable changes only while the hub is idle and the port has
-  // no credit outstanding. One enable against the rule refuses the whole
-  // write, ingress enables included.
+  // An agent port enable clears at any time, which isolates the port. It
+  // sets only while the hub is idle and the port has no credit outstanding,
+  // and one enable against the rule refuses the whole write, ingress enables
+  // included. A limit changes only on a disabled port with an empty skid and
+  // no credit outstanding, because the port's registered limit compare
+  // assumes that nothing is sent in the cycle after the write.
   always_comb begin
     for (int port = 0; port < AGENT_PORTS; port++) begin
-      enable_change[port] = (access_write_data[8 + port] != port_enable[port]);
+      enable_set[port]    = access_write_data[8 + port] && !port_enable[port];
       port_locked[port]   = !idle || (credit_outstanding[port] != '0);
-      limit_refused[port] = limit_write[port] && (port_enable[port] || (credit_outstanding[port] != '0));
+      limit_refused[port] = limit_write[port] && (port_enable[port] || port_busy[port] || (credit_outstanding[port] != '0));
     end
   end
 
-  assign ctrl_refused = ctrl_write && (|(enable_change & port_locked));
+  assign ctrl_refused = ctrl_write && (|(enable_set & port_locked));
   assign ctrl_load    = ctrl_write && !ctrl_refused;
   assign limit_load   = limit_write & ~limit_refused;
 
