// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Behavioural model of the kit's clock gate
// ============================================================================

// The kit's own model relies on timing-check delayed nets, which a simulator
// without timing leaves undriven, so the bench carries this one instead.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // enable latch, open while the clock is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
