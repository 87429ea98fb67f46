Release 2.1: the testbench of the agent port flush (PORT_FLUSH at 0x0060).
The stimulus and checks are added at the end of the isolation run, since
the bench holds twelve runs. The errors run expects its write of all ones
to 0x0060 to be refused, and acks dropped on a flushed port are expected.

--- a/tb/ivh_tb.sv
+++ b/tb/ivh_tb.sv
@@ -25,9 +25,11 @@
   localparam logic [15:0] INGRESS_LEVEL = 16'h001C;
   localparam logic [15:0] CREDIT_LIMIT  = 16'h0020;
   localparam logic [15:0] CREDIT_OUT    = 16'h0040;
+  localparam logic [15:0] PORT_FLUSH    = 16'h0060;
 
-  localparam int ACCEPT = 0;
-  localparam int REFUSE = 1;
+  localparam int ACCEPT      = 0;
+  localparam int REFUSE      = 1;
+  localparam int ANY_OUTCOME = 2;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and ports
@@ -223,6 +225,9 @@
   bit             pace_checks;
   int             returns_seen [PORTS][3];
 
+  // cycle in which the last flush with a timed credit was performed
+  longint         flush_performed;
+
   // --------------------------------------------------------------------------
   // Utilities
   // --------------------------------------------------------------------------
@@ -274,6 +279,7 @@
       EPOCH:         return "EPOCH";
       QUEUE_LEVEL:   return "QUEUE_LEVEL";
       INGRESS_LEVEL: return "INGRESS_LEVEL";
+      PORT_FLUSH:    return "PORT_FLUSH";
       default: begin
         if (address >= CREDIT_LIMIT && address < CREDIT_OUT) return $sformatf("CREDIT_LIMIT_%0d", (address - CREDIT_LIMIT) / 4);
         if (address >= CREDIT_OUT && address < CREDIT_OUT + 32) return $sformatf("CREDIT_OUT_%0d", (address - CREDIT_OUT) / 4);
@@ -377,6 +383,7 @@
     bit                      is_sync;
     bit                      closes;
     check_outputs_known();
+    model.flush_settle();
 
     // ingress transfers
     for (int i = 0; i < INGRESS; i++) begin
@@ -422,7 +429,8 @@
           fail($sformatf("bench: ack port %0d agent %0d epoch %0d count %0d has no certain outcome", p, ack_agent[p],
                          ack_epoch[p], ack_count[p]));
         end
-        if (verdict == ivh_ref_model::DROPPED && !ack_injected[p] && !stale_expected && !model.isolated[p]) begin
+        if (verdict == ivh_ref_model::DROPPED && !ack_injected[p] && !stale_expected && !model.isolated[p]
+            && !model.flushed[p]) begin
           fail($sformatf("bench: agent ack port %0d agent %0d epoch %0d count %0d is not valid", p, ack_agent[p],
                          ack_epoch[p], ack_count[p]));
         end
