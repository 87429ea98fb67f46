-- ============================================================================
-- ivh_messages.m  Hub ordering, epoch and ack message protocol
-- ============================================================================

-- ---------------------------------------------------------------- sizes
-- Two requesters on two ingress ports, and one agent on each of two agent
-- ports. The hub closes an epoch at 15 invalidations and keeps 64 epochs
-- outstanding. The model closes at 2 and keeps 2, the smallest sizes at which
-- an epoch closes by count and a new epoch waits on the window. Either agent
-- port can be disabled at any time and enabled again at idle.

const
  INGRESS_PORTS  : 2;
  AGENT_PORTS    : 2;
  EPOCH_LIMIT    : 2;
  WINDOW         : 2;
  EPOCH_RANGE    : 4;
  SEQUENCE_RANGE : 4;
  QUEUE_DEPTH    : 2;
  SKID_DEPTH     : 2;

-- Set true to release a window slot at retirement, ahead of the sync table
-- read, which is the fault that the window release rule removes.
  BUG_RELEASE_AT_RETIRE : false;

-- Set true to enable a port again while its agent still owes acks, which
-- the rule that its agents are reset or drained first removes.
  BUG_ENABLE_UNDRAINED  : false;

-- ---------------------------------------------------------------- types

type
  Ingress     : 0 .. INGRESS_PORTS - 1;
  Agent       : scalarset(AGENT_PORTS);
  Epoch       : 0 .. EPOCH_RANGE - 1;
  Slot        : 0 .. WINDOW - 1;
  Count       : 0 .. EPOCH_LIMIT;
  AckCount    : 1 .. EPOCH_LIMIT;
  Sequence    : 0 .. SEQUENCE_RANGE - 1;
  WindowCount : 0 .. WINDOW;
  SlotsInUse  : 0 .. WINDOW + 1;
  QueueLength : 0 .. QUEUE_DEPTH;
  SkidLength  : 0 .. SKID_DEPTH;
  Operation   : enum { INVALIDATE, SYNC };
  EpochState  : enum { FREE, OPEN, CLOSED };
  SyncState   : enum { IDLE, SENT, ORDERED };

  Message : record
    operation      : Operation;
    source         : Ingress;
    port_sequence  : Sequence;
    order_sequence : Sequence;
    epoch          : Epoch;
    opens          : boolean;
    closes         : boolean;
  end;

  IngressBuffer : record
    valid   : boolean;
    message : Message;
  end;

  SkidBuffer : record
    length  : SkidLength;
    entries : array [0 .. SKID_DEPTH - 1] of Message;
  end;

  SyncEntry : record
    valid  : boolean;
    source : Ingress;
  end;

  EpochEntry : record
    state  : EpochState;
    issued : Count;
  end;

  Requester : record
    next_sequence : Sequence;
    sync          : SyncState;
    sync_epoch    : Epoch;
  end;

  AgentState : record
    pending        : array [Epoch] of Count;
    port_expected  : array [Ingress] of Sequence;
    order_expected : Sequence;
    epoch_expected : Epoch;
    epoch_count    : Count;
  end;

-- ---------------------------------------------------------------- state

var
  -- requesters and ingress
  requester     : array [Ingress] of Requester;
  ingress       : array [Ingress] of IngressBuffer;
  round_robin   : Ingress;

  -- ordered queue
  queue_epoch   : Epoch;
  queue_open    : boolean;
  queue_count   : Count;
  window_used   : WindowCount;
  queue         : array [0 .. QUEUE_DEPTH - 1] of Message;
  queue_length  : QueueLength;
  sync_table    : array [Slot] of SyncEntry;

  -- fan-out, epoch table and scoreboards
  enabled       : array [Agent] of boolean;
  skid          : array [Agent] of SkidBuffer;
  epoch_table   : array [Slot] of EpochEntry;
  scoreboard    : array [Agent] of array [Slot] of Count;

  -- retirement and completion
  retire_epoch  : Epoch;
  release_epoch : Epoch;

  -- agents
  agent         : array [Agent] of AgentState;

  -- reference state, not in the hub
  order_next    : Sequence;
  owed          : array [Epoch] of array [Agent] of Count;
  live          : array [Epoch] of boolean;
  older         : array [Epoch] of array [Epoch] of boolean;
  slots_in_use  : SlotsInUse;

-- ---------------------------------------------------------------- functions

function slot_of(epoch : Epoch) : Slot;
begin
  return epoch % WINDOW;
end;

function next_epoch(epoch : Epoch) : Epoch;
begin
  return (epoch + 1) % EPOCH_RANGE;
end;

-- A disabled port counts as complete.
function retirable(epoch : Epoch) : boolean;
begin
  return epoch_table[slot_of(epoch)].state = CLOSED
       & forall a : Agent do
           !enabled[a]
           | scoreboard[a][slot_of(epoch)] = epoch_table[slot_of(epoch)].issued
         end;
