-- Flip of one granule: slice, top, memory controller and one host, message by message

-- The runs set REQUEST_COUNT, CORE_RESET and CONTROLLER_HOLDS_WRITES, to
-- keep each of them within its time.
const
  LINE_COUNT: 2;
  RECALL_COUNT: 2;
  REQUEST_COUNT: 1;
  OWN_SLOTS: 2;
  COMMAND_CREDITS: 1;
  WRITE_BACK_CREDITS: 1;
  OUT_SLOTS: REQUEST_COUNT + LINE_COUNT;
  MEMORY_SLOTS: COMMAND_CREDITS + WRITE_BACK_CREDITS;
  CORE_RESET: false;
  CONTROLLER_HOLDS_WRITES: true;

  -- Proposed fix, off as the specification stands: a flip that starts while
  -- a decided snoop of its granule still waits for its answer treats that
  -- snoop as matched, so the line is requested again after the answer.
  PENDING_SNOOPS_JOIN_FLIP: false;

  -- Proposed integration rule, off as the specification stands: the host
  -- link delivers or discards every message of the old epoch before the
  -- core is reset again.
  LINK_DRAINS_BEFORE_RESET: false;

  -- Proposed memory controller rule, off as the specification stands: a
  -- write-back is also ordered behind earlier commands to its line.
  WRITE_BACK_BEHIND_COMMAND: false;

type
  line_t: 0..LINE_COUNT-1;
  recall_t: scalarset(RECALL_COUNT);
  ticket_t: 0..REQUEST_COUNT-1;
  beat_count_t: 0..2;

  host_state_t: enum { HOST_INVALID, HOST_CLEAN, HOST_DIRTY };
  response_t: enum { RSP_NONE, RSP_CLEAN, RSP_DIRTY };
  out_kind_t: enum { OUT_COMMAND, OUT_ANSWER };

  request_t: record
    line: line_t;
    write: boolean;
    ticket: ticket_t;
  end;

  -- memory command or snoop answer, in the order of the slice's decisions
  out_t: record
    kind: out_kind_t;
    line: line_t;
    write: boolean;
    ticket: ticket_t;
    rereq: boolean;
  end;

  -- The two beats of a line are told apart by count only, because they
  -- carry the same data and either order is allowed. Fresh is the data check.
  recall_entry_t: record
    busy: boolean;
    requested: boolean;
    line: line_t;
    response: response_t;
    beats: beat_count_t;
    fresh: boolean;
  end;

  -- host messages in flight for one tag; the line is known to the data
  -- check only, and not for messages of an older epoch
  h2d_slot_t: record
    line: line_t;
    response: response_t;
    beats: beat_count_t;
    fresh: boolean;
  end;

  memory_write_t: record
    line: line_t;
    write_back: boolean;
    fresh: boolean;
  end;

  flip_t: record
    active: boolean;
    next_line: 0..LINE_COUNT;
    outstanding: 0..OWN_SLOTS+RECALL_COUNT;
    snoop_wait: array [line_t] of boolean;
    extra_due: array [line_t] of boolean;
  end;

var
  -- slice
  bias: boolean;
  flip: flip_t;
  held: array [ticket_t] of request_t;
  held_count: 0..REQUEST_COUNT;
  request_total: 0..REQUEST_COUNT;
  out: array [0..OUT_SLOTS-1] of out_t;
  out_count: 0..OUT_SLOTS;

  -- top
  own: array [0..OWN_SLOTS-1] of line_t;
  own_count: 0..OWN_SLOTS;
  recall: array [recall_t] of recall_entry_t;
  answer_ready: array [line_t] of boolean;
  answer_rereq: array [line_t] of boolean;

  -- link; a tag carries the epoch bit, so host messages are kept apart by
  -- the current epoch and the one before it
  snoop_in: array [line_t] of boolean;
  h2d: array [recall_t] of h2d_slot_t;
  h2d_old: array [recall_t] of h2d_slot_t;

  -- host and memory; quiet stops every new request, snoop and host write
  host_state: array [line_t] of host_state_t;
  host_fresh: array [line_t] of boolean;
  host_snooping: array [line_t] of boolean;
  memory_fresh: array [line_t] of boolean;
  memory_queue: array [0..MEMORY_SLOTS-1] of memory_write_t;
  memory_count: 0..MEMORY_SLOTS;
  quiet: boolean;
  rest: boolean;