@@ -1774,7 +1782,7 @@
     addresses = '{STATUS, EPOCH, QUEUE_LEVEL, INGRESS_LEVEL, WRITE_ERROR + 16'd1, ACK_ERROR + 16'd2,
                   CREDIT_ERROR + 16'd3, 16'h0060, 16'h0100, 16'hFFFC};
     for (int p = 0; p < PORTS; p++) addresses.push_back(CREDIT_OUT + 16'(4 * p));
-    foreach (addresses[n]) write_register(addresses[n], 32'hFFFF_FFFF);
+    foreach (addresses[n]) write_register(addresses[n], 32'hFFFF_FFFF, addresses[n] == PORT_FLUSH ? REFUSE : ACCEPT);
     check_registers();
 
     // half the bits, then the other half
@@ -2746,6 +2754,7 @@
     wait_done(4000, "isolation, end");
     check_registers();
     isolate_port_at_limit();
+    test_flush();
   endtask
 
   // Port 4 stops returning credits at a limit of 8 while messages trickle
@@ -2812,6 +2821,289 @@
     wait_done(3000, "isolation at the limit");
     check_registers();
   endtask
+
+  // --------------------------------------------------------------------------
+  // Test: agent port flush
+  // --------------------------------------------------------------------------
+
+  function automatic logic [31:0] ctrl_ports(logic [7:0] ports);
+    return {16'b0, ports, 8'h0F};
+  endfunction
+
+  // The model learns the flush's cycle W when the port takes the request,
+  // four cycles ahead of W. A credit asked for at W + credit_offset is
+  // placed on credit_port from there.
+  task automatic write_flush(logic [31:0] data, int intended, int credit_port = -1, int credit_offset = 0);
+    int     number;
+    longint performed;
+    number = requests + queue_write.size();
+    fork
+      write_register(PORT_FLUSH, data, intended);
+      begin
+        wait (requests > number);
+        wait (completed > number || result_perform[number % 64] >= 0);
+        performed = result_perform[number % 64];
+        model.flush_presented(data[7:0], performed);
+        if (credit_port >= 0) begin
+          if (performed < 0 || performed + credit_offset - 1 <= now) begin
+            fail($sformatf("bench: no credit can be placed %0d cycles from W of the flush of port %0d", credit_offset,
+                           credit_port));
+          end else begin
+            agent[credit_port].credit_due.push_back(performed + credit_offset - 1);
+            flush_performed = performed;
+          end
+        end
+      end
+    join
+  endtask
+
+  task automatic expect_idle(string what);
+    logic [31:0] data;
+    read_register(STATUS, data);
+    if (data[0] !== 1'b1) fail($sformatf("%s: STATUS.idle read 0", what));
+  endtask
+
+  task automatic expect_flagged(logic [15:0] address, int port, bit flagged, string what);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data[port] !== flagged) begin
+      fail($sformatf("%s: %s bit %0d read %b, expected %b", what, register_name(address), port, data[port], flagged));
+    end
+  endtask
+
+  // Port 5 fills its skid at a limit of 0 and port 4 reaches its limit with
+  // agents that return nothing. Each is isolated and flushed at once, the
+  // hub goes idle, port 7 is enabled from idle and the flushed port again.
+  task automatic flush_full_skids();
+    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
+    write_register(WRITE_ERROR, 32'h1);
+    check_register(WRITE_ERROR);
+    write_register(CTRL, ctrl_ports(8'h5F), ACCEPT);
+    write_register(CREDIT_LIMIT + 16'd20, 32'd0, ACCEPT);
+    write_register(CTRL, ctrl_ports(8'h7F), ACCEPT);
+    push_invalidations(2, 10);
+    push_sync(2, 8'hF5);
+    cycles(150);
+    check_isolation_registers(5);
+    write_register(CTRL, ctrl_ports(8'h5F), ACCEPT);
+
+    // naming enabled port 2 refuses the whole write while traffic flows
+    push_random(60, 8, 4'hF);
+    write_flush(32'h0000_00A4, REFUSE);
+    check_register(WRITE_ERROR);
+    write_register(WRITE_ERROR, 32'h1);
+    write_register(CREDIT_LIMIT + 16'd20, 32'd16, REFUSE);
+    check_isolation_registers(5);
+    write_register(WRITE_ERROR, 32'h1);
+
+    write_flush(32'h0000_0020, ACCEPT);
+    check_register(WRITE_ERROR);
+    final_sync(0, 8'hF6);
+    wait_done(3000, "flush, port at a limit of 0");
+    check_isolation_registers(5);
+    expect_idle("flush, port at a limit of 0");
+    write_register(CTRL, ctrl_ports(8'hDF), ACCEPT);
+    agent[5].clear();
+    write_register(CREDIT_LIMIT + 16'd20, 32'd16, ACCEPT);
+    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
+    check_register(WRITE_ERROR);
+    push_random(80, 8, 4'hF);
+    final_sync(1, 8'hF7);
+    wait_done(3000, "flush, port 5 enabled again");
+    check_isolation_registers(5);
+
+    // port 4 at its limit of 12, every credit and ack held by its agents
+    agent[4].credit_hold = 1'b1;
+    agent[4].ack_hold    = 1'b1;
+    for (int n = 0; n < 8; n++) begin
+      push_invalidations(3, 3);
+      push_sync(3, 8'(8'hF0 + n));
+    end
+    cycles(150);
+    check_isolation_registers(4);
+    write_register(CTRL, ctrl_ports(8'hEF), ACCEPT);
+    write_flush(32'h0000_0010, ACCEPT);
+    check_isolation_registers(4);
+
+    // the agents go on returning credits and acks, each dropped and flagged
+    agent[4].credit_hold = 1'b0;
+    agent[4].ack_hold    = 1'b0;
+    wait_done(3000, "flush, agents returning after the flush");
+    expect_flagged(CREDIT_ERROR, 4, 1'b1, "flush, credits after the flush");
+    expect_flagged(ACK_ERROR, 4, 1'b1, "flush, acks after the flush");
+    check_isolation_registers(4);
+    expect_idle("flush, port at its limit");
+    write_register(ACK_ERROR, 32'h10);
+    write_register(CREDIT_ERROR, 32'h10);
+    agent[4].clear();
+    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
+    check_register(WRITE_ERROR);
+    push_random(80, 8, 4'hF);
+    final_sync(2, 8'hF8);
+    wait_done(3000, "flush, port 4 enabled again");
+    check_isolation_registers(4);
+  endtask
+
+  // One credit reaches a full skid at a limit of 2 offset cycles after the
+  // flush's cycle W, every other credit held. A credit in W - 2 lets the
+  // skid send in W, which shows in W + 1. From W - 1 nothing more is sent,
+  // and a credit in W + 1 or later is dropped. Each offset takes a port of
+  // its own, and the port is enabled again afterwards.
+  task automatic flush_against_credit(int offset);
+    int         port;
+    int         start;
+    int         sent;
+    int         first [PORTS];
+    logic [7:0] others;
+    port   = (offset + 10) % PORTS;
+    others = ~(8'(1) << port);
+    write_register(CTRL, ctrl_ports(others), ACCEPT);
+    write_register(CREDIT_LIMIT + 16'(4 * port), 32'd2, ACCEPT);
+    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
+    agent[port].credit_hold = 1'b1;
+    agent[port].ack_hold    = 1'b1;
+    for (int q = 0; q < PORTS; q++) first[q] = model.position[q];
+    push_invalidations(port % INGRESS, 13);
+    push_sync(port % INGRESS, 8'(8'h90 + port));
+    cycles(120);
+
+    // Ports 4 and 5 were flushed with full skids, so their free counts must
+    // have been refilled for the head to stop only at the full skid.
+    for (int q = 0; q < PORTS; q++) begin
+      if (model.position[q] - first[q] != (q == port ? 2 : 2 + ivh_ref_model::SKID_DEPTH)) begin
+        fail($sformatf("port %0d received %0d messages while port %0d held its credits at a limit of 2, expected %0d", q,
+                       model.position[q] - first[q], port, q == port ? 2 : 2 + ivh_ref_model::SKID_DEPTH));
+      end
+    end
+    write_register(CTRL, ctrl_ports(others), ACCEPT);
+
+    agent[port].credit_due.delete();
+    agent[port].credit_delay_min = 5000;
+    agent[port].credit_delay_max = 5000;
+    agent[port].credit_hold      = 1'b0;
+    start           = model.position[port];
+    flush_performed = -1;
+    write_flush(32'(1) << port, ACCEPT, port, offset);
+    sent = model.position[port] - start;
+    if (sent != int'(offset <= -2)) begin
+      fail($sformatf("flush of port %0d with a credit %0d cycles from W: %0d messages sent after the clear, expected %0d", port,
+                     offset, sent, int'(offset <= -2)));
+    end else if (sent == 1 && model.delivered_cycle[port][start] != flush_performed + offset + 3) begin
+      fail($sformatf("flush of port %0d in cycle %0d with a credit %0d cycles from W: message sent in cycle %0d, expected %0d",
+                     port, flush_performed, offset, model.delivered_cycle[port][start], flush_performed + offset + 3));
+    end
+    $display("flush of port %0d in cycle %0d, credit %0d cycles from it: %0d sent after the clear", port,
+             flush_performed, offset, sent);
+    expect_flagged(CREDIT_ERROR, port, offset >= 1, $sformatf("flush with a credit %0d cycles from W", offset));
+    check_isolation_registers(port);
+    write_register(CREDIT_ERROR, 32'(1) << port);
+    agent[port].clear();
+    agent[port].ack_hold         = 1'b0;
+    agent[port].credit_delay_min = 1;
+    agent[port].credit_delay_max = 3;
+    wait_done(2000, "flush against a credit");
+    write_register(CREDIT_LIMIT + 16'(4 * port), 32'd16, ACCEPT);
+    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
+  endtask
+
+  // Flushes that change nothing in traffic: port 7 disabled at idle, writes
+  // that name no port, and each other port named with port 7 while enabled
+  task automatic flush_without_effect();
+    write_register(CTRL, ctrl_ports(8'h7F), ACCEPT);
+    push_random(120, 8, 4'hF);
+    cycles(20);
+    write_flush(32'h0000_0080, ACCEPT);
+    write_flush(32'h0000_0000, ACCEPT);
+    write_flush(32'hFFFF_FF00, ACCEPT);
+    check_register(WRITE_ERROR);
+    for (int p = 0; p < PORTS - 1; p++) begin
+      push_random(30, 8, 4'hF);
+      write_flush(32'h80 | (32'(1) << p), REFUSE);
+      check_register(WRITE_ERROR);
+      write_register(WRITE_ERROR, 32'h1);
+    end
+    final_sync(3, 8'hF9);
+    wait_done(4000, "flush without effect");
+    check_registers();
+  endtask
+
+  // A fabric reset meets a flush that names enabled port 0. The flush is
+  // performed again after the release, with every port disabled, so it is
+  // taken and WRITE_ERROR stays clear. A flush of every port, none enabled
+  // since the reset, then changes nothing.
+  task automatic flush_fabric_reset();
+    for (int k = 0; k < 3; k++) begin
+      int requests_seen;
+      configure(4'hF, 8'h7F, 16);
+      background_traffic(80);
+      cycles(between(40, 80));
+      requests_seen = requests;
+      fork
+        write_flush(32'h0000_0081, ANY_OUTCOME);
+        begin
+          after_request(requests_seen, 1.9 + 4.7 * k);
+          fabric_reset(4.0 * period_ns);
+        end
+      join
+      wait_fabric_ready();
+      check_register(WRITE_ERROR);
+      check_register(STATUS);
+      check_register(EPOCH);
+      check_register(CREDIT_OUT);
+    end
+    write_flush(32'h0000_00FF, ACCEPT);
+    check_registers();
+  endtask
+
+  // A management reset during the flush of port 2, isolated with a full
+  // skid at a limit of 0. The flush may or may not take effect, and is
+  // written again. The second time the lost write also names enabled port 0,
+  // so it is refused whether it is performed or not.
+  task automatic flush_mgmt_reset();
+    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
+    configure(4'hF, 8'hFF, 16);
+    for (int k = 0; k < 3; k++) begin
+      int requests_seen;
+      write_register(CTRL, ctrl_ports(8'hFB), ACCEPT);
+      write_register(CREDIT_LIMIT + 16'd8, 32'd0, ACCEPT);
+      write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
+      push_invalidations(1, 8);
+      push_sync(1, 8'(8'hFA + k));
+      cycles(100);
+      write_register(CTRL, ctrl_ports(8'hFB), ACCEPT);
+      requests_seen = requests;
+      fork
+        write_flush(k == 1 ? 32'h0000_0005 : 32'h0000_0004, ANY_OUTCOME);
+        begin
+          after_request(requests_seen, 1.1 + 4.3 * k);
+          mgmt_reset(16.0);
+        end
+      join
+      check_register(STATUS);
+      check_register(WRITE_ERROR);
+      mgmt_cycles(24);
+      write_flush(32'h0000_0004, ACCEPT);
+      wait_done(2000, "flush, management reset");
+      check_isolation_registers(2);
+      expect_idle("flush after a management reset");
+      write_register(WRITE_ERROR, 32'h1);
+      write_register(CREDIT_LIMIT + 16'd8, 32'd16, ACCEPT);
+      write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
+    end
+  endtask
+
+  task automatic test_flush();
+    flush_full_skids();
+    for (int offset = -2; offset <= 5; offset++) flush_against_credit(offset);
+    flush_without_effect();
+    flush_fabric_reset();
+    flush_mgmt_reset();
+    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 8, 30, 1, 4);
+    push_random(200, 8, 4'hF);
+    final_sync(0, 8'hFE);
+    wait_done(4000, "flush, end");
+    check_registers();
+  endtask
 `endif
 
   // --------------------------------------------------------------------------
