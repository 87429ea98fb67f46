// ============================================================================
// ivh_scoreboard.sv  Ack counts of one agent port by epoch
// ============================================================================

module ivh_scoreboard
  import ivh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   port_enable,

  // ack return
  input  logic                   ack_valid,
  input  logic [AGENT_BITS-1:0]  ack_agent,
  input  logic [EPOCH_BITS-1:0]  ack_epoch,
  input  logic [COUNT_BITS-1:0]  ack_count,

  // issue station
  input  logic                   issue_valid,
  input  logic [EPOCH_BITS-1:0]  issue_epoch,
  input  logic                   issue_open,
  input  logic                   issue_invalidation,

  // epoch table read port
  output logic [EPOCH_BITS-1:0]  table_epoch,
  input  logic                   table_known,
  input  logic [COUNT_BITS-1:0]  table_count,

  // retirement and status
  output logic [EPOCH_SLOTS-1:0] complete,
  output logic                   ack_error
);

  localparam int WORD_BITS  = AGENTS * COUNT_BITS;
  // One copy of the registered complete set for each group of eight slots
  localparam int SET_COPIES = EPOCH_SLOTS / 8;

  logic                   ack_valid_q;
  logic [AGENT_BITS-1:0]  ack_agent_q;
  logic [EPOCH_BITS-1:0]  ack_epoch_q;
  logic [COUNT_BITS-1:0]  ack_count_q;

  logic [SLOT_BITS-1:0]   ack_slot;
  logic                   ack_opens;
  logic                   ack_fresh;
  logic                   ack_follows;
  logic                   ack_known;

  logic                   update_clk;
  logic                   update_valid_q;
  logic                   update_bypass_q;
  logic                   update_read_q;
  logic                   update_known_q;
  logic [EPOCH_BITS-1:0]  update_epoch_q;
  logic [AGENT_BITS-1:0]  update_agent_q;
  logic [COUNT_BITS-1:0]  update_count_q;
  logic [COUNT_BITS-1:0]  update_issued_q;

  logic [SLOT_BITS-1:0]   update_slot;
  logic [AGENTS-1:0]      agent_hit;
  logic                   update_ok;
  logic [COUNT_BITS-1:0]  update_limit;
  logic [COUNT_BITS-1:0]  agent_count;
  logic [COUNT_BITS-1:0]  agent_sum;
  logic                   agent_fits;
  logic                   agent_settled;
  logic                   update_issue;
  logic [WORD_BITS-1:0]   read_word;
  logic [WORD_BITS-1:0]   bypass_word;
  logic [WORD_BITS-1:0]   new_word;
  logic [COUNT_BITS-1:0]  old_count [AGENTS];
  logic [AGENTS-1:0]      others_settled;
  logic                   accept;
  logic                   complete_set;
  logic                   bypass_clk;

  logic [SLOT_BITS-1:0]   written_slot_q;
  logic [EPOCH_SLOTS-1:0] written_decoded_q;
  logic                   clear_valid_q;
  logic                   clear_pending;
  logic [SET_COPIES-1:0]  set_valid_q;
  logic [EPOCH_SLOTS-1:0] fresh;
  logic [EPOCH_SLOTS-1:0] complete_q;
  logic [EPOCH_SLOTS-1:0] issue_hit;

  // ---------------------------------------------------------------- ack register
  // The east-edge port register runs on the free clock.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_agent_q <= ack_agent;
    ack_epoch_q <= ack_epoch;
    ack_count_q <= ack_count;
  end

  // ---------------------------------------------------------------- read cycle
  assign table_epoch = ack_epoch_q;
  assign ack_slot    = ack_epoch_q[SLOT_BITS-1:0];
  assign ack_opens   = issue_valid && issue_open && (issue_epoch == ack_epoch_q);
  assign ack_fresh   = (fresh[ack_slot] && !clear_pending) || ack_opens;
  assign ack_known   = port_enable && table_known && (ack_count_q != '0);

  // The SRAM read returns the old word when the ack ahead writes the same
  // address, so a follower of an accepted ack takes the bypass register. A
  // dropped ack is never followed.
  assign ack_follows = ack_valid_q && accept && (ack_epoch_q == update_epoch_q);

  // ---------------------------------------------------------------- update registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid_q  <= 1'b0;
      update_bypass_q <= 1'b0;
    end else begin
      update_valid_q  <= ack_valid_q;
      update_bypass_q <= ack_follows;
    end
  end

  ivh_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (ack_valid_q),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_read_q   <= !ack_follows && !ack_fresh;
    update_known_q  <= ack_known;
    update_epoch_q  <= ack_epoch_q;
    update_agent_q  <= ack_agent_q;
    update_count_q  <= ack_count_q;
    update_issued_q <= table_count;
  end

  // ---------------------------------------------------------------- count memory
  ivh_sram_64x64 u_counts (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (accept),
    .write_address (update_slot),
    .write_data    (new_word),
    .read_enable   (ack_valid_q),
    .read_address  (ack_slot),
    .read_data     (read_word)
  );

  // ---------------------------------------------------------------- update cycle
  // This is the one-cycle loop through the SRAM. The limit is the issued
  // count less the ack's count, formed from registers while the SRAM is
  // read, so the acking agent's old count is compared with it in parallel
  // with the add. The other 15 counts are compared straight from the word.
  assign update_slot  = update_epoch_q[SLOT_BITS-1:0];
  assign update_ok    = update_known_q && (update_count_q <= update_issued_q);
  assign update_limit = update_issued_q - update_count_q;

  always_comb begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      agent_hit[agent] = (update_agent_q == AGENT_BITS'(agent));
      old_count[agent] = ({COUNT_BITS{update_bypass_q}} & bypass_word[agent*COUNT_BITS +: COUNT_BITS])
                       | ({COUNT_BITS{update_read_q}}   & read_word[agent*COUNT_BITS +: COUNT_BITS]);
    end
  end

  always_comb begin
    agent_count = '0;
    for (int agent = 0; agent < AGENTS; agent++) begin
      agent_count = agent_count | ({COUNT_BITS{agent_hit[agent]}} & old_count[agent]);
    end
  end

  assign agent_fits    = (agent_count <= update_limit);
  assign agent_settled = (agent_count == update_limit);
  assign agent_sum     = agent_count + update_count_q;

  always_comb begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      others_settled[agent] = agent_hit[agent] || (old_count[agent] == update_issued_q);
      new_word[agent*COUNT_BITS +: COUNT_BITS] = agent_hit[agent] ? agent_sum : old_count[agent];
    end
  end

  assign accept       = update_valid_q && update_ok && agent_fits;
  assign complete_set = update_valid_q && update_ok && agent_settled && (&others_settled);

  // ---------------------------------------------------------------- bypass register
  ivh_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word <= new_word;
  end

  // ---------------------------------------------------------------- fresh and complete bits
  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      issue_hit[slot] = issue_valid && (issue_epoch[SLOT_BITS-1:0] == SLOT_BITS'(slot));
    end
  end

  // The fresh bit of an accepted write is cleared one edge late, so that the
  // accept does not fan out to all 64 bits inside the loop. A read of that
  // slot in between sees the pending clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= accept;
    end
  end

  // The written slot is also kept decoded, from the update register that
  // the loop starts with, so that the complete bits that the retire search
  // reads pass no decoder (1100 grade, retire search class).
  always_ff @(posedge clk) begin
    written_slot_q <= update_slot;
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      written_decoded_q[slot] <= (update_slot == SLOT_BITS'(slot));
    end
  end

  assign clear_pending = clear_valid_q && (written_slot_q == ack_slot);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      if (!reset_n) begin
        fresh[slot] <= 1'b0;
      end else if (issue_hit[slot] && issue_open) begin
        fresh[slot] <= 1'b1;
      end else if (clear_valid_q && written_slot_q == SLOT_BITS'(slot)) begin
        fresh[slot] <= 1'b0;
      end
    end
  end

  // The complete set is registered with its slot and merged into the
  // output, which is the same bit in the same cycle as a direct set, while
  // the loop drives eight flops instead of 64: one copy for each group of
  // eight slots, so that no copy drives more than eight merges. An
  // invalidation issued in the update cycle wins over the set.
  assign update_issue = issue_valid && issue_invalidation && (issue_epoch[SLOT_BITS-1:0] == update_slot);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_valid_q <= '0;
    end else begin
      set_valid_q <= {SET_COPIES{complete_set && !update_issue}};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      if (!reset_n) begin
        complete_q[slot] <= 1'b0;
      end else if (issue_hit[slot] && issue_open) begin
        complete_q[slot] <= !issue_invalidation;
      end else if (issue_hit[slot] && issue_invalidation) begin
        complete_q[slot] <= 1'b0;
      end else begin
        complete_q[slot] <= complete[slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      complete[slot] = complete_q[slot] || (set_valid_q[slot / 8] && written_decoded_q[slot]);
    end
  end

  // ---------------------------------------------------------------- drop flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_error <= 1'b0;
    end else begin
      ack_error <= update_valid_q && !accept;
    end
  end

endmodule
