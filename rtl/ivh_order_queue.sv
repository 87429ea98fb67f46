// ============================================================================
// ivh_order_queue.sv  Epoch insertion and ordered message queue
// ============================================================================

module ivh_order_queue
  import ivh_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // arbiter; the epoch field of the message is overwritten here
  input  logic                        grant_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MESSAGE_BITS-1:0]     grant_message,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        accept,

  // epoch window
  input  logic [EPOCH_BITS-1:0]       release_epoch,
  output logic [EPOCH_BITS-1:0]       next_epoch,

  // sync table write
  output logic                        sync_write_valid,
  output logic [EPOCH_BITS-1:0]       sync_write_epoch,
  output logic [SOURCE_BITS-1:0]      sync_write_source,

  // queue head toward the fanout
  output logic                        head_valid,
  output logic [MESSAGE_BITS-1:0]     head_message,
  output logic                        head_open,
  output logic                        head_close,
  input  logic                        head_pop,

  // status
  output logic [QUEUE_LEVEL_BITS-1:0] level
);

  localparam int ADDRESS_WIDTH = $clog2(QUEUE_ENTRIES);
  localparam int POINTER_BITS  = ADDRESS_WIDTH + 1;

  logic                        space_q;
  logic [EPOCH_BITS-1:0]       message_epoch;
  logic                        epoch_open;
  logic [COUNT_BITS-1:0]       invalidations;
  logic                        window_full;
  logic [EPOCH_BITS-1:0]       next_epoch_next;
  logic                        grant_sync;
  logic                        grant_opens;
  logic                        grant_closes;

  logic                        entry_clk;
  logic                        entry_valid;
  logic [MESSAGE_BITS-1:0]     entry_message;
  logic                        entry_open;
  logic                        entry_close;
  logic                        entry_sync;

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic                        read_pending;
  logic                        buffer_empty;
  logic                        buffer_write;
  logic                        buffer_read;
  logic [MESSAGE_BITS-1:0]     read_message;
  logic [1:0]                  flags [QUEUE_ENTRIES];
  logic [1:0]                  read_flags;

  logic                        front_valid;
  logic                        back_valid;
  logic [MESSAGE_BITS-1:0]     front_message;
  logic [MESSAGE_BITS-1:0]     back_message;
  logic [1:0]                  front_flags;
  logic [1:0]                  back_flags;
  logic [1:0]                  remaining;
  logic                        bypass;
  logic                        incoming_valid;
  logic [MESSAGE_BITS-1:0]     incoming_message;
  logic [1:0]                  incoming_flags;
  logic                        front_load;
  logic                        back_load;
  logic                        front_clk;
  logic                        back_clk;

  logic [QUEUE_LEVEL_BITS-1:0] occupancy;
  logic [QUEUE_LEVEL_BITS-1:0] occupancy_next;
  logic                        space_hold;
  logic                        space_rise;
  logic                        space_fall;

  // ---------------------------------------------------------------- epoch window
  // The window holds 64 epochs when the next epoch and the oldest one share a
  // slot but not a number. The flag is registered against the release epoch
  // of its own cycle, which can only move on, so it may hold a message one
  // cycle after a release but never lets a 65th epoch open. Only a message
  // that opens an epoch waits for it.
  assign accept = space_q && (epoch_open || !window_full);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_full <= 1'b0;
    end else begin
      window_full <= (next_epoch_next[SLOT_BITS-1:0] == release_epoch[SLOT_BITS-1:0])
                  && (next_epoch_next[EPOCH_BITS-1:SLOT_BITS] != release_epoch[EPOCH_BITS-1:SLOT_BITS]);
    end
  end

  // ---------------------------------------------------------------- epoch assignment
  // The 15th invalidation closes its epoch, and so does every sync.
  assign grant_sync   = (grant_message[OPERATION_MSB:OPERATION_LSB] == OPERATION_SYNC);
  assign grant_opens  = !epoch_open;
  assign grant_closes = grant_sync || (invalidations == COUNT_BITS'(EPOCH_LIMIT - 1));

  assign next_epoch_next = (grant_valid && grant_opens) ? next_epoch + 1'b1 : next_epoch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_epoch    <= '0;
      message_epoch <= '0;
      epoch_open    <= 1'b0;
      invalidations <= '0;
    end else begin
      next_epoch <= next_epoch_next;
      if (grant_valid) begin
        epoch_open    <= !grant_closes;
        invalidations <= grant_closes ? '0 : invalidations + 1'b1;
      end
      if (grant_valid && grant_closes) begin
        message_epoch <= message_epoch + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- entry register
  ivh_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_message <= {message_epoch, grant_message[EPOCH_LSB-1:0]};
    entry_open    <= grant_opens;
    entry_close   <= grant_closes;
    entry_sync    <= grant_sync;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= grant_valid;
    end
  end

  // ---------------------------------------------------------------- sync table write
  assign sync_write_valid  = entry_valid && entry_sync;
  assign sync_write_epoch  = entry_message[EPOCH_MSB:EPOCH_LSB];
  assign sync_write_source = entry_message[SOURCE_MSB:SOURCE_LSB];

  // ---------------------------------------------------------------- buffer control
  assign remaining      = 2'(front_valid) + 2'(back_valid) - 2'(head_pop);
  assign buffer_empty   = (write_pointer == read_pointer);
  assign bypass         = entry_valid && buffer_empty && !read_pending && (remaining != 2'd2);
  assign buffer_write   = entry_valid && !bypass;
  assign buffer_read    = !buffer_empty && ((remaining == 2'd0) || ((remaining == 2'd1) && !read_pending));
  assign incoming_valid = read_pending || bypass;

  // The pointers carry one bit above the address, so equal pointers mean
  // empty and pointers that differ in that bit alone mean full.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= buffer_read;
    end
  end

  // ---------------------------------------------------------------- buffer memories
  // With all 128 words in use, the write and the read of one edge meet on one
  // address, and the read returns the old word as it must.
  ivh_sram_128x64 u_buffer_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (buffer_write),
    .write_address (write_pointer[ADDRESS_WIDTH-1:0]),
    .write_data    (entry_message[63:0]),
    .read_enable   (buffer_read),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (read_message[63:0])
  );

  ivh_sram_128x64 u_buffer_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (buffer_write),
    .write_address (write_pointer[ADDRESS_WIDTH-1:0]),
    .write_data    (entry_message[127:64]),
    .read_enable   (buffer_read),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (read_message[127:64])
  );

  // ---------------------------------------------------------------- open and close flags
  // The two flags of each word sit in flops beside the SRAM, read at the same
  // edge. Their rows hold by feedback, because a clock gate for every two
  // flops would cost more than it saves.
  always_ff @(posedge clk) begin
    for (int row = 0; row < QUEUE_ENTRIES; row++) begin
      if (buffer_write && (write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(row))) begin
        flags[row] <= {entry_open, entry_close};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      read_flags <= flags[read_pointer[ADDRESS_WIDTH-1:0]];
    end
  end

  // ---------------------------------------------------------------- head entries
  assign incoming_message = read_pending ? read_message : entry_message;
  assign incoming_flags   = read_pending ? read_flags : {entry_open, entry_close};

  assign front_load = (head_pop && (back_valid || incoming_valid)) || (!front_valid && incoming_valid);
  assign back_load  = incoming_valid && (remaining == 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      front_valid <= (remaining != 2'd0) || incoming_valid;
      back_valid  <= (remaining == 2'd2) || back_load;
    end
  end

  ivh_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (head_pop && back_valid) begin
      front_message <= back_message;
      front_flags   <= back_flags;
    end else begin
      front_message <= incoming_message;
      front_flags   <= incoming_flags;
    end
  end

  ivh_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_message <= incoming_message;
    back_flags   <= incoming_flags;
  end

  assign head_valid   = front_valid;
  assign head_message = front_message;
  assign head_open    = front_flags[1];
  assign head_close   = front_flags[0];

  // ---------------------------------------------------------------- occupancy and space
  // The count covers the entry register, the SRAM, the read in flight and the
  // head. Space is registered, so it leaves room for the grant of the cycle
  // in which it is read. The three outcomes are compared from the count
  // alone, and the late grant and pop only select one.
  assign space_hold = (occupancy < QUEUE_LEVEL_BITS'(QUEUE_CAPACITY));
  assign space_rise = (occupancy < QUEUE_LEVEL_BITS'(QUEUE_CAPACITY + 1));
  assign space_fall = (occupancy < QUEUE_LEVEL_BITS'(QUEUE_CAPACITY - 1));

  always_comb begin
    if (grant_valid && !head_pop) begin
      occupancy_next = occupancy + 1'b1;
    end else if (head_pop && !grant_valid) begin
      occupancy_next = occupancy - 1'b1;
    end else begin
      occupancy_next = occupancy;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
      space_q   <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      if (grant_valid && !head_pop) begin
        space_q <= space_fall;
      end else if (head_pop && !grant_valid) begin
        space_q <= space_rise;
      end else begin
        space_q <= space_hold;
      end
    end
  end

  assign level = occupancy;

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!head_pop || front_valid)
        else $error("queue head popped while empty");
      assert (occupancy <= QUEUE_LEVEL_BITS'(QUEUE_CAPACITY))
        else $error("queue over capacity");
      assert (!grant_valid || epoch_open || (EPOCH_BITS'(next_epoch - release_epoch) < EPOCH_BITS'(EPOCH_SLOTS)))
        else $error("epoch %0d opens with the window full", next_epoch);
    end
  end

endmodule
