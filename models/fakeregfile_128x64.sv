// ============================================================================
// fakeregfile_128x64.sv  Behavioural model of the 128x64 register file
// ============================================================================

// Pins follow the macro's LEF. Read is synchronous with one cycle of latency,
// and a read of the address being written returns the old word.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:128-1];

  // ---------------------------------------------------------------- write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ---------------------------------------------------------------- read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // ---------------------------------------------------------------- unwritten words
  // The macro returns an undefined word for a word not written since power-up,
  // so such a read is an error. Reads are judged from the first write on, and
  // the first edge of each clock is not judged, because until reset has acted
  // the enables and gates come from flops in their power-up state. A later
  // clock edge without its enable can only pass a gate held open for scan
  // shift, where no read word is used, so the check stops there.
  logic written [0:128-1];
  logic written_any;
  logic write_edge_seen;
  logic read_edge_seen;
  logic gate_held_open;

  initial begin
    for (int word = 0; word < 128; word++) begin
      written[word] = 1'b0;
    end
    written_any     = 1'b0;
    write_edge_seen = 1'b0;
    read_edge_seen  = 1'b0;
    gate_held_open  = 1'b0;
  end

  always @(posedge wclk) begin
    if (write_edge_seen && wclk === 1'b1 && wen_in !== 1'b1) begin
      gate_held_open = 1'b1;
    end
    write_edge_seen = 1'b1;
    if (wen_in === 1'b1) begin
      written[waddr_in] <= 1'b1;
      written_any       <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (read_edge_seen && rclk === 1'b1 && ren_in !== 1'b1) begin
      gate_held_open = 1'b1;
    end
    read_edge_seen = 1'b1;
    if (ren_in === 1'b1 && written_any && !gate_held_open && written[raddr_in] !== 1'b1) begin
      $error("%m: read of word %0d, which has not been written since power-up", raddr_in);
    end
  end

endmodule
