// ============================================================================
// ivh_agent_model.sv  Sixteen agents behind one multicast port
// ============================================================================

class ivh_agent_model;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int AGENTS  = 16;
  localparam int HISTORY = 1024;
  localparam int LOOK    = 8;

  localparam int ACK_AT_CLOSE = 0;
  localparam int ACK_PARTIAL  = 1;
  localparam int ACK_MANUAL   = 2;

  typedef struct packed {
    logic [3:0]  agent;
    logic [7:0]  epoch;
    logic [3:0]  count;
    logic [31:0] absolute;
    logic [63:0] due;
  } ack_t;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int           port;
  int           mode;
  int           ack_delay_min;
  int           ack_delay_max;
  int           shuffle;
  int           partial_rate;
  int           credit_delay_min;
  int           credit_delay_max;
  bit           credit_hold;
  bit           ack_hold;
  int           hold_agent;
  int           hold_epoch;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  bit [31:0]    random_state;
  int           newest;
  int           oldest_open;
  int           received [HISTORY];
  bit           closed [HISTORY];
  byte unsigned queued [HISTORY][AGENTS];
  ack_t         acks [$];
  ack_t         released [$];
  longint       credit_due [$];
  int           stray_credits;
  bit           last_injected;
  longint       released_sent;

  function new(int port_index, int seed);
    port             = port_index;
    mode             = ACK_AT_CLOSE;
    ack_delay_min    = 1;
    ack_delay_max    = 1;
    shuffle          = 0;
    partial_rate     = 0;
    credit_delay_min = 1;
    credit_delay_max = 1;
    credit_hold      = 1'b0;
    ack_hold         = 1'b0;
    hold_agent       = -1;
    hold_epoch       = -1;
    released_sent    = -1;
    random_state     = 32'h9E37_79B9 ^ (seed * 32'h0101_0001) ^ (port_index * 32'h2545_F491);
    if (random_state == 0) random_state = 32'h1234_5678;
    clear();
  endfunction

  function int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int between(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // agents keep nothing across a fabric reset of their interface
  function void clear();
    acks.delete();
    released.delete();
    credit_due.delete();
    stray_credits = 0;
    newest        = -1;
    oldest_open   = 0;
  endfunction

  function void touch(int absolute);
    while (newest < absolute) begin
      newest++;
      received[newest % HISTORY] = 0;
      closed[newest % HISTORY]   = 1'b0;
      for (int a = 0; a < AGENTS; a++) queued[newest % HISTORY][a] = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Messages in
  // --------------------------------------------------------------------------

  function void deliver(int absolute, bit is_sync, bit closes, longint now);
    int h;
    touch(absolute);
    h = absolute % HISTORY;
    if (!is_sync) received[h]++;
    if (closes) closed[h] = 1'b1;
    credit_due.push_back(now + between(credit_delay_min, credit_delay_max));
    if (closes && mode != ACK_MANUAL) queue_rest(absolute, now);
  endfunction

  // every agent acknowledges what it has not acknowledged yet
  function void queue_rest(int absolute, longint now);
    int h;
    h = absolute % HISTORY;
    for (int a = 0; a < AGENTS; a++) begin
      int rest;
      rest = received[h] - queued[h][a];
      if (rest > 0) queue_ack(a, absolute, rest, now + between(ack_delay_min, ack_delay_max));
    end
  endfunction

  function void queue_ack(int agent, int absolute, int count, longint due);
    ack_t entry;
    entry.agent    = 4'(agent);
    entry.epoch    = 8'(absolute);
    entry.count    = 4'(count);
    entry.absolute = 32'(absolute);
    entry.due      = 64'(due);
    queued[absolute % HISTORY][agent] += byte'(count);
    acks.push_back(entry);
  endfunction

  // an ack that the model must judge, outside the bookkeeping
  function void inject(int agent, logic [7:0] epoch, int count, longint due, bit first);
    ack_t entry;
    entry.agent    = 4'(agent);
    entry.epoch    = epoch;
    entry.count    = 4'(count);
    entry.absolute = '1;
    entry.due      = 64'(due);
    if (first) acks.push_front(entry);
    else acks.push_back(entry);
  endfunction

  // acknowledge every received invalidation of one epoch
  function void queue_epoch(int absolute, longint due);
    int h;
    touch(absolute);
    h = absolute % HISTORY;
    for (int a = 0; a < AGENTS; a++) begin
      int rest;
      rest = received[h] - queued[h][a];
      if (rest > 0) queue_ack(a, absolute, rest, due);
    end
  endfunction

  function int unacked(int absolute);
    int h;
    int total;
    if (absolute > newest || absolute < 0) return 0;
    h     = absolute % HISTORY;
    total = 0;
    for (int a = 0; a < AGENTS; a++) total += received[h] - queued[h][a];
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Per cycle
  // --------------------------------------------------------------------------

  // partial acks: random agent, one of the oldest open epochs, part of its count
  function void tick(longint now);
    if (mode != ACK_PARTIAL || newest < 0) return;
    while (oldest_open < newest && unacked(oldest_open) == 0 && closed[oldest_open % HISTORY]) oldest_open++;
    if (between(0, 99) < partial_rate) begin
      int agent;
      int span;
      agent = between(0, AGENTS - 1);
      span  = newest - oldest_open;
      if (span > 3) span = 3;
      for (int step = 0; step <= span; step++) begin
        int absolute;
        int rest;
        absolute = oldest_open + between(0, span);
        rest     = received[absolute % HISTORY] - queued[absolute % HISTORY][agent];
        if (rest > 0) begin
          queue_ack(agent, absolute, between(1, rest), now + between(ack_delay_min, ack_delay_max));
          break;
        end
      end
    end
  endfunction

  function bit held(ack_t entry);
    return hold_agent >= 0 && int'(entry.agent) == hold_agent && int'(entry.absolute) == hold_epoch;
  endfunction

  // the held ack leaves exactly at its new due cycle, ahead of every other and even while acks are held
  function void release_held(longint due);
    for (int i = acks.size() - 1; i >= 0; i--) begin
      if (held(acks[i])) begin
        ack_t entry;
        entry     = acks[i];
        entry.due = 64'(due);
        released.push_back(entry);
        acks.delete(i);
      end
    end
    hold_agent = -1;
    hold_epoch = -1;
  endfunction

  function bit next_ack(longint now, output logic [3:0] agent, output logic [7:0] epoch, output logic [3:0] count);
    int eligible [LOOK];
    int found;
    int pick;
    agent = '0;
    epoch = '0;
    count = '0;
    if (released.size() != 0 && released[0].due <= 64'(now)) begin
      agent         = released[0].agent;
      epoch         = released[0].epoch;
      count         = released[0].count;
      last_injected = 1'b0;
      released_sent = now;
      void'(released.pop_front());
      return 1'b1;
    end
    if (ack_hold) return 1'b0;
    found = 0;
    for (int i = 0; i < acks.size() && i < 256 && found < LOOK; i++) begin
      if (acks[i].due <= 64'(now) && !held(acks[i])) begin
        eligible[found] = i;
        found++;
      end
    end
    if (found == 0) return 1'b0;
    pick = eligible[0];
    if (shuffle > 0 && between(0, 99) < shuffle) pick = eligible[between(0, found - 1)];
    agent = acks[pick].agent;
    epoch = acks[pick].epoch;
    count = acks[pick].count;
    last_injected = acks[pick].absolute == '1;
    acks.delete(pick);
    return 1'b1;
  endfunction

  function bit next_credit(longint now);
    if (!credit_hold && credit_due.size() != 0 && credit_due[0] <= now) begin
      void'(credit_due.pop_front());
      return 1'b1;
    end
    if (stray_credits > 0) begin
      stray_credits--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function bit idle();
    return acks.size() == 0 && released.size() == 0 && credit_due.size() == 0 && stray_credits == 0;
  endfunction

endclass
