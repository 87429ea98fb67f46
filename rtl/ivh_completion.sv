// ============================================================================
// ivh_completion.sv  Sync table, window release and completion output
// ============================================================================

module ivh_completion
  import ivh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // retire pointer from the east
  input  logic [EPOCH_BITS-1:0]  retire_epoch,

  // sync table write at insertion
  input  logic                   sync_write_valid,
  input  logic [EPOCH_BITS-1:0]  sync_write_epoch,
  input  logic [SOURCE_BITS-1:0] sync_write_source,

  // window release
  output logic [EPOCH_BITS-1:0]  release_epoch,

  // completion output register
  output logic                   cpl_valid_q,
  output logic [SOURCE_BITS-1:0] cpl_source_q,
  output logic [EPOCH_BITS-1:0]  cpl_epoch_q
);

  logic [EPOCH_BITS-1:0]  retire_epoch_west;

  logic [EPOCH_SLOTS-1:0] has_sync;
  logic [SOURCE_BITS-1:0] source [EPOCH_SLOTS];
  logic [EPOCH_SLOTS-1:0] write_hit;

  logic                   head_valid_q;
  logic [EPOCH_BITS-1:0]  head_epoch_q;
  logic [SLOT_BITS-1:0]   head_slot;
  logic [UPPER_BITS-1:0]  head_upper;
  logic [EPOCH_BITS-1:0]  head_distance;
  logic                   head_retired;

  logic [EPOCH_SLOTS-1:0] after_head;
  logic [EPOCH_SLOTS-1:0] others;
  logic                   found_ahead;
  logic [SLOT_BITS-1:0]   index_ahead;
  logic                   found_any;
  logic [SLOT_BITS-1:0]   index_any;
  logic [SLOT_BITS-1:0]   follow_slot;
  logic [EPOCH_BITS-1:0]  follow_epoch;
  logic                   head_load;
  logic                   head_clk;

  // ---------------------------------------------------------------- west-bound station
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_epoch_west <= '0;
    end else begin
      retire_epoch_west <= retire_epoch;
    end
  end

  // ---------------------------------------------------------------- sync table
  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      write_hit[slot] = sync_write_valid && (sync_write_epoch[SLOT_BITS-1:0] == SLOT_BITS'(slot));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      if (!reset_n) begin
        has_sync[slot] <= 1'b0;
      end else if (write_hit[slot]) begin
        has_sync[slot] <= 1'b1;
      end else if (head_retired && head_slot == SLOT_BITS'(slot)) begin
        has_sync[slot] <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < EPOCH_SLOTS; slot++) begin : g_entry
    logic                   entry_clk;
    logic [SOURCE_BITS-1:0] source_q;

    ivh_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      source_q <= sync_write_source;
    end

    assign source[slot] = source_q;
  end

  // ---------------------------------------------------------------- oldest pending sync
  // The head register holds the epoch of the oldest sync not yet completed,
  // so the completion cycle only compares it with the retire pointer and
  // reads its source. A new sync is always the newest epoch, so it becomes
  // the head only when no older sync is pending.
  assign head_slot     = head_epoch_q[SLOT_BITS-1:0];
  assign head_upper    = head_epoch_q[EPOCH_BITS-1:SLOT_BITS];
  assign head_distance = retire_epoch_west - head_epoch_q - 1'b1;
  assign head_retired  = head_valid_q && (head_distance < EPOCH_BITS'(EPOCH_SLOTS));

  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      after_head[slot] = (SLOT_BITS'(slot) > head_slot);
      others[slot]     = has_sync[slot] && (SLOT_BITS'(slot) != head_slot);
    end
  end

  assign {found_ahead, index_ahead} = first_slot(others & after_head);
  assign {found_any, index_any}     = first_slot(others);

  assign follow_slot   = found_ahead ? index_ahead : index_any;
  assign follow_epoch  = {head_upper + UPPER_BITS'(!found_ahead), follow_slot};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
    end else if (!head_load) begin
      head_valid_q <= 1'b1;
    end else begin
      head_valid_q <= (head_valid_q && found_any) || sync_write_valid;
    end
  end

  assign head_load = !head_valid_q || head_retired;

  ivh_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_valid_q && found_any) begin
      head_epoch_q <= follow_epoch;
    end else begin
      head_epoch_q <= sync_write_epoch;
    end
  end

  // ---------------------------------------------------------------- release pointer
  // Without a retired sync every retired slot is released. With one, the
  // release stops just past it, in the cycle in which its entry is read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_epoch <= '0;
    end else if (head_retired) begin
      release_epoch <= head_epoch_q + 1'b1;
    end else begin
      release_epoch <= retire_epoch_west;
    end
  end

  // ---------------------------------------------------------------- completion output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid_q <= 1'b0;
    end else begin
      cpl_valid_q <= head_retired;
    end
  end

  always_ff @(posedge clk) begin
    cpl_source_q <= head_retired ? source[head_slot] : '0;
    cpl_epoch_q  <= head_retired ? head_epoch_q : '0;
  end

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (EPOCH_BITS'(retire_epoch_west - release_epoch) <= EPOCH_BITS'(EPOCH_SLOTS))
        else $error("retire pointer %0d runs ahead of release pointer %0d", retire_epoch_west, release_epoch);
      assert (!sync_write_valid || EPOCH_BITS'(sync_write_epoch - release_epoch) < EPOCH_BITS'(EPOCH_SLOTS))
        else $error("sync of epoch %0d lies outside the window at %0d", sync_write_epoch, release_epoch);
      assert (!sync_write_valid || !has_sync[sync_write_epoch[SLOT_BITS-1:0]])
        else $error("sync of epoch %0d overwrites a pending entry", sync_write_epoch);
      assert (head_valid_q == (|has_sync))
        else $error("head register and sync table disagree");
    end
  end

endmodule
