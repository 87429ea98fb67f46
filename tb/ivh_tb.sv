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
  localparam int BUFFER  = 64;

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

  localparam int ACCEPT = 0;
  localparam int REFUSE = 1;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real          period_ns;
  real          mgmt_phase_ns;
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
  int             requests;
  bit             stale_expected;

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
        end
      end
    join_none
  endtask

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
    check_outputs_known();

    // ingress transfers
    for (int i = 0; i < INGRESS; i++) begin
      if (ing_valid[i] && ing_ready[i] === 1'b1) begin
        model.accept(i, ing_msg[i]);
        void'(send_queue[i].pop_front());
        gap[i] = chance(gap_rate) ? between(1, gap_max) : 0;
      end
      if (ing_ready[i] === 1'b1 && !model.ingress_enable[i] && !model.ingress_pending[i]
          && now > model.ingress_change + 3) begin
        fail($sformatf("ing%0d_ready high while the port is disabled", i));
      end

      // Messages accepted and not yet delivered bound what the buffer holds.
      // A port holding a few fewer than its 64 entries must take one more.
      if (ing_ready[i] === 1'b0 && model.ingress_enable[i] && !ingress_settling[i]
          && now > model.ingress_change + 3 && model.ingress_message[i].size() < BUFFER - 4) begin
        fail($sformatf("ing%0d_ready low with %0d messages held", i, model.ingress_message[i].size()));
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
        if (verdict == ivh_ref_model::DROPPED && !ack_injected[p] && !stale_expected) begin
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

  // requests wait in a queue; the requester presents the next one in the cycle after reg_ack
  always @(posedge mgmt_clk) begin : requester
    if (running) begin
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

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, output bit aborted,
                            output longint start, output longint finish);
    int number;
    number = reg_queue(write, address, data);
    reg_wait(number, read_data, done, aborted, start, finish);
  endtask

  task automatic write_register_full(input logic [15:0] address, input logic [31:0] data, input int intended,
                                output bit done);
    logic [31:0]             read_data;
    longint                  start;
    longint                  finish;
    bit                      aborted;
    ivh_ref_model::verdict_t verdict;
    if (address == CTRL) begin
      model.ingress_pending = data[3:0] & ~model.ingress_enable;
      ingress_settling      = data[3:0] ^ model.ingress_enable;
    end
    reg_access(1'b1, address, data, read_data, done, aborted, start, finish);
    model.ingress_pending = '0;
    ingress_settling      = '0;
    if (!done) begin
      if (aborted) model.write_lost(address, data);
      return;
    end
    verdict = model.write(address, data, start, finish, 1'b1);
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

  // assert now, hold for length_ns; acks and credits toggle while it is held
  task automatic fabric_reset(input real length_ns);
    avoid_clock_edges();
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
        if (per_port - granted[i] <= BUFFER + 4) requesting = 1'b0;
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
    foreach (addresses[n]) write_register(addresses[n], 32'hFFFF_FFFF);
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

  task automatic test_credits();
    int          lead;
    int          lead_max;
    int          issued;
    int          held;
    logic [31:0] data;
    logic [31:0] levels;
    power_up(1'b0);
    wait_fabric_ready();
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
    write_register(CTRL, 32'h0000_F70F, REFUSE);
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
    wait_delivered(400, "window, held sync");
    wait_done(400, "window, held sync");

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
    write_register(CTRL, 32'h0000_D00F, REFUSE);
    check_register(CTRL);
    check_register(WRITE_ERROR);
    write_register(CTRL, 32'h0000_E00F, ACCEPT);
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
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    int watchdog_cycles;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 40;
    random_state  = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    mgmt_phase_ns = 1.37 + 0.11 * (seed % 7);
    model         = new();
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
    running             = 1'b1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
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
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    model.final_check();
    $display("summary: %0d messages, %0d epochs, %0d syncs, %0d acks counted, %0d dropped, %0d credits dropped, %0d writes refused, %0d cycles",
             model.order_message.size(), model.next_epoch, model.syncs_completed, model.acks_counted,
             model.acks_dropped, model.credits_dropped, model.writes_refused, now);
    stop_run();
  end

endmodule
