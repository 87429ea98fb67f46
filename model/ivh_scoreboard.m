-- ============================================================================
-- ivh_scoreboard.m  Scoreboard, retire and completion pipeline by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
-- One agent port with two agents, epochs closed at 2 invalidations and a
-- window of 2 epochs. Epoch numbers run to twice the window, as the hub's
-- 8-bit epochs run past its 64 slots, so that a pointer can pass a whole
-- window in one cycle. The other seven ports are taken as complete, so the
-- modelled port alone can hold an epoch back, and its enable can be cleared
-- in any cycle and set again at idle.

const
  AGENTS       : 2;
  EPOCH_LIMIT  : 2;
  WINDOW       : 2;
  EPOCH_RANGE  : 4;
  ACK_LIMIT    : 3;
  WRONG_ACKS   : 1;
  SYNC_LATENCY : 3;

-- Each switch below removes one ordering or isolation rule, and each must
-- make the check fail.
  BUG_NO_FREE_STATE     : false;
  BUG_LATE_CLEAR        : false;
  BUG_ISSUE_LOSES       : false;
  BUG_DROP_CLEARS_FRESH : false;
  BUG_DROP_LOADS_BYPASS : false;
  BUG_ONE_RETIRE        : false;
  BUG_SERIAL_RELEASE    : false;
  BUG_RETIRE_WAITS      : false;
  BUG_COUNT_DISABLED    : false;

-- The switches that read a word or count which the model otherwise drops.
  KEEP_WORDS : BUG_NO_FREE_STATE | BUG_DROP_CLEARS_FRESH
             | BUG_DROP_LOADS_BYPASS | BUG_COUNT_DISABLED;

-- ---------------------------------------------------------------- types

type
  Agent      : scalarset(AGENTS);
  Epoch      : 0 .. EPOCH_RANGE - 1;
  Slot       : 0 .. WINDOW - 1;
  Count      : 0 .. EPOCH_LIMIT;
  AckCount   : 1 .. ACK_LIMIT;
  Wait       : 0 .. SYNC_LATENCY + WINDOW + 1;
  Ahead      : 0 .. WINDOW;
  WrongLeft  : 0 .. WRONG_ACKS;
  Word       : array [Agent] of Count;
  IssueKind  : enum { NO_ISSUE, ISSUE_INVALIDATE, ISSUE_SYNC };
  WriteKind  : enum { NO_WRITE, WRITE_CLEAR, WRITE_SET };
  EpochState : enum { FREE, OPEN, CLOSED };
  Phase      : enum { UNUSED, ISSUING, ISSUED, RETIRED };

  Ack : record
    valid    : boolean;
    agent    : Agent;
    epoch    : Epoch;
    count    : AckCount;
    wrong    : boolean;
    disabled : boolean;
  end;

  Issue : record
    valid      : boolean;
    slot       : Slot;
    opens      : boolean;
    invalidate : boolean;
  end;

  TableEntry : record
    state  : EpochState;
    epoch  : Epoch;
    issued : Count;
  end;

  Bypass : record
    valid : boolean;
    slot  : Slot;
    word  : Word;
  end;

  Reference : record
    phase  : Phase;
    epoch  : Epoch;
    issued : Count;
    acked  : Word;
    sync   : boolean;
    ready  : boolean;
    wait   : Wait;
    ahead  : Ahead;
  end;

-- ---------------------------------------------------------------- state

var
  -- ordered queue and fan-out, as seen at the issue station
  issue_epoch     : Epoch;
  issue_open      : boolean;
  issue_count     : Count;

  -- epoch table
  table           : array [Slot] of TableEntry;

  -- scoreboard
  sram            : array [Slot] of Word;
  fresh           : array [Slot] of boolean;
  complete        : array [Slot] of boolean;
  ack_register    : Ack;
  update_register : Ack;
  read_word       : Word;
  bypass          : Bypass;
  late_issue      : Issue;

  -- port enable, as read by retirement, the issue decision and the ack read
  enabled         : boolean;
  update_enabled  : boolean;

  -- retire and completion
  retire_pointer  : Epoch;
  station_pointer : Epoch;
  release_pointer : Epoch;
  sync_valid      : array [Slot] of boolean;

  -- agents
  pending         : array [Agent] of array [Slot] of Count;
  wrong_left      : WrongLeft;

  -- reference state, not in the hub
  reference       : array [Slot] of Reference;
  wrong_accepted  : boolean;

