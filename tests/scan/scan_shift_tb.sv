// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------- settings

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 10.0;

  int scan_flops;
  int max_length;
  int traced_length   [CHAINS];
  int traced_inverted [CHAINS];
  int traced_latches  [CHAINS];

  // ---------------------------------------------------------------- design

  // One tester source drives both clock pins, as in the shift mode
  // constraints. scan_in stays unknown up to the first shift, so that the
  // front of known bits also measures each chain.
  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) shift_clock = !shift_clock;

  ivh_hub u_hub (
    .clk         (shift_clock),
    .rst_n       (1'b1),
    .mgmt_clk    (shift_clock),
    .mgmt_rst_n  (1'b1),
    .ing0_valid  (1'b0),
    .ing0_msg    ('0),
    .ing0_ready  (),
    .ing1_valid  (1'b0),
    .ing1_msg    ('0),
    .ing1_ready  (),
    .ing2_valid  (1'b0),
    .ing2_msg    ('0),
    .ing2_ready  (),
    .ing3_valid  (1'b0),
    .ing3_msg    ('0),
    .ing3_ready  (),
    .mc0_valid   (),
    .mc0_msg     (),
    .mc0_credit  (1'b0),
    .ack0_valid  (1'b0),
    .ack0_agent  ('0),
    .ack0_epoch  ('0),
    .ack0_count  ('0),
    .mc1_valid   (),
    .mc1_msg     (),
    .mc1_credit  (1'b0),
    .ack1_valid  (1'b0),
    .ack1_agent  ('0),
    .ack1_epoch  ('0),
    .ack1_count  ('0),
    .mc2_valid   (),
    .mc2_msg     (),
    .mc2_credit  (1'b0),
    .ack2_valid  (1'b0),
    .ack2_agent  ('0),
    .ack2_epoch  ('0),
    .ack2_count  ('0),
    .mc3_valid   (),
    .mc3_msg     (),
    .mc3_credit  (1'b0),
    .ack3_valid  (1'b0),
    .ack3_agent  ('0),
    .ack3_epoch  ('0),
    .ack3_count  ('0),
    .mc4_valid   (),
    .mc4_msg     (),
    .mc4_credit  (1'b0),
    .ack4_valid  (1'b0),
    .ack4_agent  ('0),
    .ack4_epoch  ('0),
    .ack4_count  ('0),
    .mc5_valid   (),
    .mc5_msg     (),
    .mc5_credit  (1'b0),
    .ack5_valid  (1'b0),
    .ack5_agent  ('0),
    .ack5_epoch  ('0),
    .ack5_count  ('0),
    .mc6_valid   (),
    .mc6_msg     (),
    .mc6_credit  (1'b0),
    .ack6_valid  (1'b0),
    .ack6_agent  ('0),
    .ack6_epoch  ('0),
    .ack6_count  ('0),
    .mc7_valid   (),
    .mc7_msg     (),
    .mc7_credit  (1'b0),
    .ack7_valid  (1'b0),
    .ack7_agent  ('0),
    .ack7_epoch  ('0),
    .ack7_count  ('0),
    .cpl_valid   (),
    .cpl_source  (),
    .cpl_epoch   (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------- shift records

  // Each shift samples scan_out at the falling edge, then drives scan_in for
  // the next rising edge, so a bit driven at shift n leaves a chain of
  // length L at shift n + L.
  logic [CHAINS-1:0] driven   [$];
  logic [CHAINS-1:0] observed [$];
  int                faults = 0;

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge shift_clock);
    observed.push_back(scan_out);
    scan_in = bits;
    driven.push_back(bits);
  endtask

  task automatic fail(input string message);
    faults++;
    $error("scan: FAIL %s", message);
  endtask

  // First shift at or after start whose output bit differs from value
  function automatic int first_change(int chain, int start, logic value);
    for (int index = start; index < observed.size(); index++) begin
      if (observed[index][chain] !== value) begin
        return index;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------- measurement

  int x_front      [CHAINS];
  int walking_one  [CHAINS];
  int walking_zero [CHAINS];
  int length       [CHAINS];
  bit inverted     [CHAINS];
  bit measured     [CHAINS];

  function automatic bit all_found(int found [CHAINS]);
    foreach (found[chain]) begin
      if (found[chain] < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int longest();
    int result = 0;
    foreach (length[chain]) begin
      if (measured[chain] && length[chain] > result) begin
        result = length[chain];
      end
    end
    return result;
  endfunction

  // A chain without a measured length is searched over the whole bound
  function automatic int reach();
    foreach (length[chain]) begin
      if (!measured[chain]) begin
        return max_length;
      end
    end
    return longest();
  endfunction

  // Each chain gets one pulse against the fill level, one shift after the
  // chain before it, so that two crossed chains measure different lengths.
  task automatic walk(input logic level, output int found [CHAINS]);
    int start;
    int first;
    logic [CHAINS-1:0] bits;

    start = driven.size();
    foreach (found[chain]) begin
      found[chain] = -1;
    end
    for (int step = 0; step < max_length + CHAINS + 2 && !all_found(found); step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (step == chain) ? !level : level;
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (found[chain] < 0 && observed.size() > start + chain + 1) begin
          first = first_change(chain, start + chain + 1, level ^ inverted[chain]);
          if (first >= 0) begin
            found[chain] = first - (start + chain);
          end
        end
      end
    end
  endtask

  initial begin
    int fill;
    int stream_length;
    int mismatches;
    int first_mismatch;
    int shortest;
    int total;
    logic expected;
    logic [CHAINS-1:0] bits;

    // plusargs
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      fail("no +scan_flops given");
    end
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 4096;
    end
    foreach (traced_length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length[chain])) begin
        traced_length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), traced_inverted[chain])) begin
        traced_inverted[chain] = -1;
      end
      if (!$value$plusargs($sformatf("latches%0d=%%d", chain), traced_latches[chain])) begin
        traced_latches[chain] = 0;
      end
    end

    // flush with zeros until every output is known
    foreach (x_front[chain]) begin
      x_front[chain] = -1;
    end
    for (int step = 0; step <= max_length && !all_found(x_front); step++) begin
      shift('0);
      foreach (x_front[chain]) begin
        if (x_front[chain] < 0 && !$isunknown(observed[$][chain])) begin
          x_front[chain]  = observed.size() - 1;
          inverted[chain] = observed[$][chain];
        end
      end
    end
    foreach (x_front[chain]) begin
      if (x_front[chain] < 0) begin
        fail($sformatf("chain %0d scan_out unknown after %0d shifts", chain, max_length));
      end
    end
    for (int step = 0; step < 2; step++) begin
      shift('0);
    end

    // walking one, then walking zero after a fill with ones
    walk(1'b0, walking_one);
    foreach (length[chain]) begin
      measured[chain] = walking_one[chain] > 0;
      length[chain]   = walking_one[chain];
      if (!measured[chain]) begin
        fail($sformatf("chain %0d passed no walking one in %0d shifts", chain, max_length));
      end
    end
    fill = reach() + 2;
    for (int step = 0; step < fill; step++) begin
      shift('1);
    end
    walk(1'b1, walking_zero);

    // random stream of twice the longest chain, then a drain
    stream_length = 2 * reach();
    for (int step = 0; step < stream_length; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = $urandom_range(1, 0);
      end
      shift(bits);
    end
    for (int step = 0; step < reach() + 2; step++) begin
      shift('0);
    end

    // ---------------------------------------------------------------- checks

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!measured[chain]) begin
        continue;
      end
      if (walking_zero[chain] != length[chain] || x_front[chain] != length[chain]) begin
        fail($sformatf("chain %0d lengths disagree: walking one %0d, walking zero %0d, X front %0d",
                       chain, length[chain], walking_zero[chain], x_front[chain]));
      end

      // all patterns from the first known bit
      mismatches     = 0;
      first_mismatch = -1;
      for (int index = length[chain]; index < observed.size(); index++) begin
        expected = driven[index - length[chain]][chain] ^ inverted[chain];
        if (observed[index][chain] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = index;
          end
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("chain %0d stream mismatch: %0d of %0d bits, first at shift %0d",
                       chain, mismatches, observed.size() - length[chain], first_mismatch));
      end

      if (traced_length[chain] >= 0 && traced_length[chain] != length[chain]) begin
        fail($sformatf("chain %0d measured %0d flops, the netlist trace %0d",
                       chain, length[chain], traced_length[chain]));
      end
      if (traced_inverted[chain] >= 0 && traced_inverted[chain] != inverted[chain]) begin
        fail($sformatf("chain %0d measured inversion %0d, the netlist trace %0d",
                       chain, inverted[chain], traced_inverted[chain]));
      end
      $display("scan: chain %0d length %0d inverted %0d, %0d bits compared%s",
               chain, length[chain], inverted[chain], observed.size() - length[chain],
               traced_latches[chain] > 0 ? $sformatf(", %0d lockup latch in the trace", traced_latches[chain]) : "");
    end

    // balance within 1% and every scan flop on a chain
    shortest = max_length;
    total    = 0;
    foreach (length[chain]) begin
      if (measured[chain]) begin
        shortest = length[chain] < shortest ? length[chain] : shortest;
        total   += length[chain];
      end
    end
    if (100 * (longest() - shortest) > shortest) begin
      fail($sformatf("chains differ by more than 1%%: %0d to %0d flops", shortest, longest()));
    end
    if (total != scan_flops) begin
      fail($sformatf("chains hold %0d flops, the netlist %0d scan flops", total, scan_flops));
    end

    $display("scan: %0d shifts at %0.1f ns, %0d flops in %0d chains of %0d to %0d",
             observed.size(), SHIFT_PERIOD, total, CHAINS, shortest, longest());
    if (faults == 0) begin
      $display("scan: PASS %0d chains of %0d to %0d flops, %0d in all", CHAINS, shortest, longest(), total);
    end else begin
      $display("scan: FAIL %0d faults", faults);
    end
    $finish;
  end

endmodule
