// ============================================================================
// ivh_fanout.sv  Issue decision, skid free counts and issue station
// ============================================================================

module ivh_fanout
  import ivh_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic [AGENT_PORTS-1:0]      port_enable,
  input  logic [AGENT_PORTS-1:0]      port_flush,

  // queue head
  input  logic                        head_valid,
  input  logic [EPOCH_BITS-1:0]       head_epoch,
  input  logic [OPERATION_MSB:0]      head_operation,
  input  logic                        head_open,
  input  logic                        head_close,
  output logic                        head_pop,

  // skids
  output logic [AGENT_PORTS-1:0]      skid_write,
  input  logic [AGENT_PORTS-1:0]      skid_release,

  // issue station toward the epoch table and scoreboards
  output logic                        issue_valid,
  output logic [EPOCH_BITS-1:0]       issue_epoch,
  output logic                        issue_open,
  output logic                        issue_close,
  output logic                        issue_invalidation
);

  localparam int FREE_BITS = $clog2(SKID_DEPTH + 1);

  logic [FREE_BITS-1:0]   free [AGENT_PORTS];
  logic [FREE_BITS-1:0]   free_next [AGENT_PORTS];
  logic [AGENT_PORTS-1:0] has_free;
  logic                   issue;
  logic                   station_clk;

  // ---------------------------------------------------------------- issue decision
  // A disabled port takes no message and never holds the head.
  assign issue      = head_valid && (&(has_free | ~port_enable));
  assign head_pop   = issue;
  assign skid_write = port_enable & {AGENT_PORTS{issue}};

  // ---------------------------------------------------------------- free entries
  // The free-entry loop is two cycles long: an entry written at the end of
  // the issue cycle can leave the skid in the next cycle, and its release
  // reaches these counters at the end of that cycle. SKID_DEPTH must be at
  // least 2 for a port with credits to take one message a cycle.
  always_comb begin
    for (int port = 0; port < AGENT_PORTS; port++) begin
      if (skid_write[port] && !skid_release[port]) begin
        free_next[port] = free[port] - 1'b1;
      end else if (skid_release[port] && !skid_write[port]) begin
        free_next[port] = free[port] + 1'b1;
      end else begin
        free_next[port] = free[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < AGENT_PORTS; port++) begin
      if (!reset_n) begin
        free[port]     <= FREE_BITS'(SKID_DEPTH);
        has_free[port] <= 1'b1;
      end else if (port_flush[port]) begin
        free[port]     <= FREE_BITS'(SKID_DEPTH);
        has_free[port] <= 1'b1;
      end else begin
        free[port]     <= free_next[port];
        has_free[port] <= (free_next[port] != '0);
      end
    end
  end

  // ---------------------------------------------------------------- issue station
  // One station carries the issue east, and the epoch table and every
  // scoreboard apply it at the edge that ends its cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  ivh_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    issue_epoch        <= head_epoch;
    issue_open         <= head_open;
    issue_close        <= head_close;
    issue_invalidation <= (head_operation != OPERATION_SYNC);
  end

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (reset_n) begin
      for (int port = 0; port < AGENT_PORTS; port++) begin
        assert (free[port] <= FREE_BITS'(SKID_DEPTH))
          else $error("skid %0d free count above its depth", port);
        assert (!skid_write[port] || (free[port] != '0))
          else $error("skid %0d written while full", port);
      end
    end
  end

endmodule