-- command order queue

procedure answer_ready_set(l: line_t; rereq: boolean);
begin
  assert !answer_ready[l] "two answers of one line";
  answer_ready[l] := true;
  answer_rereq[l] := rereq;
end;

procedure out_push(kind: out_kind_t; line: line_t; write: boolean; ticket: ticket_t; rereq: boolean);
begin
  assert out_count < OUT_SLOTS "command order queue overflow";
  out[out_count].kind := kind;
  out[out_count].line := line;
  if kind = OUT_COMMAND then
    out[out_count].write := write;
    out[out_count].ticket := ticket;
  else
    out[out_count].rereq := rereq;
  end;
  out_count := out_count + 1;
end;

procedure out_pop();
begin
  for i := 0 to OUT_SLOTS-2 do
    if i + 1 < out_count then
      out[i] := out[i+1];
    end;
  end;
  undefine out[out_count-1];
  out_count := out_count - 1;
end;

-- an answer at the head has no earlier command left to wait for
procedure out_settle();
begin
  while out_count > 0 & out[0].kind = OUT_ANSWER do
    answer_ready_set(out[0].line, out[0].rereq);
    out_pop();
  end;
end;

function command_count(): 0..OUT_SLOTS;
var count: 0..OUT_SLOTS;
begin
  count := 0;
  for i := 0 to OUT_SLOTS-1 do
    if i < out_count then
      if out[i].kind = OUT_COMMAND then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- the oldest request left; the others move up one place
procedure retire_ticket();
begin
  for i := 0 to REQUEST_COUNT-1 do
    if i < held_count then
      held[i].ticket := held[i].ticket - 1;
    end;
  end;
  for i := 0 to OUT_SLOTS-1 do
    if i < out_count then
      if out[i].kind = OUT_COMMAND then
        out[i].ticket := out[i].ticket - 1;
      end;
    end;
  end;
  request_total := request_total - 1;
end;

-- ownership buffer and recall buffer

procedure own_pop();
begin
  for i := 0 to OWN_SLOTS-2 do
    if i + 1 < own_count then
      own[i] := own[i+1];
    end;
  end;
  undefine own[own_count-1];
  own_count := own_count - 1;
end;

function slot_empty(slot: h2d_slot_t): boolean;
begin
  return slot.response = RSP_NONE & slot.beats = 0;
end;

procedure clear_slot(var slot: h2d_slot_t);
begin
  undefine slot;
  slot.response := RSP_NONE;
  slot.beats := 0;
end;

procedure free_recall(r: recall_t);
begin
  undefine recall[r];
  recall[r].busy := false;
  recall[r].requested := false;
  recall[r].response := RSP_NONE;
  recall[r].beats := 0;
end;

-- flip

procedure clear_flip();
begin
  undefine flip;
  flip.active := false;
end;

procedure start_flip();
begin
  flip.active := true;
  flip.next_line := 0;
  flip.outstanding := 0;
  for l: line_t do
    flip.snoop_wait[l] := false;
    flip.extra_due[l] := false;
  end;

  if PENDING_SNOOPS_JOIN_FLIP then
    for i := 0 to OUT_SLOTS-1 do
      if i < out_count then
        if out[i].kind = OUT_ANSWER then
          out[i].rereq := true;
          flip.snoop_wait[out[i].line] := true;
        end;
      end;
    end;
    for l: line_t do
      if answer_ready[l] then
        answer_rereq[l] := true;
        flip.snoop_wait[l] := true;
      end;
    end;
  end;
end;

-- a line done at the top (done_rsp or done_wb)
procedure line_done();
begin
  assert flip.active "line done without a flip";
  assert flip.outstanding > 0 "more lines done than requested";
  flip.outstanding := flip.outstanding - 1;