end;

-- No message held and no epoch outstanding, as STATUS.idle reads it.
function idle() : boolean;
begin
  return (forall s : Ingress do !ingress[s].valid end)
       & queue_length = 0
       & (forall a : Agent do skid[a].length = 0 end)
       & window_used = 0;
end;

-- An epoch leaves the reference order once it is closed, fully acked and
-- holds no sync still waiting for its completion.
function settled(epoch : Epoch) : boolean;
begin
  return !(queue_open & queue_epoch = epoch)
       & (forall a : Agent do owed[epoch][a] = 0 end)
       & (forall s : Ingress do
            !(requester[s].sync = ORDERED & requester[s].sync_epoch = epoch)
          end);
end;

procedure settle();
begin
  for e : Epoch do
    if live[e] & settled(e) then
      live[e] := false;
      for other : Epoch do
        older[e][other] := false;
        older[other][e] := false;
      end;
    end;
  end;
end;

procedure open_reference(epoch : Epoch);
begin
  assert !live[epoch] "epoch number reused while in use";
  slots_in_use := slots_in_use + 1;
  for other : Epoch do
    older[other][epoch] := live[other];
  end;
  live[epoch] := true;
end;

procedure send(port : Ingress; operation : Operation);
begin
  ingress[port].valid                 := true;
  ingress[port].message.operation     := operation;
  ingress[port].message.source        := port;
  ingress[port].message.port_sequence := requester[port].next_sequence;
  requester[port].next_sequence       := (requester[port].next_sequence + 1) % SEQUENCE_RANGE;
end;

-- ---------------------------------------------------------------- start

startstate
begin
  for s : Ingress do
    requester[s].next_sequence := 0;
    requester[s].sync          := IDLE;
    undefine requester[s].sync_epoch;
    ingress[s].valid := false;
    undefine ingress[s].message;
  end;
  round_robin := 0;

  queue_epoch  := 0;
  queue_open   := false;
  queue_count  := 0;
  window_used  := 0;
  queue_length := 0;
  undefine queue;
  for slot : Slot do
    sync_table[slot].valid := false;
    undefine sync_table[slot].source;
    epoch_table[slot].state := FREE;
    undefine epoch_table[slot].issued;
  end;

  for a : Agent do
    enabled[a]     := true;
    skid[a].length := 0;
    undefine skid[a].entries;
    undefine scoreboard[a];
    for e : Epoch do
      agent[a].pending[e] := 0;
    end;
    for s : Ingress do
      agent[a].port_expected[s] := 0;
    end;
    agent[a].order_expected := 0;
    agent[a].epoch_expected := 0;
    agent[a].epoch_count    := 0;
  end;

  retire_epoch  := 0;
  release_epoch := 0;

  order_next   := 0;
  slots_in_use := 0;
  for e : Epoch do
    live[e] := false;
    for a : Agent do
      owed[e][a] := 0;
    end;
    for other : Epoch do
      older[e][other] := false;
    end;
  end;
end;

-- ---------------------------------------------------------------- requesters
-- Each ingress port stands for one requester with at most one sync waiting.

ruleset port : Ingress do
  rule "send invalidation"
    !ingress[port].valid
  ==>
  begin
    send(port, INVALIDATE);
  end;

  rule "send sync"
    !ingress[port].valid & requester[port].sync = IDLE
  ==>
  begin
    send(port, SYNC);
    requester[port].sync := SENT;
  end;
end;

-- ---------------------------------------------------------------- ordered queue
-- Round-robin grant and epoch insertion. A message that would open an epoch
-- beyond the window is held at the queue input.

rule "order"
  (exists s : Ingress do ingress[s].valid end)
  & queue_length < QUEUE_DEPTH
  & (queue_open | window_used < WINDOW)
==>
var
  winner  : Ingress;
  found   : boolean;
  message : Message;
  slot    : Slot;