-- ---------------------------------------------------------------- functions

function slot_of(epoch : Epoch) : Slot;
begin
  return epoch % WINDOW;
end;

function next_epoch(epoch : Epoch) : Epoch;
begin
  return (epoch + 1) % EPOCH_RANGE;
end;

function distance(first : Epoch; last : Epoch) : Epoch;
begin
  return (last + EPOCH_RANGE - first) % EPOCH_RANGE;
end;

function live(slot : Slot) : boolean;
begin
  return reference[slot].phase = ISSUING | reference[slot].phase = ISSUED;
end;

function used(slot : Slot) : boolean;
begin
  return reference[slot].phase != UNUSED;
end;

function acked_all(slot : Slot) : boolean;
begin
  return forall a : Agent do reference[slot].acked[a] = reference[slot].issued end;
end;

-- A disabled port counts as complete.
function done(slot : Slot) : boolean;
begin
  return !enabled | acked_all(slot);
end;

-- An epoch in another slot is older when it lies behind within one window.
function older(other : Slot; slot : Slot) : boolean;
begin
  return other != slot
       & used(other)
       & distance(reference[other].epoch, reference[slot].epoch) < WINDOW;
end;

function can_issue(kind : IssueKind) : boolean;
begin
  return kind = NO_ISSUE
       | issue_open
       | distance(release_pointer, issue_epoch) < WINDOW;
end;

-- An enable sets only at idle, with no epoch outstanding, so that no issue
-- meets the write.
function idle() : boolean;
begin
  return !issue_open & release_pointer = issue_epoch;
end;

procedure clear_ack(var ack : Ack);
begin
  ack.valid := false;
  undefine ack.agent;
  undefine ack.epoch;
  undefine ack.count;
  undefine ack.wrong;
  undefine ack.disabled;
end;

procedure clear_reference(slot : Slot);
begin
  reference[slot].phase := UNUSED;
  undefine reference[slot].epoch;
  undefine reference[slot].issued;
  undefine reference[slot].acked;
  undefine reference[slot].sync;
  undefine reference[slot].ready;
  undefine reference[slot].wait;
  undefine reference[slot].ahead;
end;

-- Scoreboard side of an issue: fresh and complete bits.
procedure apply_scoreboard_issue(issue : Issue);
begin
  if issue.valid then
    if issue.opens then
      fresh[issue.slot]    := true;
      complete[issue.slot] := true;
    end;
    if issue.invalidate then
      complete[issue.slot] := false;
    end;
  end;
end;

-- ---------------------------------------------------------------- one cycle
-- Every stage reads the state as it stands in the cycle, and every register
-- takes its new value at the closing edge. The SRAM read of an address
-- written at the same edge returns the old word.

procedure cycle(kind : IssueKind; input : Ack; write : WriteKind);
var
  -- update stage
  slot          : Slot;
  base          : Word;
  word          : Word;
  state_ok      : boolean;
  accept        : boolean;
  expected      : boolean;
  all_equal     : boolean;
  set_complete  : boolean;
  used_bypass   : boolean;

  -- read stage
  next_word     : Word;

  -- retire stage
  old_retire    : Epoch;
  pointer       : Epoch;
  retired_slot  : Slot;

  -- completion stage
  release       : Epoch;
  released      : array [Slot] of boolean;
  sent          : boolean;
  sent_epoch    : Epoch;

  -- issue
  issue         : Issue;
  issue_slot    : Slot;
  closes        : boolean;

  stop          : boolean;
  arriving      : Ack;
  counted       : boolean;
