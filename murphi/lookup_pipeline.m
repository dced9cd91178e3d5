-- Slice lookup pipeline with its tracker and request queue, cycle by cycle

-- Stage 1 is the input register, whose cycle reads the bias RAM and compares
-- the granule with the tracker and the older request. Stage 2 holds the read
-- word and the match and decides. Stage 3 is the decision register.

const
  GRANULE_COUNT: 2;
  ENTRY_COUNT: 2;
  QUEUE_SLOTS: 3;

  -- Proposed fix, off as the specification stands: a snoop behind a request
  -- of its granule takes that request's outcome, as a request would.
  SNOOP_TAKES_OLDER_OUTCOME: false;

type
  granule_t: scalarset(GRANULE_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  ticket_t: 0..QUEUE_SLOTS-1;
  stage_t: 1..3;

  -- one bias word holds every granule of the model; true is device bias
  word_t: array [granule_t] of boolean;

  op_kind_t: enum { OP_REQUEST, OP_SNOOP, OP_BIAS_WRITE };
  flip_state_t: enum { FLIP_FREE, FLIP_RUNNING, FLIP_DONE, FLIP_WRITING, FLIP_WRITTEN };

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    granule: granule_t;
    ticket: ticket_t;
    entry: entry_t;
    word: word_t;
    matched: boolean;
    match: entry_t;
    forwarded: boolean;
    older_held: boolean;
    older_entry: entry_t;
  end;

  tracker_entry_t: record
    state: flip_state_t;
    granule: granule_t;
    snoop_wait: boolean;
    held: array [ticket_t] of ticket_t;
    held_count: 0..QUEUE_SLOTS;
  end;

  ready_t: record
    granule: granule_t;
    ticket: ticket_t;
  end;

var
  stage: array [stage_t] of op_t;
  bias_ram: word_t;
  write_valid: boolean;
  write_word: word_t;
  tracker: array [entry_t] of tracker_entry_t;
  ready: array [ticket_t] of ready_t;
  ready_count: 0..QUEUE_SLOTS;
  issued: array [granule_t] of 0..QUEUE_SLOTS;
  sent_this_cycle: boolean;
  quiet: boolean;
  rest: boolean;

  -- the specification's outcome, applied one operation at a time in
  -- the order of the decision stage
  reference_bias: array [granule_t] of boolean;
  reference_flip: array [granule_t] of boolean;

-- counts

function queue_used(): 0..QUEUE_SLOTS*(ENTRY_COUNT+1);
var count: 0..QUEUE_SLOTS*(ENTRY_COUNT+1);
begin
  count := ready_count;
  for e: entry_t do
    if tracker[e].state != FLIP_FREE then
      count := count + tracker[e].held_count;
    end;
  end;
  return count;
end;

function operations_in_lookup(): 0..3;
var count: 0..3;
begin
  count := 0;
  for s: stage_t do
    if stage[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function requests_in_lookup(): 0..3;
var count: 0..3;
begin
  count := 0;
  for s: stage_t do
    if stage[s].valid then
      if stage[s].kind = OP_REQUEST then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function requests_of(g: granule_t): 0..QUEUE_SLOTS*(ENTRY_COUNT+2);
var count: 0..QUEUE_SLOTS*(ENTRY_COUNT+2);
begin
  count := 0;
  for s := 1 to 2 do
    if stage[s].valid then
      if stage[s].kind = OP_REQUEST & stage[s].granule = g then
        count := count + 1;
      end;
    end;
  end;
  for e: entry_t do
    if tracker[e].state != FLIP_FREE then
      if tracker[e].granule = g then
        count := count + tracker[e].held_count;
      end;
    end;
  end;
  for i: ticket_t do
    if i < ready_count then
      if ready[i].granule = g then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function free_entries(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: entry_t do
    if tracker[e].state = FLIP_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function bias_write_due(): boolean;
begin
  return exists e: entry_t do tracker[e].state = FLIP_DONE end;
end;

-- a snoop or bias write deciding now may write the RAM next cycle
function bubble(): boolean;
begin
  return stage[2].valid & stage[2].kind != OP_REQUEST;
end;

-- intake rule
function intake_open(): boolean;
begin
  return !bubble() & !bias_write_due() &
    queue_used() + operations_in_lookup() + 1 <= QUEUE_SLOTS &
    free_entries() > requests_in_lookup();
end;

function idle(): boolean;
begin
  return operations_in_lookup() = 0 & !write_valid & ready_count = 0 &
    forall e: entry_t do tracker[e].state = FLIP_FREE end;
end;

-- queue

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure free_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].state := FLIP_FREE;
  tracker[e].held_count := 0;
end;

procedure ready_push(g: granule_t; t: ticket_t);
begin
  assert ready_count < QUEUE_SLOTS "request queue overflow";
  assert reference_bias[g] "request sent to memory while its granule is host bias";
  ready[ready_count].granule := g;
  ready[ready_count].ticket := t;
  ready_count := ready_count + 1;
end;

procedure hold(e: entry_t; g: granule_t; t: ticket_t);
begin
  assert tracker[e].state = FLIP_RUNNING | tracker[e].state = FLIP_DONE | tracker[e].state = FLIP_WRITING
    "request held on an entry without a running flip";
  assert tracker[e].granule = g "request held on another granule's entry";
  assert queue_used() < QUEUE_SLOTS "request queue overflow";
  tracker[e].held[tracker[e].held_count] := t;
  tracker[e].held_count := tracker[e].held_count + 1;
end;

-- the oldest request of a granule left; the others of it move up one place
procedure retire_ticket(g: granule_t);
begin
  for s := 1 to 2 do
    if stage[s].valid then
      if stage[s].kind = OP_REQUEST & stage[s].granule = g then
        stage[s].ticket := stage[s].ticket - 1;
      end;
    end;
  end;
  for e: entry_t do
    if tracker[e].state != FLIP_FREE then
      if tracker[e].granule = g then
        for i: ticket_t do
          if i < tracker[e].held_count then
            tracker[e].held[i] := tracker[e].held[i] - 1;
          end;
        end;
      end;
    end;
  end;
  for i: ticket_t do
    if i < ready_count then
      if ready[i].granule = g then
        ready[i].ticket := ready[i].ticket - 1;
      end;
    end;
  end;
  issued[g] := issued[g] - 1;
end;

-- decision stage

procedure decide_request(op: op_t; var held: boolean; var entry: entry_t);
var g: granule_t;
begin
  g := op.granule;
  if op.forwarded then
    held := op.older_held;
    if held then
      entry := op.older_entry;
    end;
  elsif op.matched & tracker[op.match].state != FLIP_WRITTEN then
    held := true;
    entry := op.match;
  elsif op.word[g] then
    held := false;
  else
    assert free_entries() > 0 "no free tracker entry for a host-bias request";
    held := true;
    for e: entry_t do
      if tracker[e].state = FLIP_FREE then
        entry := e;
      end;
    end;
    tracker[entry].state := FLIP_RUNNING;
    tracker[entry].granule := g;
    tracker[entry].snoop_wait := false;
    tracker[entry].held_count := 0;
  end;

  if reference_flip[g] then
    assert held "request passed a flip of its granule";
  elsif reference_bias[g] then
    assert !held "device-bias request held";
  else
    assert held "host-bias request sent without a flip";
    reference_flip[g] := true;
  end;

  if held then
    hold(entry, g, op.ticket);
  else
    ready_push(g, op.ticket);
  end;
end;

procedure decide_snoop(op: op_t; var write: boolean; var word: word_t);
var g: granule_t; rereq: boolean; e: entry_t;
begin
  g := op.granule;
  rereq := false;
  if SNOOP_TAKES_OLDER_OUTCOME & op.forwarded then
    if op.older_held then
      rereq := true;
      e := op.older_entry;
    end;
  elsif op.matched & tracker[op.match].state != FLIP_WRITTEN then
    rereq := true;
    e := op.match;
  end;

  if rereq then
    assert tracker[e].granule = g "snoop matched another granule's entry";
    tracker[e].snoop_wait := true;
    if tracker[e].state = FLIP_DONE then
      tracker[e].state := FLIP_RUNNING;
    end;
  elsif op.word[g] then
    write := true;
    word := op.word;
    word[g] := false;
  end;

  if reference_flip[g] then
    assert rereq "snoop missed the flip of its granule";
  elsif reference_bias[g] then
    assert write "snoop left a device-bias granule device-biased";
    reference_bias[g] := false;
  else
    assert !rereq & !write "snoop of a host-bias granule acted";
  end;
end;

procedure decide_bias_write(op: op_t; var write: boolean; var word: word_t);
var e: entry_t; g: granule_t;
begin
  e := op.entry;
  g := op.granule;
  assert tracker[e].state = FLIP_WRITING "bias write without a flip";

  -- A snoop decided since the write was issued needs its extra request,
  -- so the write is dropped and the flip goes on.
  if tracker[e].snoop_wait then
    tracker[e].state := FLIP_RUNNING;
    return;
  end;

  assert !tracker[e].snoop_wait "device bias written while a snoop of the flip waits";
  assert reference_flip[g] & !reference_bias[g] "bias write of a granule without a flip";
  reference_flip[g] := false;
  reference_bias[g] := true;
  write := true;
  word := op.word;
  word[g] := true;

  -- release splice
  for i: ticket_t do
    if i < tracker[e].held_count then
      ready_push(g, tracker[e].held[i]);
    end;
  end;
  undefine tracker[e].held;
  tracker[e].held_count := 0;
  tracker[e].state := FLIP_WRITTEN;
end;

-- one clock cycle; incoming is what the intake takes into the input register

procedure clock(incoming: op_t);
var
  read_word: word_t;
  write: boolean;
  word: word_t;
  older_request: boolean;
  older_held: boolean;
  older_entry: entry_t;
  matched_now: boolean;
  match_now: entry_t;
begin
  -- RAM port: the input register's read, or last cycle's write
  read_word := bias_ram;
  if write_valid then
    assert !stage[1].valid "bias RAM read and written in one cycle";
    bias_ram := write_word;
  end;
  write_valid := false;
  undefine write_word;

  -- stage 1: tracker compare, before this cycle's decision updates it
  matched_now := false;
  if stage[1].valid then
    for e: entry_t do
      if tracker[e].state != FLIP_FREE then
        if tracker[e].granule = stage[1].granule then
          assert !matched_now "two live entries for one granule";
          matched_now := true;
          match_now := e;
        end;
      end;
    end;
  end;

  -- stage 2: decision
  write := false;
  older_request := false;
  if stage[2].valid then
    assert stage[2].word = reference_bias "stale bias word at the decision stage";
    switch stage[2].kind
    case OP_REQUEST:
      decide_request(stage[2], older_held, older_entry);
      older_request := true;
    case OP_SNOOP:
      decide_snoop(stage[2], write, word);
    case OP_BIAS_WRITE:
      decide_bias_write(stage[2], write, word);
    end;
  end;

  -- same-word bypass into the read of this cycle
  if write then
    write_valid := true;
    write_word := word;
    read_word := word;
  end;

  -- stage 1 carries its read, its compare and the older request's outcome
  if stage[1].valid then
    stage[1].word := read_word;
    stage[1].matched := matched_now;
    if matched_now then
      stage[1].match := match_now;
    end;
    stage[1].forwarded := older_request & stage[1].granule = stage[2].granule;
    if stage[1].forwarded then
      stage[1].older_held := older_held;
      if older_held then
        stage[1].older_entry := older_entry;
      end;
    end;
  end;

  -- entry free rule
  for e: entry_t do
    if tracker[e].state = FLIP_WRITTEN then
      if !(matched_now & match_now = e) then
        free_entry(e);
      end;
    end;
  end;

  -- advance; the decision register keeps only what the intake rule counts
  clear_op(stage[3]);
  if stage[2].valid then
    stage[3].valid := true;
    stage[3].kind := stage[2].kind;
  end;
  stage[2] := stage[1];
  stage[1] := incoming;
  sent_this_cycle := false;
end;

startstate
begin
  for s: stage_t do
    clear_op(stage[s]);
  end;
  for g: granule_t do
    bias_ram[g] := false;
    issued[g] := 0;
    reference_bias[g] := false;
    reference_flip[g] := false;
  end;
  write_valid := false;
  undefine write_word;
  for e: entry_t do
    free_entry(e);
  end;
  undefine ready;
  ready_count := 0;
  sent_this_cycle := false;
  quiet := false;
  rest := false;
end;

-- clock, by what the intake takes

rule "clock, nothing taken"
  bubble() | !bias_write_due()
==>
var incoming: op_t;
begin
  clear_op(incoming);
  clock(incoming);
end;

ruleset e: entry_t do
  rule "clock, bias write taken"
    !bubble() & tracker[e].state = FLIP_DONE
  ==>
  var incoming: op_t;
  begin
    clear_op(incoming);
    incoming.valid := true;
    incoming.kind := OP_BIAS_WRITE;
    incoming.granule := tracker[e].granule;
    incoming.entry := e;
    tracker[e].state := FLIP_WRITING;
    clock(incoming);
  end;
end;

ruleset g: granule_t do
  rule "clock, request taken"
    !quiet & intake_open()
  ==>
  var incoming: op_t;
  begin
    clear_op(incoming);
    incoming.valid := true;
    incoming.kind := OP_REQUEST;
    incoming.granule := g;
    incoming.ticket := issued[g];
    issued[g] := issued[g] + 1;
    clock(incoming);
  end;

  rule "clock, snoop taken"
    !quiet & intake_open()
  ==>
  var incoming: op_t;
  begin
    clear_op(incoming);
    incoming.valid := true;
    incoming.kind := OP_SNOOP;
    incoming.granule := g;
    clock(incoming);
  end;
end;

-- memory port, one command a cycle against its credits

rule "memory port takes command"
  ready_count > 0 & !sent_this_cycle
==>
var g: granule_t;
begin
  g := ready[0].granule;
  assert ready[0].ticket = 0 "memory commands of a granule out of order";
  for i: ticket_t do
    if i + 1 < ready_count then
      ready[i] := ready[i+1];
    end;
  end;
  undefine ready[ready_count-1];
  ready_count := ready_count - 1;
  retire_ticket(g);
  sent_this_cycle := true;
end;

-- flip sequencer, which runs on its own

ruleset e: entry_t do
  rule "flip has every line done"
    tracker[e].state = FLIP_RUNNING & !tracker[e].snoop_wait
  ==>
  begin
    tracker[e].state := FLIP_DONE;
  end;

  rule "snooped line requested again and done"
    tracker[e].state != FLIP_FREE & tracker[e].snoop_wait
  ==>
  begin
    tracker[e].snoop_wait := false;
  end;
end;

-- deadlock: once no request or snoop comes in, every state must drain

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "quiet and idle"
  quiet & idle()
==>
begin
  rest := !rest;
end;

invariant "one live flip for each granule"
  forall e: entry_t do forall f: entry_t do
    (e != f & tracker[e].state != FLIP_FREE & tracker[f].state != FLIP_FREE &
     tracker[e].state != FLIP_WRITTEN & tracker[f].state != FLIP_WRITTEN)
    -> tracker[e].granule != tracker[f].granule
  end end;

invariant "no request lost"
  forall g: granule_t do issued[g] = requests_of(g) end;

-- cases the run must reach

cover "request queue full" queue_used() = QUEUE_SLOTS;
cover "whole queue held on one entry" exists e: entry_t do tracker[e].held_count = QUEUE_SLOTS end;
cover "every tracker entry in use" forall e: entry_t do tracker[e].state != FLIP_FREE end;
cover "every stage busy" operations_in_lookup() = 3;
cover "every granule device bias" forall g: granule_t do reference_bias[g] end;
cover "request takes an older request's hold" stage[2].valid & stage[2].forwarded & stage[2].older_held;
cover "request follows an older request to memory" stage[2].valid & stage[2].forwarded & !stage[2].older_held;
cover "written entry kept for a matched request" exists e: entry_t do tracker[e].state = FLIP_WRITTEN end;
cover "snoop decided while the bias write is in the lookup"
  exists e: entry_t do tracker[e].state = FLIP_WRITING & tracker[e].snoop_wait end;
cover "write decided right behind a write"
  write_valid & stage[2].valid & stage[2].kind != OP_REQUEST;