end;

-- memory controller

-- A write-back that nothing must wait for is done at once, which is the
-- worst case for the commands waiting in the controller.
procedure memory_push(l: line_t; write_back: boolean; fresh: boolean);
begin
  if !CONTROLLER_HOLDS_WRITES |
     (write_back & !(WRITE_BACK_BEHIND_COMMAND &
      exists i := 0 to MEMORY_SLOTS-1 do i < memory_count & memory_queue[i].line = l end)) then
    memory_fresh[l] := fresh;
  else
    assert memory_count < MEMORY_SLOTS "memory controller overflow";
    memory_queue[memory_count].line := l;
    memory_queue[memory_count].write_back := write_back;
    memory_queue[memory_count].fresh := fresh;
    memory_count := memory_count + 1;
  end;
end;

function memory_waiting(write_back: boolean): 0..MEMORY_SLOTS;
var count: 0..MEMORY_SLOTS;
begin
  count := 0;
  for i := 0 to MEMORY_SLOTS-1 do
    if i < memory_count then
      if memory_queue[i].write_back = write_back then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A read returns the last write of its line, done or waiting. The
-- controller keeps the order of commands to one line, which any controller does.
function newest_seen(l: line_t): boolean;
var seen: boolean;
begin
  seen := memory_fresh[l];
  for i := 0 to MEMORY_SLOTS-1 do
    if i < memory_count then
      if memory_queue[i].line = l then
        seen := memory_queue[i].fresh;
      end;
    end;
  end;
  return seen;
end;

function memory_may_perform(i: 0..MEMORY_SLOTS-1): boolean;
begin
  return forall j := 0 to MEMORY_SLOTS-1 do
    j >= i | memory_queue[j].line != memory_queue[i].line
  end;
end;

-- data check

-- every copy of a line but the one just written is stale
procedure make_stale(l: line_t);
begin
  memory_fresh[l] := false;
  for i := 0 to MEMORY_SLOTS-1 do
    if i < memory_count then
      if memory_queue[i].line = l then
        memory_queue[i].fresh := false;
      end;
    end;
  end;
  if host_state[l] != HOST_INVALID then
    host_fresh[l] := false;
  end;
  for r: recall_t do
    if recall[r].busy then
      if recall[r].line = l & recall[r].beats > 0 then
        recall[r].fresh := false;
      end;
    end;
    if h2d[r].beats > 0 & !isundefined(h2d[r].line) then
      if h2d[r].line = l then
        h2d[r].fresh := false;
      end;
    end;
  end;
end;

function fresh_copy(l: line_t): boolean;
begin
  return memory_fresh[l] |
    (host_state[l] != HOST_INVALID & host_fresh[l]) |
    (exists i := 0 to MEMORY_SLOTS-1 do
       i < memory_count & memory_queue[i].line = l & memory_queue[i].fresh end) |
    (exists r: recall_t do
       recall[r].busy & recall[r].line = l & recall[r].beats > 0 & recall[r].fresh end) |
    (exists r: recall_t do
       h2d[r].beats > 0 & !isundefined(h2d[r].line) & h2d[r].line = l & h2d[r].fresh end);
end;

startstate
begin
  bias := false;
  clear_flip();
  undefine held;
  held_count := 0;
  request_total := 0;
  undefine out;
  out_count := 0;

  undefine own;
  own_count := 0;
  for r: recall_t do
    free_recall(r);
    clear_slot(h2d[r]);
    clear_slot(h2d_old[r]);
  end;
  for l: line_t do
    answer_ready[l] := false;
    undefine answer_rereq[l];
    snoop_in[l] := false;
    host_state[l] := HOST_INVALID;
    undefine host_fresh[l];
    host_snooping[l] := false;
    memory_fresh[l] := true;
  end;
  undefine memory_queue;
  memory_count := 0;
  quiet := false;
  rest := false;
end;

-- accelerator request, decided in the slice's lookup