begin
  found := false;
  for k : 0 .. INGRESS_PORTS - 1 do
    if !found & ingress[(round_robin + k) % INGRESS_PORTS].valid then
      winner := (round_robin + k) % INGRESS_PORTS;
      found  := true;
    end;
  end;
  round_robin := (winner + 1) % INGRESS_PORTS;

  message := ingress[winner].message;
  ingress[winner].valid := false;
  undefine ingress[winner].message;

  slot := slot_of(queue_epoch);
  message.epoch          := queue_epoch;
  message.order_sequence := order_next;
  order_next             := (order_next + 1) % SEQUENCE_RANGE;
  message.opens          := !queue_open;

  if message.opens then
    window_used := window_used + 1;
    open_reference(queue_epoch);
    queue_open := true;
  end;

  if message.operation = INVALIDATE then
    queue_count := queue_count + 1;
    message.closes := queue_count = EPOCH_LIMIT;
    for a : Agent do
      if enabled[a] then
        owed[queue_epoch][a] := owed[queue_epoch][a] + 1;
      end;
    end;
  else
    message.closes := true;
    assert !sync_table[slot].valid "sync table entry overwritten";
    sync_table[slot].valid  := true;
    sync_table[slot].source := message.source;
    requester[message.source].sync       := ORDERED;
    requester[message.source].sync_epoch := queue_epoch;
  end;

  cover "epoch closed by count" message.closes & message.operation = INVALIDATE;
  cover "sync alone in its epoch" message.opens & message.operation = SYNC;

  if message.closes then
    queue_epoch := next_epoch(queue_epoch);
    queue_open  := false;
    queue_count := 0;
    cover "epoch number wraps" queue_epoch = 0;
  end;

  queue[queue_length] := message;
  queue_length := queue_length + 1;
  settle();
end;

-- ---------------------------------------------------------------- issue
-- The head goes to every enabled agent port at once, and the epoch table
-- takes the same issue. A disabled port takes no message and never holds
-- the head.

rule "issue"
  queue_length > 0
  & forall a : Agent do !enabled[a] | skid[a].length < SKID_DEPTH end
==>
var
  message : Message;
  slot    : Slot;
begin
  message := queue[0];
  for k : 0 .. QUEUE_DEPTH - 2 do
    queue[k] := queue[k + 1];
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];

  slot := slot_of(message.epoch);
  if message.opens then
    assert epoch_table[slot].state = FREE "open of an epoch in use";
    epoch_table[slot].state  := OPEN;
    epoch_table[slot].issued := 0;
    for a : Agent do
      if enabled[a] then
        scoreboard[a][slot] := 0;
      end;
    end;
  else
    assert epoch_table[slot].state = OPEN "issue to an epoch that is not open";
  end;

  if message.operation = INVALIDATE then
    assert epoch_table[slot].issued < EPOCH_LIMIT "invalidation beyond the epoch limit";
    epoch_table[slot].issued := epoch_table[slot].issued + 1;
  end;

  if message.closes then
    epoch_table[slot].state := CLOSED;
  end;

  for a : Agent do
    if enabled[a] then
      skid[a].entries[skid[a].length] := message;
      skid[a].length := skid[a].length + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------- agents
-- Agents check what they receive, then ack invalidations by epoch, in any
-- epoch order and in partial counts.

procedure deliver(a : Agent);
var
  message : Message;
begin
  message := skid[a].entries[0];
  for k : 0 .. SKID_DEPTH - 1 do
    if k + 1 < SKID_DEPTH then
      skid[a].entries[k] := skid[a].entries[k + 1];
    end;
  end;
  skid[a].length := skid[a].length - 1;
  undefine skid[a].entries[skid[a].length];

  assert message.port_sequence = agent[a].port_expected[message.source] "per-port order broken";
  agent[a].port_expected[message.source] := (message.port_sequence + 1) % SEQUENCE_RANGE;
  assert message.order_sequence = agent[a].order_expected "agents see different orders";
  agent[a].order_expected := (message.order_sequence + 1) % SEQUENCE_RANGE;
  assert message.epoch = agent[a].epoch_expected "unexpected epoch";

  if message.operation = INVALIDATE then
    agent[a].pending[message.epoch] := agent[a].pending[message.epoch] + 1;
    agent[a].epoch_count := agent[a].epoch_count + 1;
  end;
  if message.operation = SYNC | agent[a].epoch_count = EPOCH_LIMIT then
    agent[a].epoch_expected := next_epoch(agent[a].epoch_expected);
    agent[a].epoch_count    := 0;
  end;
end;

ruleset a : Agent do
  rule "deliver"
    enabled[a] & skid[a].length > 0
  ==>
  begin
    deliver(a);
  end;

  ruleset e : Epoch; count : AckCount do
    rule "ack"
      agent[a].pending[e] >= count
    ==>
    var
      slot : Slot;
    begin
      slot := slot_of(e);
      if enabled[a] then
        assert count <= owed[e][a] "ack from before the port was disabled";
        cover "partial ack" count < agent[a].pending[e];
        cover "ack ahead of an older epoch"
          exists other : Epoch do live[other] & older[other][e] & owed[other][a] > 0 end;
        assert epoch_table[slot].state != FREE "ack for a free epoch";
        assert scoreboard[a][slot] + count <= epoch_table[slot].issued "ack above the issued count";
        scoreboard[a][slot] := scoreboard[a][slot] + count;
        owed[e][a] := owed[e][a] - count;
        settle();
      end;
      agent[a].pending[e] := agent[a].pending[e] - count;
    end;
  end;
end;