begin
  -- update stage
  accept       := false;
  set_complete := false;
  used_bypass  := false;
  if update_register.valid then
    slot     := slot_of(update_register.epoch);
    state_ok := (update_enabled | BUG_COUNT_DISABLED)
              & table[slot].state != FREE
              & table[slot].epoch = update_register.epoch;
    if bypass.valid & bypass.slot = slot then
      base        := bypass.word;
      used_bypass := true;
    elsif fresh[slot] then
      for a : Agent do
        base[a] := 0;
      end;
    else
      base := read_word;
    end;

    -- The compare uses the issued count less the ack's count. A 4-bit sum
    -- of nibble and count would wrap and pass a wrong ack.
    if state_ok then
      accept := update_register.count <= table[slot].issued
              & base[update_register.agent] <= table[slot].issued - update_register.count;
    end;

    expected := !update_register.disabled
              & live(slot)
              & reference[slot].epoch = update_register.epoch
              & reference[slot].acked[update_register.agent] + update_register.count
                <= reference[slot].issued;
    assert !(accept & update_register.disabled) "ack counted on a disabled port";
    assert accept = expected "ack drop decision differs from the reference";
    assert expected | update_register.wrong | update_register.disabled | wrong_accepted
      "correct ack dropped";

    if accept then
      word := base;
      word[update_register.agent] := base[update_register.agent] + update_register.count;
      all_equal := forall a : Agent do word[a] = table[slot].issued end;
      set_complete := all_equal;
    end;

    cover "back-to-back acks to one epoch" accept & used_bypass;
    cover "wrong ack dropped on a fresh word" !accept & fresh[slot] & live(slot);
    cover "dropped ack ahead of a correct ack to its epoch"
      !accept & ack_register.valid & !ack_register.wrong
      & slot_of(ack_register.epoch) = slot;
    cover "owed ack dropped on a disabled port"
      update_register.disabled & !update_register.wrong & live(slot);
    cover "ack counted in the cycle after the clear" accept & !enabled;
  end;

  -- read stage
  if ack_register.valid then
    next_word := sram[slot_of(ack_register.epoch)];
  else
    undefine next_word;
  end;

  -- retire stage
  old_retire := retire_pointer;
  pointer    := retire_pointer;
  stop       := false;
  for k : 1 .. WINDOW do
    if !stop
       & table[slot_of(pointer)].state = CLOSED
       & ((!enabled & !BUG_RETIRE_WAITS) | complete[slot_of(pointer)]) then
      pointer := next_epoch(pointer);
      if BUG_ONE_RETIRE then
        stop := true;
      end;
    else
      stop := true;
    end;
  end;
  cover "two epochs retired in one cycle" distance(retire_pointer, pointer) = WINDOW;

  if !enabled
     & reference[slot_of(retire_pointer)].phase = ISSUED
     & reference[slot_of(retire_pointer)].epoch = retire_pointer then
    assert pointer != retire_pointer "closed epoch held by a disabled port";
  end;

  -- completion stage, sync-less epochs are released in passing
  release := release_pointer;
  sent    := false;
  stop    := false;
  for s : Slot do
    released[s] := false;
  end;
  for k : 1 .. WINDOW do
    if !stop & release != station_pointer then
      released[slot_of(release)] := true;
      if sync_valid[slot_of(release)] then
        sent       := true;
        sent_epoch := release;
        stop       := true;
      end;
      release := next_epoch(release);
      if BUG_SERIAL_RELEASE then
        stop := true;
      end;
    else
      stop := true;
    end;
  end;

  -- issue decoded from the epoch counter
  issue.valid := kind != NO_ISSUE;
  if issue.valid then
    issue_slot       := slot_of(issue_epoch);
    issue.slot       := issue_slot;
    issue.opens      := !issue_open;
    issue.invalidate := kind = ISSUE_INVALIDATE;
    closes := kind = ISSUE_SYNC | issue_count + 1 = EPOCH_LIMIT;
    if update_register.valid then
      cover "last ack meets an invalidation to its epoch"
        accept & all_equal & issue.invalidate & issue_slot = slot;
    end;
    cover "closing invalidation to an otherwise acked epoch"
      issue.invalidate & closes & !issue.opens & enabled & acked_all(issue_slot);
    cover "enable cleared in the cycle of an issue" write = WRITE_CLEAR;
  else
    undefine issue.slot;
    undefine issue.opens;
    undefine issue.invalidate;
  end;

  if write = WRITE_CLEAR then
    cover "enable cleared with a closed epoch waiting on acks"
      exists s : Slot do reference[s].phase = ISSUED & !acked_all(s) end;
    cover "enable cleared with a counted ack in the pipeline"
      ack_register.valid & !ack_register.wrong;
  end;

  -- ---------------------------------------------------- closing edge

  for s : Slot do
    if used(s) & reference[s].ready then
      reference[s].wait := reference[s].wait + 1;
    end;
  end;

  -- word write, fresh clear, bypass load
  if accept then
    sram[slot]  := word;
    fresh[slot] := false;
    bypass.valid := true;
    bypass.slot  := slot;
    bypass.word  := word;
  elsif update_register.valid & BUG_DROP_LOADS_BYPASS then
    word := base;
    if base[update_register.agent] + update_register.count > EPOCH_LIMIT then
      word[update_register.agent] := EPOCH_LIMIT;
    else
      word[update_register.agent] := base[update_register.agent] + update_register.count;
    end;
    bypass.valid := true;
    bypass.slot  := slot;
    bypass.word  := word;
  else
    bypass.valid := false;
    undefine bypass.slot;
    undefine bypass.word;
  end;
  if update_register.valid & !accept & BUG_DROP_CLEARS_FRESH then
    fresh[slot] := false;
  end;

  if update_register.valid & expected then
    reference[slot].acked[update_register.agent]
      := reference[slot].acked[update_register.agent] + update_register.count;
    if update_register.wrong then
      wrong_accepted := true;
    end;
  end;

  -- retirement
  for k : 0 .. WINDOW - 1 do
    if k < distance(old_retire, pointer) then
      retired_slot := slot_of((old_retire + k) % EPOCH_RANGE);
      assert reference[retired_slot].phase = ISSUED
           & reference[retired_slot].epoch = (old_retire + k) % EPOCH_RANGE "retired an epoch that is not closed";
      assert done(retired_slot) "retired before every agent acked";
      for other : Slot do
        assert !(older(other, retired_slot) & live(other)) "retired out of order";
      end;
      reference[retired_slot].phase := RETIRED;
      if !BUG_NO_FREE_STATE then
        table[retired_slot].state := FREE;
        undefine table[retired_slot].epoch;
        undefine table[retired_slot].issued;
      end;
    end;
  end;
  retire_pointer  := pointer;
  station_pointer := old_retire;

  -- completion and slot release
  for s : Slot do
    if released[s] then
      assert reference[s].phase = RETIRED "slot released before retirement";
      for a : Agent do
        assert pending[a][s] = 0 | wrong_accepted "slot released with invalidations unacked";
        pending[a][s] := 0;
      end;
      for other : Slot do
        assert !(older(other, s) & !released[other]) "slots released out of order";
      end;
      if reference[s].sync then
        cover "sync completed with the port disabled" !enabled;
        assert sent & sent_epoch = reference[s].epoch "sync lost at release";
        assert reference[s].ready "sync completed before every earlier ack";
        assert reference[s].wait <= SYNC_LATENCY + reference[s].ahead "sync completion late";
        for other : Slot do
          if other != s & used(other) & reference[other].sync & reference[other].ready then
            reference[other].ahead := reference[other].ahead + 1;
          end;
        end;
        sync_valid[s] := false;
      end;
      clear_reference(s);
    end;
  end;
  release_pointer := release;

  -- issue, applied by the epoch table and the scoreboard at one edge
  if issue.valid then
    if issue.opens then
      assert table[issue_slot].state = FREE | BUG_NO_FREE_STATE "open of an epoch in use";
      assert reference[issue_slot].phase = UNUSED "window exceeded";
      table[issue_slot].state  := OPEN;
      table[issue_slot].epoch  := issue_epoch;
      table[issue_slot].issued := 0;
      reference[issue_slot].phase  := ISSUING;
      reference[issue_slot].epoch  := issue_epoch;
      reference[issue_slot].issued := 0;
      reference[issue_slot].sync   := false;
      reference[issue_slot].ready  := false;
      for a : Agent do
        reference[issue_slot].acked[a] := 0;
      end;
    end;
    if issue.invalidate then
      table[issue_slot].issued     := table[issue_slot].issued + 1;
      reference[issue_slot].issued := reference[issue_slot].issued + 1;
      for a : Agent do
        pending[a][issue_slot] := pending[a][issue_slot] + 1;
      end;
    else
      assert !sync_valid[issue_slot] "sync table entry overwritten";
      sync_valid[issue_slot] := true;
      reference[issue_slot].sync := true;
    end;
    if closes then
      table[issue_slot].state     := CLOSED;
      reference[issue_slot].phase := ISSUED;
    end;
  end;

  -- complete bit, an issue in the same cycle wins over the ack's set
  if BUG_LATE_CLEAR then
    if set_complete then
      complete[slot] := true;
    end;
    if late_issue.valid & late_issue.invalidate then
      complete[late_issue.slot] := false;
    end;
    if issue.valid & issue.opens then
      fresh[issue_slot]    := true;
      complete[issue_slot] := true;
    end;
    late_issue := issue;
  elsif BUG_ISSUE_LOSES then
    apply_scoreboard_issue(issue);
    if set_complete then
      complete[slot] := true;
    end;
  else
    if set_complete then
      complete[slot] := true;
    end;
    apply_scoreboard_issue(issue);
  end;

  -- issue counter
  if issue.valid then
    issue_open := true;
    if closes then
      issue_epoch := next_epoch(issue_epoch);
      issue_open  := false;
      issue_count := 0;
      cover "epoch number wraps" issue_epoch = 0;
    elsif issue.invalidate then
      issue_count := issue_count + 1;
    end;
  end;

  -- enable write, which the ack read, the issue decision and retirement
  -- see from the next cycle
  if ack_register.valid then
    update_enabled := enabled;
  else
    undefine update_enabled;
  end;
  cover "port enabled again" write = WRITE_SET;
  if write = WRITE_CLEAR then
    enabled := false;
  elsif write = WRITE_SET then
    enabled := true;
  end;

  -- ack pipeline, an ack that arrives in the write's cycle or later meets
  -- the new enable
  arriving := input;
  if input.valid then
    arriving.disabled := !enabled;
  end;
  update_register := ack_register;
  read_word       := next_word;
  ack_register    := arriving;
  if input.valid & !input.wrong then
    pending[input.agent][slot_of(input.epoch)]
      := pending[input.agent][slot_of(input.epoch)] - input.count;
  end;
  if input.valid & input.wrong then
    wrong_left := wrong_left - 1;
  end;

  -- dropped words and counts
  -- A word is read only while its slot is live, not fresh and open to acks,
  -- so every other word is dropped, and a read of one fails the run. This
  -- also shows that a port enabled again at idle needs no clearing of its
  -- words. The agents of a disabled port send no ack after the one of the
  -- write's cycle, since a later one meets the same drop, and the reference
  -- counts go with its words, except for the slot of an ack read before the
  -- write, which can still be counted.
  for s : Slot do
    counted := update_register.valid
             & update_enabled
             & slot_of(update_register.epoch) = s;
    if !KEEP_WORDS & !(live(s) & !fresh[s] & (enabled | counted)) then
      undefine sram[s];
    end;
    if !enabled then
      for a : Agent do
        pending[a][s] := 0;
      end;
      if !KEEP_WORDS & live(s) & !counted then
        undefine reference[s].acked;
      end;
    end;
  end;

  -- a sync is ready once it and every earlier invalidation are acked or
  -- the port is disabled
  for s : Slot do
    if used(s) & reference[s].phase != RETIRED & reference[s].sync & !reference[s].ready then
      if reference[s].phase = ISSUED
         & done(s)
         & forall other : Slot do
             !older(other, s) | reference[other].phase = RETIRED
             | (reference[other].phase = ISSUED & done(other))
           end then
        reference[s].ready := true;
        reference[s].wait  := 0;
        reference[s].ahead := 0;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- start
