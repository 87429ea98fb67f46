// ============================================================================
// ivh_arbiter.sv  Round-robin grant over the ingress heads
// ============================================================================

module ivh_arbiter
  import ivh_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,

  // ingress heads
  input  logic [INGRESS_PORTS-1:0]                  request,
  input  logic [INGRESS_PORTS-1:0][MESSAGE_BITS-1:0] request_message,
  output logic [INGRESS_PORTS-1:0]                  grant,

  // toward the ordered queue
  input  logic                                      accept,
  output logic                                      grant_valid,
  output logic [MESSAGE_BITS-1:0]                   grant_message
);

  localparam int PORT_BITS = $clog2(INGRESS_PORTS);

  logic [PORT_BITS-1:0]     last_port;
  logic [INGRESS_PORTS-1:0] after_last;
  logic [INGRESS_PORTS-1:0] masked;
  logic [INGRESS_PORTS-1:0] pool;
  logic [INGRESS_PORTS-1:0] select;
  logic [PORT_BITS-1:0]     select_port;
  logic                     found;

  // ---------------------------------------------------------------- selection
  // Ports after the last one granted come first, and the lowest requesting
  // port of that pool wins. The selection does not wait for accept, so the
  // message mux settles in parallel with the queue's stall.
  always_comb begin
    for (int port = 0; port < INGRESS_PORTS; port++) begin
      after_last[port] = (PORT_BITS'(port) > last_port);
    end
  end

  assign masked = request & after_last;
  assign pool   = (masked != '0) ? masked : request;
  assign select = pool & (~pool + 1'b1);
  assign found  = (request != '0);

  always_comb begin
    select_port = '0;
    for (int port = 0; port < INGRESS_PORTS; port++) begin
      select_port = select_port | (select[port] ? PORT_BITS'(port) : '0);
    end
  end

  assign grant       = select & {INGRESS_PORTS{accept}};
  assign grant_valid = found && accept;

  // ---------------------------------------------------------------- message mux
  always_comb begin
    grant_message = '0;
    for (int port = 0; port < INGRESS_PORTS; port++) begin
      grant_message = grant_message | (request_message[port] & {MESSAGE_BITS{select[port]}});
    end
  end

  // ---------------------------------------------------------------- pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_port <= PORT_BITS'(INGRESS_PORTS - 1);
    end else if (grant_valid) begin
      last_port <= select_port;
    end
  end

endmodule