-- ---------------------------------------------------------------- enables
-- An enable clears at any time, and the port leaves the complete set with
-- every ack that its agent still owes. Its skid sends what it holds in the
-- same step. Nothing else in the model waits on those messages, because the
-- hub drops the agent's acks, so their timing is left out. The agent then
-- forgets what it owes, which stands for the reset or drain that must come
-- before the port is enabled again, and the switch keeps it. An enable sets
-- only at idle, which includes an empty skid, since credits are not
-- modelled, and the agent then expects the next message.

ruleset a : Agent do
  rule "disable"
    enabled[a]
  ==>
  begin
    enabled[a] := false;
    undefine scoreboard[a];
    cover "port disabled with messages in its skid" skid[a].length > 0;
    for k : 1 .. SKID_DEPTH do
      if skid[a].length > 0 then
        deliver(a);
      end;
    end;
    for e : Epoch do
      cover "port disabled with an epoch waiting on it" live[e] & owed[e][a] > 0;
      owed[e][a] := 0;
      if !BUG_ENABLE_UNDRAINED then
        agent[a].pending[e] := 0;
      end;
    end;
    undefine agent[a].port_expected;
    undefine agent[a].order_expected;
    undefine agent[a].epoch_expected;
    undefine agent[a].epoch_count;
    settle();
  end;

  rule "enable"
    !enabled[a] & idle()
  ==>
  begin
    cover "port enabled again" !enabled[a];
    enabled[a] := true;
    for s : Ingress do
      agent[a].port_expected[s] := requester[s].next_sequence;
    end;
    agent[a].order_expected := order_next;
    agent[a].epoch_expected := queue_epoch;
    agent[a].epoch_count    := 0;
  end;
end;

-- ---------------------------------------------------------------- retirement
-- The pointer passes every closed and complete epoch up to the first one
-- that is not, in one step.

rule "retire"
  retirable(retire_epoch)
==>
var
  slot    : Slot;
  stop    : boolean;
  retired : 0 .. WINDOW;
begin
  stop    := false;
  retired := 0;
  for k : 1 .. WINDOW do
    if !stop & retirable(retire_epoch) then
      retired := retired + 1;
      slot := slot_of(retire_epoch);
      for a : Agent do
        assert owed[retire_epoch][a] = 0 "retired with invalidations unacked";
        undefine scoreboard[a][slot];
      end;
      epoch_table[slot].state := FREE;
      undefine epoch_table[slot].issued;
      if BUG_RELEASE_AT_RETIRE then
        window_used := window_used - 1;
      end;
      retire_epoch := next_epoch(retire_epoch);
    else
      stop := true;
    end;
  end;
  cover "two epochs retired at once" retired = WINDOW;
  cover "epoch retired with a port disabled" exists a : Agent do !enabled[a] end;
end;

-- ---------------------------------------------------------------- completion
-- Retired epochs oldest first. The sync table read releases the slot.

rule "complete"
  release_epoch != retire_epoch
==>
var
  slot   : Slot;
  source : Ingress;
begin
  slot := slot_of(release_epoch);
  if sync_table[slot].valid then
    source := sync_table[slot].source;
    assert requester[source].sync = ORDERED
         & requester[source].sync_epoch = release_epoch "completion to the wrong requester";

    for e : Epoch do
      if live[e] & (e = release_epoch | older[e][release_epoch]) then
        for a : Agent do
          assert owed[e][a] = 0 "sync completed before an earlier invalidation was acked";
        end;
      end;
    end;

    for s : Ingress do
      if s != source & requester[s].sync = ORDERED then
        assert !older[requester[s].sync_epoch][release_epoch] "syncs completed out of order";
      end;
    end;

    cover "completion while the other sync waits"
      exists s : Ingress do s != source & requester[s].sync = ORDERED end;
    cover "completion with a port disabled" exists a : Agent do !enabled[a] end;
    requester[source].sync := IDLE;
    undefine requester[source].sync_epoch;
    sync_table[slot].valid := false;
    undefine sync_table[slot].source;
  end;

  if !BUG_RELEASE_AT_RETIRE then
    window_used := window_used - 1;
  end;
  slots_in_use  := slots_in_use - 1;
  release_epoch := next_epoch(release_epoch);
  settle();
end;

-- ---------------------------------------------------------------- properties

invariant "window never exceeded"
  slots_in_use <= WINDOW;

cover "new epoch held by the window"
  (exists s : Ingress do ingress[s].valid end)
  & !queue_open & window_used = WINDOW;

cover "sync held while its slot's sync is unread"
  (exists s : Ingress do ingress[s].valid & ingress[s].message.operation = SYNC end)
  & !queue_open & sync_table[slot_of(queue_epoch)].valid;

liveness "every sync completes"
  forall s : Ingress do requester[s].sync = IDLE end;
