// ============================================================================
// ivh_regs.sv  Configuration and status registers, fabric domain
// ============================================================================

module ivh_regs
  import ivh_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset_n,
  input  logic                                           scan_en,

  // access from the bridge
  input  logic                                           access_valid,
  input  logic                                           access_write,
  input  logic [ADDRESS_BITS-1:0]                        access_address,
  input  logic [DATA_BITS-1:0]                           access_write_data,
  output logic [DATA_BITS-1:0]                           access_read_data,

  // configuration
  output logic [INGRESS_PORTS-1:0]                       ingress_enable,
  output logic [AGENT_PORTS-1:0]                         port_enable,
  output logic [AGENT_PORTS-1:0][CREDIT_BITS-1:0]        credit_limit,
  output logic [AGENT_PORTS-1:0]                         port_flush,

  // error events
  input  logic [AGENT_PORTS-1:0]                         ack_error,
  input  logic [AGENT_PORTS-1:0]                         credit_error,

  // status
  input  logic [AGENT_PORTS-1:0][CREDIT_BITS-1:0]        credit_outstanding,
  input  logic [AGENT_PORTS-1:0]                         port_busy,
  input  logic [INGRESS_PORTS-1:0][INGRESS_LEVEL_BITS-1:0] ingress_level,
  input  logic [QUEUE_LEVEL_BITS-1:0]                    queue_level,
  input  logic [EPOCH_BITS-1:0]                          next_epoch,
  input  logic [EPOCH_BITS-1:0]                          release_epoch
);

  // ---------------------------------------------------------------- register map
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_CTRL          = 16'h0000;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_STATUS        = 16'h0004;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_WRITE_ERROR   = 16'h0008;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_ACK_ERROR     = 16'h000C;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_CREDIT_ERROR  = 16'h0010;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_EPOCH         = 16'h0014;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_QUEUE_LEVEL   = 16'h0018;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_INGRESS_LEVEL = 16'h001C;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_CREDIT_LIMIT  = 16'h0020;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_CREDIT_OUT    = 16'h0040;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_PORT_FLUSH    = 16'h0060;

  logic                         write_access;
  logic                         ctrl_write;
  logic [AGENT_PORTS-1:0]       enable_set;
  logic [AGENT_PORTS-1:0]       port_locked;
  logic                         ctrl_refused;
  logic                         ctrl_load;
  logic                         ctrl_clk;
  logic [AGENT_PORTS-1:0]       limit_write;
  logic [AGENT_PORTS-1:0]       limit_refused;
  logic [AGENT_PORTS-1:0]       limit_load;
  logic                         flush_write;
  logic                         flush_refused;
  logic [AGENT_PORTS-1:0]       flush_pulse;

  logic                         write_error;
  logic [AGENT_PORTS-1:0]       ack_error_flags;
  logic [AGENT_PORTS-1:0]       credit_error_flags;
  logic                         write_error_clear;
  logic [AGENT_PORTS-1:0]       ack_error_clear;
  logic [AGENT_PORTS-1:0]       credit_error_clear;

  logic                         idle;
  logic                         idle_next;
  logic [EPOCH_BITS-1:0]        outstanding;
  logic [INGRESS_PORTS-1:0]     ingress_empty;

  // ---------------------------------------------------------------- write decode
  assign write_access = access_valid && access_write;
  assign ctrl_write   = write_access && (access_address == ADDRESS_CTRL);
  assign flush_write  = write_access && (access_address == ADDRESS_PORT_FLUSH);

  always_comb begin
    for (int port = 0; port < AGENT_PORTS; port++) begin
      limit_write[port] = write_access && (access_address == ADDRESS_CREDIT_LIMIT + ADDRESS_BITS'(4 * port));
    end
  end

  // ---------------------------------------------------------------- write rules
  // An agent port enable clears at any time, which isolates the port. It
  // sets only while the hub is idle and the port has no credit outstanding,
  // and one enable against the rule refuses the whole write, ingress enables
  // included. A limit changes only on a disabled port with an empty skid and
  // no credit outstanding, because the port's registered limit compare
  // assumes that nothing is sent in the cycle after the write.
  always_comb begin
    for (int port = 0; port < AGENT_PORTS; port++) begin
      enable_set[port]    = access_write_data[8 + port] && !port_enable[port];
      port_locked[port]   = !idle || (credit_outstanding[port] != '0);
      limit_refused[port] = limit_write[port] && (port_enable[port] || port_busy[port] || (credit_outstanding[port] != '0));
    end
  end

  assign ctrl_refused = ctrl_write && (|(enable_set & port_locked));
  assign ctrl_load    = ctrl_write && !ctrl_refused;
  assign limit_load   = limit_write & ~limit_refused;

  // A flush is refused whole when it names an enabled port; bits written 0
  // name no port.
  assign flush_refused = flush_write && (|(access_write_data[AGENT_PORTS-1:0] & port_enable));
  assign flush_pulse   = {AGENT_PORTS{flush_write && !flush_refused}} & access_write_data[AGENT_PORTS-1:0];

  // ---------------------------------------------------------------- control register
  // Gated banks take their reset through the gate enable.
  ivh_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!reset_n) begin
      ingress_enable <= '0;
      port_enable    <= '0;
    end else begin
      ingress_enable <= access_write_data[INGRESS_PORTS-1:0];
      port_enable    <= access_write_data[8 +: AGENT_PORTS];
    end
  end

  // ---------------------------------------------------------------- credit limits
  for (genvar port = 0; port < AGENT_PORTS; port++) begin : g_limit
    logic                   limit_clk;
    logic [CREDIT_BITS-1:0] limit;

    ivh_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_load[port] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!reset_n) begin
        limit <= '0;
      end else begin
        limit <= access_write_data[CREDIT_BITS-1:0];
      end
    end

    assign credit_limit[port] = limit;
  end

  // ---------------------------------------------------------------- port flush
  // PORT_FLUSH holds no state. The accepted write's pulse is registered once,
  // and the register is placed beside the skid pointers, credit counters and
  // free counts that it clears in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_flush <= '0;
    end else begin
      port_flush <= flush_pulse;
    end
  end

  // ---------------------------------------------------------------- error flags
  // A flag set by an event in the cycle of its clearing write stays set.
  assign write_error_clear  = write_access && (access_address == ADDRESS_WRITE_ERROR) && access_write_data[0];
  assign ack_error_clear    = {AGENT_PORTS{write_access && (access_address == ADDRESS_ACK_ERROR)}} & access_write_data[AGENT_PORTS-1:0];
  assign credit_error_clear = {AGENT_PORTS{write_access && (access_address == ADDRESS_CREDIT_ERROR)}} & access_write_data[AGENT_PORTS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_error        <= 1'b0;
      ack_error_flags    <= '0;
      credit_error_flags <= '0;
    end else begin
      write_error        <= ctrl_refused || (|limit_refused) || flush_refused || (write_error && !write_error_clear);
      ack_error_flags    <= ack_error | (ack_error_flags & ~ack_error_clear);
      credit_error_flags <= credit_error | (credit_error_flags & ~credit_error_clear);
    end
  end

  // ---------------------------------------------------------------- idle status
  // Idle is registered, so a write sees it one cycle late. That is safe,
  // because an epoch opened in that cycle issues its first message only
  // after the write has taken effect.
  assign outstanding = next_epoch - release_epoch;

  always_comb begin
    for (int port = 0; port < INGRESS_PORTS; port++) begin
      ingress_empty[port] = (ingress_level[port] == '0);
    end
  end

  assign idle_next = (&ingress_empty) && (queue_level == '0) && !(|port_busy) && (outstanding == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_next;
    end
  end

  // ---------------------------------------------------------------- read mux
  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDRESS_CTRL: begin
        access_read_data[INGRESS_PORTS-1:0] = ingress_enable;
        access_read_data[8 +: AGENT_PORTS]  = port_enable;
      end
      ADDRESS_STATUS: begin
        access_read_data[0] = idle;
      end
      ADDRESS_WRITE_ERROR: begin
        access_read_data[0] = write_error;
      end
      ADDRESS_ACK_ERROR: begin
        access_read_data[AGENT_PORTS-1:0] = ack_error_flags;
      end
      ADDRESS_CREDIT_ERROR: begin
        access_read_data[AGENT_PORTS-1:0] = credit_error_flags;
      end
      ADDRESS_EPOCH: begin
        access_read_data[7:0]   = next_epoch;
        access_read_data[15:8]  = release_epoch;
        access_read_data[22:16] = outstanding[6:0];
      end
      ADDRESS_QUEUE_LEVEL: begin
        access_read_data[QUEUE_LEVEL_BITS-1:0] = queue_level;
      end
      ADDRESS_INGRESS_LEVEL: begin
        for (int port = 0; port < INGRESS_PORTS; port++) begin
          access_read_data[8 * port +: INGRESS_LEVEL_BITS] = ingress_level[port];
        end
      end
      default: begin
        for (int port = 0; port < AGENT_PORTS; port++) begin
          if (access_address == ADDRESS_CREDIT_LIMIT + ADDRESS_BITS'(4 * port)) begin
            access_read_data[CREDIT_BITS-1:0] = credit_limit[port];
          end
          if (access_address == ADDRESS_CREDIT_OUT + ADDRESS_BITS'(4 * port)) begin
            access_read_data[CREDIT_BITS-1:0] = credit_outstanding[port];
          end
        end
      end
    endcase
  end

endmodule
