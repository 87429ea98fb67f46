// ============================================================================
// ivh_pkg.sv  Gossamer-IVH parameters and message fields
// ============================================================================

package ivh_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int INGRESS_PORTS = 4;
  localparam int AGENT_PORTS   = 8;
  localparam int AGENTS        = 16;
  localparam int MESSAGE_BITS  = 128;
  localparam int SKID_DEPTH    = 6;
  localparam int EPOCH_BITS    = 8;
  localparam int EPOCH_SLOTS   = 64;
  localparam int SLOT_BITS     = 6;
  localparam int EPOCH_LIMIT   = 15;
  localparam int CREDIT_BITS   = 8;

  // ---------------------------------------------------------------- message fields
  localparam int OPERATION_LSB = 0;
  localparam int OPERATION_MSB = 3;
  localparam int SOURCE_LSB    = 104;
  localparam int SOURCE_MSB    = 111;
  localparam int EPOCH_LSB     = 120;
  localparam int EPOCH_MSB     = 127;

  localparam logic [3:0] OPERATION_SYNC = 4'hF;

  // ---------------------------------------------------------------- epoch states
  typedef enum logic [1:0] {
    EPOCH_FREE   = 2'd0,
    EPOCH_OPEN   = 2'd1,
    EPOCH_CLOSED = 2'd2
  } epoch_state_t;

  // ---------------------------------------------------------------- epoch side
  localparam int AGENT_BITS  = 4;
  localparam int COUNT_BITS  = 4;
  localparam int SOURCE_BITS = 8;
  localparam int UPPER_BITS  = EPOCH_BITS - SLOT_BITS;

  // ---------------------------------------------------------------- first set slot
  // Returns {found, index} of the lowest set bit. The search is a binary tree
  // of six levels, because a prefix form of the same function tends to be
  // mapped as a 64-gate chain.
  function automatic logic [SLOT_BITS:0] first_slot(input logic [EPOCH_SLOTS-1:0] vector);
    logic [EPOCH_SLOTS-1:0] found;
    logic [SLOT_BITS-1:0]   index [EPOCH_SLOTS];
    logic                   left_found;
    logic                   right_found;
    logic [SLOT_BITS-1:0]   left_index;
    logic [SLOT_BITS-1:0]   right_index;

    found = vector;
    for (int slot = 0; slot < EPOCH_SLOTS; slot++) begin
      index[slot] = '0;
    end

    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int node = 0; node < (EPOCH_SLOTS >> (level + 1)); node++) begin
        left_found  = found[2 * node];
        right_found = found[2 * node + 1];
        left_index  = index[2 * node];
        right_index = index[2 * node + 1] | SLOT_BITS'(1 << level);
        found[node] = left_found || right_found;
        index[node] = left_found ? left_index : right_index;
      end
    end

    return {found[0], index[0]};
  endfunction

  // ---------------------------------------------------------------- buffers
  // Capacities count the SRAM words and the two head entries
  localparam int INGRESS_ENTRIES    = 128;
  localparam int INGRESS_CAPACITY   = INGRESS_ENTRIES + 2;
  localparam int INGRESS_LEVEL_BITS = $clog2(INGRESS_CAPACITY + 1);
  localparam int QUEUE_ENTRIES      = 128;
  localparam int QUEUE_CAPACITY     = 130;
  localparam int QUEUE_LEVEL_BITS   = 8;

  // ---------------------------------------------------------------- register port
  localparam int ADDRESS_BITS = 16;
  localparam int DATA_BITS    = 32;

endpackage
