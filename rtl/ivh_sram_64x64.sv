// ============================================================================
// ivh_sram_64x64.sv  Two-port 64x64 register file wrapper
// ============================================================================

// Each clock pin of the macro is clocked only in the cycles in which its
// port is accessed. The gate of each port takes that port's own enable,
// the signal that the macro itself samples, so no logic exists only for a
// gate; in scan shift the test enable holds both gates open. A strong clock
// buffer after each gate drives the macro's clock pin within the clock slew
// limit, which the gate's own output cannot.
//
// A pin without its edge behaves as the ungated pin with its enable low:
// the macro writes nothing, and its read data holds the word of its last
// read, which the units take only in the cycle after a read.
module ivh_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_gated;
  logic read_gated;
  logic write_clock;
  logic read_clock;

  // ---------------------------------------------------------------- clock gates
  ivh_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_gated)
  );

  ivh_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_gated)
  );

  BUFx12f_ASAP7_75t_R u_write_clock_buffer (
    .A (write_gated),
    .Y (write_clock)
  );

  BUFx12f_ASAP7_75t_R u_read_clock_buffer (
    .A (read_gated),
    .Y (read_clock)
  );

  // ---------------------------------------------------------------- macro
  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
