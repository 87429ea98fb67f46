// ============================================================================
// ivh_ref_model.sv  Reference model of the invalidation hub
// ============================================================================

class ivh_ref_model;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int PORTS         = 8;
  localparam int AGENTS        = 16;
  localparam int INGRESS       = 4;
  localparam int WINDOW        = 64;
  localparam int EPOCH_SIZE    = 15;
  localparam int HISTORY       = 1024;
  localparam int SETTLE        = 40;
  localparam int FLAG_MARGIN   = 12;
  localparam int CREDIT_QUIET  = 20;
  localparam int SYNC_BOUND    = 8;
  localparam int SKID_DEPTH    = 6;
  localparam int SKID_QUIET    = 8;
  localparam int ISSUE_TO_SEND = 2;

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

  localparam int FLAG_WRITE  = 0;
  localparam int FLAG_ACK    = 1;
  localparam int FLAG_CREDIT = 2;

  typedef enum int {COUNTED, DROPPED, UNKNOWN, EITHER} verdict_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // time and results
  longint       cycle;
  longint       reset_cycle;
  int           errors;
  int           ingress_latency_max;
  int           sync_latency_max;
  int           sync_latency_cases;
  bit           latency_checks;
  int           acks_counted;
  int           acks_dropped;
  int           credits_dropped;
  int           writes_refused;
  longint       activity;

  // buffer entries and the two head registers of a port
  int           ingress_capacity;

  // configuration mirror
  logic [3:0]   ingress_enable;
  logic [3:0]   ingress_pending;
  logic [7:0]   port_enable;
  logic [7:0]   credit_limit [PORTS];
  longint       ingress_change;
  bit           limit_uncertain [PORTS];
  logic [7:0]   limit_alternative [PORTS];

  // credits
  int           sends [PORTS];
  int           returns [PORTS];
  longint       last_send [PORTS];
  longint       credit_activity [PORTS];

  // global order
  logic [127:0] order_message [$];
  int           order_epoch [$];
  bit           order_closes [$];
  longint       order_accepted [$];
  int           order_deliveries [$];
  longint       order_seen [$];
  longint       delivered_cycle [PORTS][int];
  int           position [PORTS];
  logic [127:0] ingress_message [INGRESS][$];
  longint       ingress_accepted [INGRESS][$];
  int           accepted;

  // epochs, indexed by absolute number modulo HISTORY
  int           next_epoch;
  bit           epoch_open;
  int           first_undone;
  longint       prefix_running;
  int           last_released;
  int           epoch_invalidations [HISTORY];
  bit           epoch_closed [HISTORY];
  bit           epoch_has_sync [HISTORY];
  logic [7:0]   epoch_source [HISTORY];
  logic [7:0]   epoch_ports [HISTORY];
  byte unsigned epoch_total [HISTORY][PORTS][AGENTS];
  int           epoch_done [HISTORY][PORTS];
  longint       epoch_last_ack [HISTORY];
  longint       epoch_opened [HISTORY];
  longint       epoch_sync_seen [HISTORY];
  longint       prefix_time [HISTORY];

  // syncs and completions
  int           sync_epochs [$];
  int           syncs_completed;
  logic [7:0]   pending_epoch [$];
  logic [7:0]   pending_source [$];
  longint       pending_time [$];
  int           completed_epoch [$];
  longint       completed_time [$];

  // agent ports cleared while the hub was busy
  bit           leaving [PORTS];
  longint       leave_start [PORTS];
  longint       leave_finish [PORTS];
  bit           isolated [PORTS];
  int           isolated_issued [PORTS];
  int           late_sends [PORTS];
  bit           cutoff_known [PORTS];
  int           cutoff [PORTS];
  longint       cutoff_cycle [PORTS];
  int           status_unsure;
  bit           unseen;

  // agent ports flushed since their last enable
  bit           flushed [PORTS];
  longint       flush_cycle [PORTS];
  bit           flush_settled [PORTS];
  bit           flush_unsure [PORTS];
  int           flush_outstanding [PORTS];

  // error flags: first event since the last clear, last event, clear window
  longint       flag_first [3][8];
  longint       flag_last [3][8];
  bit           flag_window [3][8];
  int           access_lead;
  int           flags_kept;

  // --------------------------------------------------------------------------
  // Construction and reset
  // --------------------------------------------------------------------------

  function new(int capacity);
    ingress_capacity    = capacity;
    cycle               = 0;
    errors              = 0;
    ingress_latency_max = 0;
    sync_latency_max    = 0;
    sync_latency_cases  = 0;
    latency_checks      = 0;
    acks_counted        = 0;
    acks_dropped        = 0;
    credits_dropped     = 0;
    writes_refused      = 0;
    access_lead         = 12;
    flags_kept          = 0;
    status_unsure       = 0;
    reset();
  endfunction

  function void fail(string text);
    errors++;
    $display("ERROR model, cycle %0d: %s", cycle, text);
  endfunction

  // fabric reset: every register, buffer, epoch and count
  function void reset();
    ingress_enable  = '0;
    ingress_pending = '0;
    port_enable     = '0;
    ingress_change  = cycle;
    reset_cycle     = cycle;
    for (int p = 0; p < PORTS; p++) begin
      credit_limit[p]      = '0;
      limit_uncertain[p]   = 1'b0;
      limit_alternative[p] = '0;
      sends[p]             = 0;
      returns[p]           = 0;
      last_send[p]         = -1000;
      credit_activity[p]   = -1000;
      position[p]          = 0;
      leaving[p]           = 1'b0;
      leave_start[p]       = -1000;
      leave_finish[p]      = -1000;
      isolated[p]          = 1'b0;
      isolated_issued[p]   = 0;
      late_sends[p]        = 0;
      cutoff_known[p]      = 1'b0;
      cutoff[p]            = 0;
      cutoff_cycle[p]      = -1;
      flushed[p]           = 1'b0;
      flush_cycle[p]       = -1;
      flush_settled[p]     = 1'b1;
      flush_unsure[p]      = 1'b0;
      flush_outstanding[p] = 0;
      delivered_cycle[p].delete();
    end
    order_message.delete();
    order_seen.delete();
    order_epoch.delete();
    order_closes.delete();
    order_accepted.delete();
    order_deliveries.delete();
    for (int i = 0; i < INGRESS; i++) begin
      ingress_message[i].delete();
      ingress_accepted[i].delete();
    end
    accepted       = 0;
    next_epoch     = 0;
    epoch_open     = 1'b0;
    first_undone   = 0;
    prefix_running = -1;
    last_released  = -1;
    sync_epochs.delete();
    syncs_completed = 0;
    pending_epoch.delete();
    pending_source.delete();
    pending_time.delete();
    completed_epoch.delete();
    completed_time.delete();
    unseen = 1'b0;
    for (int f = 0; f < 3; f++) begin
      for (int b = 0; b < 8; b++) begin
        flag_first[f][b]  = -1;
        flag_last[f][b]   = -1;
        flag_window[f][b] = 1'b0;
      end
    end
    activity = cycle - SETTLE - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Queries
  // --------------------------------------------------------------------------

  function int ports_count(logic [7:0] mask);
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (mask[p]) count++;
    end
    return count;
  endfunction

  // every accepted message delivered on every enabled port
  function bit drained();
    if (accepted != order_message.size()) return 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_enable[p] && position[p] != order_message.size()) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A full window whose newest epoch is closed lets no message be ordered,
  // so each ingress port then holds exactly the messages that it accepted
  // and that no agent port has shown yet.
  function bit ordering_stopped();
    if (epoch_open || next_epoch - first_undone != WINDOW || unseen) return 1'b0;
    if ((port_enable & ~leaving_ports()) == '0) return 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_enable[p] && position[p] != order_message.size()) return 1'b0;
    end
    return 1'b1;
  endfunction

  function bit all_complete();
    return first_undone == next_epoch && !epoch_open;
  endfunction

  function bit syncs_done();
    return syncs_completed == sync_epochs.size() && pending_epoch.size() == 0;
  endfunction

  function int outstanding_credits(int p);
    return sends[p] - returns[p];
  endfunction

  function bit credits_home();
    for (int p = 0; p < PORTS; p++) begin
      if (sends[p] != returns[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // earliest acceptance among messages still held in the hub
  function longint oldest_held();
    longint oldest;
    oldest = cycle + 1;
    for (int i = 0; i < INGRESS; i++) begin
      if (ingress_accepted[i].size() != 0 && ingress_accepted[i][0] < oldest) begin
        oldest = ingress_accepted[i][0];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_enable[p] && position[p] < order_message.size()) begin
        if (order_accepted[position[p]] < oldest) oldest = order_accepted[position[p]];
      end
    end
    return oldest;
  endfunction

  // 1 empty, 0 holding a message, -1 cannot be told, for the skid of a port
  // over an access from start on. A message seen on any port before the
  // clearing write was issued to this port too, so such a message not yet
  // sent is held. A port below its credit limit sends what it holds within a
  // few cycles, and an isolated port once empty stays empty.
  function int skid_empty(int p, longint start);
    if (flush_unsure[p]) return -1;
    if (!isolated[p]) return 1;
    if (position[p] < isolated_issued[p]) return 0;
    if (cutoff_known[p]) begin
      if (position[p] < cutoff[p]) return 0;
      if (last_send[p] < start - 2) begin
        isolated[p] = 1'b0;
        return 1;
      end
      return -1;
    end
    if (sends[p] - returns[p] < credit_limit[p] && credit_activity[p] < start - SKID_QUIET
        && leave_finish[p] < start - SKID_QUIET) begin
      isolated[p] = 1'b0;
      return 1;
    end
    return -1;
  endfunction

  // 1 idle, 0 busy, -1 cannot be told for an access over [start, finish]
  function int idle_state(longint start);
    bit busy;
    bit unsure;
    busy = oldest_held() < start;
    if (first_undone < next_epoch && epoch_opened[first_undone % HISTORY] < start) busy = 1'b1;

    // an epoch stays outstanding after it retires until its sync leaves
    if (syncs_completed < sync_epochs.size() && epoch_opened[sync_epochs[syncs_completed] % HISTORY] < start) begin
      busy = 1'b1;
    end

    // an isolated port keeps the hub from idle while its skid holds messages
    unsure = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (skid_empty(p, start) == 0) busy = 1'b1;
      if (skid_empty(p, start) < 0) unsure = 1'b1;
    end
    if (busy) return 0;
    if (!unsure && drained() && all_complete() && activity < start - SETTLE) return 1;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Ingress and multicast
  // --------------------------------------------------------------------------

  function void accept(int port, logic [127:0] message);
    if (ordering_stopped() && ingress_message[port].size() >= ingress_capacity) begin
      fail($sformatf("ingress %0d accepted a message while holding %0d", port, ingress_message[port].size()));
    end
    ingress_message[port].push_back(message);
    ingress_accepted[port].push_back(cycle);
    accepted++;
    activity = cycle;
    if (!ingress_enable[port] && !ingress_pending[port] && cycle > ingress_change + 3) begin
      fail($sformatf("ingress %0d accepted a message while disabled", port));
    end
  endfunction

  function void open_next();
    int h;
    h = next_epoch % HISTORY;
    epoch_invalidations[h] = 0;
    epoch_closed[h]        = 1'b0;
    epoch_has_sync[h]      = 1'b0;
    epoch_source[h]        = '0;
    epoch_ports[h]         = port_enable;
    epoch_last_ack[h]      = -1;
    epoch_opened[h]        = cycle;
    epoch_sync_seen[h]     = -1;
    prefix_time[h]         = -1;
    for (int p = 0; p < PORTS; p++) begin
      epoch_done[h][p] = 0;
      for (int a = 0; a < AGENTS; a++) epoch_total[h][p][a] = 0;
    end

    // window of 64 outstanding epochs
    if (next_epoch >= WINDOW) begin
      int older;
      older = next_epoch - WINDOW;
      if (first_undone <= older) begin
        fail($sformatf("epoch %0d opened while epoch %0d was still outstanding (65 epochs)", next_epoch, older));
      end
    end
    if (port_enable == '0 && !unseen) fail("message ordered with no agent port enabled");
    next_epoch++;
    epoch_open = 1'b1;
  endfunction

  function void count_done(int h);
    for (int p = 0; p < PORTS; p++) begin
      epoch_done[h][p] = 0;
      for (int a = 0; a < AGENTS; a++) begin
        if (epoch_total[h][p][a] == epoch_invalidations[h]) epoch_done[h][p]++;
      end
    end
  endfunction

  // a port cleared since the epoch opened counts as complete
  function bit complete(int absolute);
    int h;
    h = absolute % HISTORY;
    if (!epoch_closed[h]) return 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (epoch_ports[h][p] && port_enable[p] && !leaving[p] && epoch_done[h][p] != AGENTS) return 1'b0;
    end
    return 1'b1;
  endfunction

  function void advance();
    while (first_undone < next_epoch && complete(first_undone)) begin
      int h;
      h = first_undone % HISTORY;
      if (epoch_last_ack[h] > prefix_running) prefix_running = epoch_last_ack[h];
      prefix_time[h] = prefix_running;
      first_undone++;
    end
  endfunction

  // a message seen for the first time takes the next place in the global order
  function void order_new(logic [127:0] message);
    int     found;
    int     absolute;
    int     h;
    bit     is_sync;
    bit     closes;
    longint accepted_at;
    found       = -1;
    accepted_at = cycle;
    for (int i = 0; i < INGRESS; i++) begin
      if (found < 0 && ingress_message[i].size() != 0 && ingress_message[i][0][119:0] == message[119:0]) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("multicast message %032h is not the next message of any ingress port", message));
    end else begin
      accepted_at = ingress_accepted[found][0];
      void'(ingress_message[found].pop_front());
      void'(ingress_accepted[found].pop_front());
    end
    if (!epoch_open) open_next();
    absolute = next_epoch - 1;
    h        = absolute % HISTORY;
    is_sync  = message[3:0] == 4'hF;
    if (message[127:120] != absolute[7:0]) begin
      fail($sformatf("message %032h carries epoch %0d, expected %0d", message, message[127:120], absolute[7:0]));
    end
    if (is_sync) begin
      epoch_has_sync[h]      = 1'b1;
      epoch_source[h]        = message[111:104];
      epoch_sync_seen[h]     = cycle;
      closes                 = 1'b1;
      sync_epochs.push_back(absolute);
    end else begin
      epoch_invalidations[h]++;
      closes = epoch_invalidations[h] == EPOCH_SIZE;
    end
    order_message.push_back(message);
    order_epoch.push_back(absolute);
    order_closes.push_back(closes);
    order_accepted.push_back(accepted_at);
    order_deliveries.push_back(0);
    order_seen.push_back(cycle);
    if (closes) begin
      epoch_closed[h] = 1'b1;
      epoch_open      = 1'b0;
      count_done(h);
      advance();
    end
  endfunction

  function void deliver(int port, logic [127:0] message, output int absolute, output bit is_sync,
                        output bit closes);
    int pos;
    activity = cycle;
    if (!port_enable[port] && !isolated[port]) fail($sformatf("multicast on disabled port %0d", port));

    // an isolated port sends only what its skid and output register held
    if (!port_enable[port] && isolated[port]) begin
      late_sends[port]++;
      if (late_sends[port] > SKID_DEPTH + 1) begin
        fail($sformatf("isolated port %0d sent %0d messages after its clearing write", port, late_sends[port]));
      end
      if (cutoff_known[port] && position[port] >= cutoff[port]) begin
        fail($sformatf("isolated port %0d sent message %0d, issued after its clearing write of cycle %0d", port,
                       position[port], cutoff_cycle[port]));
      end
    end
    delivered_cycle[port][position[port]] = cycle;
    if (sends[port] - returns[port] >= credit_limit[port]) begin
      fail($sformatf("port %0d sent with %0d credits outstanding against a limit of %0d", port,
                     sends[port] - returns[port], credit_limit[port]));
    end
    sends[port]++;
    last_send[port]       = cycle;
    credit_activity[port] = cycle;
    pos                   = position[port];
    if (pos < order_message.size()) begin
      if (message !== order_message[pos]) begin
        fail($sformatf("port %0d message %0d is %032h, expected %032h", port, pos, message, order_message[pos]));
      end
    end else begin
      order_new(message);
    end
    position[port]++;
    absolute = order_epoch[pos];
    closes   = order_closes[pos];
    is_sync  = order_message[pos][3:0] == 4'hF;

    // ingress latency, once every enabled port has the message
    order_deliveries[pos]++;
    if (order_deliveries[pos] == ports_count(epoch_ports[absolute % HISTORY])) begin
      int latency;
      latency = int'(cycle - order_accepted[pos]);
      if (latency > ingress_latency_max) ingress_latency_max = latency;
    end
    verify_pending();
  endfunction

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  function verdict_t credit(int port);
    activity              = cycle;
    credit_activity[port] = cycle;
    if (flushed[port] && flush_cycle[port] >= 0 && cycle > flush_cycle[port]) begin
      credits_dropped++;
      flag_event(FLAG_CREDIT, port, cycle);
      return DROPPED;
    end
    if (flush_unsure[port] && sends[port] != returns[port]) return UNKNOWN;
    if (sends[port] - returns[port] > 0) begin
      returns[port]++;
      return COUNTED;
    end
    if (!port_enable[port] || (drained() && position[port] == order_message.size())) begin
      credits_dropped++;
      flag_event(FLAG_CREDIT, port, cycle);
      return DROPPED;
    end
    return UNKNOWN;
  endfunction

  // --------------------------------------------------------------------------
  // Acks
  // --------------------------------------------------------------------------

  // absolute epoch that an 8-bit number can name now, or -1
  function int resolve(logic [7:0] number);
    int low;
    int high;
    int candidate;
    low  = first_undone - WINDOW;
    high = first_undone + WINDOW - 1;
    if (last_released + 1 > low) low = last_released + 1;
    if (low < 0) low = 0;
    candidate = low + ((int'(number) - low) & 255);
    if (candidate > high) return -1;
    return candidate;
  endfunction

  function verdict_t ack(int port, int agent, logic [7:0] number, int count);
    int absolute;
    int h;
    int total;
    activity = cycle;
    if (leaving[port]) return maybe_ack(port);
    absolute = resolve(number);
    if (!port_enable[port] || count == 0 || absolute < 0) return drop_ack(port);
    if (absolute >= next_epoch) begin
      if (drained()) return drop_ack(port);
      return UNKNOWN;
    end
    h     = absolute % HISTORY;
    total = epoch_total[h][port][agent];
    if (!epoch_ports[h][port]) return drop_ack(port);
    if (total + count <= epoch_invalidations[h]) begin
      epoch_total[h][port][agent] = byte'(total + count);
      epoch_last_ack[h]           = cycle;
      acks_counted++;
      if (epoch_closed[h] && total + count == epoch_invalidations[h]) begin
        epoch_done[h][port]++;
        advance();
        verify_pending();
      end
      return COUNTED;
    end
    if (epoch_closed[h] || drained() || total + count > EPOCH_SIZE) return drop_ack(port);
    return UNKNOWN;
  endfunction

  function verdict_t drop_ack(int port);
    acks_dropped++;
    flag_event(FLAG_ACK, port, cycle);
    return DROPPED;
  endfunction

  // an ack that meets the clearing write of its port; its flag is settled by the next read
  function verdict_t maybe_ack(int port);
    flag_window[FLAG_ACK][port] = 1'b1;
    flag_last[FLAG_ACK][port]   = cycle;
    return EITHER;
  endfunction

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  function void completion(logic [7:0] source, logic [7:0] number);
    activity = cycle;
    pending_epoch.push_back(number);
    pending_source.push_back(source);
    pending_time.push_back(cycle);
    verify_pending();
`ifdef IVH_ISOLATION
    if (pending_epoch.size() != 0 && (port_enable & ~leaving_ports()) == '0) order_unseen();
`endif
  endfunction

  function logic [7:0] leaving_ports();
    logic [7:0] ports;
    for (int p = 0; p < PORTS; p++) ports[p] = leaving[p];
    return ports;
  endfunction

  // With every agent port cleared, messages are ordered that no port sends.
  // A completion then orders the next messages of the one ingress port in
  // use, up to and including a sync.
  function void order_unseen();
    int found;
    found = -1;
    for (int i = 0; i < INGRESS; i++) begin
      if (ingress_message[i].size() != 0) begin
        if (found >= 0) begin
          fail("messages wait on two ingress ports with no agent port enabled, so their order is unknown");
          return;
        end
        found = i;
      end
    end
    unseen = 1'b1;
    while (found >= 0 && ingress_message[found].size() != 0 && pending_epoch.size() != 0) begin
      logic [127:0] message;
      bit           is_sync;
      message          = ingress_message[found][0];
      message[127:120] = 8'(epoch_open ? next_epoch - 1 : next_epoch);
      is_sync          = message[3:0] == 4'hF;
      order_new(message);
      if (is_sync) verify_pending();
    end
    unseen = 1'b0;
    verify_pending();
  endfunction

  // match each completion with the next sync of the global order
  function void verify_pending();
    while (pending_epoch.size() != 0 && syncs_completed < sync_epochs.size()) begin
      int     absolute;
      int     h;
      longint seen;
      absolute = sync_epochs[syncs_completed];
      h        = absolute % HISTORY;
      seen     = pending_time[0];
      if (pending_epoch[0] != absolute[7:0]) begin
        fail($sformatf("completion at cycle %0d names epoch %0d, expected the sync of epoch %0d", seen,
                       pending_epoch[0], absolute[7:0]));
      end
      if (pending_source[0] != epoch_source[h]) begin
        fail($sformatf("completion of epoch %0d at cycle %0d has source %0d, expected %0d", absolute[7:0], seen,
                       pending_source[0], epoch_source[h]));
      end
      if (first_undone <= absolute) begin
        fail($sformatf("completion of epoch %0d at cycle %0d before epoch %0d was acknowledged", absolute[7:0],
                       seen, first_undone));
      end else if (prefix_time[h] >= seen) begin
        fail($sformatf("completion of epoch %0d at cycle %0d, not after the last ack at cycle %0d", absolute[7:0],
                       seen, prefix_time[h]));
      end else if (absolute > last_released) begin
        last_released = absolute;
      end
      completed_epoch.push_back(absolute);
      completed_time.push_back(seen);
      if (completed_epoch.size() > 256) begin
        void'(completed_epoch.pop_front());
        void'(completed_time.pop_front());
      end

      // sync latency, where the last ack came after the sync was ordered
      if (prefix_time[h] > epoch_sync_seen[h] && first_undone > absolute) begin
        int latency;
        latency = int'(seen - prefix_time[h]);
        sync_latency_cases++;
        if (latency > sync_latency_max) sync_latency_max = latency;
        if (latency_checks) begin
          assert (latency <= SYNC_BOUND)
          else fail($sformatf("sync of epoch %0d completed %0d cycles after its last ack", absolute[7:0], latency));
        end
      end
      syncs_completed++;
      void'(pending_epoch.pop_front());
      void'(pending_source.pop_front());
      void'(pending_time.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  function void flag_event(int flag, int bit_index, longint at);
    if (flag_first[flag][bit_index] < 0) flag_first[flag][bit_index] = at;
    flag_last[flag][bit_index] = at;
  endfunction

  // 1 set, 0 clear, -1 either, for a read over [start, finish]
  function int flag_state(int flag, int bit_index, longint start, longint finish);
    longint first;
    first = flag_first[flag][bit_index];
    if (first >= 0 && first < start - FLAG_MARGIN) return 1;
    if (flag_window[flag][bit_index]) return -1;
    if (first >= 0 && first <= finish) return -1;
    return 0;
  endfunction

  // An acknowledged access was performed at least access_lead cycles before
  // the edge at which its acknowledge was sampled, so an event from then on
  // came after the clear and sets the bit again. An access that a fabric
  // reset met may be performed once more after the release, so it keeps the
  // window.
  function void flag_clear(int flag, logic [7:0] bits, longint start, longint finish, bit acknowledged);
    for (int b = 0; b < 8; b++) begin
      if (bits[b]) begin
        if (acknowledged && reset_cycle < start && flag_last[flag][b] >= finish - access_lead) begin
          flag_window[flag][b] = 1'b0;
          flag_first[flag][b]  = flag_last[flag][b];
          flags_kept++;
        end else begin
          flag_window[flag][b] = flag_last[flag][b] >= start - FLAG_MARGIN;
          flag_first[flag][b]  = -1;
        end
      end
    end
  endfunction

  function void flag_resolve(int flag, logic [7:0] value, longint start, longint finish);
    for (int b = 0; b < 8; b++) begin
      if (flag_window[flag][b] && flag_last[flag][b] < start - FLAG_MARGIN) begin
        flag_window[flag][b] = 1'b0;
        flag_first[flag][b]  = value[b] ? start - 2 * FLAG_MARGIN : -1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // A write that only clears agent port enables is always taken, so its
  // ports count as complete from the cycle in which it is presented. Acks on
  // them from then until its acknowledge may be counted or dropped.
  function void clear_presented(logic [31:0] data, longint start);
`ifdef IVH_ISOLATION
    logic [7:0] cleared;
    cleared = port_enable & ~data[15:8];
    if ((data[15:8] & ~port_enable) != '0 || cleared == '0) return;
    for (int p = 0; p < PORTS; p++) begin
      if (cleared[p]) begin
        leaving[p]         = 1'b1;
        leave_start[p]     = start;
        isolated_issued[p] = order_message.size();
      end
    end
    if (first_undone < next_epoch && complete(first_undone) && prefix_running < start) prefix_running = start;
    advance();
    verify_pending();
`endif
  endfunction

  // outcome of a write performed over [start, finish]: COUNTED accepted, DROPPED refused
  function verdict_t write(logic [15:0] address, logic [31:0] data, longint start, longint finish,
                           bit acknowledged = 1'b0);
    int p;
    if (address == CTRL) begin
      logic [7:0] changed;
      bit         refuse;
      bit         allow;
`ifdef IVH_ISOLATION
      changed = data[15:8] & ~port_enable;
`else
      changed = data[15:8] ^ port_enable;
`endif
      if (changed == '0) begin
        apply_ctrl(data, start, finish);
        return COUNTED;
      end
      refuse = idle_state(start) == 0;
      allow  = idle_state(start) == 1;
      for (int q = 0; q < PORTS; q++) begin
        if (changed[q]) begin
          if (sends[q] - returns[q] > 0 && last_send[q] < start) refuse = 1'b1;
          if (sends[q] != returns[q] || credit_activity[q] >= start - CREDIT_QUIET) allow = 1'b0;
        end
      end
      if (refuse) return refuse_write(finish);
      if (allow) begin
        apply_ctrl(data, start, finish);
        return COUNTED;
      end
      return UNKNOWN;
    end
    if (address >= CREDIT_LIMIT && address < CREDIT_OUT && address[1:0] == 2'b00) begin
      p = (address - CREDIT_LIMIT) / 4;
      if (port_enable[p] || (sends[p] - returns[p] > 0 && last_send[p] < start) || skid_empty(p, start) == 0) begin
        return refuse_write(finish);
      end
      if (sends[p] == returns[p] && credit_activity[p] < start - CREDIT_QUIET && skid_empty(p, start) == 1) begin
        credit_limit[p]    = data[7:0];
        limit_uncertain[p] = 1'b0;
        return COUNTED;
      end
      return UNKNOWN;
    end
    if (address == PORT_FLUSH) begin
      if ((data[7:0] & port_enable) != '0) return refuse_write(finish);
      return COUNTED;
    end
    if (address == WRITE_ERROR) flag_clear(FLAG_WRITE, {7'b0, data[0]}, start, finish, acknowledged);
    if (address == ACK_ERROR) flag_clear(FLAG_ACK, data[7:0], start, finish, acknowledged);
    if (address == CREDIT_ERROR) flag_clear(FLAG_CREDIT, data[7:0], start, finish, acknowledged);
    return COUNTED;
  endfunction

  // A cleared port holds every message issued up to the cycle in which the
  // write was performed, and no later one. A message first seen on any port
  // ISSUE_TO_SEND cycles after that cycle or earlier was issued by then.
  // The count is exact while some enabled port has credits and an empty
  // skid, so that it sends each message that many cycles after its issue,
  // and a port that sends past the count fails below.
  function void clear_performed(logic [7:0] ports, longint performed);
    int count;
    count = order_seen.size();
    while (count > 0 && order_seen[count - 1] > performed + ISSUE_TO_SEND) count--;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && !port_enable[p]) begin
        if (isolated_issued[p] > count || position[p] > count) begin
          fail($sformatf("port %0d was issued %0d messages by its clearing write of cycle %0d, %0d are seen by then", p,
                         isolated_issued[p] > position[p] ? isolated_issued[p] : position[p], performed, count));
        end
        cutoff_known[p] = 1'b1;
        cutoff[p]       = count;
        cutoff_cycle[p] = performed;
        if (position[p] < count) isolated[p] = 1'b1;
      end
    end
  endfunction

  // A flush performed in cycle W still lets the port send in W, so the
  // message shows on the port in W + 1 and is counted. The skid and the count
  // are cleared at the end of W + 1, and a credit from W + 1 on is dropped.
  function void flush_presented(logic [7:0] ports, longint performed);
    if ((ports & port_enable) != '0) return;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        flushed[p]           = 1'b1;
        flush_outstanding[p] = 0;
        if (performed >= 0) begin
          flush_cycle[p]   = performed;
          flush_settled[p] = 1'b0;
        end else if (sends[p] != returns[p] || skid_empty(p, cycle) != 1) begin
          flush_unsure[p]  = 1'b1;
          flush_settled[p] = 1'b1;
        end
      end
    end
  endfunction

  function void flush_settle();
    for (int p = 0; p < PORTS; p++) begin
      if (!flush_settled[p] && cycle >= flush_cycle[p] + 2) begin
        flush_outstanding[p] = sends[p] - returns[p];
        returns[p]           = sends[p];
        isolated[p]          = 1'b0;
        cutoff_known[p]      = 1'b0;
        late_sends[p]        = 0;
        flush_unsure[p]      = 1'b0;
        flush_settled[p]     = 1'b1;
      end
    end
  endfunction

  // a flush cut off by a management reset may or may not have emptied its ports
  function void flush_lost(logic [7:0] ports);
    if ((ports & port_enable) != '0) begin
      flag_window[FLAG_WRITE][0] = 1'b1;
      flag_last[FLAG_WRITE][0]   = cycle;
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        if (flush_outstanding[p] != 0 || sends[p] != returns[p]) begin
          fail($sformatf("a lost flush of port %0d with credits out cannot be modelled", p));
        end
        flush_unsure[p]  = 1'b1;
        flush_settled[p] = 1'b1;
      end
    end
  endfunction

  function void apply_ctrl(logic [31:0] data, longint start, longint finish);
    if (data[3:0] != ingress_enable) ingress_change = finish;

    // a port enabled at idle starts with the next ordered message
    for (int p = 0; p < PORTS; p++) begin
      if (data[8 + p] && !port_enable[p]) begin
        position[p]     = order_message.size();
        isolated[p]     = 1'b0;
        cutoff_known[p] = 1'b0;
        flushed[p]           = 1'b0;
        flush_unsure[p]      = 1'b0;
        flush_outstanding[p] = 0;
      end
    end

    // A cleared port that has not sent every accepted message may still
    // hold some in its skid.
    for (int p = 0; p < PORTS; p++) begin
      if (!data[8 + p] && port_enable[p]) begin
        if (!leaving[p]) begin
          leave_start[p]     = start;
          isolated_issued[p] = position[p];
        end
        leaving[p]      = 1'b0;
        leave_finish[p] = finish;
        late_sends[p]   = 0;
        isolated[p]     = accepted != order_message.size() || position[p] != order_message.size();
      end
    end
    ingress_enable = data[3:0];
    port_enable    = data[15:8];
  endfunction

  // a refused write sets WRITE_ERROR before its acknowledge
  function verdict_t refuse_write(longint finish);
    writes_refused++;
    flag_event(FLAG_WRITE, 0, finish - FLAG_MARGIN);
    return DROPPED;
  endfunction

  // a write cut off by a management reset may or may not have been performed
  function void write_lost(logic [15:0] address, logic [31:0] data);
    int p;
    if (address >= CREDIT_LIMIT && address < CREDIT_OUT && address[1:0] == 2'b00) begin
      p = (address - CREDIT_LIMIT) / 4;
      if (!port_enable[p] && data[7:0] != credit_limit[p]) begin
        limit_uncertain[p]   = 1'b1;
        limit_alternative[p] = data[7:0];
      end
    end else if (address == PORT_FLUSH) begin
      flush_lost(data[7:0]);
    end else if (address != CTRL) begin
      void'(write(address, data, cycle, cycle));
    end else begin
      fail("a CTRL write cut off by a management reset cannot be modelled");
    end
  endfunction

  // expected value and the bits that can be told; alternative for an uncertain write
  function void expect_read(logic [15:0] address, longint start, longint finish, output logic [31:0] value,
                            output logic [31:0] mask, output bit has_alternative, output logic [31:0] alternative);
    int p;
    bit settled;
    value           = '0;
    mask            = '1;
    has_alternative = 1'b0;
    alternative     = '0;
    settled         = drained() && activity < start - SETTLE;
    if (address == CTRL) begin
      value[3:0]  = ingress_enable;
      value[15:8] = port_enable;
    end else if (address == STATUS) begin
      int idle;
      idle = idle_state(start);
      if (idle < 0) begin
        mask[0] = 1'b0;
        status_unsure++;
      end
      value[0] = idle == 1;
    end else if (address == WRITE_ERROR) begin
      flag_bits(FLAG_WRITE, 1, start, finish, value, mask);
    end else if (address == ACK_ERROR) begin
      flag_bits(FLAG_ACK, 8, start, finish, value, mask);
    end else if (address == CREDIT_ERROR) begin
      flag_bits(FLAG_CREDIT, 8, start, finish, value, mask);
    end else if (address == EPOCH) begin
      if (settled) begin
        value[7:0]   = next_epoch[7:0];
        value[15:8]  = first_undone[7:0];
        value[22:16] = 7'(next_epoch - first_undone);
      end else begin
        mask[22:0] = '0;
      end
    end else if (address == QUEUE_LEVEL || address == INGRESS_LEVEL) begin
      bit stopped;
      stopped = ordering_stopped() && activity < start - SETTLE;
      if (address == INGRESS_LEVEL && stopped) begin
        for (int i = 0; i < INGRESS; i++) value[8 * i +: 8] = 8'(ingress_message[i].size());
      end else if (!settled && !stopped) begin
        mask = address == QUEUE_LEVEL ? 32'hFFFF_FF00 : 32'h0000_0000;
      end
    end else if (address >= CREDIT_LIMIT && address < CREDIT_OUT && address[1:0] == 2'b00) begin
      p          = (address - CREDIT_LIMIT) / 4;
      value[7:0] = credit_limit[p];
      if (limit_uncertain[p]) begin
        has_alternative   = 1'b1;
        alternative       = '0;
        alternative[7:0]  = limit_alternative[p];
      end
    end else if (address >= CREDIT_OUT && address < CREDIT_OUT + 16'h0020 && address[1:0] == 2'b00) begin
      p = (address - CREDIT_OUT) / 4;
      if (credit_activity[p] < start - CREDIT_QUIET) begin
        value[7:0] = 8'(sends[p] - returns[p]);
      end else begin
        mask[7:0] = '0;
      end
    end
  endfunction

  // The oldest outstanding epoch moves on as syncs leave, one a cycle, so a
  // read during a drain is judged against a range: past every sync that had
  // left when the read began, and not past the oldest sync still to leave.
  function bit epoch_in_range(logic [31:0] data, longint start, output string expected);
    int newest;
    int oldest;
    int value;
    expected = "";
    if (pending_epoch.size() != 0 || syncs_completed >= sync_epochs.size()) return 1'b1;
    newest = sync_epochs[syncs_completed];
    oldest = newest - WINDOW + 1;
    for (int n = completed_epoch.size() - 1; n >= 0; n--) begin
      if (completed_time[n] <= start) begin
        if (completed_epoch[n] + 1 > oldest) oldest = completed_epoch[n] + 1;
        break;
      end
    end
    value    = newest - ((newest - int'(data[15:8])) & 255);
    expected = $sformatf("%0d to %0d", oldest % 256, newest % 256);
    return value >= oldest && data[22:16] == 7'(data[7:0] - data[15:8]) && data[22:16] <= 7'(WINDOW);
  endfunction

  function void flag_bits(int flag, int width, longint start, longint finish, inout logic [31:0] value,
                          inout logic [31:0] mask);
    for (int b = 0; b < width; b++) begin
      int state;
      state = flag_state(flag, b, start, finish);
      if (state < 0) mask[b] = 1'b0;
      value[b] = state == 1;
    end
  endfunction

  // after a read, resolve the registers that it settled
  function void read_done(logic [15:0] address, logic [31:0] data, longint start, longint finish);
    int p;
    if (address == WRITE_ERROR) flag_resolve(FLAG_WRITE, data[7:0], start, finish);
    if (address == ACK_ERROR) flag_resolve(FLAG_ACK, data[7:0], start, finish);
    if (address == CREDIT_ERROR) flag_resolve(FLAG_CREDIT, data[7:0], start, finish);
    if (address >= CREDIT_LIMIT && address < CREDIT_OUT && address[1:0] == 2'b00) begin
      p = (address - CREDIT_LIMIT) / 4;
      if (limit_uncertain[p]) begin
        credit_limit[p]    = data[7:0];
        limit_uncertain[p] = 1'b0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // End of a run
  // --------------------------------------------------------------------------

  function void final_check();
    if (!drained()) begin
      fail($sformatf("%0d messages accepted, %0d ordered, not every enabled port has all of them", accepted,
                     order_message.size()));
    end
    if (all_complete() && syncs_completed != sync_epochs.size()) begin
      fail($sformatf("%0d syncs ordered and acknowledged, %0d completed", sync_epochs.size(), syncs_completed));
    end
    if (pending_epoch.size() != 0) begin
      fail($sformatf("completion of epoch %0d at cycle %0d matches no ordered sync", pending_epoch[0],
                     pending_time[0]));
    end
  endfunction

endclass
