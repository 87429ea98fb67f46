// ============================================================================
// ivh_retire.sv  In-order retire pointer over the epoch window
// ============================================================================

module ivh_retire
  import ivh_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic [AGENT_PORTS-1:0]                  port_enable,
  input  logic [EPOCH_SLOTS-1:0]                  slot_closed,
  input  logic [AGENT_PORTS-1:0][EPOCH_SLOTS-1:0] port_complete,
  output logic [EPOCH_SLOTS-1:0]                  retire_free,
  output logic [EPOCH_BITS-1:0]                   retire_epoch
);

  logic [EPOCH_SLOTS-1:0] ready;
  logic [EPOCH_SLOTS-1:0] blocked;
  logic [EPOCH_SLOTS-1:0] at_or_after;

  logic [EPOCH_BITS-1:0]  previous_epoch_q;
  logic [SLOT_BITS-1:0]   previous_slot;
  logic                   passed_none;
  logic                   passed_wrap;
  logic [EPOCH_SLOTS-1:0] from_previous;

  logic [SLOT_BITS-1:0]   base_slot;
  logic [UPPER_BITS-1:0]  base_upper;
  logic                   found_ahead;
  logic [SLOT_BITS-1:0]   index_ahead;
  logic                   found_any;
  logic [SLOT_BITS-1:0]   index_any;
  logic                   wrapped;
  logic [SLOT_BITS-1:0]   stop_slot;
  logic [SLOT_BITS-1:0]   next_slot;
  logic [UPPER_BITS-1:0]  next_upper;

  // ---------------------------------------------------------------- ready epochs
  // A disabled port counts as complete. A free or open slot is never ready,
  // whatever its complete bits still say.
  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      ready[slot] = slot_closed[slot];
      for (int port = 0; port < AGENT_PORTS; port++) begin
        ready[slot] = ready[slot] && (port_complete[port][slot] || !port_enable[port]);
      end
    end
  end

  // ---------------------------------------------------------------- slots passed last cycle
  // The slots that the pointer passed at the last edge are freed at this
  // edge, from two registered pointers, so that no decode follows the search.
  // Until then they count as blocked.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_epoch_q <= '0;
    end else begin
      previous_epoch_q <= retire_epoch;
    end
  end

  assign previous_slot = previous_epoch_q[SLOT_BITS-1:0];
  assign passed_none   = (retire_epoch == previous_epoch_q);
  assign passed_wrap   = (base_slot <= previous_slot);

  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      from_previous[slot] = (SLOT_BITS'(slot) >= previous_slot);
    end
  end

  always_comb begin
    if (passed_none) begin
      retire_free = '0;
    end else if (passed_wrap) begin
      retire_free = from_previous | ~at_or_after;
    end else begin
      retire_free = from_previous & ~at_or_after;
    end
  end

  assign blocked = ~ready | retire_free;

  // ---------------------------------------------------------------- first blocked slot from the pointer
  // The slots at or after the pointer are searched first and the whole
  // window second, which gives the rotate-and-find without a rotator.
  assign base_slot  = retire_epoch[SLOT_BITS-1:0];
  assign base_upper = retire_epoch[EPOCH_BITS-1:SLOT_BITS];

  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      at_or_after[slot] = (SLOT_BITS'(slot) >= base_slot);
    end
  end

  assign {found_ahead, index_ahead} = first_slot(blocked & at_or_after);
  assign {found_any, index_any}     = first_slot(blocked);

  assign wrapped   = !found_ahead;
  assign stop_slot = found_ahead ? index_ahead : index_any;

  // ---------------------------------------------------------------- pointer
  // With no blocked slot at all the whole window retires and the pointer
  // moves on by exactly 64 epochs.
  assign next_slot  = found_any ? stop_slot : base_slot;
  assign next_upper = base_upper + UPPER_BITS'(wrapped);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_epoch <= '0;
    end else begin
      retire_epoch <= {next_upper, next_slot};
    end
  end

endmodule
