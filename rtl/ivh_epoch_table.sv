// ============================================================================
// ivh_epoch_table.sv  Epoch state and issued count per window slot
// ============================================================================

module ivh_epoch_table
  import ivh_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // issue station
  input  logic                                   issue_valid,
  input  logic [EPOCH_BITS-1:0]                  issue_epoch,
  input  logic                                   issue_open,
  input  logic                                   issue_close,
  input  logic                                   issue_invalidation,

  // retirement
  input  logic [EPOCH_SLOTS-1:0]                 retire_free,
  output logic [EPOCH_SLOTS-1:0]                 slot_closed,

  // scoreboard read ports
  input  logic [AGENT_PORTS-1:0][EPOCH_BITS-1:0] read_epoch,
  output logic [AGENT_PORTS-1:0]                 read_known,
  output logic [AGENT_PORTS-1:0][COUNT_BITS-1:0] read_count
);

  epoch_state_t           state  [EPOCH_SLOTS];
  logic [UPPER_BITS-1:0]  upper  [EPOCH_SLOTS];
  logic [COUNT_BITS-1:0]  issued [EPOCH_SLOTS];

  logic [SLOT_BITS-1:0]   issue_slot;
  logic [EPOCH_SLOTS-1:0] issue_hit;
  logic [COUNT_BITS-1:0]  open_count;
  logic [COUNT_BITS-1:0]  next_count;
  logic [EPOCH_SLOTS-1:0] held;

  // ---------------------------------------------------------------- issue decode
  assign issue_slot = issue_epoch[SLOT_BITS-1:0];

  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      issue_hit[slot] = issue_valid && (issue_slot == SLOT_BITS'(slot));
    end
  end

  // ---------------------------------------------------------------- slot state
  // An issue and a retirement never meet on one slot, because a closed epoch
  // takes no further issue and its slot reopens only after the release.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      if (!reset_n) begin
        state[slot] <= EPOCH_FREE;
      end else if (issue_hit[slot] && issue_close) begin
        state[slot] <= EPOCH_CLOSED;
      end else if (issue_hit[slot] && issue_open) begin
        state[slot] <= EPOCH_OPEN;
      end else if (retire_free[slot]) begin
        state[slot] <= EPOCH_FREE;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      slot_closed[slot] = (state[slot] == EPOCH_CLOSED);
    end
  end

  // ---------------------------------------------------------------- issued count of the open epoch
  // Every issue that does not open an epoch belongs to the newest open one,
  // so a single counter serves all slots.
  assign next_count = (issue_open ? '0 : open_count) + COUNT_BITS'(issue_invalidation);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_count <= '0;
    end else if (issue_valid) begin
      open_count <= next_count;
    end
  end

  // ---------------------------------------------------------------- epoch number and issued count
  // Every issue to a slot carries the slot's own epoch number, so the upper
  // bits are loaded on each one rather than on the open alone.
  for (genvar slot = 0; slot < EPOCH_SLOTS; slot++) begin : g_slot
    logic                  entry_clk;
    logic [UPPER_BITS-1:0] upper_q;
    logic [COUNT_BITS-1:0] issued_q;

    ivh_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_hit[slot] && (issue_open || issue_invalidation)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      upper_q  <= issue_epoch[EPOCH_BITS-1:SLOT_BITS];
      issued_q <= next_count;
    end

    assign upper[slot]  = upper_q;
    assign issued[slot] = issued_q;
  end

  // ---------------------------------------------------------------- scoreboard read ports
  // Each port returns the entry as it stands after this edge's issue, which
  // is the value in the scoreboard's update cycle. A retirement at this edge
  // is not seen, because every further ack to a retired epoch overflows its
  // count and is dropped in any case.
  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      held[slot] = (state[slot] != EPOCH_FREE);
    end
  end

  for (genvar port = 0; port < AGENT_PORTS; port++) begin : g_read
    logic [SLOT_BITS-1:0]  slot;
    logic                  slot_issue;
    logic                  epoch_opens;
    logic                  entry_held;
    logic [UPPER_BITS-1:0] entry_upper;
    logic [COUNT_BITS-1:0] entry_issued;

    assign slot        = read_epoch[port][SLOT_BITS-1:0];
    assign slot_issue  = issue_valid && (issue_slot == slot);
    assign epoch_opens = slot_issue && issue_open && (issue_epoch == read_epoch[port]);

    always_comb begin
      entry_held   = 1'b0;
      entry_upper  = '0;
      entry_issued = '0;
      for (int index = 0; index < EPOCH_SLOTS; index++) begin
        if (slot == SLOT_BITS'(index)) begin
          entry_held   = entry_held | held[index];
          entry_upper  = entry_upper | upper[index];
          entry_issued = entry_issued | issued[index];
        end
      end
    end

    assign read_known[port] = (entry_held && entry_upper == read_epoch[port][EPOCH_BITS-1:SLOT_BITS]) || epoch_opens;
    assign read_count[port] = slot_issue ? next_count : entry_issued;
  end

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (reset_n && issue_valid) begin
      assert (!issue_open || state[issue_slot] == EPOCH_FREE)
        else $error("epoch %0d opens on a slot in use", issue_epoch);
      assert (issue_open || (state[issue_slot] == EPOCH_OPEN && upper[issue_slot] == issue_epoch[EPOCH_BITS-1:SLOT_BITS]))
        else $error("issue to epoch %0d, which is not open", issue_epoch);
      assert (issue_open || !issue_invalidation || open_count != '1)
        else $error("epoch %0d takes more than %0d invalidations", issue_epoch, EPOCH_LIMIT);
      assert (issue_open || issued[issue_slot] == open_count)
        else $error("issue to epoch %0d, which is not the newest open epoch", issue_epoch);
      assert (!retire_free[issue_slot])
        else $error("epoch %0d retires in the cycle of an issue", issue_epoch);
    end
  end

endmodule
