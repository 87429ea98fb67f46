// ============================================================================
// ivh_ingress.sv  Ingress port buffer with flop head
// ============================================================================

module ivh_ingress
  import ivh_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          port_enable,

  // ingress port
  input  logic                          port_valid,
  input  logic [MESSAGE_BITS-1:0]       port_message,
  output logic                          port_ready,

  // head toward the arbiter
  output logic                          head_valid,
  output logic [MESSAGE_BITS-1:0]       head_message,
  input  logic                          head_pop,

  // status
  output logic [INGRESS_LEVEL_BITS-1:0] level
);

  localparam int ADDRESS_WIDTH = $clog2(INGRESS_ENTRIES);
  localparam int POINTER_BITS  = ADDRESS_WIDTH + 1;

  logic                          ready_q;
  logic                          accept;
  logic                          input_clk;
  logic                          input_valid;
  logic [MESSAGE_BITS-1:0]       input_message;

  logic [POINTER_BITS-1:0]       write_pointer;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic                          read_pending;
  logic                          buffer_empty;
  logic                          buffer_write;
  logic                          buffer_read;
  logic [MESSAGE_BITS-1:0]       read_message;

  logic                          front_valid;
  logic                          back_valid;
  logic [MESSAGE_BITS-1:0]       front_message;
  logic [MESSAGE_BITS-1:0]       back_message;
  logic [1:0]                    remaining;
  logic                          bypass;
  logic                          incoming_valid;
  logic [MESSAGE_BITS-1:0]       incoming_message;
  logic                          front_load;
  logic                          back_load;
  logic                          front_clk;
  logic                          back_clk;

  logic [INGRESS_LEVEL_BITS-1:0] occupancy;
  logic [INGRESS_LEVEL_BITS-1:0] occupancy_next;
  logic [INGRESS_LEVEL_BITS-1:0] occupancy_up;
  logic [INGRESS_LEVEL_BITS-1:0] occupancy_down;
  logic                          ready_hold;
  logic                          ready_rise;
  logic                          ready_fall;

  // ---------------------------------------------------------------- input register
  assign port_ready = ready_q && reset_n && port_enable;
  assign accept     = port_valid && port_ready;

  ivh_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_message <= port_message;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // ---------------------------------------------------------------- buffer control
  // A message bypasses the SRAM only while the SRAM holds nothing and no read
  // is in flight, so it can never pass an older one.
  assign remaining      = 2'(front_valid) + 2'(back_valid) - 2'(head_pop);
  assign buffer_empty   = (write_pointer == read_pointer);
  assign bypass         = input_valid && buffer_empty && !read_pending && (remaining != 2'd2);
  assign buffer_write   = input_valid && !bypass;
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
    .write_data    (input_message[63:0]),
    .read_enable   (buffer_read),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (read_message[63:0])
  );

  ivh_sram_128x64 u_buffer_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (buffer_write),
    .write_address (write_pointer[ADDRESS_WIDTH-1:0]),
    .write_data    (input_message[127:64]),
    .read_enable   (buffer_read),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (read_message[127:64])
  );

  // ---------------------------------------------------------------- head entries
  assign incoming_message = read_pending ? read_message : input_message;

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
    front_message <= (head_pop && back_valid) ? back_message : incoming_message;
  end

  ivh_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_message <= incoming_message;
  end

  assign head_valid   = front_valid;
  assign head_message = front_message;

  // ---------------------------------------------------------------- occupancy and ready
  // The count covers the input register, the SRAM, the read in flight and
  // the head. The three outcomes are compared from the count alone, so the
  // port's valid and the grant pass one mux before the ready register.
  assign ready_hold = (occupancy < INGRESS_LEVEL_BITS'(INGRESS_CAPACITY));
  assign ready_rise = (occupancy < INGRESS_LEVEL_BITS'(INGRESS_CAPACITY + 1));
  assign ready_fall = (occupancy < INGRESS_LEVEL_BITS'(INGRESS_CAPACITY - 1));

  // The count's two neighbours are formed from the count register alone, so
  // the port's valid passes only the select (1100 grade, ingress class).
  assign occupancy_up   = occupancy + 1'b1;
  assign occupancy_down = occupancy - 1'b1;

  always_comb begin
    if (accept && !head_pop) begin
      occupancy_next = occupancy_up;
    end else if (head_pop && !accept) begin
      occupancy_next = occupancy_down;
    end else begin
      occupancy_next = occupancy;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
      ready_q   <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      if (accept && !head_pop) begin
        ready_q <= ready_fall;
      end else if (head_pop && !accept) begin
        ready_q <= ready_rise;
      end else begin
        ready_q <= ready_hold;
      end
    end
  end

  assign level = occupancy;

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!head_pop || front_valid)
        else $error("ingress head popped while empty");
      assert (!buffer_write || ((write_pointer ^ read_pointer) != POINTER_BITS'(INGRESS_ENTRIES)) || buffer_read)
        else $error("ingress buffer written while full");
    end
  end

endmodule
