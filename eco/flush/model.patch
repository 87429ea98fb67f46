Release 2.1: the reference model of the agent port flush (PORT_FLUSH at
0x0060). A write that names an enabled port is refused and sets
WRITE_ERROR. An accepted flush is taken from its cycle W, which the
testbench gives: credits from W + 1 are dropped and flagged, and the skid
and the count are cleared at the end of W + 1. A flush cut off by a
management reset leaves its ports uncertain until it is written again.

--- a/model/ivh_ref_model.sv
+++ b/model/ivh_ref_model.sv
@@ -32,6 +32,7 @@
   localparam logic [15:0] INGRESS_LEVEL = 16'h001C;
   localparam logic [15:0] CREDIT_LIMIT  = 16'h0020;
   localparam logic [15:0] CREDIT_OUT    = 16'h0040;
+  localparam logic [15:0] PORT_FLUSH    = 16'h0060;
 
   localparam int FLAG_WRITE  = 0;
   localparam int FLAG_ACK    = 1;
@@ -125,6 +126,13 @@
   int           status_unsure;
   bit           unseen;
 
+  // agent ports flushed since their last enable
+  bit           flushed [PORTS];
+  longint       flush_cycle [PORTS];
+  bit           flush_settled [PORTS];
+  bit           flush_unsure [PORTS];
+  int           flush_outstanding [PORTS];
+
   // error flags: first event since the last clear, last event, clear window
   longint       flag_first [3][8];
   longint       flag_last [3][8];
@@ -183,6 +191,11 @@
       cutoff_known[p]      = 1'b0;
       cutoff[p]            = 0;
       cutoff_cycle[p]      = -1;
+      flushed[p]           = 1'b0;
+      flush_cycle[p]       = -1;
+      flush_settled[p]     = 1'b1;
+      flush_unsure[p]      = 1'b0;
+      flush_outstanding[p] = 0;
       delivered_cycle[p].delete();
     end
     order_message.delete();
@@ -283,6 +296,7 @@
   // sent is held. A port below its credit limit sends what it holds within a
   // few cycles, and an isolated port once empty stays empty.
   function int skid_empty(int p, longint start);
+    if (flush_unsure[p]) return -1;
     if (!isolated[p]) return 1;
     if (position[p] < isolated_issued[p]) return 0;
     if (cutoff_known[p]) begin
@@ -506,6 +520,12 @@
   function verdict_t credit(int port);
     activity              = cycle;
     credit_activity[port] = cycle;
+    if (flushed[port] && flush_cycle[port] >= 0 && cycle > flush_cycle[port]) begin
+      credits_dropped++;
+      flag_event(FLAG_CREDIT, port, cycle);
+      return DROPPED;
+    end
+    if (flush_unsure[port] && sends[port] != returns[port]) return UNKNOWN;
     if (sends[port] - returns[port] > 0) begin
       returns[port]++;
       return COUNTED;
@@ -797,6 +817,10 @@
       end
       return UNKNOWN;
     end
+    if (address == PORT_FLUSH) begin
+      if ((data[7:0] & port_enable) != '0) return refuse_write(finish);
+      return COUNTED;
+    end
     if (address == WRITE_ERROR) flag_clear(FLAG_WRITE, {7'b0, data[0]}, start, finish, acknowledged);
     if (address == ACK_ERROR) flag_clear(FLAG_ACK, data[7:0], start, finish, acknowledged);
     if (address == CREDIT_ERROR) flag_clear(FLAG_CREDIT, data[7:0], start, finish, acknowledged);
@@ -827,6 +851,58 @@
     end
   endfunction
 
+  // A flush performed in cycle W still lets the port send in W, so the
+  // message shows on the port in W + 1 and is counted. The skid and the count
+  // are cleared at the end of W + 1, and a credit from W + 1 on is dropped.
+  function void flush_presented(logic [7:0] ports, longint performed);
+    if ((ports & port_enable) != '0) return;
+    for (int p = 0; p < PORTS; p++) begin
+      if (ports[p]) begin
+        flushed[p]           = 1'b1;
+        flush_outstanding[p] = 0;
+        if (performed >= 0) begin
+          flush_cycle[p]   = performed;
+          flush_settled[p] = 1'b0;
+        end else if (sends[p] != returns[p] || skid_empty(p, cycle) != 1) begin
+          flush_unsure[p]  = 1'b1;
+          flush_settled[p] = 1'b1;
+        end
+      end
+    end
+  endfunction
+
+  function void flush_settle();
+    for (int p = 0; p < PORTS; p++) begin
+      if (!flush_settled[p] && cycle >= flush_cycle[p] + 2) begin
+        flush_outstanding[p] = sends[p] - returns[p];
+        returns[p]           = sends[p];
+        isolated[p]          = 1'b0;
+        cutoff_known[p]      = 1'b0;
+        late_sends[p]        = 0;
+        flush_unsure[p]      = 1'b0;
+        flush_settled[p]     = 1'b1;
+      end
+    end
+  endfunction
+
+  // a flush cut off by a management reset may or may not have emptied its ports
+  function void flush_lost(logic [7:0] ports);
+    if ((ports & port_enable) != '0) begin
+      flag_window[FLAG_WRITE][0] = 1'b1;
+      flag_last[FLAG_WRITE][0]   = cycle;
+      return;
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      if (ports[p]) begin
+        if (flush_outstanding[p] != 0 || sends[p] != returns[p]) begin
+          fail($sformatf("a lost flush of port %0d with credits out cannot be modelled", p));
+        end
+        flush_unsure[p]  = 1'b1;
+        flush_settled[p] = 1'b1;
+      end
+    end
+  endfunction
+
   function void apply_ctrl(logic [31:0] data, longint start, longint finish);
     if (data[3:0] != ingress_enable) ingress_change = finish;
 
@@ -836,6 +912,9 @@
         position[p]     = order_message.size();
         isolated[p]     = 1'b0;
         cutoff_known[p] = 1'b0;
+        flushed[p]           = 1'b0;
+        flush_unsure[p]      = 1'b0;
+        flush_outstanding[p] = 0;
       end
     end
 
@@ -873,6 +952,8 @@
         limit_uncertain[p]   = 1'b1;
         limit_alternative[p] = data[7:0];
       end
+    end else if (address == PORT_FLUSH) begin
+      flush_lost(data[7:0]);
     end else if (address != CTRL) begin
       void'(write(address, data, cycle, cycle));
     end else begin