ruleset l: line_t; w: boolean do
  rule "accelerator request"
    !quiet & request_total < REQUEST_COUNT
  ==>
  var request: request_t;
  begin
    request.line := l;
    request.write := w;
    request.ticket := request_total;
    request_total := request_total + 1;

    if flip.active then
      held[held_count] := request;
      held_count := held_count + 1;
    elsif bias then
      out_push(OUT_COMMAND, l, w, request.ticket, false);
    else
      start_flip();
      held[held_count] := request;
      held_count := held_count + 1;
    end;
  end;
end;

-- snoop, decided in the slice's lookup in order with the requests

ruleset l: line_t do
  rule "slice decides snoop"
    snoop_in[l]
  ==>
  var rereq: boolean;
  begin
    snoop_in[l] := false;
    rereq := false;
    if flip.active then
      assert !flip.snoop_wait[l] "second snoop of a line before its answer";
      flip.snoop_wait[l] := true;
      rereq := true;
    elsif bias then
      bias := false;
    end;
    out_push(OUT_ANSWER, l, false, 0, rereq);
    out_settle();
  end;
end;

-- flip sequencer

rule "flip requests next line"
  flip.active & own_count < OWN_SLOTS & flip.next_line < LINE_COUNT
==>
begin
  own[own_count] := flip.next_line;
  own_count := own_count + 1;
  flip.next_line := flip.next_line + 1;
  flip.outstanding := flip.outstanding + 1;
end;

ruleset l: line_t do
  rule "flip requests line again after snoop"
    flip.active & own_count < OWN_SLOTS & flip.extra_due[l]
  ==>
  begin
    own[own_count] := l;
    own_count := own_count + 1;
    flip.extra_due[l] := false;
    flip.outstanding := flip.outstanding + 1;
  end;
end;

rule "flip writes device bias"
  flip.active & flip.next_line = LINE_COUNT & flip.outstanding = 0 &
  forall l: line_t do !flip.snoop_wait[l] & !flip.extra_due[l] end
==>
begin
  for l: line_t do
    assert newest_seen(l) "memory stale when the granule becomes device bias";
  end;
  bias := true;

  -- release splice
  for i := 0 to REQUEST_COUNT-1 do
    if i < held_count then
      out_push(OUT_COMMAND, held[i].line, held[i].write, held[i].ticket, false);
    end;
  end;
  undefine held;
  held_count := 0;
  clear_flip();
end;

-- memory port; a read is done as it arrives, and only writes hold a credit

rule "memory port takes command"
  out_count > 0 & memory_waiting(false) < COMMAND_CREDITS
==>
begin
  assert out[0].kind = OUT_COMMAND "answer left at the head of the command order";
  assert out[0].ticket = 0 "memory commands out of order";
  assert host_state[out[0].line] = HOST_INVALID "memory command while the host holds the line";
  if out[0].write then
    make_stale(out[0].line);
    memory_push(out[0].line, false, true);
  else
    assert newest_seen(out[0].line) "read returns stale data";
  end;
  out_pop();
  retire_ticket();
  out_settle();
end;

ruleset i: 0..MEMORY_SLOTS-1 do
  rule "memory controller performs write"
    i < memory_count & memory_may_perform(i)
  ==>
  begin
    memory_fresh[memory_queue[i].line] := memory_queue[i].fresh;
    for j := 0 to MEMORY_SLOTS-2 do
      if j >= i & j + 1 < memory_count then
        memory_queue[j] := memory_queue[j+1];
      end;
    end;
    undefine memory_queue[memory_count-1];
    memory_count := memory_count - 1;
  end;
end;

-- recall buffer

