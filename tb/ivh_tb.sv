// ============================================================================
// ivh_tb.sv  Self-checking top-level testbench of the hub
// ============================================================================

module ivh_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int INGRESS = 4;
  localparam int PORTS   = 8;
  localparam int AGENTS  = 16;

  // a port's entries and the two head registers
  localparam int DEFAULT_INGRESS_CAPACITY = 130;

  localparam real MGMT_PERIOD_NS = 4.0;

  localparam logic [15:0] CTRL          = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] WRITE_ERROR   = 16'h0008;
  localparam logic [15:0] ACK_ERROR     = 16'h000C;
  localparam logic [15:0] CREDIT_ERROR  = 16'h0010;
  localparam logic [15:0] EPOCH         = 16'h0014;
  localparam logic [15:0] QUEUE_LEVEL   = 16'h0018;
  localparam logic [15:0] INGRESS_LEVEL = 16'h001C;
  localparam logic [15:0] CREDIT_LIMIT  = 16'h0020;
  localparam logic [15:0] CREDIT_OUT    = 16'h0040;
  localparam logic [15:0] PORT_FLUSH    = 16'h0060;

  localparam int ACCEPT      = 0;
  localparam int REFUSE      = 1;
  localparam int ANY_OUTCOME = 2;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real          period_ns;
  real          mgmt_phase_ns;
  real          mgmt_stretch_ns;
  realtime      clk_rise_last;
  realtime      clk_rise_before;
  logic         clk        = 1'b0;
  logic         mgmt_clk   = 1'b0;
  logic         rst_n      = 1'b1;
  logic         mgmt_rst_n = 1'b1;

  logic         ing_valid [INGRESS];
  logic [127:0] ing_msg [INGRESS];
  wire          ing_ready [INGRESS];
  wire          cpl_valid;
  wire  [7:0]   cpl_source;
  wire  [7:0]   cpl_epoch;
  wire          mc_valid [PORTS];
  wire  [127:0] mc_msg [PORTS];
  logic         mc_credit [PORTS];
  logic         ack_valid [PORTS];
  logic [3:0]   ack_agent [PORTS];
  logic [7:0]   ack_epoch [PORTS];
  logic [3:0]   ack_count [PORTS];
  logic         ack_injected [PORTS];
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  ivh_hub dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .ing0_valid  (ing_valid[0]),
    .ing0_msg    (ing_msg[0]),
    .ing0_ready  (ing_ready[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_msg    (ing_msg[1]),
    .ing1_ready  (ing_ready[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_msg    (ing_msg[2]),
    .ing2_ready  (ing_ready[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_msg    (ing_msg[3]),
    .ing3_ready  (ing_ready[3]),
    .cpl_valid   (cpl_valid),
    .cpl_source  (cpl_source),
    .cpl_epoch   (cpl_epoch),
    .mc0_valid   (mc_valid[0]),
    .mc0_msg     (mc_msg[0]),
    .mc0_credit  (mc_credit[0]),
    .mc1_valid   (mc_valid[1]),
    .mc1_msg     (mc_msg[1]),
    .mc1_credit  (mc_credit[1]),
    .mc2_valid   (mc_valid[2]),
    .mc2_msg     (mc_msg[2]),
    .mc2_credit  (mc_credit[2]),
    .mc3_valid   (mc_valid[3]),
    .mc3_msg     (mc_msg[3]),
    .mc3_credit  (mc_credit[3]),
    .mc4_valid   (mc_valid[4]),
    .mc4_msg     (mc_msg[4]),
    .mc4_credit  (mc_credit[4]),
    .mc5_valid   (mc_valid[5]),
    .mc5_msg     (mc_msg[5]),
    .mc5_credit  (mc_credit[5]),
    .mc6_valid   (mc_valid[6]),
    .mc6_msg     (mc_msg[6]),
    .mc6_credit  (mc_credit[6]),
    .mc7_valid   (mc_valid[7]),
    .mc7_msg     (mc_msg[7]),
    .mc7_credit  (mc_credit[7]),
    .ack0_valid  (ack_valid[0]),
    .ack0_agent  (ack_agent[0]),
    .ack0_epoch  (ack_epoch[0]),
    .ack0_count  (ack_count[0]),
    .ack1_valid  (ack_valid[1]),
    .ack1_agent  (ack_agent[1]),
    .ack1_epoch  (ack_epoch[1]),
    .ack1_count  (ack_count[1]),
    .ack2_valid  (ack_valid[2]),
    .ack2_agent  (ack_agent[2]),
    .ack2_epoch  (ack_epoch[2]),
    .ack2_count  (ack_count[2]),
    .ack3_valid  (ack_valid[3]),
    .ack3_agent  (ack_agent[3]),
    .ack3_epoch  (ack_epoch[3]),
    .ack3_count  (ack_count[3]),
    .ack4_valid  (ack_valid[4]),
    .ack4_agent  (ack_agent[4]),
    .ack4_epoch  (ack_epoch[4]),
    .ack4_count  (ack_count[4]),
    .ack5_valid  (ack_valid[5]),
    .ack5_agent  (ack_agent[5]),
    .ack5_epoch  (ack_epoch[5]),
    .ack5_count  (ack_count[5]),
    .ack6_valid  (ack_valid[6]),
    .ack6_agent  (ack_agent[6]),
    .ack6_epoch  (ack_epoch[6]),
    .ack6_count  (ack_count[6]),
    .ack7_valid  (ack_valid[7]),
    .ack7_agent  (ack_agent[7]),
    .ack7_epoch  (ack_epoch[7]),
    .ack7_count  (ack_count[7]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  string          test_name;
  int             seed;
  int             ingress_capacity;
  int             buffer_entries;
  ivh_ref_model   model;
  ivh_agent_model agent [PORTS];
  bit [31:0]      random_state;
  int             bench_errors;
  int             max_errors;
  bit             running;
  longint         now;

  // ingress drivers
  logic [127:0]   send_queue [INGRESS][$];
  int             gap [INGRESS];
  int             gap_rate;
  int             gap_max;
  logic [3:0]     ingress_settling;

  // fabric reset
  bit             fabric_in_reset;
  int             edges_after_release;
  int             fabric_resets;
  realtime        fabric_release_time;
  realtime        fabric_assert_time;
  bit             reset_noise;
  bit             keep_agents;

  // management reset and register port
  bit             mgmt_abort;
  bit             ack_previous;
  bit             queue_write [$];
  logic [15:0]    queue_address [$];
  logic [31:0]    queue_data [$];
  bit             requester_busy;
  int             requester_waited;
  int             requester_resets;
  bit             requester_in_reset;
  int             completed;
  bit             result_done [64];
  bit             result_abort [64];
  bit             result_early [64];
  logic [31:0]    result_data [64];
  longint         result_start [64];
  longint         result_finish [64];
  int             result_waited [64];
  int             requests;
  bit             stale_expected;
  int             mgmt_edge;
  int             ack_edge;
  int             disturb_edge;
  int             take_edge;
  bit             take_known;
  longint         result_perform [64];
  bit             ready_last [INGRESS];
  longint         ready_change [INGRESS];

  // credit loop of each agent port
  bit             pace_checks;
  int             returns_seen [PORTS][3];

  // cycle in which the last flush with a timed credit was performed
  longint         flush_performed;

  // --------------------------------------------------------------------------
  // Utilities
  // --------------------------------------------------------------------------

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return between(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR bench, cycle %0d (%0t): %s", now, $realtime, text);
  endfunction

  task automatic stop_run();
    int total;
    total = bench_errors + model.errors;
    running = 1'b0;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  function automatic string register_name(logic [15:0] address);
    case (address)
      CTRL:          return "CTRL";
      STATUS:        return "STATUS";
      WRITE_ERROR:   return "WRITE_ERROR";
      ACK_ERROR:     return "ACK_ERROR";
      CREDIT_ERROR:  return "CREDIT_ERROR";
      EPOCH:         return "EPOCH";
      QUEUE_LEVEL:   return "QUEUE_LEVEL";
      INGRESS_LEVEL: return "INGRESS_LEVEL";
      PORT_FLUSH:    return "PORT_FLUSH";
      default: begin
        if (address >= CREDIT_LIMIT && address < CREDIT_OUT) return $sformatf("CREDIT_LIMIT_%0d", (address - CREDIT_LIMIT) / 4);
        if (address >= CREDIT_OUT && address < CREDIT_OUT + 32) return $sformatf("CREDIT_OUT_%0d", (address - CREDIT_OUT) / 4);
        return $sformatf("address %04h", address);
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  task automatic run_clocks();
    fork
      while (1) begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(mgmt_phase_ns);
        while (1) begin
          mgmt_clk = ~mgmt_clk;
          #(MGMT_PERIOD_NS / 2.0);
          if (!mgmt_clk && mgmt_stretch_ns > 0.0) begin
            #(mgmt_stretch_ns);
            mgmt_stretch_ns = 0.0;
          end
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    clk_rise_before = clk_rise_last;
    clk_rise_last   = $realtime;
  end

  // The simulator rounds each half period to its time step, so the period
  // is measured from the last two edges rather than taken from period_ns.
  function automatic real clk_period_measured();
    return clk_rise_last - clk_rise_before;
  endfunction

  // Called in the low phase of mgmt_clk, just after its falling edge. The
  // low phase is lengthened, never shortened, so that the next rising edge
  // falls at the given time.
  function automatic void mgmt_rise_at(realtime when);
    real stretch;
    stretch = when - ($realtime + MGMT_PERIOD_NS / 2.0);
    stretch = $floor(stretch * 1000.0 + 0.5) / 1000.0;
    if (stretch < 0.0) begin
      fail($sformatf("bench: mgmt_clk edge asked for at %0t, before the next one is due", when));
      stretch = 0.0;
    end
    mgmt_stretch_ns = stretch;
    mgmt_phase_ns  += stretch;
  endfunction

  // the same, for a rising edge phase_ns after a rising edge of clk
  function automatic void mgmt_rise_at_phase(real phase_ns);
    real     period;
    realtime rise;
    real     offset;
    real     stretch;
    period  = clk_period_measured();
    rise    = $realtime + MGMT_PERIOD_NS / 2.0;
    offset  = (rise - clk_rise_last) - period * $floor((rise - clk_rise_last) / period);
    stretch = phase_ns - offset;
    if (stretch < 0.0) stretch += period;
    mgmt_rise_at(rise + stretch);
  endfunction

  // --------------------------------------------------------------------------
  // Fabric cycle: sample at the edge, then drive the next cycle
  // --------------------------------------------------------------------------

  function automatic void check_outputs_quiet(string when);
    for (int i = 0; i < INGRESS; i++) begin
      if (ing_ready[i] !== 1'b0) fail($sformatf("ing%0d_ready is %b %s", i, ing_ready[i], when));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (mc_valid[p] !== 1'b0) fail($sformatf("mc%0d_valid is %b %s", p, mc_valid[p], when));
    end
    if (cpl_valid !== 1'b0) fail($sformatf("cpl_valid is %b %s", cpl_valid, when));
  endfunction

  function automatic void check_outputs_known();
    for (int i = 0; i < INGRESS; i++) begin
      if ($isunknown(ing_ready[i])) fail($sformatf("ing%0d_ready is unknown", i));
    end
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(mc_valid[p])) fail($sformatf("mc%0d_valid is unknown", p));
      if (mc_valid[p] === 1'b1 && $isunknown(mc_msg[p])) fail($sformatf("mc%0d_msg is unknown", p));
    end
    if ($isunknown(cpl_valid)) fail("cpl_valid is unknown");
  endfunction

  function automatic void sample_fabric();
    ivh_ref_model::verdict_t verdict;
    int                      absolute;
    bit                      is_sync;
    bit                      closes;
    bit                      stopped;
    int                      held [INGRESS];
    check_outputs_known();
    model.flush_settle();

    // ingress transfers
    stopped = model.ordering_stopped();
    for (int i = 0; i < INGRESS; i++) begin
      held[i] = model.ingress_message[i].size();
      if (ing_ready[i] !== ready_last[i]) begin
        ready_last[i]   = ing_ready[i];
        ready_change[i] = now;
      end
      if (ing_valid[i] && ing_ready[i] === 1'b1) begin
        model.accept(i, ing_msg[i]);
        void'(send_queue[i].pop_front());
        gap[i] = chance(gap_rate) ? between(1, gap_max) : 0;
      end
      if (ing_ready[i] === 1'b1 && !model.ingress_enable[i] && !model.ingress_pending[i]
          && now > model.ingress_change + 3) begin
        fail($sformatf("ing%0d_ready high while the port is disabled", i));
      end

      // Messages accepted and not yet delivered bound what the buffer holds,
      // and equal it while ordering is stopped. Ready is low only at capacity.
      if (ing_ready[i] === 1'b0 && model.ingress_enable[i] && !ingress_settling[i]
          && now > model.ingress_change + 3 && held[i] < ingress_capacity) begin
        fail($sformatf("ing%0d_ready low with %0d messages held", i, held[i]));
      end
      if (ing_ready[i] === 1'b1 && stopped && held[i] >= ingress_capacity) begin
        fail($sformatf("ing%0d_ready high with %0d messages held and ordering stopped", i, held[i]));
      end
    end

    // multicast
    for (int p = 0; p < PORTS; p++) begin
      if (mc_valid[p] === 1'b1) begin
        model.deliver(p, mc_msg[p], absolute, is_sync, closes);
        agent[p].deliver(absolute, is_sync, closes, now);
      end
    end

    // credits and acks driven in the previous cycle
    for (int p = 0; p < PORTS; p++) begin
      if (mc_credit[p]) begin
        verdict = model.credit(p);
        if (verdict == ivh_ref_model::UNKNOWN) fail($sformatf("bench: credit on port %0d has no certain outcome", p));
      end
      if (ack_valid[p]) begin
        verdict = model.ack(p, ack_agent[p], ack_epoch[p], ack_count[p]);
        if (verdict == ivh_ref_model::UNKNOWN) begin
          fail($sformatf("bench: ack port %0d agent %0d epoch %0d count %0d has no certain outcome", p, ack_agent[p],
                         ack_epoch[p], ack_count[p]));
        end
        if (verdict == ivh_ref_model::DROPPED && !ack_injected[p] && !stale_expected && !model.isolated[p]
            && !model.flushed[p]) begin
          fail($sformatf("bench: agent ack port %0d agent %0d epoch %0d count %0d is not valid", p, ack_agent[p],
                         ack_epoch[p], ack_count[p]));
        end
        if (verdict == ivh_ref_model::COUNTED && ack_injected[p]) begin
          fail($sformatf("bench: injected ack port %0d epoch %0d count %0d would be counted", p, ack_epoch[p],
                         ack_count[p]));
        end
      end
    end

    // completions
    if (cpl_valid === 1'b1) model.completion(cpl_source, cpl_epoch);
    check_pace();
  endfunction

  // The counter takes a send one cycle before mcP_valid and a credit one
  // cycle after mcP_credit, and the send decision reads it in the cycle
  // before mcP_valid. A message at edge N is therefore judged against the
  // sends up to edge N-1 and the credits up to edge N-3. A message that
  // another port has shown was issued at least two edges earlier, so it has
  // been in this port's skid since the cycle before, and a port behind
  // another must send whenever that count is below its limit.
  function automatic void check_pace();
    for (int p = 0; p < PORTS; p++) begin
      bit sent;
      int counted;
      sent    = mc_valid[p] === 1'b1;
      counted = model.sends[p] - int'(sent) - returns_seen[p][2];
      if (pace_checks && edges_after_release > 8 && model.port_enable[p] && !model.leaving[p] && !model.isolated[p]) begin
        if (sent && counted >= int'(model.credit_limit[p])) begin
          fail($sformatf("port %0d sent with %0d credits counted against a limit of %0d", p, counted,
                         model.credit_limit[p]));
        end
        if (!sent && counted < int'(model.credit_limit[p]) && model.position[p] < model.order_message.size()) begin
          fail($sformatf("port %0d held message %0d with %0d credits counted against a limit of %0d and did not send",
                         p, model.position[p], counted, model.credit_limit[p]));
        end
      end
      returns_seen[p][2] = returns_seen[p][1];
      returns_seen[p][1] = returns_seen[p][0];
      returns_seen[p][0] = model.returns[p];
    end
  endfunction

  function automatic void drive_fabric();
    for (int p = 0; p < PORTS; p++) begin
      bit         send;
      bit         credit;
      bit         injected;
      logic [3:0] agent_index;
      logic [7:0] epoch_number;
      logic [3:0] count_value;
      send     = 1'b0;
      credit   = 1'b0;
      injected = 1'b0;
      agent[p].tick(now);
      agent_index  = 4'(random32());
      epoch_number = 8'(random32());
      count_value  = 4'(random32());
      if (fabric_in_reset) begin
        if (reset_noise) begin
          send   = chance(50);
          credit = chance(50);
        end
      end else if (edges_after_release >= 2) begin
        send     = agent[p].next_ack(now, agent_index, epoch_number, count_value);
        injected = send && agent[p].last_injected;
        credit   = agent[p].next_credit(now);
      end
      ack_valid[p]    <= send;
      ack_agent[p]    <= agent_index;
      ack_epoch[p]    <= epoch_number;
      ack_count[p]    <= count_value;
      ack_injected[p] <= injected;
      mc_credit[p]    <= credit;
    end
    for (int i = 0; i < INGRESS; i++) begin
      bit present;
      present = 1'b0;
      if (gap[i] > 0) begin
        gap[i]--;
      end else if (send_queue[i].size() != 0) begin
        present = 1'b1;
      end
      ing_valid[i] <= present;
      ing_msg[i]   <= present ? send_queue[i][0] : random128();
    end
  endfunction

  always @(posedge clk) begin : fabric_cycle
    if (running) begin
      now++;
      model.cycle = now;
      if (!rst_n) begin
        check_outputs_quiet("during the fabric reset");
        fabric_in_reset     = 1'b1;
        edges_after_release = 0;
      end else begin
        fabric_in_reset = 1'b0;
        if (edges_after_release < 1000) edges_after_release++;
        sample_fabric();
      end
      drive_fabric();
      if (bench_errors + model.errors > max_errors) begin
        $display("ERROR bench: too many errors, run stopped");
        stop_run();
      end
    end
  end

  // outputs fall with the asserting edge of each reset
  always @(negedge rst_n) begin
    #0.01;
    if (running && !rst_n) check_outputs_quiet("just after rst_n asserted");
  end

  always @(negedge mgmt_rst_n) begin
    #0.01;
    if (running && !mgmt_rst_n && reg_ack !== 1'b0) fail("reg_ack not low just after mgmt_rst_n asserted");
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // The port takes a request at the first edge that samples reg_req high
  // once its handshake with the fabric has returned to rest, which is
  // TAKE_AFTER_ACK edges after the one that sampled the last reg_ack. The
  // fabric performs the access in the cycle that ends PERFORM_AFTER_TAKE
  // clk edges after the taking edge, outside a reset and its holdoff.
  localparam int TAKE_AFTER_ACK     = 4;
  localparam int PERFORM_AFTER_TAKE = 4;

  // requests wait in a queue; the requester presents the next one in the cycle after reg_ack
  always @(posedge mgmt_clk) begin : requester
    if (running) begin
      mgmt_edge++;
      if (!mgmt_rst_n || !rst_n) disturb_edge = mgmt_edge;
      if (requester_busy && take_known && mgmt_edge == take_edge) begin
        result_perform[completed % 64] = now + PERFORM_AFTER_TAKE;
      end

      // sample the port
      if (!mgmt_rst_n) begin
        if (reg_ack !== 1'b0) fail("reg_ack high during the management reset");
      end else begin
        if ($isunknown(reg_ack)) fail("reg_ack is unknown");
        if (reg_ack === 1'b1 && ack_previous) fail("reg_ack high for two cycles");
        if (reg_ack === 1'b1 && !reg_req) fail("reg_ack without a request");
      end
      ack_previous = reg_ack === 1'b1;

      // the access in flight
      if (requester_busy) begin
        if (mgmt_abort) begin
          finish_access(1'b0, '0);
        end else begin
          requester_waited++;
          if (reg_ack === 1'b1) begin
            if (requester_waited < 2) begin
              fail($sformatf("%s acknowledged %0d cycle after the request", register_name(reg_addr),
                             requester_waited));
            end
            // An acknowledge may still cross up to 3 mgmt_clk cycles after
            // rst_n asserts (interface section 7.1); a read so acknowledged
            // returns the value from before the reset.
            result_early[completed % 64] = 1'b0;
            if (fabric_resets != requester_resets && !requester_in_reset &&
                $realtime - fabric_assert_time <= 3.0 * MGMT_PERIOD_NS) begin
              result_early[completed % 64] = 1'b1;
            end else if ((fabric_resets != requester_resets || requester_in_reset) &&
                         (!rst_n || $realtime <= fabric_release_time)) begin
              fail($sformatf("%s access (write %0d) presented at cycle %0d acknowledged during the fabric reset",
                             register_name(reg_addr), reg_write, result_start[completed % 64]));
            end
            ack_edge = mgmt_edge;
            if (fabric_resets != requester_resets) result_perform[completed % 64] = -1;
            finish_access(1'b1, reg_rdata);
          end else if (requester_waited > 400) begin
            fail($sformatf("%s access not acknowledged after 400 mgmt_clk cycles", register_name(reg_addr)));
            finish_access(1'b0, '0);
          end
        end
      end
      mgmt_abort = 1'b0;

      // the next request
      if (!requester_busy && queue_write.size() != 0 && mgmt_rst_n) begin
        reg_req            <= 1'b1;
        reg_write          <= queue_write[0];
        reg_addr           <= queue_address[0];
        reg_wdata          <= queue_write[0] ? queue_data[0] : random32();
        requester_busy      = 1'b1;
        requester_waited    = 0;
        requester_resets    = fabric_resets;
        requester_in_reset  = !rst_n;
        result_start[requests % 64] = now;
        result_perform[requests % 64] = -1;
        take_edge  = ack_edge + TAKE_AFTER_ACK > mgmt_edge + 1 ? ack_edge + TAKE_AFTER_ACK : mgmt_edge + 1;
        take_known = mgmt_edge > disturb_edge + 20 && now > model.reset_cycle + 40;
        void'(queue_write.pop_front());
        void'(queue_address.pop_front());
        void'(queue_data.pop_front());
        requests++;
      end
    end
  end

  function automatic void finish_access(bit done, logic [31:0] data);
    result_done[completed % 64]   = done;
    result_data[completed % 64]   = data;
    result_finish[completed % 64] = now;
    result_waited[completed % 64] = requester_waited;
    result_abort[completed % 64]  = !done && mgmt_abort;
    completed++;
    requester_busy = 1'b0;
    if (done) reg_req <= 1'b0;
  endfunction

  // queue one access; returns its number
  function automatic int reg_queue(bit write, logic [15:0] address, logic [31:0] data);
    queue_write.push_back(write);
    queue_address.push_back(address);
    queue_data.push_back(data);
    return requests + queue_write.size() - 1;
  endfunction

  task automatic reg_wait(input int number, output logic [31:0] read_data, output bit done, output bit aborted,
                          output longint start, output longint finish);
    wait (completed > number);
    read_data = result_data[number % 64];
    done      = result_done[number % 64];
    aborted   = result_abort[number % 64];
    start     = result_start[number % 64];
    finish    = result_finish[number % 64];
    if (start < model.reset_cycle) start = model.reset_cycle;
  endtask

  task automatic write_register_full(input logic [15:0] address, input logic [31:0] data, input int intended,
                                output bit done);
    logic [31:0]             read_data;
    longint                  start;
    longint                  finish;
    bit                      aborted;
    int                      number;
    logic [7:0]              enables;
    ivh_ref_model::verdict_t verdict;
    if (address == CTRL) begin
      model.ingress_pending = data[3:0] & ~model.ingress_enable;
      ingress_settling      = data[3:0] ^ model.ingress_enable;
    end
    number = reg_queue(1'b1, address, data);
    if (address == CTRL) begin
      wait (requests > number);
      model.clear_presented(data, now);
    end
    reg_wait(number, read_data, done, aborted, start, finish);
    model.ingress_pending = '0;
    ingress_settling      = '0;
    if (!done) begin
      if (aborted) model.write_lost(address, data);
      return;
    end
    enables = model.port_enable;
    verdict = model.write(address, data, start, finish, 1'b1);
    if (address == CTRL && verdict == ivh_ref_model::COUNTED && result_perform[number % 64] >= 0) begin
      model.clear_performed(enables & ~data[15:8], result_perform[number % 64]);
    end
    if (verdict == ivh_ref_model::UNKNOWN) begin
      fail($sformatf("bench: write of %08h to %s has no certain outcome", data, register_name(address)));
    end else if (intended == ACCEPT && verdict != ivh_ref_model::COUNTED) begin
      fail($sformatf("bench: write of %08h to %s is refused by the rules, the test meant it to pass", data,
                     register_name(address)));
    end else if (intended == REFUSE && verdict != ivh_ref_model::DROPPED) begin
      fail($sformatf("bench: write of %08h to %s is allowed by the rules, the test meant it to be refused", data,
                     register_name(address)));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input int intended = ACCEPT);
    bit done;
    write_register_full(address, data, intended, done);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int number;
    number = reg_queue(1'b0, address, '0);
    read_result(address, number, data);
  endtask

  // compare a read with the model once it has completed
  task automatic read_result(input logic [15:0] address, input int number, output logic [31:0] data);
    bit          done;
    bit          aborted;
    longint      start;
    longint      finish;
    logic [31:0] value;
    logic [31:0] mask;
    bit          has_alternative;
    logic [31:0] alternative;
    string       expected;
    reg_wait(number, data, done, aborted, start, finish);
    if (!done) return;
    if (result_early[number % 64]) begin
      if ($isunknown(data)) fail($sformatf("%s read %08h with unknown bits", register_name(address), data));
      $display("%s read %08h, acknowledged as the fabric reset asserted", register_name(address), data);
      return;
    end
    model.expect_read(address, start, finish, value, mask, has_alternative, alternative);
    if (((data ^ value) & mask) != 0 && !(has_alternative && ((data ^ alternative) & mask) == 0)) begin
      if (has_alternative) begin
        fail($sformatf("%s read %08h, expected %08h or %08h (bits %08h)", register_name(address), data, value,
                       alternative, mask));
      end else begin
        fail($sformatf("%s read %08h, expected %08h (bits %08h)", register_name(address), data, value, mask));
      end
    end
    if (address == EPOCH && !model.epoch_in_range(data, start, expected)) begin
      fail($sformatf("EPOCH read %08h, oldest outstanding epoch expected from %s", data, expected));
    end
    if ($isunknown(data)) fail($sformatf("%s read %08h with unknown bits", register_name(address), data));
    model.read_done(address, data, start, finish);
  endtask

  task automatic check_register(input logic [15:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  // every register and a few unlisted addresses, read back to back
  task automatic check_registers();
    logic [15:0] addresses [$];
    int          numbers [$];
    logic [31:0] data;
    addresses = '{CTRL, STATUS, WRITE_ERROR, ACK_ERROR, CREDIT_ERROR, EPOCH, QUEUE_LEVEL, INGRESS_LEVEL};
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(CREDIT_LIMIT + 16'(4 * p));
      addresses.push_back(CREDIT_OUT + 16'(4 * p));
    end
    addresses.push_back(16'h0060);
    addresses.push_back(16'h0100);
    addresses.push_back(16'hFFFC);
    foreach (addresses[n]) numbers.push_back(reg_queue(1'b0, addresses[n], '0));
    foreach (addresses[n]) read_result(addresses[n], numbers[n], data);
  endtask

  // wait until the request after requests_seen is presented, then offset_ns more
  task automatic after_request(int requests_seen, real offset_ns);
    wait (requests > requests_seen);
    #(offset_ns);
  endtask

  task automatic mgmt_cycles(int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // a reset edge that falls on a clock edge would race the sampling
  task automatic avoid_clock_edges();
    for (int tries = 0; tries < 4; tries++) begin
      real fabric_phase;
      real mgmt_phase;
      fabric_phase = $realtime - period_ns / 2.0 * $floor($realtime / (period_ns / 2.0));
      mgmt_phase   = $realtime - mgmt_phase_ns - 2.0 * $floor(($realtime - mgmt_phase_ns) / 2.0);
      if (fabric_phase > 0.05 && fabric_phase < period_ns / 2.0 - 0.05 && mgmt_phase > 0.05 && mgmt_phase < 1.95) break;
      #0.13;
    end
  endtask

  task automatic fabric_reset(input real length_ns);
    avoid_clock_edges();
    hold_fabric_reset(length_ns);
  endtask

  // assert now, hold for length_ns; acks and credits toggle while it is held
  task automatic hold_fabric_reset(input real length_ns);
    rst_n = 1'b0;
    fabric_assert_time = $realtime;
    $display("fabric reset asserted at %0t for %0.1f ns", $realtime, length_ns);
    fabric_resets++;
    model.reset();
    for (int i = 0; i < INGRESS; i++) gap[i] = 0;
    if (!keep_agents) begin
      for (int p = 0; p < PORTS; p++) agent[p].clear();
    end
    reset_noise = 1'b1;
    #(length_ns - 1.5 * period_ns);
    reset_noise = 1'b0;
    #(1.5 * period_ns);
    rst_n               = 1'b1;
    fabric_release_time = $realtime;
  endtask

  task automatic mgmt_reset(input real length_ns);
    avoid_clock_edges();
    mgmt_rst_n  = 1'b0;
    mgmt_abort  = 1'b1;
    reg_req    <= 1'b0;
    #(length_ns);
    mgmt_rst_n  = 1'b1;
  endtask

  task automatic wait_fabric_ready();
    while (!rst_n || edges_after_release < 3) @(negedge clk);
  endtask

  // both resets from the start; minimum lengths where asked
  task automatic power_up(input bit minimum);
    #0.3;
    fork
      fabric_reset(minimum ? 4.0 * period_ns : 16.0 * period_ns);
      mgmt_reset(minimum ? 16.0 : 40.0);
    join
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [127:0] make_message(bit sync, logic [7:0] source);
    logic [127:0] message;
    message = random128();
    if (sync) message[3:0] = 4'hF;
    else if (message[3:0] == 4'hF) message[3:0] = 4'(random32() % 15);
    message[111:104] = source;
    return message;
  endfunction

  function automatic void push_invalidations(int port, int count);
    for (int n = 0; n < count; n++) send_queue[port].push_back(make_message(1'b0, 8'(random32())));
  endfunction

  // invalidations that carry their ingress port in the reserved field
  function automatic void push_tagged(int port, int count);
    for (int n = 0; n < count; n++) begin
      logic [127:0] message;
      message          = make_message(1'b0, 8'(random32()));
      message[113:112] = 2'(port);
      send_queue[port].push_back(message);
    end
  endfunction

  function automatic void push_sync(int port, logic [7:0] source);
    send_queue[port].push_back(make_message(1'b1, source));
  endfunction

  // random messages on random ingress ports, one sync in about sync_rate percent
  function automatic void push_random(int count, int sync_rate, logic [3:0] ports);
    for (int n = 0; n < count; n++) begin
      int port;
      port = between(0, INGRESS - 1);
      while (!ports[port]) port = between(0, INGRESS - 1);
      send_queue[port].push_back(make_message(chance(sync_rate), 8'(random32())));
    end
  endfunction

  // a closing sync once everything queued so far is ordered
  task automatic final_sync(int port, logic [7:0] source);
    wait_delivered(20000, "final sync");
    push_sync(port, source);
  endtask

  function automatic bit queues_empty();
    for (int i = 0; i < INGRESS; i++) begin
      if (send_queue[i].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit agents_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (!agent[p].idle()) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit traffic_done();
    return queues_empty() && model.drained() && model.all_complete() && model.syncs_done() && model.credits_home()
           && agents_idle();
  endfunction

  function automatic void report_state(string what);
    $display("  state after %s: accepted %0d, ordered %0d, next epoch %0d, first unacknowledged %0d, open %0d",
             what, model.accepted, model.order_message.size(), model.next_epoch, model.first_undone,
             model.epoch_open);
    $display("  syncs ordered %0d, completed %0d, completions waiting %0d", model.sync_epochs.size(),
             model.syncs_completed, model.pending_epoch.size());
    for (int p = 0; p < PORTS; p++) begin
      $display("  port %0d: enabled %0d, delivered %0d, credits out %0d, acks queued %0d, credits queued %0d", p,
               model.port_enable[p], model.position[p], model.outstanding_credits(p), agent[p].acks.size(),
               agent[p].credit_due.size());
    end
    for (int i = 0; i < INGRESS; i++) begin
      $display("  ingress %0d: to send %0d, enabled %0d", i, send_queue[i].size(), model.ingress_enable[i]);
    end
  endfunction

  task automatic wait_done(int limit, string what);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles", what, limit));
        report_state(what);
        break;
      end
    end
    cycles(4);
  endtask

  task automatic wait_delivered(int limit, string what);
    int waited;
    waited = 0;
    while (!(queues_empty() && model.drained())) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: messages not delivered after %0d cycles", what, limit));
        report_state(what);
        break;
      end
    end
  endtask

  task automatic wait_completions(int count, int limit, string what);
    int waited;
    waited = 0;
    while (model.syncs_completed < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d syncs completed after %0d cycles, %0d expected", what, model.syncs_completed, limit,
                       count));
        break;
      end
    end
  endtask

  task automatic wait_acks_sent(int limit);
    int waited;
    waited = 0;
    while (!agents_idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  function automatic void set_agents(int mode, int ack_low, int ack_high, int shuffle, int credit_low,
                                     int credit_high);
    for (int p = 0; p < PORTS; p++) begin
      agent[p].mode             = mode;
      agent[p].ack_delay_min    = ack_low;
      agent[p].ack_delay_max    = ack_high;
      agent[p].shuffle          = shuffle;
      agent[p].partial_rate     = 60;
      agent[p].credit_delay_min = credit_low;
      agent[p].credit_delay_max = credit_high;
      agent[p].credit_hold      = 1'b0;
    end
  endfunction

  // credit limits are written while every port is disabled; agent ports are
  // enabled before ingress, so no message is ordered before the model knows
  task automatic configure(logic [3:0] ingress, logic [7:0] ports, int limit);
    bit change;
    change = ports != model.port_enable;
    for (int p = 0; p < PORTS; p++) begin
      if (model.credit_limit[p] != 8'(limit)) change = 1'b1;
    end
    if (change) begin
      if (model.port_enable != '0 || model.ingress_enable != '0) write_register(CTRL, 32'h0, ACCEPT);
      for (int p = 0; p < PORTS; p++) begin
        if (model.credit_limit[p] != 8'(limit)) write_register(CREDIT_LIMIT + 16'(4 * p), 32'(limit), ACCEPT);
      end
      write_register(CTRL, {16'b0, ports, 4'b0, 4'b0}, ACCEPT);
    end
    write_register(CTRL, {16'b0, ports, 4'b0, ingress}, ACCEPT);
  endtask

  // all acks of one epoch on every enabled port
  function automatic void ack_epoch_everywhere(int absolute, longint due);
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) agent[p].queue_epoch(absolute, due);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test: sustained workload
  // --------------------------------------------------------------------------

  // With all four ports requesting, each port is granted once in every four
  // grants. A window of four ordered messages is judged while every port
  // still has more messages to send than its buffer holds.
  function automatic void check_round_robin(int per_port);
    int granted [INGRESS];
    int windows;
    int wrong;
    int first_wrong;
    for (int i = 0; i < INGRESS; i++) granted[i] = 0;
    windows     = 0;
    wrong       = 0;
    first_wrong = -1;
    for (int n = 0; n + INGRESS <= model.order_message.size(); n++) begin
      logic [INGRESS-1:0] ports;
      bit                 requesting;
      ports = '0;
      for (int k = 0; k < INGRESS; k++) ports[model.order_message[n + k][113:112]] = 1'b1;
      if (n == 0) begin
        for (int k = 0; k < INGRESS; k++) granted[model.order_message[k][113:112]]++;
      end else begin
        granted[model.order_message[n + INGRESS - 1][113:112]]++;
      end
      requesting = 1'b1;
      for (int i = 0; i < INGRESS; i++) begin
        if (per_port - granted[i] <= buffer_entries + 4) requesting = 1'b0;
      end
      if (requesting) begin
        windows++;
        if (ports != '1) begin
          wrong++;
          if (first_wrong < 0) first_wrong = n;
        end
      end
    end
    if (wrong != 0) begin
      fail($sformatf("round robin: %0d of %0d windows of four grants miss a port, the first at message %0d", wrong,
                     windows, first_wrong));
    end
    if (windows < per_port) fail($sformatf("round robin: only %0d windows with every port requesting", windows));
  endfunction

  task automatic test_workload();
    int  first;
    int  last;
    real rate;
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 0, 0, 1, 2);
    configure(4'hF, 8'hFF, 48);
    gap_rate = 0;
    for (int i = 0; i < INGRESS; i++) push_tagged(i, 1200);

    // acks held until the window is full, so the ack ports set the rate from there on
    for (int p = 0; p < PORTS; p++) agent[p].ack_hold = 1'b1;
    while (model.next_epoch < 64 && now < 4000) cycles(1);
    cycles(40);
    for (int p = 0; p < PORTS; p++) agent[p].ack_hold = 1'b0;
    first = 96;
    last  = 288;
    while (model.next_epoch <= last) begin
      cycles(16);
      if (now > 40000) begin
        fail("workload: epochs do not advance");
        report_state("workload");
        break;
      end
    end
    rate = 16.0 * 15.0 * (last - first) / real'(model.epoch_opened[last % ivh_ref_model::HISTORY]
                                                - model.epoch_opened[first % ivh_ref_model::HISTORY]);
    final_sync(0, 8'h5A);
    wait_done(8000, "workload");
    check_registers();
    check_round_robin(1200);
    $display("FIGURE messages_per_16_cycles %0.3f", rate);
    assert (rate >= 15.0)
    else fail($sformatf("throughput %0.3f messages per 16 cycles, below 15", rate));
  endtask

  // --------------------------------------------------------------------------
  // Test: latency without contention
  // --------------------------------------------------------------------------

  // Every epoch of a full window holds one invalidation and a sync, and one
  // agent of one port sends its ack only once every other ack of the next
  // epoch has arrived. That port is then the last to complete the epoch, and
  // the epoch retires only after the ack, whether or not the next one is
  // already complete. Over eight rounds every port holds the last ack in
  // every slot.
  task automatic held_ack_round(int round);
    int base;
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 1);
    base = model.next_epoch;
    for (int n = 0; n < ivh_ref_model::WINDOW; n++) begin
      push_invalidations(round % INGRESS, 1);
      push_sync(round % INGRESS, 8'(8'h80 + n));
    end
    wait_delivered(1000, "latency, held acks");
    for (int n = 0; n < ivh_ref_model::WINDOW; n++) begin
      int held_port;
      int held_agent;
      held_port  = (n + round) % PORTS;
      held_agent = (5 * n + 3 * round) % AGENTS;
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < AGENTS; a++) begin
          longint due;
          due = (p == held_port && a == held_agent) ? now + AGENTS * (n + 2) + 12 : now;
          agent[p].queue_ack(a, base + n, 1, due);
        end
      end
    end
    wait_done(3000, "latency, held acks");
  endtask

  task automatic test_latency();
    int first;
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 2, 2, 0, 1, 1);
    configure(4'hF, 8'hFF, 64);
    model.latency_checks = 1'b1;
    gap_rate = 0;

    // single messages, one port at a time
    for (int i = 0; i < INGRESS; i++) begin
      push_invalidations(i, 1);
      cycles(24);
    end
    push_sync(1, 8'h11);
    wait_done(400, "latency, sync sharing its epoch");

    // 15 invalidations close an epoch, the sync is alone in the next
    push_invalidations(2, 15);
    push_sync(2, 8'h22);
    wait_done(400, "latency, sync alone");

    // two syncs in a row
    push_invalidations(3, 5);
    push_sync(3, 8'h33);
    push_sync(3, 8'h44);
    wait_done(400, "latency, two syncs");

    // oldest epoch acknowledged last: E1 to E9 closed by count, E10 closed by a sync
    first              = model.next_epoch;
    agent[0].hold_agent = 0;
    agent[0].hold_epoch = first;
    push_invalidations(0, 9 * 15 + 4);
    push_sync(0, 8'h55);
    wait_delivered(1000, "latency, held ack");
    while (agent[0].acks.size() != 1 || model.first_undone != first) begin
      cycles(1);
      if (now > 20000) break;
    end
    for (int waited = 0; waited < 400; waited++) begin
      bit others;
      others = 1'b0;
      for (int p = 1; p < PORTS; p++) others |= agent[p].acks.size() != 0;
      if (!others) break;
      cycles(1);
    end
    cycles(30);
    agent[0].hold_agent = -1;
    wait_done(400, "latency, held ack");

    // the last ack of every slot held on every port in turn
    for (int round = 0; round < PORTS; round++) held_ack_round(round);
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 2, 2, 0, 1, 1);

    // a sync alone per ingress port
    for (int i = 0; i < INGRESS; i++) begin
      push_invalidations(i, 2);
      push_sync(i, 8'(8'h60 + i));
      wait_done(400, "latency, per port");
    end
    check_registers();

    $display("FIGURE ingress_latency_cycles %0d", model.ingress_latency_max);
    $display("FIGURE sync_latency_cycles %0d", model.sync_latency_max);
    assert (model.ingress_latency_max <= 10)
    else fail($sformatf("ingress latency %0d cycles, over 10", model.ingress_latency_max));
    assert (model.sync_latency_max <= 8)
    else fail($sformatf("sync latency %0d cycles, over 8", model.sync_latency_max));
    assert (model.sync_latency_cases >= 8)
    else fail($sformatf("only %0d syncs were limited by their acks", model.sync_latency_cases));
  endtask

  // --------------------------------------------------------------------------
  // Test: fabric reset alone and both resets
  // --------------------------------------------------------------------------

  task automatic background_traffic(int count);
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 12, 30, 1, 8);
    push_random(count, 8, 4'hF);
  endtask

  task automatic test_fabric_reset();

    // minimum lengths from the start state, first access right after the release
    power_up(1'b1);
    check_registers();
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 12, 30, 1, 8);
    configure(4'hF, 8'hFF, 12);
    gap_rate = 20;
    gap_max  = 3;

    // fabric reset in mid-traffic, swept over a register write and a read
    for (int k = 0; k < 12; k++) begin
      logic [7:0] ports;
      logic [7:0] previous;
      int         requests_seen;
      background_traffic(120);
      cycles(between(60, 160));
      ports         = 8'(between(1, 255));
      previous      = model.port_enable;
      requests_seen = requests;
      fork
        if (k % 2 == 0) write_register(CTRL, {16'b0, previous, 4'b0, 4'h0});
        else check_register(CREDIT_LIMIT + 16'd4);
        begin
          after_request(requests_seen, 0.3 + 2.1 * k);
          fabric_reset(4.0 * period_ns);
        end
      join

      // no ack or credit of the reset was counted, state as after reset
      wait_fabric_ready();
      check_register(CTRL);
      check_register(ACK_ERROR);
      check_register(CREDIT_ERROR);
      check_register(EPOCH);
      check_register(STATUS);
      configure(4'hF, ports, 12);
    end
    wait_done(6000, "fabric reset sweep");

    // a read pending at the reset returns the reset value
    configure(4'hF, 8'hFF, 9);
    begin
      int requests_seen;
      requests_seen = requests;
      fork
        check_register(CREDIT_LIMIT + 16'd12);
        begin
          after_request(requests_seen, 1.7);
          fabric_reset(4.0 * period_ns);
        end
      join
    end
    check_registers();

    // an access in the first mgmt_clk cycle after the fabric reset ends
    fabric_reset(4.0 * period_ns);
    check_register(CREDIT_LIMIT + 16'd8);
    write_register(CREDIT_LIMIT + 16'd8, 32'd6);
    check_register(CREDIT_LIMIT + 16'd8);

    // both resets, in each order and together, each at its minimum length
    for (int order = 0; order < 3; order++) begin
      int requests_seen;
      configure(4'hF, 8'hFF, 16);
      background_traffic(200);
      cycles(between(80, 140));
      requests_seen = requests;
      fork
        check_register(EPOCH);
        begin
          after_request(requests_seen, 1.3 + 4.1 * order);
          case (order)
            0: fork
                 fabric_reset(4.0 * period_ns);
                 begin
                   #(2.0 * period_ns);
                   mgmt_reset(16.0);
                 end
               join
            1: fork
                 mgmt_reset(16.0);
                 begin
                   #3.1;
                   fabric_reset(4.0 * period_ns);
                 end
               join
            default: fork
                 fabric_reset(4.0 * period_ns);
                 mgmt_reset(16.0);
               join
          endcase
        end
      join
      check_register(CTRL);
      wait_fabric_ready();
      check_registers();
    end
    configure(4'hF, 8'hFF, 16);
    background_traffic(200);
    final_sync(0, 8'h77);
    wait_done(6000, "after both resets");
    check_registers();

    // every ingress buffer full at the reset
    reset_full_buffers();

    // register access at the end of the holdoff
    for (int arrival = 16; arrival <= 18; arrival++) holdoff_boundary(arrival);

    // error clears met by the reset at each phase of the access
    reset_meets_clears();
    check_registers();
  endtask

  // Edges are counted from the first clk edge that samples rst_n high, as
  // edge 1. A request synchronized into the fabric at edge 17 or earlier is
  // performed in the cycle that begins at edge 18, and a later one in the
  // cycle after its arrival. Every request crosses two synchronizer stages.
  localparam int FIRST_ACCESS_EDGE = 18;
  localparam int REQUEST_STAGES    = 2;

  // A CTRL write that enables ingress 0 alone, taken by the port so that it
  // reaches the fabric at edge arrival. ing0_ready rises with the edge that
  // ends the cycle in which the write is performed.
  task automatic holdoff_boundary(int arrival);
    realtime released_at;
    realtime first_edge;
    realtime target;
    real     period;
    int      number;
    int      ready_edge;
    int      expected;
    port_quiet();
    @(posedge clk);
    #(0.25 * period_ns);
    fabric_reset(4.0 * period_ns);
    released_at = $realtime;
    @(posedge clk);
    first_edge = $realtime;
    period     = clk_period_measured();
    if (first_edge - released_at < 0.05 || first_edge - released_at > period - 0.05) begin
      fail($sformatf("bench: rst_n released %0.3f ns before a clk edge", first_edge - released_at));
    end

    // the port takes the request in the middle of the cycle before the first stage samples it
    target = first_edge + (real'(arrival - REQUEST_STAGES) - 0.5) * period;
    fork
      begin
        ready_edge = 0;
        for (int k = 1; k <= 40 && ready_edge == 0; k++) begin
          @(negedge clk);
          if (ing_ready[0] === 1'b1) ready_edge = k;
        end
      end
      begin
        @(negedge mgmt_clk);
        number = requests;
        fork
          write_register(CTRL, 32'h0000_0001, ACCEPT);
          begin
            wait (requests > number);
            @(negedge mgmt_clk);
            mgmt_rise_at(target);
          end
        join
      end
    join
    expected = (arrival < FIRST_ACCESS_EDGE - 1 ? FIRST_ACCESS_EDGE - 1 : arrival) + 2;
    $display("holdoff: request in the fabric at edge %0d after the release, ing0_ready from edge %0d", arrival,
             ready_edge);
    if (ready_edge != expected) begin
      fail($sformatf("holdoff: request in the fabric at edge %0d, ing0_ready from edge %0d, expected %0d", arrival,
                     ready_edge, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Error clears met by a fabric reset
  // --------------------------------------------------------------------------

  // The port takes each clear at an edge 0.8 ns after a clk edge, so the
  // fabric performs it in the clk cycle from 1.93 to 2.84 ns after the taking
  // edge. A reset asserted from 2.84 to 3.75 ns clears the acknowledge at the
  // clk edge of 3.75 ns, before the mgmt_clk edge of 4.0 ns can sample it.
  localparam real CLEAR_TAKE_PHASE = 0.8;

  // Port P sends one stale credit and one stale ack at edge 19 + 3P, which
  // is the edge that ends the access's cycle or later. Every event has been
  // flagged by edge 50.
  localparam int STALE_FIRST_EDGE = FIRST_ACCESS_EDGE + 1;
  localparam int STALE_SPACING    = 3;
  localparam int STALE_SETTLED    = 50;

  // called at the release; an event due at cycle N is driven after edge N
  // and sampled at the next
  function automatic void queue_stale_events();
    for (int p = 0; p < PORTS; p++) begin
      longint due;
      due = now + STALE_FIRST_EDGE - 1 + STALE_SPACING * p;
      agent[p].credit_due.push_back(due);
      agent[p].inject(p, 8'h00, 1, due, 1'b0);
    end
  endfunction

  task automatic reset_meets_clear(logic [15:0] address, real offset);
    logic [15:0] other;
    int          flag;
    string       what;
    int          number;
    real         period;
    real         lead;
    real         apart;
    realtime     take_at;
    realtime     edge_time;
    int          edge_mgmt;
    int          acknowledged;
    bit          early;
    logic [31:0] cleared;
    logic [31:0] untouched;
    logic [31:0] again;
    bit          suffix;
    other = address == CREDIT_ERROR ? ACK_ERROR : CREDIT_ERROR;
    flag  = address == CREDIT_ERROR ? ivh_ref_model::FLAG_CREDIT : ivh_ref_model::FLAG_ACK;
    what  = $sformatf("%s clear, fabric reset at %0.2f ns from the taking edge", register_name(address), offset);
    port_quiet();
    number = requests;
    fork
      write_register(address, 32'h0000_00FF, ACCEPT);
      begin
        // the presenting edge is placed so that the taking edge follows at CLEAR_TAKE_PHASE
        period = clk_period_measured();
        lead   = MGMT_PERIOD_NS - period * $floor(MGMT_PERIOD_NS / period);
        mgmt_rise_at_phase(CLEAR_TAKE_PHASE >= lead ? CLEAR_TAKE_PHASE - lead : CLEAR_TAKE_PHASE - lead + period);
        take_at = $realtime + MGMT_PERIOD_NS / 2.0 + mgmt_stretch_ns + MGMT_PERIOD_NS;
        #(take_at + offset - $realtime);

        apart = $realtime - clk_rise_last;
        apart = apart - period / 2.0 * $floor(apart / (period / 2.0));
        if (apart < 0.05 || apart > period / 2.0 - 0.05 || offset - MGMT_PERIOD_NS * $floor(offset / MGMT_PERIOD_NS) < 0.05
            || offset - MGMT_PERIOD_NS * $floor(offset / MGMT_PERIOD_NS) > MGMT_PERIOD_NS - 0.05) begin
          fail($sformatf("bench: %s asserted within 50 ps of a clock edge", what));
        end
        hold_fabric_reset(4.0 * period_ns);
        queue_stale_events();

        repeat (STALE_FIRST_EDGE) @(posedge clk);
        edge_time = $realtime;
        edge_mgmt = mgmt_edge;
        apart     = (edge_time - take_at) - MGMT_PERIOD_NS * $floor((edge_time - take_at) / MGMT_PERIOD_NS);
        if (apart < 0.02 || apart > MGMT_PERIOD_NS - 0.02) begin
          fail($sformatf("bench: %s, a mgmt_clk edge within 20 ps of edge %0d", what, STALE_FIRST_EDGE));
        end
      end
    join
    early        = result_early[number % 64];
    acknowledged = ack_edge - edge_mgmt;

    // acknowledge of an access performed after the release
    if (!early && acknowledged != 4) begin
      fail($sformatf("%s: reg_ack at mgmt_clk edge %0d after edge %0d, expected the 4th", what, acknowledged,
                     STALE_FIRST_EDGE));
    end

    // every event after the clear stays flagged
    while (edges_after_release < STALE_SETTLED) @(negedge clk);
    if (!early) begin
      read_register(address, cleared);
      if (cleared[7:0] != 8'hFF) begin
        fail($sformatf("%s: %s read %08h, expected 000000ff from events at edges %0d to %0d", what,
                       register_name(address), cleared, STALE_FIRST_EDGE,
                       STALE_FIRST_EDGE + STALE_SPACING * (PORTS - 1)));
      end
    end else begin
      // An access acknowledged as the reset asserted is performed again
      // among the stale events, at a cycle that the model cannot place, so
      // its bits are left to the first read. The ports whose events came
      // after the repeated clear stay set, and a later read finds the same.
      for (int b = 0; b < PORTS; b++) begin
        model.flag_first[flag][b]  = -1;
        model.flag_window[flag][b] = 1'b1;
      end
      read_register(address, cleared);
      read_register(other, untouched);
      read_register(address, again);
      suffix = 1'b0;
      for (int k = 0; k <= PORTS; k++) suffix |= cleared[7:0] == 8'(8'hFF << k);
      if (!suffix || again != cleared) begin
        fail($sformatf("%s: %s read %08h, then %08h, acknowledged as the reset asserted", what, register_name(address),
                       cleared, again));
      end
      if (untouched[7:0] != 8'hFF) begin
        fail($sformatf("%s: %s read %08h, every port sent a stale event", what, register_name(other), untouched));
      end
    end
    $display("%s: %s, %s read %08h", what,
             early ? "acknowledged as the reset asserted" : $sformatf("reg_ack at mgmt_clk edge %0d after edge %0d",
                                                                      acknowledged, STALE_FIRST_EDGE),
             register_name(address), cleared);
  endtask

  // The reset is asserted at each offset below from the taking edge: before
  // the presenting edge, before the take, in each stage of the request
  // synchronizer, during the access, after it with the acknowledge lost,
  // after it with the acknowledge and the reset sampled at one mgmt_clk
  // edge, and after that edge has sampled the acknowledge.
  task automatic reset_meets_clears();
    real offsets [9];
    offsets = '{-4.7, -2.0, -0.5, 0.3, 1.2, 2.2, 3.1, 3.87, 4.5};
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 1);
    foreach (offsets[k]) begin
      reset_meets_clear(CREDIT_ERROR, offsets[k]);
      reset_meets_clear(ACK_ERROR, offsets[k]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: management reset alone, swept over a register access
  // --------------------------------------------------------------------------

  task automatic test_mgmt_reset();
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 12, 30, 1, 8);
    configure(4'hF, 8'h7F, 16);
    gap_rate = 10;
    gap_max  = 2;
    background_traffic(1200);
    for (int k = 0; k < 24; k++) begin
      logic [31:0] value;
      int          requests_seen;
      value  = 32'(k * 7 + 3);
      requests_seen = requests;
      fork
        if (k % 4 == 3) check_register(CTRL);
        else write_register(CREDIT_LIMIT + 16'd28, value);
        begin
          after_request(requests_seen, 0.2 + 1.37 * k);
          mgmt_reset(16.0);
        end
      join

      // first access right after the release, then the write repeated
      check_register(CREDIT_LIMIT + 16'd28);
      if (k % 4 != 3) begin
        write_register(CREDIT_LIMIT + 16'd28, value);
        check_register(CREDIT_LIMIT + 16'd28);
      end
      check_register(CTRL);
      mgmt_cycles(between(0, 3));
    end
    final_sync(2, 8'h99);
    wait_done(8000, "management reset sweep");
    check_registers();
    register_port_phases();
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Register port at every phase of mgmt_clk against clk
  // --------------------------------------------------------------------------

  localparam int PHASES     = 16;
  localparam int ACK_CYCLES = 5;

  // The port's own handshake has ended some cycles after each reg_ack, so a
  // request presented now is taken at the next edge.
  task automatic port_quiet();
    while (requester_busy || queue_write.size() != 0) @(negedge mgmt_clk);
    mgmt_cycles(5);
    @(negedge mgmt_clk);
  endtask

  // The edge that takes the request falls request_phase after a clk edge,
  // and each later edge up to reg_ack falls return_phase after one.
  task automatic steer_access(int number, real request_phase, real return_phase);
    wait (requests > number);
    @(negedge mgmt_clk);
    mgmt_rise_at_phase(request_phase);
    while (completed <= number) begin
      @(negedge mgmt_clk);
      mgmt_rise_at_phase(return_phase);
    end
  endtask

  // reg_ack in the fifth mgmt_clk cycle of the request, counting the cycle
  // in which reg_req rises as the first
  function automatic void check_ack_cycles(int number, string what);
    if (!result_done[number % 64]) begin
      fail($sformatf("%s: not acknowledged", what));
    end else if (result_waited[number % 64] != ACK_CYCLES) begin
      fail($sformatf("%s: reg_ack in cycle %0d of the request, expected cycle %0d", what,
                     result_waited[number % 64], ACK_CYCLES));
    end
  endfunction

  task automatic phased_write(logic [15:0] address, logic [31:0] data, int intended, real request_phase,
                              real return_phase);
    int number;
    port_quiet();
    number = requests;
    fork
      write_register(address, data, intended);
      steer_access(number, request_phase, return_phase);
    join
    check_ack_cycles(number, $sformatf("write of %08h to %s at phases %0.3f and %0.3f ns", data,
                                       register_name(address), request_phase, return_phase));
  endtask

  // an accepted CTRL write that changes the enable of ingress 3 alone
  task automatic phased_ingress(logic [31:0] data, real request_phase, real return_phase);
    int number;
    port_quiet();
    number = requests;
    fork
      write_register(CTRL, data, ACCEPT);
      steer_access(number, request_phase, return_phase);
    join
    check_ack_cycles(number, $sformatf("write of %08h to CTRL at phases %0.3f and %0.3f ns", data, request_phase,
                                       return_phase));
    if (result_perform[number % 64] < 0) begin
      fail($sformatf("bench: CTRL write at phases %0.3f and %0.3f ns has no known cycle", request_phase,
                     return_phase));
    end else if (ready_last[3] !== data[3] || ready_change[3] != result_perform[number % 64] + 1) begin
      fail($sformatf("CTRL write of %08h at phases %0.3f and %0.3f ns: ing3_ready %b from %0d, %b from %0d expected",
                     data, request_phase, return_phase, ready_last[3], ready_change[3], data[3],
                     result_perform[number % 64] + 1));
    end
  endtask

  task automatic phased_read(logic [15:0] address, logic [31:0] expected, real request_phase, real return_phase);
    int          number;
    logic [31:0] data;
    port_quiet();
    number = reg_queue(1'b0, address, '0);
    fork
      read_result(address, number, data);
      steer_access(number, request_phase, return_phase);
    join
    check_ack_cycles(number, $sformatf("read of %s at phases %0.3f and %0.3f ns", register_name(address),
                                       request_phase, return_phase));
    if (data !== expected) begin
      fail($sformatf("%s read %08h at phases %0.3f and %0.3f ns, expected %08h", register_name(address), data,
                     request_phase, return_phase, expected));
    end
  endtask

  // Port 7 is disabled and port 0 enabled. Each phase takes an accepted
  // and a refused limit write, a clear of WRITE_ERROR, reads of known values
  // and two CTRL writes whose cycle shows on ing3_ready. Each access meets
  // the acknowledge's return at a phase of its own.
  task automatic register_port_phases();
    real         step;
    logic [31:0] limit_0;
    logic [31:0] value;
    step    = clk_period_measured() / real'(PHASES);
    limit_0 = 32'(model.credit_limit[0]);
    for (int k = 0; k < PHASES; k++) begin
      real request_phase;
      real return_phase [10];
      request_phase = (real'(k) + 0.5) * step;
      for (int j = 0; j < 10; j++) return_phase[j] = (real'((k + 5 * j) % PHASES) + 0.5) * step;
      phased_ingress({16'b0, model.port_enable, 8'h07}, request_phase, return_phase[8]);
      phased_ingress({16'b0, model.port_enable, 8'h0F}, request_phase, return_phase[9]);
      value = 32'(8'h40 + 8'(3 * k));
      phased_write(CREDIT_LIMIT + 16'd28, value, ACCEPT, request_phase, return_phase[0]);
      phased_read(CREDIT_LIMIT + 16'd28, value, request_phase, return_phase[1]);
      phased_read(WRITE_ERROR, 32'h0, request_phase, return_phase[2]);
      phased_write(CREDIT_LIMIT, ~value, REFUSE, request_phase, return_phase[3]);
      phased_read(WRITE_ERROR, 32'h1, request_phase, return_phase[4]);
      phased_read(CREDIT_LIMIT, limit_0, request_phase, return_phase[5]);
      phased_write(WRITE_ERROR, 32'h1, ACCEPT, request_phase, return_phase[6]);
      phased_read(WRITE_ERROR, 32'h0, request_phase, return_phase[7]);
    end
    $display("register port: %0d phases of mgmt_clk, %0.3f ns apart", PHASES, step);
  endtask

  // --------------------------------------------------------------------------
  // Test: wrong acks, stray credits and refused writes
  // --------------------------------------------------------------------------

  // one wrong ack that the model is certain to drop, on the front of a port's queue
  function automatic bit inject_wrong_ack(int kind);
    int port;
    int absolute;
    int h;
    port = between(0, PORTS - 1);
    case (kind)
      0: begin
        agent[port].inject(between(0, 15), 8'(random32()), 0, now, 1'b1);
        return 1'b1;
      end
      1: begin
        agent[6].inject(between(0, 15), 8'(model.next_epoch - 1), between(1, 15), now, 1'b1);
        return 1'b1;
      end
      2: begin
        agent[port].inject(between(0, 15), 8'(model.first_undone + 128), between(1, 15), now, 1'b1);
        return 1'b1;
      end
      default: begin
        int agent_index;
        if (!model.port_enable[port] || model.first_undone >= model.next_epoch) return 1'b0;
        absolute    = between(model.first_undone, model.next_epoch - 1);
        h           = absolute % ivh_ref_model::HISTORY;
        agent_index = between(0, 15);
        if (!model.epoch_closed[h] || !model.epoch_ports[h][port]) return 1'b0;
        if (model.epoch_invalidations[h] - model.epoch_total[h][port][agent_index] >= 15) return 1'b0;
        agent[port].inject(agent_index, 8'(absolute), 15, now, 1'b1);
        return 1'b1;
      end
    endcase
  endfunction

  task automatic test_errors();
    int          epoch_r5;
    logic [31:0] data;
    int          seen [40];
    int          kept;
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    configure(4'hF, 8'hBF, 16);

    // 70 epochs of 15 invalidations leave every word at 15
    for (int n = 0; n < 70 * 15; n++) push_invalidations(between(0, 3), 1);
    wait_done(4000, "errors, 70 full epochs");

    // epoch 70 on the word of epoch 6: two invalidations and a sync, wrong acks first
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 3);
    epoch_r5 = model.next_epoch;
    push_invalidations(0, 2);
    push_sync(0, 8'hA5);
    wait_delivered(200, "errors, epoch 70");
    cycles(4);
    agent[0].inject(0, 8'(epoch_r5), 9, now, 1'b0);
    agent[0].queue_ack(0, epoch_r5, 2, now);
    agent[1].queue_ack(3, epoch_r5, 1, now);
    agent[1].inject(3, 8'(epoch_r5), 2, now, 1'b0);
    agent[1].queue_ack(3, epoch_r5, 1, now);
    agent[2].inject(1, 8'(epoch_r5), 0, now, 1'b0);
    agent[3].inject(2, 8'(epoch_r5 + 64), 1, now, 1'b0);
    agent[3].inject(2, 8'(epoch_r5 - 64), 1, now, 1'b0);
    agent[6].inject(4, 8'(epoch_r5), 1, now, 1'b0);
    ack_epoch_everywhere(epoch_r5, now);
    wait_done(400, "errors, epoch 70");
    check_register(ACK_ERROR);

    // stray credits: a disabled port and an idle enabled port
    agent[6].stray_credits = 1;
    agent[4].stray_credits = 1;
    cycles(20);
    check_register(CREDIT_ERROR);
    write_register(ACK_ERROR, 32'h0000_0001);
    check_register(ACK_ERROR);
    write_register(ACK_ERROR, 32'hFFFF_FFFF);
    write_register(CREDIT_ERROR, 32'hFFFF_FFFF);
    check_registers();

    // refused writes: a credit limit of an enabled port, an agent enable with an epoch open
    write_register(CREDIT_LIMIT, 32'h5, REFUSE);
    check_register(CREDIT_LIMIT);
    check_register(WRITE_ERROR);
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 6, 30, 1, 3);
    push_invalidations(2, 3);
    wait_delivered(200, "errors, open epoch");
    wait_acks_sent(200);
    cycles(50);
    check_register(STATUS);
    write_register(CTRL, 32'h0000_FF03, REFUSE);
    check_register(CTRL);
    check_register(WRITE_ERROR);
    write_register(WRITE_ERROR, 32'h1);
    check_register(WRITE_ERROR);
    push_sync(3, 8'hC3);
    wait_done(400, "errors, open epoch");

    // wrong acks mixed into traffic
    push_random(700, 10, 4'hF);
    while (!queues_empty() || !model.drained()) begin
      cycles(between(3, 14));
      void'(inject_wrong_ack(between(0, 3)));
    end
    final_sync(0, 8'hE0);
    wait_done(3000, "errors, wrong acks in traffic");
    check_registers();
    write_register(ACK_ERROR, 32'hFF);
    write_register(CREDIT_ERROR, 32'hFF);

    // An error event racing its clearing write: the bit must go from cleared
    // to set once. Events in the last cycles of the access come after the
    // clear, and the model holds those bits set.
    kept = model.flags_kept;
    for (int d = 0; d < 40; d++) begin
      agent[5].inject(0, 8'h00, 0, now, 1'b1);
      cycles(20);
      fork
        begin
          cycles(16);
          write_register(ACK_ERROR, 32'h20);
        end
        begin
          cycles(d);
          agent[5].inject(1, 8'h00, 0, now, 1'b1);
        end
      join
      cycles(20);
      read_register(ACK_ERROR, data);
      seen[d] = int'(data[5]);
    end
    if (seen[0] != 0 || seen[39] != 1) fail($sformatf("ACK_ERROR race: %0d at the start, %0d at the end", seen[0],
                                                      seen[39]));
    $display("ACK_ERROR race: %0d events in the last cycles of their clearing write", model.flags_kept - kept);
    if (model.flags_kept - kept < 4) begin
      fail($sformatf("ACK_ERROR race: only %0d events fell in the last cycles of their clearing write",
                     model.flags_kept - kept));
    end
    write_register(ACK_ERROR, 32'hFF);
    push_random(60, 10, 4'hF);
    final_sync(1, 8'hE1);
    wait_done(2000, "errors, traffic");
    check_registers();

    // every drop rule on every port, then after a fabric reset
    cycles(50);
    drop_sweep();
    cycles(50);
    error_bits_hold();
    stale_window_sweep();
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 6, 30, 1, 3);
    push_random(100, 10, 4'hF);
    final_sync(2, 8'hE2);
    wait_done(2000, "errors, end");
    check_registers();
  endtask

  // one kind of wrong ack has gone out on every port
  task automatic expect_every_port_flagged(string what);
    logic [31:0] data;
    cycles(20);
    read_register(ACK_ERROR, data);
    if (data[7:0] != 8'hFF) fail($sformatf("%s: ACK_ERROR read %02h, every port expected", what, data[7:0]));
    write_register(ACK_ERROR, 32'hFF);
  endtask

  // each drop rule alone, on every port, against a closed epoch of two
  // invalidations that no agent has acknowledged yet
  task automatic drop_sweep();
    int target_epoch;
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 3);
    configure(4'hF, 8'hFF, 16);
    push_invalidations(1, 2);
    push_sync(1, 8'hD1);
    wait_delivered(200, "drops, target epoch");
    target_epoch = model.next_epoch - 1;
    cycles(10);

    // count 0
    for (int p = 0; p < PORTS; p++) agent[p].inject(p, 8'(target_epoch), 0, now, 1'b1);
    expect_every_port_flagged("count 0");

    // the slot's epoch number 64 apart, either way
    for (int p = 0; p < PORTS; p++) agent[p].inject(p, 8'(target_epoch + 64), 1, now, 1'b1);
    expect_every_port_flagged("epoch 64 ahead");
    for (int p = 0; p < PORTS; p++) agent[p].inject(p, 8'(target_epoch - 64), 1, now, 1'b1);
    expect_every_port_flagged("epoch 64 behind");

    // retired epoch and epoch not opened yet
    for (int p = 0; p < PORTS; p++) agent[p].inject(15 - p, 8'(target_epoch - 1), 1, now, 1'b1);
    expect_every_port_flagged("retired epoch");
    for (int p = 0; p < PORTS; p++) agent[p].inject(15 - p, 8'(target_epoch + 1), 1, now, 1'b1);
    expect_every_port_flagged("epoch not opened");

    // more than issued, at once and on a second ack
    for (int p = 0; p < PORTS; p++) agent[p].inject(2 * p, 8'(target_epoch), 3, now, 1'b1);
    expect_every_port_flagged("count above the issued");
    for (int p = 0; p < PORTS; p++) begin
      agent[p].queue_ack(2 * p + 1, target_epoch, 1, now);
      agent[p].inject(2 * p + 1, 8'(target_epoch), 2, now, 1'b0);
    end
    expect_every_port_flagged("total above the issued");

    // a wrong ack right ahead of a correct one to the same agent
    for (int p = 0; p < PORTS; p++) begin
      agent[p].inject(2 * p, 8'(target_epoch), 3, now, 1'b0);
      agent[p].queue_ack(2 * p, target_epoch, 2, now);
    end
    expect_every_port_flagged("wrong ack ahead of a correct one");
    ack_epoch_everywhere(target_epoch, now);
    wait_done(400, "drops, target epoch");
    check_registers();
  endtask

  // Every error bit set, then written over by ones at read-only and unlisted
  // addresses, which must leave them set; each bit clears only by its own 1.
  task automatic error_bits_hold();
    logic [15:0] addresses [$];
    for (int p = 0; p < PORTS; p++) begin
      agent[p].stray_credits = 1;
      agent[p].inject(p, 8'(random32()), 0, now, 1'b1);
    end
    write_register(CREDIT_LIMIT + 16'd4, 32'd5, REFUSE);
    cycles(20);
    check_registers();
    addresses = '{STATUS, EPOCH, QUEUE_LEVEL, INGRESS_LEVEL, WRITE_ERROR + 16'd1, ACK_ERROR + 16'd2,
                  CREDIT_ERROR + 16'd3, 16'h0060, 16'h0100, 16'hFFFC};
    for (int p = 0; p < PORTS; p++) addresses.push_back(CREDIT_OUT + 16'(4 * p));
    foreach (addresses[n]) write_register(addresses[n], 32'hFFFF_FFFF, addresses[n] == PORT_FLUSH ? REFUSE : ACCEPT);
    check_registers();

    // half the bits, then the other half
    write_register(WRITE_ERROR, 32'hFFFF_FFFE);
    check_register(WRITE_ERROR);
    write_register(ACK_ERROR, 32'h0000_0055);
    check_register(ACK_ERROR);
    write_register(CREDIT_ERROR, 32'h0000_0055);
    check_register(CREDIT_ERROR);
    write_register(WRITE_ERROR, 32'h0000_0001);
    check_register(WRITE_ERROR);
    write_register(ACK_ERROR, 32'h0000_00AA);
    check_register(ACK_ERROR);
    write_register(CREDIT_ERROR, 32'h0000_00AA);
    check_register(CREDIT_ERROR);
  endtask

  // A fabric reset drops every epoch, so acks for a window from before it
  // are dropped on every port. Each slot is checked on each port alone,
  // since one flag bit covers a whole port.
  task automatic stale_window_sweep();
    int base;
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 3);
    configure(4'hF, 8'hFF, 16);
    base = model.next_epoch;
    for (int n = 0; n < 64; n++) begin
      push_invalidations(0, 2);
      push_sync(0, 8'(n));
    end
    wait_delivered(1000, "drops, full window");
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 64; n++) agent[p].queue_ack(0, base + n, 1, now);
    end
    wait_acks_sent(400);
    cycles(20);
    fabric_reset(4.0 * period_ns);
    wait_fabric_ready();
    configure(4'hF, 8'hFF, 16);
    for (int round = 0; round < 64; round++) begin
      for (int p = 0; p < PORTS; p++) agent[p].inject(1, 8'(base + (round + 8 * p) % 64), 1, now, 1'b1);
      expect_every_port_flagged($sformatf("window before the reset, round %0d", round));
    end
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Test: slow port, credit limit 0 and a port without credits
  // --------------------------------------------------------------------------

  // every agent port at a limit of its own, written while all are disabled
  task automatic configure_limits(logic [3:0] ingress, int limits [PORTS]);
    if (model.port_enable != '0 || model.ingress_enable != '0) write_register(CTRL, 32'h0, ACCEPT);
    for (int p = 0; p < PORTS; p++) begin
      if (model.credit_limit[p] != 8'(limits[p])) write_register(CREDIT_LIMIT + 16'(4 * p), 32'(limits[p]), ACCEPT);
    end
    write_register(CTRL, 32'h0000_FF00, ACCEPT);
    write_register(CTRL, {16'b0, 8'hFF, 4'b0, ingress}, ACCEPT);
  endtask

  // Each port in turn holds its credits from idle at a small limit. It sends
  // exactly its limit, its skid then fills and the head stops, so every
  // other port receives exactly the limit and the skid depth. The credits
  // then return and every message arrives in order.
  task automatic full_skid_sweep();
    int limits [PORTS];
    int start [PORTS];
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 3, 0, 1, 2);
    for (int p = 0; p < PORTS; p++) limits[p] = 1 + p % 3;
    configure_limits(4'hF, limits);
    for (int p = 0; p < PORTS; p++) begin
      int expected;
      expected = limits[p] + ivh_ref_model::SKID_DEPTH;
      for (int q = 0; q < PORTS; q++) start[q] = model.position[q];
      agent[p].credit_hold = 1'b1;
      push_random(expected + 12, 0, 4'hF);
      cycles(150);
      for (int q = 0; q < PORTS; q++) begin
        int received;
        received = model.position[q] - start[q];
        if (q == p && received != limits[p]) begin
          fail($sformatf("port %0d sent %0d messages with its credits held at a limit of %0d", p, received,
                         limits[p]));
        end
        if (q != p && received != expected) begin
          fail($sformatf("port %0d received %0d messages while port %0d held its credits, expected %0d (limit %0d and a full skid)",
                         q, received, p, expected, limits[p]));
        end
      end
      check_register(CREDIT_OUT + 16'(4 * p));
      agent[p].credit_hold = 1'b0;
      final_sync(p % INGRESS, 8'(8'hF0 + p));
      wait_done(2000, "credits, full skid");
    end
  endtask

  // Three rounds with every port at its own limit and turnaround T: below,
  // at and above the credit loop of T + 3 cycles, each category on every
  // port once. Each port's credits are also held for a while in turn, so
  // that a burst of credits meets it at its limit with messages waiting.
  // The exact rule of check_pace judges every cycle.
  task automatic credit_pace_rounds();
    for (int round = 0; round < 3; round++) begin
      int    limits [PORTS];
      int    turnaround [PORTS];
      string settings;
      set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 3, 0, 1, 1);
      settings = "";
      for (int p = 0; p < PORTS; p++) begin
        turnaround[p] = 1 + (3 * p + 2 * round) % 7;
        case ((p + round) % 3)
          0:       limits[p] = turnaround[p] + 1;
          1:       limits[p] = turnaround[p] + 3;
          default: limits[p] = turnaround[p] + 7;
        endcase
        agent[p].credit_delay_min = turnaround[p] - 1;
        agent[p].credit_delay_max = turnaround[p] - 1;
        settings = {settings, $sformatf(" %0d/%0d", limits[p], turnaround[p])};
      end
      $display("credit pace round %0d, limit/turnaround by port:%s", round, settings);
      configure_limits(4'hF, limits);
      push_random(360, 2, 4'hF);
      for (int p = 0; p < PORTS; p++) begin
        cycles(16);
        agent[p].credit_hold = 1'b1;
        cycles(32);
        agent[p].credit_hold = 1'b0;
      end
      final_sync(round, 8'(8'hC0 + round));
      wait_done(4000, "credits, pace");
    end
    check_registers();
  endtask

  task automatic test_credits();
    int          lead;
    int          lead_max;
    int          issued;
    int          held;
    logic [31:0] data;
    logic [31:0] levels;
    power_up(1'b0);
    wait_fabric_ready();
    pace_checks = 1'b1;
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 3, 0, 1, 2);
    agent[5].credit_delay_min = 18;
    agent[5].credit_delay_max = 26;
    for (int p = 0; p < PORTS; p++) write_register(CREDIT_LIMIT + 16'(4 * p), p == 5 ? 32'd2 : 32'd32);
    write_register(CTRL, 32'h0000_FF0F);

    // the slow port falls behind by its skid, never more
    push_random(120, 5, 4'hF);
    lead_max = 0;
    while (!queues_empty() || !model.drained()) begin
      cycles(1);
      lead = model.position[0] - model.position[5];
      if (lead > lead_max) lead_max = lead;
    end
    if (lead_max < 2 || lead_max > 8) fail($sformatf("slow port lag reached %0d messages, expected 2 to 8", lead_max));

    // credits held: the slow port stays at its limit and stalls every port
    agent[5].credit_hold = 1'b1;
    held = model.position[0];
    push_random(40, 5, 4'hF);
    cycles(180);
    if (model.position[0] - held > 12) begin
      fail($sformatf("port 0 received %0d messages while port 5 held its credits, expected at most 12",
                     model.position[0] - held));
    end
    check_register(CREDIT_OUT + 16'd20);
    check_register(STATUS);
    agent[5].credit_hold = 1'b0;
    final_sync(1, 8'h15);
    wait_done(3000, "credits, slow port");
    check_registers();

    // credit limit 0: the port sends nothing and the head stops once its skid is full
    write_register(CTRL, 32'h0000_F70F);
    write_register(CREDIT_LIMIT + 16'd12, 32'd0);
    write_register(CTRL, 32'h0000_FF0F);
    issued = model.position[0];
    held   = model.position[3];
    push_invalidations(0, 20);
    push_sync(0, 8'h30);
    cycles(200);
    issued = model.position[0] - issued;
    if (model.position[3] != held) fail("port 3 received a message with a credit limit of 0");
    if (issued < 2 || issued > 6) fail($sformatf("%0d messages passed a port with a credit limit of 0, expected 2 to 6",
                                                 issued));
    check_register(STATUS);
    read_register(QUEUE_LEVEL, data);
    read_register(INGRESS_LEVEL, levels);
    if (int'(data[7:0]) + int'(levels[7:0]) > 21 - issued || int'(data[7:0]) + int'(levels[7:0]) < 21 - issued - 4) begin
      fail($sformatf("queue level %0d and ingress level %0d with %0d messages held", data[7:0], levels[7:0],
                     21 - issued));
    end
`ifdef IVH_ISOLATION
    // the port is isolated at once, and its full skid keeps its limit locked
    write_register(CTRL, 32'h0000_F70F, ACCEPT);
    check_register(STATUS);
`else
    write_register(CTRL, 32'h0000_F70F, REFUSE);
`endif
    write_register(CREDIT_LIMIT + 16'd12, 32'd8, REFUSE);
    check_register(CTRL);
    check_register(WRITE_ERROR);

    // only a fabric reset recovers the port
    fabric_reset(4.0 * period_ns);
    wait_fabric_ready();
    check_registers();

    // more than 64 epochs and idle, then traffic behind a port without credits
    configure(4'hF, 8'hFF, 8);
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 3, 0, 1, 2);
    for (int n = 0; n < 70; n++) begin
      int port;
      port = between(0, 3);
      push_invalidations(port, 1);
      push_sync(port, 8'(n));
    end
    wait_done(4000, "credits, 70 epochs");
    check_registers();
    agent[2].credit_hold = 1'b1;
    for (int n = 0; n < 20; n++) begin
      int port;
      port = between(0, 3);
      push_invalidations(port, 1);
      push_sync(port, 8'(n + 100));
    end
    cycles(200);
    check_register(EPOCH);
    check_register(STATUS);
    agent[2].credit_hold = 1'b0;
    wait_done(3000, "credits, held port");
    check_registers();
    ingress_level_full(3);

    // a burst that fills most of one ingress buffer, the head running and stalled
    ingress_burst(0, -1);
    ingress_burst(2, 5);

    // every port in turn: a full skid, then its credit loop
    full_skid_sweep();
    credit_pace_rounds();
  endtask

  // --------------------------------------------------------------------------
  // Test: epoch window and its wrap
  // --------------------------------------------------------------------------

  // A full window from slot 63 holds two epochs of one invalidation, the
  // oldest and the one at stop_slot, and syncs alone between them. The
  // oldest acked lets every epoch up to stop_slot retire at once, past the
  // wrap of the slot numbers, and the epoch at stop_slot must hold its sync.
  task automatic retire_past_wrap(int stop_slot, int port);
    int oldest;
    int held;
    int expected;
    oldest   = model.next_epoch;
    held     = oldest + stop_slot + 1;
    expected = model.sync_epochs.size() + stop_slot + 1;
    if (oldest % 64 != 63) fail($sformatf("window sweep starts at slot %0d, not 63", oldest % 64));
    push_invalidations(port, 1);
    push_sync(port, 8'h3F);
    for (int n = 0; n < stop_slot; n++) push_sync(port, 8'(n));
    push_invalidations(port, 1);
    push_sync(port, 8'(stop_slot));
    for (int n = stop_slot + 1; n < 63; n++) push_sync(port, 8'(n));
    wait_delivered(600, "window, retire past the wrap");
    cycles(10);
    ack_epoch_everywhere(oldest, now);
    for (int waited = 0; waited < 300 && model.syncs_completed < expected; waited++) cycles(1);
    cycles(20);
    if (model.syncs_completed != expected) begin
      fail($sformatf("window from epoch %0d held at slot %0d: %0d syncs completed, expected %0d", oldest, stop_slot,
                     model.syncs_completed - (expected - stop_slot - 1), stop_slot + 1));
    end
    ack_epoch_everywhere(held, now);
    wait_done(400, "window, retire past the wrap");
  endtask

  task automatic test_window();
    int          base;
    logic [31:0] data;
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 6, 20, 1, 2);
    configure(4'hF, 8'hFF, 24);

    // more than 64 epochs, then idle
    for (int n = 0; n < 70; n++) begin
      int port;
      port = between(0, 3);
      push_invalidations(port, 1);
      push_sync(port, 8'(n));
    end
    wait_done(4000, "window, 70 epochs");
    check_registers();

    // past 256 epochs with syncs alone
    for (int n = 0; n < 200; n++) push_sync(between(0, 3), 8'(random32()));
    push_invalidations(1, 3);
    final_sync(2, 8'hD2);
    wait_done(3000, "window, syncs alone");
    cycles(50);
    check_register(EPOCH);

    // a full window and a sync waiting at ingress; acks newest first, the oldest last
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 2);
    base = model.next_epoch;
    for (int n = 0; n < 64; n++) begin
      push_invalidations(0, 1);
      push_sync(0, 8'(8'h40 + n));
    end
    wait_delivered(1000, "window, 64 epochs");
    push_sync(2, 8'hBB);
    cycles(100);
    read_register(EPOCH, data);
    if (data[22:16] != 7'd64 || data[15:8] != 8'(base) || data[7:0] != 8'(base + 64)) begin
      fail($sformatf("EPOCH read %08h with the window full from epoch %0d", data, base));
    end
    check_register(STATUS);
    for (int n = 63; n >= 1; n--) ack_epoch_everywhere(base + n, now);
    wait_acks_sent(2000);
    cycles(40);
    ack_epoch_everywhere(base, now);

    // the retired syncs leave one a cycle, and the window is released behind them (R4)
    wait_completions(model.syncs_completed + 1, 200, "window, first of 64 syncs");
    check_register(EPOCH);
    check_register(STATUS);
    wait_delivered(400, "window, held sync");
    wait_done(400, "window, held sync");

    // 63 syncs behind one held epoch and nothing after them: busy until the last leaves
    base = model.next_epoch;
    push_invalidations(2, 1);
    for (int n = 0; n < 63; n++) push_sync(2, 8'(8'hC0 + n));
    wait_delivered(400, "window, 63 syncs");
    cycles(20);
    ack_epoch_everywhere(base, now);
    wait_completions(model.syncs_completed + 1, 200, "window, first of 63 syncs");
    check_register(STATUS);
    check_register(EPOCH);
    wait_done(400, "window, 63 syncs");

    // a full window released one epoch at a time
    base = model.next_epoch;
    for (int n = 0; n < 64; n++) begin
      push_invalidations(1, 1);
      push_sync(1, 8'(8'h80 + n));
    end
    wait_delivered(1000, "window, second fill");
    push_sync(3, 8'hCC);
    push_invalidations(3, 2);
    push_sync(3, 8'hCD);
    cycles(40);
    for (int n = 0; n < 64; n++) begin
      ack_epoch_everywhere(base + n, now);
      cycles(24);
    end
    wait_delivered(400, "window, second fill");
    ack_epoch_everywhere(base + 65, now);
    wait_done(600, "window, second fill");

    // most of a window retires at once, stopped in each group of four slots
    for (int n = (63 - model.next_epoch % 64 + 64) % 64; n > 0; n--) push_sync(0, 8'h3E);
    wait_done(400, "window, to slot 63");
    for (int group = 0; group < 16; group++) begin
      int stop_slot;
      stop_slot = 4 * group + group % 4;
      if (stop_slot > 62) stop_slot = 62;
      retire_past_wrap(stop_slot, group % 4);
    end
    retire_stop_sweep();
    full_window_at_slot(0, 2);
    reopen_after_window(1);
    completion_past_wrap(50, 2);
    completion_past_wrap(26, 0);
    completion_past_wrap(6, 3);

    // every ingress port filled to its capacity behind the full window
    ingress_fill_sweep();

    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 6, 20, 1, 2);
    push_random(200, 10, 4'hF);
    final_sync(0, 8'hEE);
    wait_done(3000, "window, end");
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Test: races at one epoch
  // --------------------------------------------------------------------------

  // 14 invalidations acked but one, the 15th issued as the last of them arrives
  task automatic race_closing(int last_port, int delay);
    int epoch_race;
    epoch_race = model.next_epoch;
    push_invalidations(0, 14);
    wait_delivered(200, "races, 14 invalidations");
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) begin
        for (int a = 0; a < AGENTS; a++) begin
          if (p != last_port || a != 15) agent[p].queue_ack(a, epoch_race, 14, now);
        end
      end
    end
    wait_acks_sent(100);
    cycles(4);
    push_invalidations(0, 1);
    push_sync(0, 8'(delay));
    agent[last_port].queue_ack(15, epoch_race, 14, now + delay);
    wait_delivered(100, "races, 15th invalidation");
    wait_acks_sent(100);
    cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) begin
        for (int a = 0; a < AGENTS; a++) agent[p].queue_ack(a, epoch_race, 1, now);
      end
    end
    wait_done(300, "races, closing invalidation");
  endtask

  // a sync closes the epoch while its last ack arrives
  task automatic race_sync(int last_port, int delay);
    int epoch_race;
    epoch_race = model.next_epoch;
    push_invalidations(1, 3);
    wait_delivered(200, "races, 3 invalidations");
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) begin
        for (int a = 0; a < AGENTS; a++) begin
          if (p != last_port || a != 9) agent[p].queue_ack(a, epoch_race, 3, now);
        end
      end
    end
    wait_acks_sent(100);
    push_sync(1, 8'(8'h80 + delay));
    agent[last_port].queue_ack(9, epoch_race, 3, now + delay);
    wait_done(300, "races, closing sync");
  endtask

  task automatic test_races();
    int order [PORTS][$];
    int epoch_pair;
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 2);

    // port 6 alone
    configure(4'h1, 8'h40, 32);
    for (int d = 0; d < 12; d++) race_closing(6, d);

    // every port
    cycles(60);
    write_register(CTRL, 32'h0000_FF0F);
    for (int d = 0; d < 12; d++) race_closing(3, d);
    for (int d = 0; d < 12; d++) race_sync(5, d);

    // back-to-back acks of count 1 in several patterns, all ports at once
    epoch_pair = model.next_epoch;
    push_invalidations(2, 30);
    push_sync(2, 8'hB2);
    wait_delivered(200, "races, back-to-back");
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 2 * AGENTS * 15; n++) begin
        int a;
        int e;
        int k;
        k = n % (AGENTS * 15);
        e = n / (AGENTS * 15);
        case (p % 4)
          0: a = k / 15;
          1: a = k % AGENTS;
          2: a = ((k / 2) % 8) + 8 * ((k / (AGENTS * 15 / 2)) % 2);
          default: a = (k * 7) % AGENTS;
        endcase
        if (p % 4 == 2) e = (n / 2) % 2 == 0 ? e : 1 - e;
        order[p].push_back(a + AGENTS * e);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      int given [2][AGENTS];
      for (int e = 0; e < 2; e++) begin
        for (int a = 0; a < AGENTS; a++) given[e][a] = 0;
      end
      for (int n = 0; n < order[p].size(); n++) begin
        int a;
        int e;
        a = order[p][n] % AGENTS;
        e = order[p][n] / AGENTS;
        if (given[e][a] < 15) begin
          agent[p].queue_ack(a, epoch_pair + e, 1, now);
          given[e][a]++;
        end
      end
      for (int e = 0; e < 2; e++) begin
        for (int a = 0; a < AGENTS; a++) begin
          if (given[e][a] < 15) agent[p].queue_ack(a, epoch_pair + e, 15 - given[e][a], now);
        end
      end
    end
    wait_done(1200, "races, back-to-back");

    for (int d = 0; d < 12; d++) race_closing_everywhere(d);
    acks_between_issues(0);

    // random partial acks out of epoch order
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 3, 60, 1, 4);
    push_random(400, 8, 4'hF);
    final_sync(3, 8'hF3);
    wait_done(4000, "races, partial acks");
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Test: agent and ingress enables
  // --------------------------------------------------------------------------

  // acks on every disabled port for an open epoch that the enabled ports count
  task automatic ack_disabled_ports(int port);
    int open_epoch;
    push_invalidations(port, 3);
    wait_delivered(200, "enables, open epoch for disabled ports");
    if (!model.epoch_open) begin
      push_invalidations(port, 1);
      wait_delivered(200, "enables, open epoch for disabled ports");
    end
    open_epoch = model.next_epoch - 1;
    for (int p = 0; p < PORTS; p++) begin
      if (!model.port_enable[p]) agent[p].inject(p, 8'(open_epoch), 1, now, 1'b0);
    end
  endtask

  task automatic check_disabled_flagged();
    logic [31:0] data;
    read_register(ACK_ERROR, data);
    if ((data[7:0] | model.port_enable) != 8'hFF) begin
      fail($sformatf("ACK_ERROR read %02h with ports %02h enabled, every disabled port expected", data[7:0],
                     model.port_enable));
    end
    write_register(ACK_ERROR, 32'hFF);
  endtask

  task automatic test_enables();
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    configure(4'hF, 8'h0F, 16);
    push_random(100, 10, 4'hF);
    ack_disabled_ports(0);
    final_sync(0, 8'h01);
    wait_done(2000, "enables, ports 0 to 3");
    check_disabled_flagged();
    cycles(50);
    check_register(STATUS);

    // change after a final sync with credits home
    write_register(CTRL, 32'h0000_F00F, ACCEPT);
    check_register(CTRL);
    push_random(100, 10, 4'hF);
    ack_disabled_ports(3);
    final_sync(1, 8'h02);
    wait_done(2000, "enables, ports 4 to 7");
    check_disabled_flagged();

    // refused with an epoch open
    push_invalidations(2, 3);
    wait_delivered(200, "enables, open epoch");
    wait_acks_sent(200);
    cycles(50);
    check_register(STATUS);
    write_register(CTRL, 32'h0000_FF03, REFUSE);
    check_register(CTRL);
    check_register(WRITE_ERROR);
    write_register(WRITE_ERROR, 32'h1);
    push_sync(3, 8'h03);
    wait_done(400, "enables, open epoch");

    // refused for a port with credits out, allowed for another
    agent[5].credit_hold = 1'b1;
    push_invalidations(0, 5);
    push_sync(0, 8'h04);
    wait_delivered(200, "enables, credits out");
    wait_acks_sent(200);
    cycles(60);
    check_register(STATUS);
    check_register(CREDIT_OUT + 16'd20);
`ifdef IVH_ISOLATION
    // a clear is taken with credits out, a set is not
    write_register(CTRL, 32'h0000_D00F, ACCEPT);
    check_register(CTRL);
    check_register(WRITE_ERROR);
    write_register(CTRL, 32'h0000_F00F, REFUSE);
    check_register(CTRL);
    check_register(WRITE_ERROR);
    write_register(WRITE_ERROR, 32'h1);
    write_register(CTRL, 32'h0000_C00F, ACCEPT);
`else
    write_register(CTRL, 32'h0000_D00F, REFUSE);
    check_register(CTRL);
    check_register(WRITE_ERROR);
    write_register(CTRL, 32'h0000_E00F, ACCEPT);
`endif
    check_register(CTRL);
    write_register(CREDIT_LIMIT + 16'd20, 32'd3, REFUSE);
    write_register(CREDIT_LIMIT + 16'd16, 32'd5, ACCEPT);
    check_register(CREDIT_LIMIT + 16'd16);
    check_register(WRITE_ERROR);
    agent[5].credit_hold = 1'b0;
    wait_done(400, "enables, credits out");
    cycles(60);
    write_register(CTRL, 32'h0000_F00F, ACCEPT);
    write_register(WRITE_ERROR, 32'h1);

    // ingress enables change while traffic flows
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 8, 20, 1, 4);
    push_random(400, 8, 4'hF);
    cycles(60);
    write_register(CTRL, 32'h0000_F00B);
    cycles(120);
    write_register(CTRL, 32'h0000_F006);
    cycles(120);
    write_register(CTRL, 32'h0000_F00F);
    final_sync(0, 8'h05);
    wait_done(4000, "enables, ingress changes");
    check_registers();

    // stale acks and credits after a fabric reset are dropped and flagged
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 30, 60, 0, 30, 60);
    push_random(200, 10, 4'hF);
    cycles(150);
    keep_agents    = 1'b1;
    stale_expected = 1'b1;
    fabric_reset(4.0 * period_ns);
    wait_acks_sent(400);
    cycles(20);
    keep_agents    = 1'b0;
    stale_expected = 1'b0;
    check_register(ACK_ERROR);
    check_register(CREDIT_ERROR);
    for (int i = 0; i < INGRESS; i++) send_queue[i].delete();
    for (int p = 0; p < PORTS; p++) agent[p].clear();
    write_register(ACK_ERROR, 32'hFF);
    write_register(CREDIT_ERROR, 32'hFF);
    check_registers();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    configure(4'hF, 8'hFF, 16);
    push_random(120, 10, 4'hF);
    final_sync(2, 8'h06);
    wait_done(3000, "enables, after reset");
    check_registers();
  endtask

`ifdef IVH_ISOLATION
  // --------------------------------------------------------------------------
  // Test: agent port isolation
  // --------------------------------------------------------------------------

  // what software sees of an isolated port
  task automatic check_isolation_registers(int port);
    check_register(STATUS);
    check_register(EPOCH);
    check_register(CREDIT_OUT + 16'(4 * port));
    check_register(WRITE_ERROR);
    check_register(ACK_ERROR);
    check_register(CREDIT_ERROR);
  endtask

  task automatic wait_retired(int limit, string what);
    int waited;
    waited = 0;
    while (!(queues_empty() && model.drained() && model.all_complete() && model.syncs_done())) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: epochs not retired after %0d cycles", what, limit));
        report_state(what);
        break;
      end
    end
  endtask

  task automatic wait_credits_home(int port, int limit);
    int waited;
    waited = 0;
    while (model.outstanding_credits(port) != 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d still has %0d credits out after %0d cycles", port, model.outstanding_credits(port),
                       limit));
        break;
      end
    end
  endtask

  // The clear is performed in one cycle. From the next, port 2's full skid
  // no longer holds the head, so the next message goes out on port 0 that
  // cycle plus the issue-to-send latency, and the first held sync completes
  // within 8 cycles of the write.
  task automatic clear_takes_effect(int number, int waiting, int completions);
    longint performed;
    longint first_completion;
    performed = result_perform[number % 64];
    if (performed < 0) begin
      fail("bench: the clear of port 2 has no known cycle");
      return;
    end
    if (!model.delivered_cycle[0].exists(waiting)) begin
      fail("silent port: no message left the head after the clear");
    end else if (model.delivered_cycle[0][waiting] != performed + 1 + ivh_ref_model::ISSUE_TO_SEND) begin
      fail($sformatf("silent port: clear performed in cycle %0d, the head moved on port 0 in cycle %0d, expected %0d",
                     performed, model.delivered_cycle[0][waiting], performed + 1 + ivh_ref_model::ISSUE_TO_SEND));
    end
    first_completion = -1;
    foreach (model.completed_time[n]) begin
      if (first_completion < 0 && model.completed_time[n] > performed) first_completion = model.completed_time[n];
    end
    if (model.syncs_completed == completions || first_completion < 0 || first_completion > performed + 8) begin
      fail($sformatf("silent port: clear performed in cycle %0d, first held sync completed in cycle %0d", performed,
                     first_completion));
    end
    $display("silent port: clear performed in cycle %0d, head moved %0d and first sync completed %0d cycles later",
             performed, model.delivered_cycle[0][waiting] - ivh_ref_model::ISSUE_TO_SEND - performed,
             first_completion - performed);
  endtask

  // Port 2 stops acking and returning credits with 54 epochs behind it, 53
  // of them closed by a sync. Its 56 credits and six skid entries hold the
  // head, and it is isolated.
  task automatic isolate_silent_port();
    int sent;
    int delivered;
    int completions;
    int waiting;
    int number;
    sent      = model.position[2];
    delivered = model.position[0];
    agent[2].ack_hold    = 1'b1;
    agent[2].credit_hold = 1'b1;
    push_invalidations(0, 1);
    for (int n = 0; n < 51; n++) push_sync(0, 8'(8'h20 + n));
    push_invalidations(0, 4);
    push_sync(0, 8'h60);
    push_invalidations(0, 4);
    push_sync(0, 8'h61);
    push_invalidations(0, 3);
    push_sync(0, 8'h62);
    cycles(200);
    if (model.position[2] - sent != 56 || model.position[0] - delivered != 62) begin
      fail($sformatf("silent port: port 2 took %0d messages and port 0 %0d, expected 56 and 62",
                     model.position[2] - sent, model.position[0] - delivered));
    end
    check_isolation_registers(2);

    // clearing port 2 and setting port 7 in one write is refused whole
    write_register(CTRL, 32'h0000_FB0F, REFUSE);
    check_register(CTRL);
    check_register(WRITE_ERROR);
    write_register(WRITE_ERROR, 32'h1);

    // The clear: 53 syncs leave one a cycle, then the head moves on without
    // port 2. The first leaves within 8 cycles of the write, so before its
    // acknowledge.
    completions = model.syncs_completed;
    waiting     = model.position[0];
    number      = requests + queue_write.size();
    write_register(CTRL, 32'h0000_7B0F, ACCEPT);
    if (model.syncs_completed == completions) fail("silent port: no sync completed by the acknowledge of the clear");
    check_register(EPOCH);
    check_register(STATUS);
    wait_retired(600, "isolation, silent port");
    clear_takes_effect(number, waiting, completions);
    cycles(60);
    check_register(CTRL);
    check_isolation_registers(2);

    // I1, I2 and I5: nothing is set and the limit stays locked while the skid holds messages
    write_register(CTRL, 32'h0000_FB0F, REFUSE);
    check_register(CTRL);
    write_register(CTRL, 32'h0000_7F0F, REFUSE);
    check_register(CTRL);
    write_register(CREDIT_LIMIT + 16'd8, 32'd20, REFUSE);
    check_register(CREDIT_LIMIT + 16'd8);
    check_register(WRITE_ERROR);
    write_register(WRITE_ERROR, 32'h1);

    // The held credits return and the skid drains. The credits for those six
    // messages come back late, so the hub is idle with credits out.
    agent[2].credit_delay_min = 600;
    agent[2].credit_delay_max = 600;
    agent[2].credit_hold      = 1'b0;
    agent[2].ack_hold         = 1'b0;
    cycles(150);
    check_isolation_registers(2);

    // I5: port 2 can not be set with credits out, port 7 can
    write_register(CTRL, 32'h0000_7F0F, REFUSE);
    check_register(CTRL);
    write_register(CREDIT_LIMIT + 16'd8, 32'd20, REFUSE);
    check_register(CREDIT_LIMIT + 16'd8);
    check_register(WRITE_ERROR);
    write_register(WRITE_ERROR, 32'h1);
    write_register(CTRL, 32'h0000_FB0F, ACCEPT);
    check_register(CTRL);
    write_register(ACK_ERROR, 32'h4);

    // the last credits, then one more that is dropped
    wait_credits_home(2, 800);
    agent[2].stray_credits = 1;
    cycles(30);
    check_register(CREDIT_OUT + 16'd8);
    check_register(CREDIT_ERROR);
    write_register(CREDIT_ERROR, 32'h4);

    // I2: the limit is taken once the skid is empty and the credits are home
    write_register(CREDIT_LIMIT + 16'd8, 32'd20, ACCEPT);
    check_register(CREDIT_LIMIT + 16'd8);

    // I3: the agents are reset before the port is enabled again, and the
    // next 70 epochs reuse every scoreboard word that port 2 held
    agent[2].clear();
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 8, 30, 1, 3);
    write_register(CTRL, 32'h0000_FF0F, ACCEPT);
    check_register(CTRL);
    for (int n = 0; n < 70; n++) begin
      push_invalidations(n % INGRESS, 2);
      push_sync(n % INGRESS, 8'(n));
    end
    wait_done(6000, "isolation, port 2 enabled again");
    check_isolation_registers(2);
  endtask

  // Port 6 is isolated while a message is issued to it and a credit
  // returned on it every cycle. The last ack of an epoch that only port 6
  // holds back arrives offset cycles after the write is presented, and
  // dropped tells whether the clear came first.
  task automatic isolate_in_traffic(int offset, output bit dropped);
    int          requests_seen;
    int          number;
    int          last;
    longint      performed;
    longint      sent_last;
    longint      sent_next;
    logic [31:0] data;
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 2, 0, 1, 1);
    agent[6].hold_agent = 15;
    agent[6].hold_epoch = model.next_epoch;
    push_invalidations(0, 3);
    push_sync(0, 8'(8'hA0 + offset));
    wait_delivered(200, "isolation in traffic, held epoch");
    cycles(30);

    agent[6].ack_hold = 1'b1;
    for (int i = 0; i < INGRESS; i++) push_invalidations(i, 40);
    cycles(40);
    requests_seen = requests;
    number        = requests + queue_write.size();
    fork
      write_register(CTRL, 32'h0000_BF0F, ACCEPT);
      begin
        after_request(requests_seen, 0.0);
        agent[6].release_held(now + offset);
      end
    join
    final_sync(1, 8'(8'hB0 + offset));
    wait_retired(1000, "isolation in traffic");
    cycles(40);
    read_register(ACK_ERROR, data);
    dropped = data[6];
    write_register(ACK_ERROR, 32'h40);

    // The cycle of the clear, seen at port 6 itself: the last message that
    // it sends was issued in that cycle or before, and the held ack is
    // dropped exactly when it arrives in that cycle or later.
    performed = result_perform[number % 64];
    last      = model.position[6] - 1;
    sent_last = model.delivered_cycle[0].exists(last) ? model.delivered_cycle[0][last] : -1;
    sent_next = model.delivered_cycle[0].exists(last + 1) ? model.delivered_cycle[0][last + 1] : -1;
    if (performed < 0) begin
      fail($sformatf("bench: the clear of port 6 at offset %0d has no known cycle", offset));
    end else if (sent_last < 0 || sent_last > performed + ivh_ref_model::ISSUE_TO_SEND
                 || (sent_next >= 0 && sent_next <= performed + ivh_ref_model::ISSUE_TO_SEND)) begin
      fail($sformatf("isolation in traffic, offset %0d: clear in cycle %0d, port 6 last sent message %0d, %s",
                     offset, performed, last, $sformatf("port 0 sent it in cycle %0d and the next in %0d", sent_last,
                                                        sent_next)));
    end
    if (dropped != (agent[6].released_sent + 1 >= performed)) begin
      fail($sformatf("isolation in traffic, offset %0d: clear performed in cycle %0d, ack of cycle %0d %s", offset,
                     performed, agent[6].released_sent + 1, dropped ? "dropped" : "counted"));
    end

    // the acks that port 6 held are dropped
    agent[6].ack_hold = 1'b0;
    wait_done(2000, "isolation in traffic");
    check_isolation_registers(6);
    write_register(ACK_ERROR, 32'h40);
    agent[6].clear();
    write_register(CTRL, 32'h0000_FF0F, ACCEPT);
  endtask

  // A port with a credit limit of 0 fills its skid and holds the head until
  // it is isolated, and keeps its six messages until a fabric reset.
  task automatic isolate_port_without_credits();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    write_register(CTRL, 32'h0000_DF0F, ACCEPT);
    write_register(CREDIT_LIMIT + 16'd20, 32'd0, ACCEPT);
    cycles(40);
    write_register(CTRL, 32'h0000_FF0F, ACCEPT);
    push_invalidations(3, 20);
    push_sync(3, 8'hD0);
    cycles(150);
    check_isolation_registers(5);
    write_register(CTRL, 32'h0000_DF0F, ACCEPT);
    wait_retired(600, "isolation, port without credits");
    cycles(60);

    // I2 with no credit out: the limit stays locked while the skid is full
    write_register(CREDIT_LIMIT + 16'd20, 32'd8, REFUSE);
    check_register(CREDIT_LIMIT + 16'd20);
    check_isolation_registers(5);
    write_register(WRITE_ERROR, 32'h1);

    // a fabric reset while port 5 is isolated
    fabric_reset(4.0 * period_ns);
    wait_fabric_ready();
    check_registers();
  endtask

  // Every agent port is cleared while ingress 0 sends, so messages are
  // ordered that reach no port and their syncs complete as their epochs close.
  task automatic isolate_every_port();
    int reached;
    reached = 0;
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    configure(4'h1, 8'hFF, 16);
    for (int n = 0; n < 8; n++) begin
      push_invalidations(0, 6);
      push_sync(0, 8'(8'hE0 + n));
    end
    cycles(20);
    write_register(CTRL, 32'h0000_0001, ACCEPT);
    wait_done(1000, "isolation, every port");
    for (int p = 0; p < PORTS; p++) reached = model.position[p] > reached ? model.position[p] : reached;
    $display("every port cleared: %0d of %0d messages reached no port", model.order_message.size() - reached,
             model.order_message.size());
    if (model.order_message.size() - reached < 8) fail("every port cleared: the write came after the traffic");
    check_register(CTRL);
    check_isolation_registers(0);
    write_register(ACK_ERROR, 32'hFF);
    for (int p = 0; p < PORTS; p++) agent[p].clear();
  endtask

  task automatic test_isolation();
    bit dropped [16];
    int first_dropped;
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    configure(4'hF, 8'h7F, 56);
    isolate_silent_port();

    // The clear swept over an ack, an issue and a credit on the port. The
    // ack is counted up to some offset and dropped from there on, and that
    // step shows that one write met it in its own cycle.
    configure(4'hF, 8'hFF, 16);
    first_dropped = -1;
    for (int offset = 0; offset < 16; offset++) begin
      isolate_in_traffic(offset, dropped[offset]);
      if (dropped[offset] && first_dropped < 0) first_dropped = offset;
      if (!dropped[offset] && first_dropped >= 0) begin
        fail($sformatf("isolation in traffic: ack at offset %0d counted after one at offset %0d was dropped", offset,
                       first_dropped));
      end
    end
    $display("isolation in traffic: the held ack is dropped from offset %0d on", first_dropped);
    if (first_dropped <= 0) fail("isolation in traffic: the offsets do not straddle the clear");

    isolate_every_port();
    isolate_port_without_credits();
    configure(4'hF, 8'hFF, 16);
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 8, 30, 1, 4);
    push_random(300, 8, 4'hF);
    final_sync(0, 8'hEF);
    wait_done(4000, "isolation, end");
    check_registers();
    isolate_port_at_limit();
    test_flush();
  endtask

  // Port 4 stops returning credits at a limit of 8 while messages trickle
  // in, and is isolated while they are still issued into its skid. What
  // the skid holds is known from the clear's cycle on, so every STATUS read
  // while it holds a message is judged, and the limit write is judged
  // against the skid once its credits are home.
  task automatic isolate_port_at_limit();
    int unsure;
    int beyond;
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    write_register(CTRL, 32'h0000_EF0F, ACCEPT);
    write_register(CREDIT_LIMIT + 16'd16, 32'd8, ACCEPT);
    write_register(CTRL, 32'h0000_FF0F, ACCEPT);
    agent[4].credit_hold = 1'b1;
    agent[4].ack_hold    = 1'b1;
    gap_rate = 80;
    gap_max  = 6;
    push_invalidations(1, 40);
    push_sync(1, 8'hC4);
    while (model.outstanding_credits(4) < 8) cycles(1);
    cycles(between(1, 12));
    write_register(CTRL, 32'h0000_EF0F, ACCEPT);
    if (!model.cutoff_known[4]) fail("bench: the clear of port 4 has no known cycle");
    $display("isolation at the limit: port 4 holds %0d messages, %0d of them issued after the clear was presented",
             model.cutoff[4] - model.position[4], model.cutoff[4] - model.isolated_issued[4]);
    write_register(CREDIT_LIMIT + 16'd16, 32'd12, REFUSE);
    check_register(CREDIT_OUT + 16'd16);
    wait_retired(2000, "isolation at the limit");

    // one credit at a time, a STATUS read before each
    beyond = 0;
    while (model.position[4] < model.cutoff[4]) begin
      unsure = model.status_unsure;
      if (model.position[4] >= model.isolated_issued[4]) beyond++;
      check_register(STATUS);
      if (model.status_unsure != unsure) begin
        fail($sformatf("isolation at the limit: STATUS not judged with %0d messages in the skid",
                       model.cutoff[4] - model.position[4]));
      end
      write_register(CREDIT_LIMIT + 16'd16, 32'd12, REFUSE);
      cycles(1);
      agent[4].credit_hold = 1'b0;
      cycles(1);
      agent[4].credit_hold = 1'b1;
      cycles(4);
    end
    $display("isolation at the limit: %0d STATUS reads while the skid held only messages issued after the presentation",
             beyond);
    if (beyond == 0) fail("isolation at the limit: no message issued between the clear's presentation and its cycle");
    agent[4].credit_hold = 1'b0;
    wait_credits_home(4, 400);
    gap_rate = 0;
    cycles(60);
    check_isolation_registers(4);
    write_register(CREDIT_LIMIT + 16'd16, 32'd12, ACCEPT);
    check_register(CREDIT_LIMIT + 16'd16);
    write_register(ACK_ERROR, 32'h10);
    agent[4].clear();
    agent[4].ack_hold = 1'b0;
    write_register(CTRL, 32'h0000_FF0F, ACCEPT);
    push_random(100, 8, 4'hF);
    final_sync(2, 8'hE4);
    wait_done(3000, "isolation at the limit");
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Test: agent port flush
  // --------------------------------------------------------------------------

  function automatic logic [31:0] ctrl_ports(logic [7:0] ports);
    return {16'b0, ports, 8'h0F};
  endfunction

  // The model learns the flush's cycle W when the port takes the request,
  // four cycles ahead of W. A credit asked for at W + credit_offset is
  // placed on credit_port from there.
  task automatic write_flush(logic [31:0] data, int intended, int credit_port = -1, int credit_offset = 0);
    int     number;
    longint performed;
    number = requests + queue_write.size();
    fork
      write_register(PORT_FLUSH, data, intended);
      begin
        wait (requests > number);
        wait (completed > number || result_perform[number % 64] >= 0);
        performed = result_perform[number % 64];
        model.flush_presented(data[7:0], performed);
        if (credit_port >= 0) begin
          if (performed < 0 || performed + credit_offset - 1 <= now) begin
            fail($sformatf("bench: no credit can be placed %0d cycles from W of the flush of port %0d", credit_offset,
                           credit_port));
          end else begin
            agent[credit_port].credit_due.push_back(performed + credit_offset - 1);
            flush_performed = performed;
          end
        end
      end
    join
  endtask

  task automatic expect_idle(string what);
    logic [31:0] data;
    read_register(STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("%s: STATUS.idle read 0", what));
  endtask

  task automatic expect_flagged(logic [15:0] address, int port, bit flagged, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data[port] !== flagged) begin
      fail($sformatf("%s: %s bit %0d read %b, expected %b", what, register_name(address), port, data[port], flagged));
    end
  endtask

  // Port 5 fills its skid at a limit of 0 and port 4 reaches its limit with
  // agents that return nothing. Each is isolated and flushed at once, the
  // hub goes idle, port 7 is enabled from idle and the flushed port again.
  task automatic flush_full_skids();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    write_register(WRITE_ERROR, 32'h1);
    check_register(WRITE_ERROR);
    write_register(CTRL, ctrl_ports(8'h5F), ACCEPT);
    write_register(CREDIT_LIMIT + 16'd20, 32'd0, ACCEPT);
    write_register(CTRL, ctrl_ports(8'h7F), ACCEPT);
    push_invalidations(2, 10);
    push_sync(2, 8'hF5);
    cycles(150);
    check_isolation_registers(5);
    write_register(CTRL, ctrl_ports(8'h5F), ACCEPT);

    // naming enabled port 2 refuses the whole write while traffic flows
    push_random(60, 8, 4'hF);
    write_flush(32'h0000_00A4, REFUSE);
    check_register(WRITE_ERROR);
    write_register(WRITE_ERROR, 32'h1);
    write_register(CREDIT_LIMIT + 16'd20, 32'd16, REFUSE);
    check_isolation_registers(5);
    write_register(WRITE_ERROR, 32'h1);

    write_flush(32'h0000_0020, ACCEPT);
    check_register(WRITE_ERROR);
    final_sync(0, 8'hF6);
    wait_done(3000, "flush, port at a limit of 0");
    check_isolation_registers(5);
    expect_idle("flush, port at a limit of 0");
    write_register(CTRL, ctrl_ports(8'hDF), ACCEPT);
    agent[5].clear();
    write_register(CREDIT_LIMIT + 16'd20, 32'd16, ACCEPT);
    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
    check_register(WRITE_ERROR);
    push_random(80, 8, 4'hF);
    final_sync(1, 8'hF7);
    wait_done(3000, "flush, port 5 enabled again");
    check_isolation_registers(5);

    // port 4 at its limit of 12, every credit and ack held by its agents
    agent[4].credit_hold = 1'b1;
    agent[4].ack_hold    = 1'b1;
    for (int n = 0; n < 8; n++) begin
      push_invalidations(3, 3);
      push_sync(3, 8'(8'hF0 + n));
    end
    cycles(150);
    check_isolation_registers(4);
    write_register(CTRL, ctrl_ports(8'hEF), ACCEPT);
    write_flush(32'h0000_0010, ACCEPT);
    check_isolation_registers(4);

    // the agents go on returning credits and acks, each dropped and flagged
    agent[4].credit_hold = 1'b0;
    agent[4].ack_hold    = 1'b0;
    wait_done(3000, "flush, agents returning after the flush");
    expect_flagged(CREDIT_ERROR, 4, 1'b1, "flush, credits after the flush");
    expect_flagged(ACK_ERROR, 4, 1'b1, "flush, acks after the flush");
    check_isolation_registers(4);
    expect_idle("flush, port at its limit");
    write_register(ACK_ERROR, 32'h10);
    write_register(CREDIT_ERROR, 32'h10);
    agent[4].clear();
    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
    check_register(WRITE_ERROR);
    push_random(80, 8, 4'hF);
    final_sync(2, 8'hF8);
    wait_done(3000, "flush, port 4 enabled again");
    check_isolation_registers(4);
  endtask

  // One credit reaches a full skid at a limit of 2 offset cycles after the
  // flush's cycle W, every other credit held. A credit in W - 2 lets the
  // skid send in W, which shows in W + 1. From W - 1 nothing more is sent,
  // and a credit in W + 1 or later is dropped. Each offset takes a port of
  // its own, and the port is enabled again afterwards.
  task automatic flush_against_credit(int offset);
    int         port;
    int         start;
    int         sent;
    int         first [PORTS];
    logic [7:0] others;
    port   = (offset + 10) % PORTS;
    others = ~(8'(1) << port);
    write_register(CTRL, ctrl_ports(others), ACCEPT);
    write_register(CREDIT_LIMIT + 16'(4 * port), 32'd2, ACCEPT);
    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
    agent[port].credit_hold = 1'b1;
    agent[port].ack_hold    = 1'b1;
    for (int q = 0; q < PORTS; q++) first[q] = model.position[q];
    push_invalidations(port % INGRESS, 13);
    push_sync(port % INGRESS, 8'(8'h90 + port));
    cycles(120);

    // Ports 4 and 5 were flushed with full skids, so their free counts must
    // have been refilled for the head to stop only at the full skid.
    for (int q = 0; q < PORTS; q++) begin
      if (model.position[q] - first[q] != (q == port ? 2 : 2 + ivh_ref_model::SKID_DEPTH)) begin
        fail($sformatf("port %0d received %0d messages while port %0d held its credits at a limit of 2, expected %0d", q,
                       model.position[q] - first[q], port, q == port ? 2 : 2 + ivh_ref_model::SKID_DEPTH));
      end
    end
    write_register(CTRL, ctrl_ports(others), ACCEPT);

    agent[port].credit_due.delete();
    agent[port].credit_delay_min = 5000;
    agent[port].credit_delay_max = 5000;
    agent[port].credit_hold      = 1'b0;
    start           = model.position[port];
    flush_performed = -1;
    write_flush(32'(1) << port, ACCEPT, port, offset);
    sent = model.position[port] - start;
    if (sent != int'(offset <= -2)) begin
      fail($sformatf("flush of port %0d with a credit %0d cycles from W: %0d messages sent after the clear, expected %0d", port,
                     offset, sent, int'(offset <= -2)));
    end else if (sent == 1 && model.delivered_cycle[port][start] != flush_performed + offset + 3) begin
      fail($sformatf("flush of port %0d in cycle %0d with a credit %0d cycles from W: message sent in cycle %0d, expected %0d",
                     port, flush_performed, offset, model.delivered_cycle[port][start], flush_performed + offset + 3));
    end
    $display("flush of port %0d in cycle %0d, credit %0d cycles from it: %0d sent after the clear", port,
             flush_performed, offset, sent);
    expect_flagged(CREDIT_ERROR, port, offset >= 1, $sformatf("flush with a credit %0d cycles from W", offset));
    check_isolation_registers(port);
    write_register(CREDIT_ERROR, 32'(1) << port);
    agent[port].clear();
    agent[port].ack_hold         = 1'b0;
    agent[port].credit_delay_min = 1;
    agent[port].credit_delay_max = 3;
    wait_done(2000, "flush against a credit");
    write_register(CREDIT_LIMIT + 16'(4 * port), 32'd16, ACCEPT);
    write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
  endtask

  // Flushes that change nothing in traffic: port 7 disabled at idle, writes
  // that name no port, and each other port named with port 7 while enabled
  task automatic flush_without_effect();
    write_register(CTRL, ctrl_ports(8'h7F), ACCEPT);
    push_random(120, 8, 4'hF);
    cycles(20);
    write_flush(32'h0000_0080, ACCEPT);
    write_flush(32'h0000_0000, ACCEPT);
    write_flush(32'hFFFF_FF00, ACCEPT);
    check_register(WRITE_ERROR);
    for (int p = 0; p < PORTS - 1; p++) begin
      push_random(30, 8, 4'hF);
      write_flush(32'h80 | (32'(1) << p), REFUSE);
      check_register(WRITE_ERROR);
      write_register(WRITE_ERROR, 32'h1);
    end
    final_sync(3, 8'hF9);
    wait_done(4000, "flush without effect");
    check_registers();
  endtask

  // A fabric reset meets a flush that names enabled port 0. The flush is
  // performed again after the release, with every port disabled, so it is
  // taken and WRITE_ERROR stays clear. A flush of every port, none enabled
  // since the reset, then changes nothing.
  task automatic flush_fabric_reset();
    for (int k = 0; k < 3; k++) begin
      int requests_seen;
      configure(4'hF, 8'h7F, 16);
      background_traffic(80);
      cycles(between(40, 80));
      requests_seen = requests;
      fork
        write_flush(32'h0000_0081, ANY_OUTCOME);
        begin
          after_request(requests_seen, 1.9 + 4.7 * k);
          fabric_reset(4.0 * period_ns);
        end
      join
      wait_fabric_ready();
      check_register(WRITE_ERROR);
      check_register(STATUS);
      check_register(EPOCH);
      check_register(CREDIT_OUT);
    end
    write_flush(32'h0000_00FF, ACCEPT);
    check_registers();
  endtask

  // A management reset during the flush of port 2, isolated with a full
  // skid at a limit of 0. The flush may or may not take effect, and is
  // written again. The second time the lost write also names enabled port 0,
  // so it is refused whether it is performed or not.
  task automatic flush_mgmt_reset();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    configure(4'hF, 8'hFF, 16);
    for (int k = 0; k < 3; k++) begin
      int requests_seen;
      write_register(CTRL, ctrl_ports(8'hFB), ACCEPT);
      write_register(CREDIT_LIMIT + 16'd8, 32'd0, ACCEPT);
      write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
      push_invalidations(1, 8);
      push_sync(1, 8'(8'hFA + k));
      cycles(100);
      write_register(CTRL, ctrl_ports(8'hFB), ACCEPT);
      requests_seen = requests;
      fork
        write_flush(k == 1 ? 32'h0000_0005 : 32'h0000_0004, ANY_OUTCOME);
        begin
          after_request(requests_seen, 1.1 + 4.3 * k);
          mgmt_reset(16.0);
        end
      join
      check_register(STATUS);
      check_register(WRITE_ERROR);
      mgmt_cycles(24);
      write_flush(32'h0000_0004, ACCEPT);
      wait_done(2000, "flush, management reset");
      check_isolation_registers(2);
      expect_idle("flush after a management reset");
      write_register(WRITE_ERROR, 32'h1);
      write_register(CREDIT_LIMIT + 16'd8, 32'd16, ACCEPT);
      write_register(CTRL, ctrl_ports(8'hFF), ACCEPT);
    end
  endtask

  task automatic test_flush();
    flush_full_skids();
    for (int offset = -2; offset <= 5; offset++) flush_against_credit(offset);
    flush_without_effect();
    flush_fabric_reset();
    flush_mgmt_reset();
    set_agents(ivh_agent_model::ACK_PARTIAL, 0, 8, 30, 1, 4);
    push_random(200, 8, 4'hF);
    final_sync(0, 8'hFE);
    wait_done(4000, "flush, end");
    check_registers();
  endtask
`endif

  // --------------------------------------------------------------------------
  // Test: random traffic
  // --------------------------------------------------------------------------

  task automatic test_random();
    power_up(1'b0);
    wait_fabric_ready();
    for (int phase = 0; phase < 3; phase++) begin
      logic [7:0] ports;
      ports = 8'(between(1, 255));
      write_register(CTRL, 32'h0);
      for (int p = 0; p < PORTS; p++) write_register(CREDIT_LIMIT + 16'(4 * p), 32'(between(2, 40)));
      write_register(CTRL, {16'b0, ports, 4'b0, 4'hF});
      set_agents(ivh_agent_model::ACK_PARTIAL, 0, between(0, 20), between(0, 80), 1, between(1, 15));
      for (int p = 0; p < PORTS; p++) agent[p].partial_rate = between(20, 90);
      gap_rate = between(0, 60);
      gap_max  = between(1, 4);
      push_random(between(200, 500), between(2, 20), 4'hF);
      while (!queues_empty()) begin
        cycles(between(20, 120));
        case (between(0, 5))
          0: check_register(CTRL);
          1: check_register(ACK_ERROR);
          2: check_register(STATUS);
          3: check_register(CREDIT_LIMIT + 16'(4 * between(0, 7)));
          4: check_register(EPOCH);
          default: check_register(WRITE_ERROR);
        endcase
      end
      final_sync(between(0, 3), 8'(random32()));
      wait_done(8000, "random");
      check_registers();
    end
  endtask

  // --------------------------------------------------------------------------
  // Ingress depth
  // --------------------------------------------------------------------------

  // syncs that carry their ingress port in the reserved field
  function automatic void push_tagged_syncs(int port, int count);
    for (int n = 0; n < count; n++) begin
      logic [127:0] message;
      message          = make_message(1'b1, 8'(random32()));
      message[113:112] = 2'(port);
      send_queue[port].push_back(message);
    end
  endfunction

  // Sixty-four epochs of one invalidation and a sync, with their acks held,
  // fill the window. No further message is ordered, so every ingress port
  // keeps all that it takes.
  task automatic hold_window(output int base);
    wait_done(4000, "ingress depth, before the window");
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 2);
    base = model.next_epoch;
    for (int n = 0; n < ivh_ref_model::WINDOW; n++) begin
      push_invalidations(0, 1);
      push_sync(0, 8'(8'hA0 + n));
    end
    wait_delivered(1000, "ingress depth, full window");
    cycles(20);
    if (!model.ordering_stopped()) fail("ingress depth: the window is not full");
  endtask

  // Each port is offered its capacity plus extra syncs and must take exactly
  // its capacity. sample_fabric judges ready in every cycle of the fill.
  task automatic fill_ingress(int extra);
    bit full;
    for (int i = 0; i < INGRESS; i++) push_tagged_syncs(i, ingress_capacity + extra);
    full = 1'b0;
    for (int waited = 0; waited < 1000 && !full; waited++) begin
      cycles(1);
      full = 1'b1;
      for (int i = 0; i < INGRESS; i++) begin
        if (send_queue[i].size() > extra) full = 1'b0;
      end
    end
    cycles(60);
    for (int i = 0; i < INGRESS; i++) begin
      if (model.ingress_message[i].size() != ingress_capacity || send_queue[i].size() != extra
          || ing_ready[i] !== 1'b0) begin
        fail($sformatf("ingress fill: port %0d took %0d of %0d messages and holds %0d, ing%0d_ready %b", i,
                       ingress_capacity + extra - send_queue[i].size(), ingress_capacity + extra,
                       model.ingress_message[i].size(), i, ing_ready[i]));
      end
    end
  endtask

  task automatic expect_levels_full();
    logic [31:0] levels;
    read_register(INGRESS_LEVEL, levels);
    $display("ingress fill: INGRESS_LEVEL read %08h", levels);
    for (int i = 0; i < INGRESS; i++) begin
      if (levels[8 * i +: 8] != 8'(ingress_capacity)) begin
        fail($sformatf("INGRESS_LEVEL read %08h, ingress %0d expected at %0d", levels, i, ingress_capacity));
      end
    end
    check_register(QUEUE_LEVEL);
  endtask

  // The oldest epoch acknowledged releases one slot, so exactly one sync is
  // ordered. The ready of its port rises and takes the next waiting sync,
  // and every other port keeps ready low.
  task automatic release_one_slot(int epoch, output int popped);
    bit rose [INGRESS];
    int waiting [INGRESS];
    int ordered;
    int seen;
    for (int i = 0; i < INGRESS; i++) begin
      rose[i]    = 1'b0;
      waiting[i] = send_queue[i].size();
    end
    ordered = model.order_message.size();
    seen    = -1;
    ack_epoch_everywhere(epoch, now);
    for (int waited = 0; waited < 300 && (seen < 0 || waited < seen + 60); waited++) begin
      cycles(1);
      for (int i = 0; i < INGRESS; i++) begin
        if (ing_ready[i] === 1'b1) rose[i] = 1'b1;
      end
      if (seen < 0 && model.order_message.size() != ordered) seen = waited;
    end
    popped = -1;
    if (model.order_message.size() != ordered + 1) begin
      fail($sformatf("ingress fill: %0d messages ordered after one slot was released, expected 1",
                     model.order_message.size() - ordered));
      return;
    end
    popped = int'(model.order_message[ordered][113:112]);
    $display("ingress fill: slot of epoch %0d released, ingress %0d read and refilled", epoch, popped);
    for (int i = 0; i < INGRESS; i++) begin
      if (rose[i] != (i == popped)) begin
        fail($sformatf("ingress fill: ing%0d_ready %s high after ingress %0d was read", i, rose[i] ? "went" : "never went",
                       popped));
      end
      if (send_queue[i].size() != waiting[i] - int'(i == popped)) begin
        fail($sformatf("ingress fill: port %0d took %0d messages after ingress %0d was read", i,
                       waiting[i] - send_queue[i].size(), popped));
      end
      if (model.ingress_message[i].size() != ingress_capacity || ing_ready[i] !== 1'b0) begin
        fail($sformatf("ingress fill: port %0d holds %0d with ing%0d_ready %b after the slot was taken", i,
                       model.ingress_message[i].size(), i, ing_ready[i]));
      end
    end
  endtask

  // Every port filled to capacity behind a held window, then four slots
  // released one at a time. Round robin reads each port once.
  task automatic ingress_fill_sweep();
    int         base;
    int         popped;
    logic [3:0] read_ports;
    hold_window(base);
    fill_ingress(4);
    expect_levels_full();
    read_ports = '0;
    for (int n = 0; n < INGRESS; n++) begin
      release_one_slot(base + n, popped);
      if (popped >= 0) read_ports[popped] = 1'b1;
    end
    if (read_ports != '1) fail($sformatf("ingress fill: four released slots read ports %b", read_ports));
    expect_levels_full();

    // the rest of the window, then every waiting sync
    for (int n = INGRESS; n < ivh_ref_model::WINDOW; n++) ack_epoch_everywhere(base + n, now);
    wait_done(4000, "ingress fill, drain");
  endtask

  // Every port full at capacity, then a fabric reset of minimum length with
  // more syncs offered on each port. They are offered in the first cycle
  // after the release, as a read of INGRESS_LEVEL is presented, and wait for
  // the ingress enable. The model then sees them as the first messages.
  task automatic reset_full_buffers();
    int          base;
    int          number;
    int          extra;
    logic [31:0] levels;
    extra = 4;
    hold_window(base);
    fill_ingress(extra);
    expect_levels_full();
    fabric_reset(4.0 * period_ns);
    number = reg_queue(1'b0, INGRESS_LEVEL, '0);
    @(negedge clk);
    for (int i = 0; i < INGRESS; i++) begin
      if (ing_valid[i] !== 1'b1 || ing_ready[i] !== 1'b0) begin
        fail($sformatf("reset with full buffers: ing%0d_valid %b and ing%0d_ready %b in the first cycle after the release",
                       i, ing_valid[i], i, ing_ready[i]));
      end
    end
    read_result(INGRESS_LEVEL, number, levels);
    if (levels != '0) fail($sformatf("INGRESS_LEVEL read %08h after the fabric reset", levels));
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 1, 3);
    configure(4'hF, 8'hFF, 16);
    wait_done(3000, "reset with full buffers");
    if (model.accepted != extra * INGRESS) begin
      fail($sformatf("reset with full buffers: %0d messages taken after the release, %0d were waiting", model.accepted,
                     extra * INGRESS));
    end
    check_registers();
  endtask

  // A burst of one buffer's worth of invalidations on an idle port while the
  // other three offer one every cycle. The port starts empty and holds two
  // more, so it takes the burst in consecutive cycles whatever its share of
  // grants. With held_port at 0 or more, that agent port returns no credit
  // during the burst, so the head stalls and the port keeps most of it.
  task automatic ingress_burst(int port, int held_port);
    int first;
    int last;
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 3, 0, 1, 2);
    gap_rate = 0;
    for (int i = 0; i < INGRESS; i++) begin
      if (i != port) push_invalidations(i, 300);
    end
    cycles(80);
    if (model.ingress_message[port].size() != 0 || send_queue[port].size() != 0) fail("bench: burst port not idle");
    if (held_port >= 0) agent[held_port].credit_hold = 1'b1;
    push_invalidations(port, buffer_entries);
    first = -1;
    last  = -1;
    for (int waited = 0; waited < 8 * buffer_entries && last < 0; waited++) begin
      cycles(1);
      if (first < 0 && send_queue[port].size() < buffer_entries) first = int'(now);
      if (send_queue[port].size() == 0) last = int'(now);
    end
    $display("burst of %0d on ingress %0d taken in cycles %0d to %0d", buffer_entries, port, first, last);
    if (first < 0 || last < 0 || last - first + 1 != buffer_entries) begin
      fail($sformatf("burst of %0d on ingress %0d taken from cycle %0d to %0d", buffer_entries, port, first, last));
    end
    cycles(40);
    if (held_port >= 0) agent[held_port].credit_hold = 1'b0;
    final_sync(port, 8'(8'hB0 + port));
    wait_done(4000, "credits, ingress burst");
  endtask

  // --------------------------------------------------------------------------
  // Test: backlog behind late credits
  // --------------------------------------------------------------------------

  localparam int BACKLOG_LOAD_CYCLES = 2000;
  localparam int QUEUE_CAPACITY      = 130;
  localparam int QUEUE_NEARLY_FULL   = 120;

  // Every ingress port offers a message in every cycle while the agents
  // return credits 40 to 56 cycles late, so the multicast ports set the rate.
  // Occupancy is taken from QUEUE_LEVEL and INGRESS_LEVEL, read back to back
  // from the first message until the hub has drained, about one pair of
  // reads in 80 cycles.
  task automatic test_backlog();
    int          phase;
    int          samples;
    int          queue_full;
    longint      queue_total;
    longint      ingress_total [INGRESS];
    int          ingress_max [INGRESS];
    longint      start;
    real         share;
    logic [31:0] data;
    power_up(1'b0);
    wait_fabric_ready();
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 4, 0, 40, 56);
    configure(4'hF, 8'hFF, 24);
    gap_rate    = 0;
    samples     = 0;
    queue_full  = 0;
    queue_total = 0;
    for (int i = 0; i < INGRESS; i++) begin
      ingress_total[i] = 0;
      ingress_max[i]   = 0;
      for (int n = 0; n < 600; n++) send_queue[i].push_back(make_message(chance(1), 8'(random32())));
    end
    start = now;

    // Load, then the offered messages cut back to the one on each port and
    // credits returned at once, then a closing sync once all is delivered
    phase = 0;
    while (!(phase == 2 && traffic_done())) begin
      if (phase == 0 && now - start >= BACKLOG_LOAD_CYCLES) begin
        for (int i = 0; i < INGRESS; i++) begin
          while (send_queue[i].size() > 1) void'(send_queue[i].pop_back());
        end
        for (int p = 0; p < PORTS; p++) begin
          agent[p].credit_delay_min = 1;
          agent[p].credit_delay_max = 2;
        end
        phase = 1;
      end
      if (phase == 1 && queues_empty() && model.drained()) begin
        push_sync(0, 8'h5B);
        phase = 2;
      end
      if (now - start > 20000) begin
        fail("backlog: traffic not finished");
        report_state("backlog");
        break;
      end

      read_register(QUEUE_LEVEL, data);
      if (int'(data[7:0]) > QUEUE_CAPACITY) fail($sformatf("QUEUE_LEVEL read %08h", data));
      queue_total += data[7:0];
      if (int'(data[7:0]) >= QUEUE_NEARLY_FULL) queue_full++;
      read_register(INGRESS_LEVEL, data);
      for (int i = 0; i < INGRESS; i++) begin
        int level;
        level = int'(data[8 * i +: 8]);
        if (level > ingress_capacity) begin
          fail($sformatf("INGRESS_LEVEL read %08h, ingress %0d over %0d", data, i, ingress_capacity));
        end
        ingress_total[i] += level;
        if (level > ingress_max[i]) ingress_max[i] = level;
      end
      samples++;
    end
    check_registers();

    share = 100.0 * queue_full / samples;
    $display("FIGURE backlog_ingress_capacity %0d", ingress_capacity);
    $display("FIGURE backlog_level_samples %0d", samples);
    $display("FIGURE backlog_queue_occupancy_mean %0.1f", real'(queue_total) / samples);
    $display("FIGURE backlog_queue_full_share_pct %0.1f", share);
    for (int i = 0; i < INGRESS; i++) begin
      $display("FIGURE backlog_ingress%0d_occupancy_mean %0.1f", i, real'(ingress_total[i]) / samples);
      $display("FIGURE backlog_ingress%0d_max %0d", i, ingress_max[i]);
      if (ingress_max[i] != ingress_capacity) begin
        fail($sformatf("backlog: ingress %0d read at most %0d, never %0d", i, ingress_max[i], ingress_capacity));
      end
    end
    $display("FIGURE backlog_cycles %0d", now);
    if (share <= 50.0) fail($sformatf("backlog: QUEUE_LEVEL at %0d or more in only %0.1f%% of reads", QUEUE_NEARLY_FULL,
                                      share));
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard slot reuse and the completion search
  // --------------------------------------------------------------------------

  // one ack of count 1 from every agent of every enabled port
  function automatic void ack_one_everywhere(int absolute);
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) begin
        for (int a = 0; a < AGENTS; a++) agent[p].queue_ack(a, absolute, 1, now);
      end
    end
  endfunction

  task automatic syncs_to_slot(int slot, int port);
    for (int n = (slot - model.next_epoch % 64 + 64) % 64; n > 0; n--) push_sync(port, 8'h5A);
    wait_done(400, "syncs alone up to a slot");
  endtask

  // In every slot the agents ack the first invalidation of an epoch before
  // its second one is issued, so each slot takes an ack while still open
  // and counts on from that word after the next issue.
  task automatic acks_between_issues(int port);
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 2);
    syncs_to_slot(0, port);
    for (int slot = 0; slot < 64; slot++) begin
      int open_epoch;
      open_epoch = model.next_epoch;
      push_invalidations(port, 1);
      wait_delivered(200, "acks between issues, first invalidation");
      ack_one_everywhere(open_epoch);
      wait_acks_sent(200);
      cycles(8);
      push_invalidations(port, 1);
      push_sync(port, 8'(slot));
      wait_delivered(200, "acks between issues, second invalidation");
      ack_one_everywhere(open_epoch);
      wait_done(400, "acks between issues");
    end
  endtask

  // Every slot is reopened a window after its last ack, with syncs alone in
  // between, so no port takes an ack from the last write of a slot to its
  // next open. Acks leave in epoch order.
  task automatic reopen_after_window(int port);
    set_agents(ivh_agent_model::ACK_AT_CLOSE, 0, 0, 0, 1, 2);
    syncs_to_slot(0, port);
    for (int slot = 0; slot < 64; slot++) begin
      push_invalidations(port, 1);
      push_sync(port, 8'(slot));
      for (int n = 0; n < 63; n++) push_sync(port, 8'(n));
      push_invalidations(port, 1);
      push_sync(port, 8'(slot));
    end
    wait_done(20000, "reopen after a window");
  endtask

  // With every port's credits held, the ordered queue fills and then one
  // ingress buffer to its capacity, 130 messages, a level that sets the top
  // bit of its byte in INGRESS_LEVEL.
  task automatic ingress_level_full(int port);
    logic [31:0] levels;
    for (int p = 0; p < PORTS; p++) agent[p].credit_hold = 1'b1;
    push_invalidations(port, 300);
    cycles(600);
    read_register(INGRESS_LEVEL, levels);
    if (send_queue[port].size() == 0 || int'(levels[8 * port +: 8]) != ingress_capacity) begin
      fail($sformatf("INGRESS_LEVEL %08h with ingress %0d full and %0d messages waiting", levels, port,
                     send_queue[port].size()));
    end
    for (int p = 0; p < PORTS; p++) agent[p].credit_hold = 1'b0;
    final_sync(port, 8'h3C);
    wait_done(3000, "ingress level at capacity");
    check_registers();
  endtask

  // The stops of retire_past_wrap that its sweep over the groups of four
  // leaves out, so that the pointer is stopped once in every slot
  task automatic retire_stop_sweep();
    for (int stop_slot = 1; stop_slot < 63; stop_slot++) begin
      if (stop_slot % 4 != (stop_slot / 4) % 4 && stop_slot != 62) begin
        retire_past_wrap(stop_slot, stop_slot % 4);
      end
    end
  endtask

  // A full window from slot 0, acked newest first and the oldest last, so
  // that all 64 slots turn ready at once and the pointer moves on by
  // exactly a window.
  task automatic full_window_at_slot(int slot, int port);
    int base;
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 2);
    syncs_to_slot(slot, port);
    base = model.next_epoch;
    for (int n = 0; n < 64; n++) begin
      push_invalidations(port, 1);
      push_sync(port, 8'(8'hA0 + n));
    end
    wait_delivered(1000, "full window at a slot");
    for (int n = 63; n >= 1; n--) ack_epoch_everywhere(base + n, now);
    wait_acks_sent(2000);
    cycles(40);
    ack_epoch_everywhere(base, now);
    wait_done(800, "full window at a slot");
    check_register(EPOCH);
  endtask

  // race_closing with the last agent of every enabled port late
  task automatic race_closing_everywhere(int delay);
    int epoch_race;
    epoch_race = model.next_epoch;
    push_invalidations(0, 14);
    wait_delivered(200, "races everywhere, 14 invalidations");
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) begin
        for (int a = 0; a < AGENTS - 1; a++) agent[p].queue_ack(a, epoch_race, 14, now);
      end
    end
    wait_acks_sent(100);
    cycles(4);
    push_invalidations(0, 1);
    push_sync(0, 8'(8'h90 + delay));
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) agent[p].queue_ack(AGENTS - 1, epoch_race, 14, now + delay);
    end
    wait_delivered(100, "races everywhere, 15th invalidation");
    wait_acks_sent(100);
    cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      if (model.port_enable[p]) begin
        for (int a = 0; a < AGENTS; a++) agent[p].queue_ack(a, epoch_race, 1, now);
      end
    end
    wait_done(300, "races everywhere, closing invalidation");
  endtask

  // A sync in slot 63 waits for its acks while epochs closed by count wrap
  // the slot numbers up to a second sync alone in stop_slot. When the first
  // completes, the second is found only by the search over the whole table.
  task automatic completion_past_wrap(int stop_slot, int port);
    int head;
    set_agents(ivh_agent_model::ACK_MANUAL, 0, 0, 0, 1, 2);
    syncs_to_slot(63, port);
    head = model.next_epoch;
    push_invalidations(port, 1);
    push_sync(port, 8'h63);
    push_invalidations(port, 15 * stop_slot);
    push_sync(port, 8'(stop_slot));
    wait_delivered(20 * stop_slot + 200, "completion past the wrap");
    for (int n = 1; n <= stop_slot; n++) ack_epoch_everywhere(head + n, now);
    wait_acks_sent(20 * stop_slot + 200);
    cycles(20);
    ack_epoch_everywhere(head, now);
    wait_done(400, "completion past the wrap");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    int watchdog_cycles;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 40;
    if (!$value$plusargs("ingress_capacity=%d", ingress_capacity)) ingress_capacity = DEFAULT_INGRESS_CAPACITY;
    buffer_entries = ingress_capacity - 2;
    random_state  = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    mgmt_phase_ns = 1.37 + 0.11 * (seed % 7);
    mgmt_stretch_ns = 0.0;
    clk_rise_last   = 0.0;
    clk_rise_before = 0.0;
    model         = new(ingress_capacity);
    model.access_lead = int'($floor(3.0 * MGMT_PERIOD_NS / period_ns));
    for (int p = 0; p < PORTS; p++) begin
      agent[p]           = new(p, seed);
      ing_valid[p % 4]   = 1'b0;
      ing_msg[p % 4]     = '0;
      mc_credit[p]       = 1'b0;
      ack_valid[p]       = 1'b0;
      ack_agent[p]       = '0;
      ack_epoch[p]       = '0;
      ack_count[p]       = '0;
      ack_injected[p]    = 1'b0;
    end
    for (int i = 0; i < INGRESS; i++) gap[i] = 0;
    gap_rate            = 0;
    gap_max             = 1;
    ingress_settling    = '0;
    bench_errors        = 0;
    now                 = 0;
    fabric_resets       = 0;
    fabric_release_time = 0.0;
    fabric_in_reset     = 1'b0;
    edges_after_release = 1000;
    reset_noise         = 1'b0;
    keep_agents         = 1'b0;
    mgmt_abort          = 1'b0;
    ack_previous        = 1'b0;
    requests            = 0;
    completed           = 0;
    requester_busy      = 1'b0;
    stale_expected      = 1'b0;
    pace_checks         = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 3; k++) returns_seen[p][k] = 0;
    end
    mgmt_edge           = 0;
    ack_edge            = -100;
    disturb_edge        = 0;
    take_known          = 1'b0;
    for (int i = 0; i < INGRESS; i++) begin
      ready_last[i]   = 1'b0;
      ready_change[i] = 0;
    end
    running             = 1'b1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (ingress_capacity != DEFAULT_INGRESS_CAPACITY) $display("ingress capacity %0d messages", ingress_capacity);

    // INGRESS_LEVEL has a byte for each port
    if (ingress_capacity < 3 || ingress_capacity > 255) begin
      fail($sformatf("ingress capacity %0d outside 3 to 255", ingress_capacity));
      stop_run();
    end
    run_clocks();

    // watchdog
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 60000;
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        report_state("watchdog");
        stop_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "fabric_reset": test_fabric_reset();
      "mgmt_reset":   test_mgmt_reset();
      "errors":       test_errors();
      "credits":      test_credits();
      "window":       test_window();
      "races":        test_races();
      "enables":      test_enables();
      "random":       test_random();
      "backlog":      test_backlog();
`ifdef IVH_ISOLATION
      "isolation":    test_isolation();
`endif
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    model.final_check();
    $display("summary: %0d messages, %0d epochs, %0d syncs, %0d acks counted, %0d dropped, %0d credits dropped, %0d writes refused, %0d cycles",
             model.order_message.size(), model.next_epoch, model.syncs_completed, model.acks_counted,
             model.acks_dropped, model.credits_dropped, model.writes_refused, now);
    stop_run();
  end

endmodule
