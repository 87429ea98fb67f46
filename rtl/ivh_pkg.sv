// ============================================================================
// ivh_pkg.sv  Gossamer-IVH parameters and message fields
// ============================================================================

package ivh_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int INGRESS_PORTS = 4;
  localparam int AGENT_PORTS   = 8;
  localparam int AGENTS        = 16;
  localparam int MESSAGE_BITS  = 128;
  localparam int SKID_DEPTH    = 4;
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

endpackage