ruleset r: recall_t do
  rule "top reserves recall entry"
    own_count > 0 & !recall[r].busy
  ==>
  begin
    recall[r].busy := true;
    recall[r].requested := true;
    recall[r].line := own[0];
    own_pop();
  end;

  rule "top takes response"
    h2d[r].response != RSP_NONE
  ==>
  var response: response_t;
  begin
    response := h2d[r].response;
    h2d[r].response := RSP_NONE;

    -- A free entry's message is dropped and counted. Only a message that
    -- outlived two core resets can name one.
    if !recall[r].busy then
      assert isundefined(h2d[r].line) "response names a free recall entry";
    else
      assert !isundefined(h2d[r].line) "old epoch response taken for a new request";
      assert recall[r].response = RSP_NONE "second response for one tag";
      if response = RSP_CLEAN then
        assert recall[r].beats = 0 "data beat for a clean response";
        free_recall(r);
        line_done();
      else
        recall[r].response := RSP_DIRTY;
      end;
    end;
    if slot_empty(h2d[r]) then
      clear_slot(h2d[r]);
    end;
  end;

  rule "top takes data beat"
    h2d[r].beats > 0
  ==>
  begin
    if !recall[r].busy then
      assert isundefined(h2d[r].line) "data beat names a free recall entry";
    else
      assert !isundefined(h2d[r].line) "old epoch data beat taken for a new request";
      assert recall[r].beats < 2 "third data beat for one tag";
      if recall[r].beats = 0 then
        recall[r].fresh := h2d[r].fresh;
      else
        recall[r].fresh := recall[r].fresh & h2d[r].fresh;
      end;
      recall[r].beats := recall[r].beats + 1;
    end;
    h2d[r].beats := h2d[r].beats - 1;
    if slot_empty(h2d[r]) then
      clear_slot(h2d[r]);
    end;
  end;

  -- the old epoch's messages are dropped and counted
  rule "top drops old epoch messages"
    !slot_empty(h2d_old[r])
  ==>
  begin
    clear_slot(h2d_old[r]);
  end;

  rule "recall entry writes line back"
    recall[r].busy & recall[r].response = RSP_DIRTY & recall[r].beats = 2 &
    memory_waiting(true) < WRITE_BACK_CREDITS
  ==>
  begin
    memory_push(recall[r].line, true, recall[r].fresh);
    free_recall(r);
    line_done();
  end;
end;

ruleset l: line_t do
  rule "top sends snoop answer"
    answer_ready[l] & forall r: recall_t do !(recall[r].busy & recall[r].line = l) end
  ==>
  begin
    assert host_snooping[l] "answer for a snoop the host did not send";
    assert host_state[l] = HOST_INVALID "answer while the host holds the line";
    assert newest_seen(l) "host reads stale data after the answer";
    host_snooping[l] := false;
    host_state[l] := HOST_CLEAN;
    host_fresh[l] := true;

    if answer_rereq[l] then
      assert flip.active "acknowledge without a flip";
      assert flip.snoop_wait[l] "acknowledge of an unmatched snoop";
      flip.snoop_wait[l] := false;
      flip.extra_due[l] := true;
    end;
    answer_ready[l] := false;
    undefine answer_rereq[l];
  end;
end;

-- host; the link delivers in order, so a host message waits behind an
-- older one of the same tag

ruleset r: recall_t do
  rule "host answers ownership request"
    recall[r].requested & slot_empty(h2d[r])
  ==>
  var l: line_t;
  begin
    l := recall[r].line;
    h2d[r].line := l;
    if host_state[l] = HOST_DIRTY then
      h2d[r].response := RSP_DIRTY;
      h2d[r].beats := 2;
      h2d[r].fresh := host_fresh[l];
    else
      h2d[r].response := RSP_CLEAN;
    end;
    host_state[l] := HOST_INVALID;
    undefine host_fresh[l];
    recall[r].requested := false;
  end;
end;

ruleset l: line_t do
  rule "host writes line"
    !quiet & host_state[l] != HOST_INVALID
  ==>
  begin
    make_stale(l);
    host_state[l] := HOST_DIRTY;
    host_fresh[l] := true;
  end;

  rule "host drops clean line"
    !quiet & host_state[l] = HOST_CLEAN
  ==>
  begin
    host_state[l] := HOST_INVALID;
    undefine host_fresh[l];
  end;

  rule "host snoops line"
    !quiet & host_state[l] = HOST_INVALID & !host_snooping[l]
  ==>
  begin
    host_snooping[l] := true;
    snoop_in[l] := true;
  end;