-- Reset clears every register and leaves the SRAM as it was. The model
-- starts with any word left in it and with every complete bit set, which is
-- the worst case for a retire pointer that reaches a free slot. It starts
-- with the port enabled, as after the write that enables it at idle.

procedure reset();
begin
  issue_epoch := 0;
  issue_open  := false;
  issue_count := 0;
  for s : Slot do
    table[s].state := FREE;
    undefine table[s].epoch;
    undefine table[s].issued;
    fresh[s]      := false;
    complete[s]   := true;
    sync_valid[s] := false;
    clear_reference(s);
  end;
  clear_ack(ack_register);
  clear_ack(update_register);
  undefine read_word;
  bypass.valid := false;
  undefine bypass.slot;
  undefine bypass.word;
  late_issue.valid := false;
  undefine late_issue.slot;
  undefine late_issue.opens;
  undefine late_issue.invalidate;
  enabled := true;
  undefine update_enabled;

  retire_pointer  := 0;
  station_pointer := 0;
  release_pointer := 0;

  for a : Agent do
    for s : Slot do
      pending[a][s] := 0;
    end;
  end;
  wrong_accepted := false;
end;

ruleset stale : Count do
  startstate
  begin
    for s : Slot do
      for a : Agent do
        sram[s][a] := stale;
      end;
    end;
    wrong_left := WRONG_ACKS;
    reset();
  end;
