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

  // The bypass is built from kit cells, so that case analysis on test_mode
  // blocks the raw reset in functional mode. A synthesized mux took a form
  // that the timer could not block, which left the raw reset timed to ports.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (stage_second),
    .Y  (reset_out_n)
  );

endmodule