end;

-- Core reset, with the host link's coherence state reset alongside: the
-- host forgets its snoops and the requests it has not answered.

function old_epoch_in_flight(): boolean;
begin
  return exists r: recall_t do !slot_empty(h2d_old[r]) end;
end;

rule "core reset"
  CORE_RESET & !quiet & !(LINK_DRAINS_BEFORE_RESET & old_epoch_in_flight())
==>
var older: h2d_slot_t;
begin
  bias := false;
  clear_flip();
  undefine held;
  held_count := 0;
  request_total := 0;
  undefine out;
  out_count := 0;
  undefine own;
  own_count := 0;
  for r: recall_t do
    free_recall(r);
  end;

  -- The epoch bit flips, so messages two epochs old read as current again.
  -- Host data that was in flight is lost, so memory is taken as the newest
  -- copy of every line that the host does not hold dirty.
  for r: recall_t do
    older := h2d_old[r];
    h2d_old[r] := h2d[r];
    h2d[r] := older;
    undefine h2d_old[r].line;
    if h2d_old[r].beats > 0 then
      h2d_old[r].fresh := false;
    end;

    -- When old messages can only be dropped, their kind does not matter.
    if LINK_DRAINS_BEFORE_RESET & !slot_empty(h2d_old[r]) then
      clear_slot(h2d_old[r]);
      h2d_old[r].response := RSP_CLEAN;
    end;
  end;
  for l: line_t do
    answer_ready[l] := false;
    undefine answer_rereq[l];
    snoop_in[l] := false;
    host_snooping[l] := false;
    if host_state[l] != HOST_DIRTY then
      memory_fresh[l] := true;
      for i := 0 to MEMORY_SLOTS-1 do
        if i < memory_count then
          if memory_queue[i].line = l then
            memory_queue[i].fresh := !exists j := 0 to MEMORY_SLOTS-1 do
              j > i & j < memory_count & memory_queue[j].line = l
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- deadlock: once nothing new comes in, every state must drain to idle

function idle(): boolean;
begin
  return !flip.active & held_count = 0 & out_count = 0 & own_count = 0 & memory_count = 0 &
    (forall r: recall_t do !recall[r].busy end) &
    (forall l: line_t do !answer_ready[l] & !snoop_in[l] end);
end;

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

invariant "host owns no line of a device-bias granule"
  bias -> forall l: line_t do host_state[l] = HOST_INVALID end;

invariant "newest data of every line kept"
  forall l: line_t do fresh_copy(l) end;

invariant "no request lost"
  request_total = held_count + command_count();

-- cases the runs must reach; a case that needs a switched-off part holds vacuously

cover "answer waits for a recall entry"
  exists l: line_t do answer_ready[l] & exists r: recall_t do recall[r].busy & recall[r].line = l end end;
cover "data beat ahead of its response"
  exists r: recall_t do recall[r].busy & recall[r].response = RSP_NONE & recall[r].beats > 0 end;
cover "dirty response ahead of its data"
  exists r: recall_t do recall[r].busy & recall[r].response = RSP_DIRTY & recall[r].beats = 0 end;
cover "snoop during a flip waits for its answer"
  flip.active & exists l: line_t do flip.snoop_wait[l] end;
cover "line requested again after a snoop"
  flip.active & exists l: line_t do flip.extra_due[l] end;
cover "snoop answer behind a memory command"
  out_count > 1 & out[out_count-1].kind = OUT_ANSWER;
cover "requests held during a flip"
  held_count = REQUEST_COUNT;
cover "write waiting in the memory controller"
  !CONTROLLER_HOLDS_WRITES | exists i := 0 to MEMORY_SLOTS-1 do i < memory_count & !memory_queue[i].write_back end;
cover "old epoch messages in flight"
  !CORE_RESET | old_epoch_in_flight();
