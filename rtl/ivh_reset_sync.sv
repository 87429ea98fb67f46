// ============================================================================
// ivh_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module ivh_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // Both stages assert asynchronously and release on clk. They stay out of
  // the scan chains, because no scan flop has an asynchronous reset.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
