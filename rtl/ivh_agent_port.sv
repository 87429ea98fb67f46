// ============================================================================
// ivh_agent_port.sv  Agent port skid, credit counter and edge registers
// ============================================================================

module ivh_agent_port
  import ivh_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // flush of a disabled port, registered beside the port
  input  logic                    flush,

  // skid write from the fanout
  input  logic                    skid_write,
  input  logic [MESSAGE_BITS-1:0] skid_message,
  output logic                    skid_release,

  // credits
  input  logic [CREDIT_BITS-1:0]  credit_limit,
  output logic [CREDIT_BITS-1:0]  credit_outstanding,
  output logic                    credit_error,
  output logic                    port_busy,

  // multicast port
  output logic                    multicast_valid,
  output logic [MESSAGE_BITS-1:0] multicast_message,
  input  logic                    multicast_credit
);

  localparam int INDEX_BITS = (SKID_DEPTH > 1) ? $clog2(SKID_DEPTH) : 1;
  localparam int HELD_BITS  = $clog2(SKID_DEPTH + 1);

  logic [MESSAGE_BITS-1:0] entry [SKID_DEPTH];
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [HELD_BITS-1:0]    held;
  logic                    send;
  logic [MESSAGE_BITS-1:0] read_entry;

  logic                    output_clk;
  logic                    output_valid;
  logic                    credit_q;
  logic                    credit_taken;
  logic [CREDIT_BITS-1:0]  outstanding_next;
  logic [CREDIT_BITS-1:0]  outstanding_up;
  logic [CREDIT_BITS-1:0]  outstanding_down;
  logic                    count_up;
  logic                    count_down;
  logic                    below_limit;
  logic                    none_outstanding;
  logic                    one_outstanding;

  // ---------------------------------------------------------------- skid entries
  // The skid sits beside the fanout, and its free-entry loop of two cycles
  // sets the lower bound of 2 on SKID_DEPTH (upper bound 6).
  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_entry
    logic                    entry_clk;
    logic [MESSAGE_BITS-1:0] value;

    ivh_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_write && (write_index == INDEX_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= skid_message;
    end

    assign entry[slot] = value;
  end

  // ---------------------------------------------------------------- skid pointers
  // A flushed skid sends nothing in the cycle of its clearing.
  assign send         = (held != '0) && below_limit && !flush;
  assign skid_release = send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      held        <= '0;
    end else if (flush) begin
      write_index <= '0;
      read_index  <= '0;
      held        <= '0;
    end else begin
      if (skid_write) begin
        write_index <= (write_index == INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (send) begin
        read_index <= (read_index == INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (skid_write && !send) begin
        held <= held + 1'b1;
      end else if (send && !skid_write) begin
        held <= held - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- multicast output register
  // This register and the credit register below are placed at the east edge.
  ivh_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Index codes at and above SKID_DEPTH are never reached, and read zero
  // so that the netlist is held to a defined value there.
  always_comb begin
    read_entry = '0;
    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
      if (read_index == INDEX_BITS'(slot)) begin
        read_entry = entry[slot];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    multicast_message <= read_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= send;
    end
  end

  assign multicast_valid = output_valid && reset_n;

  // ---------------------------------------------------------------- credit input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= multicast_credit;
    end
  end

  // ---------------------------------------------------------------- credit counter
  // The counter runs one cycle ahead on sends and one behind on credits. A
  // credit is judged against the count at the port in its own cycle, which
  // leaves out the message now in the output register.
  assign credit_taken = credit_q && !(none_outstanding || (one_outstanding && output_valid));
  assign credit_error = credit_q && !credit_taken;

  // The three counts that a cycle can end with, and their compares, are
  // formed from the count register and the limit alone, beside the credit
  // test. The east-edge registers then reach the counter through the credit
  // test and one select, and the loop keeps its cycle count (1100 grade,
  // credit loop class).
  assign count_up         = send && !credit_taken;
  assign count_down       = credit_taken && !send;
  assign outstanding_up   = credit_outstanding + 1'b1;
  assign outstanding_down = credit_outstanding - 1'b1;

  always_comb begin
    if (count_up) begin
      outstanding_next = outstanding_up;
    end else if (count_down) begin
      outstanding_next = outstanding_down;
    end else begin
      outstanding_next = credit_outstanding;
    end
  end

  // The compares are registered from the next count, so send and the credit
  // test start from flops. The limit changes only while the port is disabled
  // and its skid is empty, so a compare one cycle old is never used.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_outstanding <= '0;
      below_limit        <= 1'b0;
      none_outstanding   <= 1'b1;
      one_outstanding    <= 1'b0;
    end else if (flush) begin
      credit_outstanding <= '0;
      below_limit        <= (CREDIT_BITS'(0) < credit_limit);
      none_outstanding   <= 1'b1;
      one_outstanding    <= 1'b0;
    end else begin
      credit_outstanding <= outstanding_next;
      if (count_up) begin
        below_limit      <= (outstanding_up < credit_limit);
        none_outstanding <= (outstanding_up == '0);
        one_outstanding  <= (outstanding_up == CREDIT_BITS'(1));
      end else if (count_down) begin
        below_limit      <= (outstanding_down < credit_limit);
        none_outstanding <= (outstanding_down == '0);
        one_outstanding  <= (outstanding_down == CREDIT_BITS'(1));
      end else begin
        below_limit      <= (credit_outstanding < credit_limit);
        none_outstanding <= (credit_outstanding == '0);
        one_outstanding  <= (credit_outstanding == CREDIT_BITS'(1));
      end
    end
  end

  assign port_busy = (held != '0) || output_valid;

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!skid_write || (held != HELD_BITS'(SKID_DEPTH)) || send)
        else $error("skid written while full");
      assert ((int'(read_index) < SKID_DEPTH) && (int'(write_index) < SKID_DEPTH))
        else $error("skid index at or above SKID_DEPTH: read %0d, write %0d", read_index, write_index);
    end
  end

endmodule
