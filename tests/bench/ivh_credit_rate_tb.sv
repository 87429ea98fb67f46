// ============================================================================
// ivh_credit_rate_tb.sv  Multicast rate against credit limit and turnaround
// ============================================================================

module ivh_credit_rate_tb;

  // ---------------------------------------------------------------- constants

  localparam int  PORTS          = 8;
  localparam int  INGRESS        = 4;
  localparam real MGMT_PERIOD_NS = 4.0;
  localparam int  MAX_DELAY      = 60;
  localparam int  IN_FLIGHT      = 64;
  localparam int  WINDOW_MIN     = 256;
  localparam int  ACCESS_TIMEOUT = 200;
  localparam int  DRAIN_TIMEOUT  = 8000;

  localparam logic [7:0] SYNC_SOURCE = 8'd200;

  localparam logic [15:0] CTRL         = 16'h0000;
  localparam logic [15:0] STATUS       = 16'h0004;
  localparam logic [15:0] WRITE_ERROR  = 16'h0008;
  localparam logic [15:0] ACK_ERROR    = 16'h000C;
  localparam logic [15:0] CREDIT_ERROR = 16'h0010;
  localparam logic [15:0] EPOCH        = 16'h0014;
  localparam logic [15:0] CREDIT_LIMIT = 16'h0020;
  localparam logic [15:0] CREDIT_OUT   = 16'h0040;

  localparam logic [31:0] AGENTS_ON  = 32'h0000_FF00;
  localparam logic [31:0] ALL_ON     = 32'h0000_FF0F;

  typedef struct packed {
    logic [7:0] epoch;
    logic [3:0] count;
  } ack_job_t;

  // ---------------------------------------------------------------- design

  logic         clk;
  logic         rst_n;
  logic         mgmt_clk;
  logic         mgmt_rst_n;

  logic         ing_valid [INGRESS];
  logic [127:0] ing_msg   [INGRESS];
  logic         ing_ready [INGRESS];

  logic         mc_valid  [PORTS];
  logic [127:0] mc_msg    [PORTS];
  logic         mc_credit [PORTS];
  logic         ack_valid [PORTS];
  logic [3:0]   ack_agent [PORTS];
  logic [7:0]   ack_epoch [PORTS];
  logic [3:0]   ack_count [PORTS];

  logic         cpl_valid;
  logic [7:0]   cpl_source;
  logic [7:0]   cpl_epoch;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ivh_hub dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),

    .ing0_valid (ing_valid[0]),
    .ing0_msg   (ing_msg[0]),
    .ing0_ready (ing_ready[0]),
    .ing1_valid (ing_valid[1]),
    .ing1_msg   (ing_msg[1]),
    .ing1_ready (ing_ready[1]),
    .ing2_valid (ing_valid[2]),
    .ing2_msg   (ing_msg[2]),
    .ing2_ready (ing_ready[2]),
    .ing3_valid (ing_valid[3]),
    .ing3_msg   (ing_msg[3]),
    .ing3_ready (ing_ready[3]),

    .mc0_valid  (mc_valid[0]),
    .mc0_msg    (mc_msg[0]),
    .mc0_credit (mc_credit[0]),
    .ack0_valid (ack_valid[0]),
    .ack0_agent (ack_agent[0]),
    .ack0_epoch (ack_epoch[0]),
    .ack0_count (ack_count[0]),

    .mc1_valid  (mc_valid[1]),
    .mc1_msg    (mc_msg[1]),
    .mc1_credit (mc_credit[1]),
    .ack1_valid (ack_valid[1]),
    .ack1_agent (ack_agent[1]),
    .ack1_epoch (ack_epoch[1]),
    .ack1_count (ack_count[1]),

    .mc2_valid  (mc_valid[2]),
    .mc2_msg    (mc_msg[2]),
    .mc2_credit (mc_credit[2]),
    .ack2_valid (ack_valid[2]),
    .ack2_agent (ack_agent[2]),
    .ack2_epoch (ack_epoch[2]),
    .ack2_count (ack_count[2]),

    .mc3_valid  (mc_valid[3]),
    .mc3_msg    (mc_msg[3]),
    .mc3_credit (mc_credit[3]),
    .ack3_valid (ack_valid[3]),
    .ack3_agent (ack_agent[3]),
    .ack3_epoch (ack_epoch[3]),
    .ack3_count (ack_count[3]),

    .mc4_valid  (mc_valid[4]),
    .mc4_msg    (mc_msg[4]),
    .mc4_credit (mc_credit[4]),
    .ack4_valid (ack_valid[4]),
    .ack4_agent (ack_agent[4]),
    .ack4_epoch (ack_epoch[4]),
    .ack4_count (ack_count[4]),

    .mc5_valid  (mc_valid[5]),
    .mc5_msg    (mc_msg[5]),
    .mc5_credit (mc_credit[5]),
    .ack5_valid (ack_valid[5]),
    .ack5_agent (ack_agent[5]),
    .ack5_epoch (ack_epoch[5]),
    .ack5_count (ack_count[5]),

    .mc6_valid  (mc_valid[6]),
    .mc6_msg    (mc_msg[6]),
    .mc6_credit (mc_credit[6]),
    .ack6_valid (ack_valid[6]),
    .ack6_agent (ack_agent[6]),
    .ack6_epoch (ack_epoch[6]),
    .ack6_count (ack_count[6]),

    .mc7_valid  (mc_valid[7]),
    .mc7_msg    (mc_msg[7]),
    .mc7_credit (mc_credit[7]),
    .ack7_valid (ack_valid[7]),
    .ack7_agent (ack_agent[7]),
    .ack7_epoch (ack_epoch[7]),
    .ack7_count (ack_count[7]),

    .cpl_valid  (cpl_valid),
    .cpl_source (cpl_source),
    .cpl_epoch  (cpl_epoch),

    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),

    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------- bench state

  real          period_ns;
  int           cycle;
  int           errors;
  bit           monitoring;
  int           limit;
  int           delay;

  // ingress stream
  bit           feeding;
  bit           sync_request;
  bit           sync_accepted;
  bit           holding      [INGRESS];
  logic [127:0] held_msg     [INGRESS];
  int           stream_count [INGRESS];
  longint       presented;
  logic [127:0] sent         [INGRESS][$];

  // agent ports
  logic [MAX_DELAY-1:0] credit_due [PORTS];
  int           outstanding     [PORTS];
  logic         credit_last     [PORTS];
  int           outstanding_max [PORTS];
  longint       delivered       [PORTS];
  logic [7:0]   port_epoch      [PORTS];
  int           epoch_count     [PORTS];
  ack_job_t     ack_jobs        [PORTS][$];
  int           ack_next        [PORTS];

  // global order, filled by the first port to reach each position
  logic [127:0] order_msg   [longint];
  int           order_ports [longint];

  logic [15:0]  completions [$];
  logic [7:0]   sync_epoch;

  // ---------------------------------------------------------------- checks

  function automatic void fail(string text);
    errors++;
    $display("ERROR credit rate, cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  task automatic stop_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("credit rate bench failed");
    end
    $finish;
  endtask

  function automatic longint delivered_min();
    longint least;
    least = delivered[0];
    for (int p = 1; p < PORTS; p++) begin
      if (delivered[p] < least) least = delivered[p];
    end
    return least;
  endfunction

  // ---------------------------------------------------------------- messages

  function automatic logic [127:0] stream_msg(int port, int number);
    logic [127:0] msg;
    msg           = '0;
    msg[3:0]      = 4'(number % 15);
    msg[7:4]      = 4'(number) ^ 4'(port);
    msg[63:8]     = {2'(port), 22'h0, 32'(number)};
    msg[79:64]    = 16'(number * 3);
    msg[95:80]    = 16'(port + 1);
    msg[103:96]   = 8'(number % 7);
    msg[111:104]  = 8'(port * 32 + number % 32);
    msg[127:120]  = 8'(number) ^ 8'hA5;
    return msg;
  endfunction

  function automatic logic [127:0] sync_msg();
    logic [127:0] msg;
    msg           = '0;
    msg[3:0]      = 4'hF;
    msg[63:8]     = {2'd0, 22'h3FFFFF, 32'hFFFF_FFFF};
    msg[111:104]  = SYNC_SOURCE;
    msg[127:120]  = 8'h5A;
    return msg;
  endfunction

  function automatic void take_message(int port, logic [127:0] msg);
    longint   position;
    int       source;
    ack_job_t job;

    if (msg[127:120] !== port_epoch[port]) begin
      fail($sformatf("port %0d message %0d carries epoch %0d, expected %0d",
                     port, delivered[port], msg[127:120], port_epoch[port]));
    end

    // global order
    position = delivered[port];
    delivered[port]++;
    if (order_ports.exists(position)) begin
      if (msg !== order_msg[position]) begin
        fail($sformatf("port %0d message %0d is %h, another port had %h",
                       port, position, msg, order_msg[position]));
      end
      order_ports[position]++;
      if (order_ports[position] == PORTS) begin
        order_ports.delete(position);
        order_msg.delete(position);
      end
    end else begin
      source = int'(msg[63:62]);
      if (sent[source].size() == 0) begin
        fail($sformatf("port %0d message %0d (%h) was never accepted at ingress %0d",
                       port, position, msg, source));
      end else if (msg[119:0] !== sent[source][0][119:0]) begin
        fail($sformatf("port %0d message %0d is %h, ingress %0d sent %h next",
                       port, position, msg, source, sent[source][0]));
        void'(sent[source].pop_front());
      end else begin
        void'(sent[source].pop_front());
      end
      order_msg[position]   = msg;
      order_ports[position] = 1;
      if (msg[3:0] == 4'hF) sync_epoch = msg[127:120];
    end

    // epochs and the acks they need
    if (msg[3:0] == 4'hF) begin
      if (epoch_count[port] > 0) begin
        job.epoch = port_epoch[port];
        job.count = 4'(epoch_count[port]);
        ack_jobs[port].push_back(job);
      end
      port_epoch[port]++;
      epoch_count[port] = 0;
    end else begin
      epoch_count[port]++;
      if (epoch_count[port] == 15) begin
        job.epoch = port_epoch[port];
        job.count = 4'd15;
        ack_jobs[port].push_back(job);
        port_epoch[port]++;
        epoch_count[port] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------- sample at the rising edge

  always @(posedge clk) begin
    int counted_out;
    cycle++;
    if (monitoring) begin

      // ingress transfers
      for (int n = 0; n < INGRESS; n++) begin
        if (ing_valid[n] && ing_ready[n]) begin
          sent[n].push_back(ing_msg[n]);
          holding[n] = 1'b0;
          if (ing_msg[n][3:0] == 4'hF) sync_accepted = 1'b1;
        end
      end

      // multicast, credits and outstanding count
      for (int p = 0; p < PORTS; p++) begin
        credit_due[p] = credit_due[p] >> 1;
        if (mc_credit[p]) outstanding[p]--;
        if (mc_valid[p] === 1'b1) begin
          outstanding[p]++;
          credit_due[p][delay-1] = 1'b1;
          take_message(p, mc_msg[p]);
        end else if (mc_valid[p] !== 1'b0) begin
          fail($sformatf("mc%0d_valid is %b", p, mc_valid[p]));
        end

        // The hub's counter takes a send one cycle before mcP_valid and a
        // credit one cycle after mcP_credit, so a cycle ago it still held the
        // credits of this cycle and the one before.
        counted_out = outstanding[p] + int'(mc_credit[p]) + int'(credit_last[p]);
        credit_last[p] = mc_credit[p];
        if (counted_out > outstanding_max[p]) outstanding_max[p] = counted_out;
        if (counted_out > limit) begin
          fail($sformatf("port %0d has %0d credits outstanding at limit %0d", p, counted_out, limit));
        end
      end

      if (cpl_valid === 1'b1) completions.push_back({cpl_source, cpl_epoch});
      else if (cpl_valid !== 1'b0) fail($sformatf("cpl_valid is %b", cpl_valid));

      // Next ingress messages. At most 64 are in flight, which keeps the
      // queue head busy at full rate and drains quickly at low rates.
      for (int n = 0; n < INGRESS; n++) begin
        if (!holding[n]) begin
          if (n == 0 && sync_request) begin
            held_msg[n]  = sync_msg();
            holding[n]   = 1'b1;
            sync_request = 1'b0;
            presented++;
          end else if (feeding && presented - delivered_min() < longint'(IN_FLIGHT)) begin
            held_msg[n] = stream_msg(n, stream_count[n]);
            holding[n]  = 1'b1;
            stream_count[n]++;
            presented++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- drive at the falling edge

  // Inputs change half a cycle away from the edge that samples them, so the
  // design's gated clocks and the bench never race.
  always @(negedge clk) begin
    for (int n = 0; n < INGRESS; n++) begin
      ing_valid[n] = monitoring && holding[n];
      ing_msg[n]   = held_msg[n];
    end
    for (int p = 0; p < PORTS; p++) begin
      mc_credit[p] = monitoring && credit_due[p][0];
      if (monitoring && ack_jobs[p].size() > 0) begin
        ack_valid[p] = 1'b1;
        ack_agent[p] = 4'(ack_next[p]);
        ack_epoch[p] = ack_jobs[p][0].epoch;
        ack_count[p] = ack_jobs[p][0].count;
        if (ack_next[p] == 15) begin
          void'(ack_jobs[p].pop_front());
          ack_next[p] = 0;
        end else begin
          ack_next[p]++;
        end
      end else begin
        ack_valid[p] = 1'b0;
        ack_agent[p] = '0;
        ack_epoch[p] = '0;
        ack_count[p] = '0;
      end
    end
  end

  // ---------------------------------------------------------------- register port

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge mgmt_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d mgmt_clk cycles for address %h", ACCESS_TIMEOUT, address));
      stop_run();
    end
    read_data = reg_rdata;

    // req stays up through the acknowledge cycle and drops for one cycle
    @(negedge mgmt_clk);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // ---------------------------------------------------------------- bring-up

  task automatic configure(int new_limit, bit first);
    if (!first) begin
      register_write(CTRL, 32'h0);
      expect_register(WRITE_ERROR, 32'h0, "WRITE_ERROR after clearing the agent port enables");
    end

    for (int p = 0; p < PORTS; p++) begin
      register_write(CREDIT_LIMIT + 16'(4 * p), 32'(new_limit));
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_register(CREDIT_LIMIT + 16'(4 * p), 32'(new_limit), $sformatf("CREDIT_LIMIT_%0d", p));
    end

    register_write(CTRL, AGENTS_ON);
    register_write(CTRL, ALL_ON);
    expect_register(WRITE_ERROR, 32'h0, "WRITE_ERROR after bring-up");
    expect_register(CTRL, ALL_ON, "CTRL after bring-up");
  endtask

  // ---------------------------------------------------------------- one limit and turnaround

  task automatic measure(int new_limit, int new_delay, bit first);
    int          loop;
    int          window;
    int          expected;
    int          settle;
    int          waited;
    int          lowest;
    int          figure;
    int          peak;
    longint      start   [PORTS];
    int          counted [PORTS];
    logic [31:0] value;
    logic [15:0] completion;
    string       counts;

    loop     = new_delay + 3;
    window   = loop * ((WINDOW_MIN + loop - 1) / loop);
    expected = new_limit >= loop ? window : window / loop * new_limit;
    settle   = 8 * loop + 64;

    @(negedge clk);
    limit = new_limit;
    delay = new_delay;
    for (int p = 0; p < PORTS; p++) outstanding_max[p] = 0;
    configure(new_limit, first);

    // stream until steady
    @(negedge clk);
    feeding = 1'b1;
    waited  = 0;
    while (delivered_min() == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (delivered_min() == 0) begin
      fail($sformatf("no message reached every agent port within 2000 cycles at limit %0d", new_limit));
      stop_run();
    end
    repeat (settle) @(negedge clk);

    // measurement window
    for (int p = 0; p < PORTS; p++) start[p] = delivered[p];
    repeat (window) @(negedge clk);
    lowest = window;
    peak   = 0;
    counts = "";
    for (int p = 0; p < PORTS; p++) begin
      counted[p] = int'(delivered[p] - start[p]);
      if (counted[p] < lowest) lowest = counted[p];
      counts = {counts, $sformatf(" %0d", counted[p])};
      if (outstanding_max[p] > peak) peak = outstanding_max[p];
      if (counted[p] < expected - 1 || counted[p] > expected + 1) begin
        fail($sformatf("port %0d sent %0d messages in %0d cycles at limit %0d and turnaround %0d, expected %0d",
                       p, counted[p], window, new_limit, new_delay, expected));
      end
    end
    figure = (lowest * 1000 + window / 2) / window;
    $display("limit %0d turnaround %0d: %0d cycles, expected %0d messages, ports%s, peak outstanding %0d",
             new_limit, new_delay, window, expected, counts, peak);
    $display("FIGURE credit_rate_L%0d_T%0d_per_1000 %0d", new_limit, new_delay, figure);

    // drain to idle with a final sync
    @(negedge clk);
    feeding = 1'b0;
    waited  = 0;
    while ((holding[0] || holding[1] || holding[2] || holding[3]) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    sync_accepted = 1'b0;
    sync_request  = 1'b1;
    waited        = 0;
    while (!sync_accepted && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!sync_accepted) begin
      fail("final sync not accepted");
      stop_run();
    end
    register_write(CTRL, AGENTS_ON);

    waited = 0;
    while (completions.size() == 0 && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (completions.size() == 0) begin
      fail("final sync never completed");
      stop_run();
    end
    completion = completions.pop_front();
    if (completion !== {SYNC_SOURCE, sync_epoch}) begin
      fail($sformatf("completion source %0d epoch %0d, expected source %0d epoch %0d",
                     completion[15:8], completion[7:0], SYNC_SOURCE, sync_epoch));
    end
    if (completions.size() != 0) fail($sformatf("%0d completions without a sync", completions.size()));

    waited = 0;
    do begin
      register_read(STATUS, value);
      waited++;
    end while (value[0] !== 1'b1 && waited < 100);
    if (value[0] !== 1'b1) fail("STATUS.idle stays 0 after the final sync completed");

    for (int p = 0; p < PORTS; p++) begin
      waited = 0;
      do begin
        register_read(CREDIT_OUT + 16'(4 * p), value);
        waited++;
      end while (value !== 32'h0 && waited < 20);
      if (value !== 32'h0) fail($sformatf("CREDIT_OUT_%0d stays at %0d", p, value));
      if (outstanding[p] != 0) fail($sformatf("port %0d still owes %0d credits", p, outstanding[p]));
      if (delivered[p] != delivered[0]) begin
        fail($sformatf("port %0d delivered %0d messages, port 0 %0d", p, delivered[p], delivered[0]));
      end
    end
    for (int n = 0; n < INGRESS; n++) begin
      if (sent[n].size() != 0) fail($sformatf("%0d messages of ingress %0d never delivered", sent[n].size(), n));
    end

    // the oldest outstanding epoch (bits 15:8) has no defined value at idle
    register_read(EPOCH, value);
    if (value[7:0] !== port_epoch[0] || value[22:16] !== 7'd0) begin
      fail($sformatf("EPOCH reads next %0d and %0d outstanding at idle, expected next %0d and none",
                     value[7:0], value[22:16], port_epoch[0]));
    end
    expect_register(ACK_ERROR, 32'h0, "ACK_ERROR");
    expect_register(CREDIT_ERROR, 32'h0, "CREDIT_ERROR");
    expect_register(WRITE_ERROR, 32'h0, "WRITE_ERROR");
  endtask

  // ---------------------------------------------------------------- clocks

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    mgmt_clk = 1'b0;
    #0.3;
    forever #(MGMT_PERIOD_NS / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // ---------------------------------------------------------------- main

  int pair_limit [$];
  int pair_delay [$];

  initial begin
    int given_limit;
    int given_delay;
    int watchdog_cycles;
    bit has_limit;
    bit has_delay;

    // idle inputs
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    for (int n = 0; n < INGRESS; n++) begin
      ing_valid[n] = 1'b0;
      ing_msg[n]   = '0;
      holding[n]   = 1'b0;
      held_msg[n]  = '0;
      stream_count[n]  = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      mc_credit[p]       = 1'b0;
      ack_valid[p]       = 1'b0;
      ack_agent[p]       = '0;
      ack_epoch[p]       = '0;
      ack_count[p]       = '0;
      credit_due[p]      = '0;
      outstanding[p]     = 0;
      credit_last[p]     = 1'b0;
      outstanding_max[p] = 0;
      delivered[p]       = 0;
      port_epoch[p]      = '0;
      epoch_count[p]     = 0;
      ack_next[p]        = 0;
    end
    cycle         = 0;
    errors        = 0;
    monitoring    = 1'b0;
    feeding       = 1'b0;
    sync_request  = 1'b0;
    sync_accepted = 1'b0;
    presented     = 0;
    sync_epoch    = '0;
    limit         = 0;
    delay         = 1;

    // pairs from the command line, else the built-in list
    has_limit = $value$plusargs("limit=%d", given_limit);
    has_delay = $value$plusargs("delay=%d", given_delay);
    if (has_limit != has_delay) begin
      fail("+limit and +delay must be given together");
      stop_run();
    end
    if (has_limit) begin
      pair_limit.push_back(given_limit);
      pair_delay.push_back(given_delay);
    end else begin
      pair_limit = '{1, 2, 3, 4, 5, 4, 8, 9, 12};
      pair_delay = '{1, 1, 2, 2, 2, 6, 6, 6, 3};
    end
    foreach (pair_limit[i]) begin
      if (pair_limit[i] < 1 || pair_limit[i] > 255 || pair_delay[i] < 1 || pair_delay[i] > MAX_DELAY) begin
        fail($sformatf("limit %0d or turnaround %0d out of range (1 to 255, 1 to %0d)",
                       pair_limit[i], pair_delay[i], MAX_DELAY));
        stop_run();
      end
    end
    $display("credit rate bench, clk period %0.3f ns, %0d pairs", period_ns, pair_limit.size());

    // watchdog
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 2000;
      foreach (pair_delay[i]) watchdog_cycles += 6000 + 100 * (pair_delay[i] + 3);
    end
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
        stop_run();
      end
    join_none

    // both resets, longer than four cycles of either clock
    repeat (8) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(negedge clk);
    monitoring = 1'b1;
    repeat (6) @(posedge mgmt_clk);

    foreach (pair_limit[i]) measure(pair_limit[i], pair_delay[i], i == 0);

    stop_run();
  end

endmodule