end;

-- A wrong ack that the rules accept can leave an epoch that never
-- completes, and only a fabric reset recovers the hub.

rule "fabric reset"
  wrong_accepted
==>
begin
  reset();
end;

-- ---------------------------------------------------------------- cycles
-- Each rule is one clock cycle: an issue or none, at most one ack on the
-- port and at most one write of its enable. Agents ack any epoch they hold
-- invalidations of, in any order and in partial counts. A wrong ack names
-- any epoch and count that the agent does not owe. An enable clears in any
-- cycle, with or without an issue and an ack.

ruleset kind : IssueKind do
  rule "no ack"
    can_issue(kind)
  ==>
  var
    input : Ack;
  begin
    clear_ack(input);
    cycle(kind, input, NO_WRITE);
  end;

  rule "enable clear"
    can_issue(kind) & enabled
  ==>
  var
    input : Ack;
  begin
    clear_ack(input);
    cycle(kind, input, WRITE_CLEAR);
  end;

  ruleset a : Agent; s : Slot; count : AckCount; clearing : boolean do
    rule "agent ack"
      can_issue(kind) & (!clearing | enabled) & live(s) & pending[a][s] >= count
    ==>
    var
      input : Ack;
    begin
      input.valid := true;
      input.agent := a;
      input.epoch := reference[s].epoch;
      input.count := count;
      input.wrong := false;
      undefine input.disabled;
      if clearing then
        cycle(kind, input, WRITE_CLEAR);
      else
        cycle(kind, input, NO_WRITE);
      end;
    end;
  end;

  ruleset a : Agent; e : Epoch; count : AckCount do
    rule "wrong ack"
      can_issue(kind)
      & enabled
      & wrong_left > 0
      & !(used(slot_of(e)) & reference[slot_of(e)].epoch = e
          & count <= pending[a][slot_of(e)])
    ==>
    var
      input : Ack;
    begin
      input.valid := true;
      input.agent := a;
      input.epoch := e;
      input.count := count;
      input.wrong := true;
      undefine input.disabled;
      cycle(kind, input, NO_WRITE);
    end;
  end;
end;

rule "enable set"
  !enabled & idle()
==>
var
  input : Ack;
begin
  clear_ack(input);
  cycle(NO_ISSUE, input, WRITE_SET);
end;

-- ---------------------------------------------------------------- properties

invariant "scoreboard words match the acks taken"
  forall s : Slot do
    (enabled & live(s)) ->
      forall a : Agent do
        (fresh[s] & reference[s].acked[a] = 0)
        | (!fresh[s] & sram[s][a] = reference[s].acked[a])
      end
  end;

invariant "complete bit matches the counts"
  forall s : Slot do
    (enabled & live(s)) -> (complete[s] = acked_all(s))
  end;

cover "window full"
  !issue_open & distance(release_pointer, issue_epoch) = WINDOW;

cover "pointer stopped by a free slot with a stale complete bit"
  retire_pointer >= WINDOW
  & table[slot_of(retire_pointer)].state = FREE & complete[slot_of(retire_pointer)];
