// ============================================================================
// memory_activity.sv  Access counts of every register file in a run
// ============================================================================

// Bound into both register file types, so the same file serves the RTL
// and the flat netlist. Enables are sampled at the fabric clock and clock
// pins counted by their own edges from 0 to 1, so the first edge out of X
// is left out.
module memory_activity (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);

  longint cycles;
  longint writes;
  longint reads;
  longint write_edges;
  longint read_edges;
  logic   write_clock_last;
  logic   read_clock_last;

  initial begin
    cycles      = 0;
    writes      = 0;
    reads       = 0;
    write_edges = 0;
    read_edges  = 0;
  end

  // ---------------------------------------------------------------- counts
  always @(posedge ivh_tb.clk) begin
    cycles <= cycles + 1;
    if (wen_in === 1'b1) writes <= writes + 1;
    if (ren_in === 1'b1) reads <= reads + 1;
  end

  always @(wclk) begin
    if (wclk === 1'b1 && write_clock_last === 1'b0) write_edges <= write_edges + 1;
    write_clock_last = wclk;
  end

  always @(rclk) begin
    if (rclk === 1'b1 && read_clock_last === 1'b0) read_edges <= read_edges + 1;
    read_clock_last = rclk;
  end

  // ---------------------------------------------------------------- summary
  function automatic real percent(longint count);
    return cycles ? 100.0 * count / cycles : 0.0;
  endfunction

  final begin
    $display("ACCESS %m: %0d cycles, write %0d (%0.2f%%), read %0d (%0.2f%%), wclk %0d (%0.2f%%), rclk %0d (%0.2f%%)",
             cycles, writes, percent(writes), reads, percent(reads),
             write_edges, percent(write_edges), read_edges, percent(read_edges));
  end

endmodule

bind fakeregfile_128x64 memory_activity u_memory_activity (
  .wclk   (wclk),
  .wen_in (wen_in),
  .rclk   (rclk),
  .ren_in (ren_in)
);

bind fakeregfile_64x64 memory_activity u_memory_activity (
  .wclk   (wclk),
  .wen_in (wen_in),
  .rclk   (rclk),
  .ren_in (ren_in)
);
