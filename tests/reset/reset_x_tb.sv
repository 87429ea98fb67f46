// ============================================================================
// reset_x_tb.sv  Control outputs known after minimum-length resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ---------------------------------------------------------------- settings

  localparam real FABRIC_PERIOD     = 1.0;
  localparam real MANAGEMENT_PERIOD = 4.0;
  localparam real MANAGEMENT_PHASE  = 0.37;
  localparam real ASSERT_AT         = 3.3;
  localparam int  RESET_CYCLES      = 4;
  localparam int  CHECK_CYCLES      = 64;

  // ---------------------------------------------------------------- design

  logic clk        = 1'b0;
  logic mgmt_clk   = 1'b0;
  logic rst_n      = 1'bx;
  logic mgmt_rst_n = 1'bx;

  wire       ing0_ready;
  wire       ing1_ready;
  wire       ing2_ready;
  wire       ing3_ready;
  wire [7:0] mc_valid;
  wire       cpl_valid;
  wire       reg_ack;
  wire [7:0] scan_out;

  always #(FABRIC_PERIOD / 2.0) clk = !clk;

  // The management clock runs on its own phase, asynchronous to clk
  initial begin
    #(MANAGEMENT_PHASE);
    forever #(MANAGEMENT_PERIOD / 2.0) mgmt_clk = !mgmt_clk;
  end

  ivh_hub u_hub (
    .clk         (clk),
    .rst_n       (rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .ing0_valid  (1'b0),
    .ing0_msg    ('0),
    .ing0_ready  (ing0_ready),
    .ing1_valid  (1'b0),
    .ing1_msg    ('0),
    .ing1_ready  (ing1_ready),
    .ing2_valid  (1'b0),
    .ing2_msg    ('0),
    .ing2_ready  (ing2_ready),
    .ing3_valid  (1'b0),
    .ing3_msg    ('0),
    .ing3_ready  (ing3_ready),
    .mc0_valid   (mc_valid[0]),
    .mc0_msg     (),
    .mc0_credit  (1'b0),
    .ack0_valid  (1'b0),
    .ack0_agent  ('0),
    .ack0_epoch  ('0),
    .ack0_count  ('0),
    .mc1_valid   (mc_valid[1]),
    .mc1_msg     (),
    .mc1_credit  (1'b0),
    .ack1_valid  (1'b0),
    .ack1_agent  ('0),
    .ack1_epoch  ('0),
    .ack1_count  ('0),
    .mc2_valid   (mc_valid[2]),
    .mc2_msg     (),
    .mc2_credit  (1'b0),
    .ack2_valid  (1'b0),
    .ack2_agent  ('0),
    .ack2_epoch  ('0),
    .ack2_count  ('0),
    .mc3_valid   (mc_valid[3]),
    .mc3_msg     (),
    .mc3_credit  (1'b0),
    .ack3_valid  (1'b0),
    .ack3_agent  ('0),
    .ack3_epoch  ('0),
    .ack3_count  ('0),
    .mc4_valid   (mc_valid[4]),
    .mc4_msg     (),
    .mc4_credit  (1'b0),
    .ack4_valid  (1'b0),
    .ack4_agent  ('0),
    .ack4_epoch  ('0),
    .ack4_count  ('0),
    .mc5_valid   (mc_valid[5]),
    .mc5_msg     (),
    .mc5_credit  (1'b0),
    .ack5_valid  (1'b0),
    .ack5_agent  ('0),
    .ack5_epoch  ('0),
    .ack5_count  ('0),
    .mc6_valid   (mc_valid[6]),
    .mc6_msg     (),
    .mc6_credit  (1'b0),
    .ack6_valid  (1'b0),
    .ack6_agent  ('0),
    .ack6_epoch  ('0),
    .ack6_count  ('0),
    .mc7_valid   (mc_valid[7]),
    .mc7_msg     (),
    .mc7_credit  (1'b0),
    .ack7_valid  (1'b0),
    .ack7_agent  ('0),
    .ack7_epoch  ('0),
    .ack7_count  ('0),
    .cpl_valid   (cpl_valid),
    .cpl_source  (),
    .cpl_epoch   (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (reg_ack),
    .reg_rdata   (),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------- monitors

  // Each output is sampled at the falling edge of its own clock, from the
  // first such edge after the resets assert. Every value must be 0.
  localparam int OUTPUTS = 4 + 8 + 1 + 8 + 1;

  string names       [OUTPUTS];
  int    bad_samples [OUTPUTS];
  real   first_bad   [OUTPUTS];
  real   last_bad    [OUTPUTS];
  logic  first_value [OUTPUTS];
  int    faults   = 0;
  bit    checking = 1'b0;
  real   asserted_at;
  real   fabric_release_at;
  real   management_release_at;
  int    unknown_before;

  function automatic void sample(int index, logic value);
    if (value !== 1'b0) begin
      if (bad_samples[index] == 0) begin
        first_bad[index]   = $realtime;
        first_value[index] = value;
      end
      bad_samples[index]++;
      last_bad[index] = $realtime;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      sample(0, ing0_ready);
      sample(1, ing1_ready);
      sample(2, ing2_ready);
      sample(3, ing3_ready);
      for (int port = 0; port < 8; port++) begin
        sample(4 + port, mc_valid[port]);
      end
      sample(12, cpl_valid);
      for (int chain = 0; chain < 8; chain++) begin
        sample(13 + chain, scan_out[chain]);
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (checking) begin
      sample(21, reg_ack);
    end
  end

  // ---------------------------------------------------------------- sequence

  initial begin
    names[0]  = "ing0_ready";
    names[1]  = "ing1_ready";
    names[2]  = "ing2_ready";
    names[3]  = "ing3_ready";
    for (int port = 0; port < 8; port++) begin
      names[4 + port] = $sformatf("mc%0d_valid", port);
    end
    names[12] = "cpl_valid";
    for (int chain = 0; chain < 8; chain++) begin
      names[13 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    names[21] = "reg_ack";

    // both resets assert together, away from either clock edge
    #(ASSERT_AT);
    unknown_before = $countbits({ing0_ready, ing1_ready, ing2_ready, ing3_ready, mc_valid, cpl_valid, reg_ack, scan_out},
                                1'bx, 1'bz);
    asserted_at = $realtime;
    rst_n       = 1'b0;
    mgmt_rst_n  = 1'b0;
    checking    = 1'b1;

    // each is held for its minimum length, then released
    fabric_release_at     = asserted_at + RESET_CYCLES * FABRIC_PERIOD;
    management_release_at = asserted_at + RESET_CYCLES * MANAGEMENT_PERIOD;
    fork
      begin
        #(RESET_CYCLES * FABRIC_PERIOD);
        rst_n = 1'b1;
      end
      begin
        #(RESET_CYCLES * MANAGEMENT_PERIOD);
        mgmt_rst_n = 1'b1;
      end
    join

    // window after the later release
    #(CHECK_CYCLES * MANAGEMENT_PERIOD);
    checking = 1'b0;

    // ---------------------------------------------------------------- verdict

    $display("reset: %0d of %0d control outputs unknown before the assertion", unknown_before, OUTPUTS);
    $display("reset: asserted at %0.2f ns, rst_n released at %0.2f ns, mgmt_rst_n at %0.2f ns, checked to %0.2f ns",
             asserted_at, fabric_release_at, management_release_at, $realtime);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (bad_samples[index] > 0) begin
        faults++;
        $error("reset: FAIL %s %s at %0.2f ns, %s (%0d samples not 0, the last at %0.2f ns)", names[index],
               $isunknown(first_value[index]) ? "unknown" : "high", first_bad[index],
               first_bad[index] < fabric_release_at ? "in reset" : "after the release", bad_samples[index],
               last_bad[index]);
      end
    end
    if (faults == 0) begin
      $display("reset: PASS %0d control outputs 0 from the assertion on", OUTPUTS);
    end else begin
      $display("reset: FAIL %0d of %0d control outputs", faults, OUTPUTS);
    end
    $finish;
  end

endmodule
