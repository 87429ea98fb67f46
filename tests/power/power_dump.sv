// ============================================================================
// power_dump.sv  Net dump of the whole workload run
// ============================================================================

// A second top beside the testbench. The dump covers the workload run from
// its first clock edge to its end, reset, fill, drain and register reads
// included, as sign-off's power check averages it.
module power_dump;

  string file_name;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file_name)) file_name = "power.vcd";
    @(posedge ivh_tb.clk);
    $dumpfile(file_name);
    $dumpvars(0, ivh_tb.dut);
    $display("POWER dump open at %0.3f ns", $realtime);
  end

  final $display("POWER dump closed at %0.3f ns, %0.1f cycles", $realtime, $realtime / ivh_tb.period_ns);

endmodule
