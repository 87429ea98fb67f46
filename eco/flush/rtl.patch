Release 2.1: agent port flush (PORT_FLUSH at 0x0060). The patch applies to
the locked RTL of release 2.0.1 with 'patch -p1'; make applies it to a copy
in build/flush/src. Register unit: decode, refusal and the registered flush
pulse. Agent port: the skid pointers, credit count and compares cleared, and
no send in the cycle of the clear. Fan-out: the port's free count set full.
Hub: the wiring.

--- a/rtl/ivh_agent_port.sv
+++ b/rtl/ivh_agent_port.sv
@@ -9,6 +9,9 @@
   input  logic                    reset_n,
   input  logic                    scan_en,
 
+  // flush of a disabled port, registered beside the port
+  input  logic                    flush,
+
   // skid write from the fanout
   input  logic                    skid_write,
   input  logic [MESSAGE_BITS-1:0] skid_message,
@@ -71,7 +74,8 @@
   end
 
   // ---------------------------------------------------------------- skid pointers
-  assign send         = (held != '0) && below_limit;
+  // A flushed skid sends nothing in the cycle of its clearing.
+  assign send         = (held != '0) && below_limit && !flush;
   assign skid_release = send;
 
   always_ff @(posedge clk) begin
@@ -79,6 +83,10 @@
       write_index <= '0;
       read_index  <= '0;
       held        <= '0;
+    end else if (flush) begin
+      write_index <= '0;
+      read_index  <= '0;
+      held        <= '0;
     end else begin
       if (skid_write) begin
         write_index <= (write_index == INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : write_index + 1'b1;
@@ -173,6 +181,11 @@
       below_limit        <= 1'b0;
       none_outstanding   <= 1'b1;
       one_outstanding    <= 1'b0;
+    end else if (flush) begin
+      credit_outstanding <= '0;
+      below_limit        <= (CREDIT_BITS'(0) < credit_limit);
+      none_outstanding   <= 1'b1;
+      one_outstanding    <= 1'b0;
     end else begin
       credit_outstanding <= outstanding_next;
       if (count_up) begin
--- a/rtl/ivh_fanout.sv
+++ b/rtl/ivh_fanout.sv
@@ -9,6 +9,7 @@
   input  logic                        reset_n,
   input  logic                        scan_en,
   input  logic [AGENT_PORTS-1:0]      port_enable,
+  input  logic [AGENT_PORTS-1:0]      port_flush,
 
   // queue head
   input  logic                        head_valid,
@@ -66,6 +67,9 @@
       if (!reset_n) begin
         free[port]     <= FREE_BITS'(SKID_DEPTH);
         has_free[port] <= 1'b1;
+      end else if (port_flush[port]) begin
+        free[port]     <= FREE_BITS'(SKID_DEPTH);
+        has_free[port] <= 1'b1;
       end else begin
         free[port]     <= free_next[port];
         has_free[port] <= (free_next[port] != '0);
--- a/rtl/ivh_hub.sv
+++ b/rtl/ivh_hub.sv
@@ -156,6 +156,7 @@
   logic [AGENT_PORTS-1:0]                          skid_write;
   logic [AGENT_PORTS-1:0]                          skid_release;
   logic [AGENT_PORTS-1:0][CREDIT_BITS-1:0]         credit_limit;
+  logic [AGENT_PORTS-1:0]                          port_flush;
   logic [AGENT_PORTS-1:0][CREDIT_BITS-1:0]         credit_outstanding;
   logic [AGENT_PORTS-1:0]                          credit_error;
   logic [AGENT_PORTS-1:0]                          port_busy;
@@ -343,6 +344,7 @@
     .reset_n            (reset_n),
     .scan_en            (scan_en),
     .port_enable        (port_enable),
+    .port_flush         (port_flush),
     .head_valid         (head_valid),
     .head_epoch         (head_message[EPOCH_MSB:EPOCH_LSB]),
     .head_operation     (head_message[OPERATION_MSB:OPERATION_LSB]),
@@ -364,6 +366,7 @@
       .clk                (clk),
       .reset_n            (reset_n),
       .scan_en            (scan_en),
+      .flush              (port_flush[port]),
       .skid_write         (skid_write[port]),
       .skid_message       (head_message),
       .skid_release       (skid_release[port]),
@@ -456,6 +459,7 @@
     .ingress_enable     (ingress_enable),
     .port_enable        (port_enable),
     .credit_limit       (credit_limit),
+    .port_flush         (port_flush),
     .ack_error          (ack_error),
     .credit_error       (credit_error),
     .credit_outstanding (credit_outstanding),
--- a/rtl/ivh_regs.sv
+++ b/rtl/ivh_regs.sv
@@ -20,6 +20,7 @@
   output logic [INGRESS_PORTS-1:0]                       ingress_enable,
   output logic [AGENT_PORTS-1:0]                         port_enable,
   output logic [AGENT_PORTS-1:0][CREDIT_BITS-1:0]        credit_limit,
+  output logic [AGENT_PORTS-1:0]                         port_flush,
 
   // error events
   input  logic [AGENT_PORTS-1:0]                         ack_error,
@@ -45,6 +46,7 @@
   localparam logic [ADDRESS_BITS-1:0] ADDRESS_INGRESS_LEVEL = 16'h001C;
   localparam logic [ADDRESS_BITS-1:0] ADDRESS_CREDIT_LIMIT  = 16'h0020;
   localparam logic [ADDRESS_BITS-1:0] ADDRESS_CREDIT_OUT    = 16'h0040;
+  localparam logic [ADDRESS_BITS-1:0] ADDRESS_PORT_FLUSH    = 16'h0060;
 
   logic                         write_access;
   logic                         ctrl_write;
@@ -56,6 +58,9 @@
   logic [AGENT_PORTS-1:0]       limit_write;
   logic [AGENT_PORTS-1:0]       limit_refused;
   logic [AGENT_PORTS-1:0]       limit_load;
+  logic                         flush_write;
+  logic                         flush_refused;
+  logic [AGENT_PORTS-1:0]       flush_pulse;
 
   logic                         write_error;
   logic [AGENT_PORTS-1:0]       ack_error_flags;
@@ -72,6 +77,7 @@
   // ---------------------------------------------------------------- write decode
   assign write_access = access_valid && access_write;
   assign ctrl_write   = write_access && (access_address == ADDRESS_CTRL);
+  assign flush_write  = write_access && (access_address == ADDRESS_PORT_FLUSH);
 
   always_comb begin
     for (int port = 0; port < AGENT_PORTS; port++) begin
@@ -98,6 +104,11 @@
   assign ctrl_load    = ctrl_write && !ctrl_refused;
   assign limit_load   = limit_write & ~limit_refused;
 
+  // A flush is refused whole when it names an enabled port; bits written 0
+  // name no port.
+  assign flush_refused = flush_write && (|(access_write_data[AGENT_PORTS-1:0] & port_enable));
+  assign flush_pulse   = {AGENT_PORTS{flush_write && !flush_refused}} & access_write_data[AGENT_PORTS-1:0];
+
   // ---------------------------------------------------------------- control register
   // Gated banks take their reset through the gate enable.
   ivh_clock_gate u_ctrl_gate (
@@ -140,6 +151,18 @@
     assign credit_limit[port] = limit;
   end
 
+  // ---------------------------------------------------------------- port flush
+  // PORT_FLUSH holds no state. The accepted write's pulse is registered once,
+  // and the register is placed beside the skid pointers, credit counters and
+  // free counts that it clears in the next cycle.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      port_flush <= '0;
+    end else begin
+      port_flush <= flush_pulse;
+    end
+  end
+
   // ---------------------------------------------------------------- error flags
   // A flag set by an event in the cycle of its clearing write stays set.
   assign write_error_clear  = write_access && (access_address == ADDRESS_WRITE_ERROR) && access_write_data[0];
@@ -152,7 +175,7 @@
       ack_error_flags    <= '0;
       credit_error_flags <= '0;
     end else begin
-      write_error        <= ctrl_refused || (|limit_refused) || (write_error && !write_error_clear);
+      write_error        <= ctrl_refused || (|limit_refused) || flush_refused || (write_error && !write_error_clear);
       ack_error_flags    <= ack_error | (ack_error_flags & ~ack_error_clear);
       credit_error_flags <= credit_error | (credit_error_flags & ~credit_error_clear);
     end
