// ============================================================================
// ivh_mgmt_bridge.sv  Register port and handshake crossing
// ============================================================================

module ivh_mgmt_bridge
  import ivh_pkg::*;
(
  input  logic                    scan_en,

  // register port, management domain
  input  logic                    mgmt_clk,
  input  logic                    mgmt_reset_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [ADDRESS_BITS-1:0] reg_addr,
  input  logic [DATA_BITS-1:0]    reg_wdata,
  output logic                    reg_ack,
  output logic [DATA_BITS-1:0]    reg_rdata,

  // register access, fabric domain
  input  logic                    clk,
  input  logic                    reset_n,
  output logic                    access_valid,
  output logic                    access_write,
  output logic [ADDRESS_BITS-1:0] access_address,
  output logic [DATA_BITS-1:0]    access_write_data,
  input  logic [DATA_BITS-1:0]    access_read_data
);

  localparam int HOLDOFF_BITS = 4;

  typedef enum logic [2:0] {
    PORT_IDLE    = 3'd0,
    PORT_WAIT    = 3'd1,
    PORT_CHECK   = 3'd2,
    PORT_REPLAY  = 3'd3,
    PORT_RELEASE = 3'd4
  } port_state_t;

  typedef enum logic [1:0] {
    FABRIC_IDLE        = 2'd0,
    FABRIC_ACCESS      = 2'd1,
    FABRIC_ACKNOWLEDGE = 2'd2
  } fabric_state_t;

  port_state_t             port_state;
  logic                    request_q;
  logic                    ack_q;
  logic                    silent;
  logic                    acknowledge_synced;
  logic                    fabric_alive_synced;
  logic                    fabric_alive_q;
  logic                    fabric_reset_seen;
  logic                    reset_since;
  logic [1:0]              check_count;
  logic                    port_accept;
  logic                    port_done;
  logic                    held_clk;
  logic                    held_write;
  logic [ADDRESS_BITS-1:0] held_address;
  logic [DATA_BITS-1:0]    held_data;
  logic                    result_clk;

  fabric_state_t           fabric_state;
  logic                    acknowledge_q;
  logic                    request_synced;
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic                    holdoff_done;
  logic                    capture;
  logic                    capture_clk;
  logic                    read_hold_clk;
  logic [DATA_BITS-1:0]    read_hold;

  // ================================================================ management domain

  // ---------------------------------------------------------------- fabric reset watch
  // A fabric reset may come after the fabric has performed an access, so an
  // access whose acknowledge crosses with the reset, or up to the edge at
  // which the requester samples reg_ack, is sent again once.
  ivh_sync u_fabric_reset_sync (
    .clk      (mgmt_clk),
    .reset_n  (mgmt_reset_n),
    .data_in  (reset_n),
    .data_out (fabric_alive_synced)
  );

  assign reset_since = fabric_reset_seen || (fabric_alive_q && !fabric_alive_synced);

  // ---------------------------------------------------------------- request handshake
  // A new request is taken only once the fabric side has dropped the
  // acknowledge of the last one, also after a management reset.
  assign port_accept = (port_state == PORT_IDLE) && reg_req && !acknowledge_synced;
  assign port_done   = (port_state == PORT_WAIT) && acknowledge_synced && !reset_since && !silent;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_reset_n) begin
      fabric_alive_q <= 1'b0;
    end else begin
      fabric_alive_q <= fabric_alive_synced;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_reset_n) begin
      port_state        <= PORT_IDLE;
      request_q         <= 1'b0;
      ack_q             <= 1'b0;
      silent            <= 1'b0;
      fabric_reset_seen <= 1'b0;
      check_count       <= '0;
    end else begin
      ack_q             <= port_done;
      fabric_reset_seen <= reset_since;
      case (port_state)
        PORT_IDLE: begin
          if (port_accept) begin
            port_state        <= PORT_WAIT;
            request_q         <= 1'b1;
            silent            <= 1'b0;
            fabric_reset_seen <= 1'b0;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_synced) begin
            request_q <= 1'b0;
            if (reset_since) begin
              port_state <= PORT_REPLAY;
            end else if (silent) begin
              port_state <= PORT_RELEASE;
            end else begin
              port_state  <= PORT_CHECK;
              check_count <= '0;
            end
          end else if (reset_since) begin
            // A reset seen before any acknowledge has reset the fabric side
            // too, so it performs the raised request once after its holdoff.
            // Clearing the watch lets that acknowledge end the access.
            fabric_reset_seen <= 1'b0;
          end
        end
        PORT_CHECK: begin
          check_count <= check_count + 1'b1;
          if (check_count == 2'd2) begin
            if (reset_since) begin
              port_state <= PORT_REPLAY;
              silent     <= 1'b1;
            end else begin
              port_state <= PORT_RELEASE;
            end
          end
        end
        PORT_REPLAY: begin
          if (!acknowledge_synced) begin
            port_state        <= PORT_WAIT;
            request_q         <= 1'b1;
            fabric_reset_seen <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_q && mgmt_reset_n;

  // ---------------------------------------------------------------- held request
  // These stay unchanged from the request until the acknowledge has fallen,
  // which covers the fabric side's capture.
  ivh_clock_gate u_held_gate (
    .clk         (mgmt_clk),
    .enable      (port_accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write   <= reg_write;
    held_address <= reg_addr;
    held_data    <= reg_wdata;
  end

  // ---------------------------------------------------------------- read result
  ivh_clock_gate u_result_gate (
    .clk         (mgmt_clk),
    .enable      (port_done || !mgmt_reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!mgmt_reset_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  ivh_sync u_acknowledge_sync (
    .clk      (mgmt_clk),
    .reset_n  (mgmt_reset_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_synced)
  );

  // ================================================================ fabric domain

  ivh_sync u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request_q),
    .data_out (request_synced)
  );

  // ---------------------------------------------------------------- reset holdoff
  // After a fabric reset the request is ignored for 15 cycles. An acknowledge
  // that reached the management side just before the reset then has time to
  // drop the request, which would otherwise be performed a second time.
  assign holdoff_done = (holdoff == '1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holdoff <= '0;
    end else if (!holdoff_done) begin
      holdoff <= holdoff + 1'b1;
    end
  end

  // ---------------------------------------------------------------- access sequence
  assign capture      = (fabric_state == FABRIC_IDLE) && request_synced && holdoff_done;
  assign access_valid = (fabric_state == FABRIC_ACCESS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fabric_state  <= FABRIC_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (fabric_state)
        FABRIC_IDLE: begin
          if (capture) begin
            fabric_state <= FABRIC_ACCESS;
          end
        end
        FABRIC_ACCESS: begin
          fabric_state  <= FABRIC_ACKNOWLEDGE;
          acknowledge_q <= 1'b1;
        end
        default: begin
          if (!request_synced) begin
            fabric_state  <= FABRIC_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- request capture
  ivh_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write      <= held_write;
    access_address    <= held_address;
    access_write_data <= held_data;
  end

  // ---------------------------------------------------------------- read hold
  // The hold register has no reset, so a fabric reset right after the access
  // leaves the value that the management side may still be taking.
  ivh_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= access_read_data;
  end

endmodule
