-- -----------------------------------------------------------------------------
-- lcu_messages.m    Message protocol model of the lock hand-off
-- -----------------------------------------------------------------------------
--
-- One bank holds every frame. Each requester has its own grant port, at most
-- one operation outstanding and takes its grant at once, so lane room is never
-- short. Bank operations are atomic from Issue to Outcome, a walker read is
-- taken and decided in one step, and walker results other than the end result
-- reach the walker at once. A walker stops at the dispatched tail and forms its
-- end operation in the step that allows it. Ingress and the request switch are
-- one FIFO. Free-list commands are atomic at their controller, a chain goes to
-- any free list and a pop may come from any list. Releases that do not match
-- the entry are not generated. The default size cannot refuse a walker grant
-- with a later grant in flight, so the make fragment also runs four requesters
-- with at most one reader.

const
  REQUESTERS   : 3;
  FRAMES       : 1;
  WALKERS      : 1;
  MACROS       : 2;
  MACRO_SLOTS  : 3;
  SLOTS        : MACROS * MACRO_SLOTS;
  MAX_READERS  : 2;
  JOB_DEPTH    : 1;
  WRITE_DEPTH  : 2;
  WALK_DEPTH   : 2;
  BUFFER_DEPTH : 2;

  -- Known hazards, 0 keeps the correct rule
  EARLY_JOB    : 0;
  SKIP_HEAD    : 0;

type
  Requester : scalarset(REQUESTERS);
  Frame     : scalarset(FRAMES);
  Walker    : scalarset(WALKERS);
  Slot      : scalarset(SLOTS);
  List      : 0..MACROS-1;
  Readers   : 0..MAX_READERS;
  Reason    : enum {TAIL, WRITER_WAITS, COUNT_FULL, WRITER_GRANTED};
  Phase     : enum {IDLE, ACQUIRING, HOLDING, RELEASING};

  SlotData : record
    next      : Slot;
    tag       : Requester;
    exclusive : boolean;
  end;

  Request : record
    source    : Requester;
    frame     : Frame;
    release   : boolean;
    exclusive : boolean;
  end;

  Entry : record
    writer  : boolean;
    readers : Readers;
    queued  : boolean;
    handoff : boolean;
    head    : Slot;
    tail    : Slot;
  end;

  SlotWrite : record
    slot : Slot;
    data : SlotData;
  end;

  Job : record
    frame     : Frame;
    head      : Slot;
    tail      : Slot;
    writer_ok : boolean;
  end;

  PendingJob : record
    job    : Job;
    writes : 0..WRITE_DEPTH;
  end;

  WalkerOp : record
    finish : boolean;
    walker : Walker;
    frame  : Frame;
    slot   : Slot;
    waiter : SlotData;
    first  : boolean;
    reason : Reason;
    ahead  : 0..REQUESTERS;
  end;

  EndResult : record
    valid      : boolean;
    list_empty : boolean;
    tail       : Slot;
    new_job    : boolean;
    job        : Job;
    writes     : 0..WRITE_DEPTH;
  end;

  RequesterState : record
    phase     : Phase;
    frame     : Frame;
    exclusive : boolean;
    held      : boolean;
    parked    : boolean;
  end;

  Park : record
    source : Requester;
    slot   : Slot;
  end;

  ParkList : record
    count : 0..REQUESTERS;
    item  : array [0..REQUESTERS-1] of Park;
  end;

  WalkerState : record
    busy         : boolean;
    job          : Job;
    cur          : Slot;
    first        : boolean;
    op_valid     : boolean;
    op           : WalkerOp;
    in_flight    : 0..REQUESTERS;
    stopped      : boolean;
    refused      : boolean;
    reason       : Reason;
    end_sent     : boolean;
    after        : Slot;
    chain_first  : Slot;
    chain_last   : Slot;
    chain_length : 0..SLOTS;
    result       : EndResult;
    pushing      : boolean;
  end;

var
  requester    : array [Requester] of RequesterState;
  port_queue   : array [0..REQUESTERS-1] of Request;
  port_count   : 0..REQUESTERS;
  entry        : array [Frame] of Entry;
  parked       : array [Frame] of ParkList;
  walk_queue   : array [0..WALK_DEPTH-1] of WalkerOp;
  walk_count   : 0..WALK_DEPTH;
  write_queue  : array [0..WRITE_DEPTH-1] of SlotWrite;
  write_count  : 0..WRITE_DEPTH;
  jobs         : array [0..JOB_DEPTH-1] of PendingJob;
  job_count    : 0..JOB_DEPTH;
  buffer       : array [0..BUFFER_DEPTH-1] of Slot;
  buffer_count : 0..BUFFER_DEPTH;
  memory       : array [Slot] of SlotData;
  filled       : array [Slot] of boolean;
  free_head    : array [List] of Slot;
  free_tail    : array [List] of Slot;
  free_length  : array [List] of 1..SLOTS;
  walker       : array [Walker] of WalkerState;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function pool_exhausted(): boolean;
begin
  return forall k: List do free_length[k] = 1 end;
end;

function frame_free(e: Entry): boolean;
begin
  return !e.writer & e.readers = 0;
end;

-- Next pointer as the controller will hold it once queued writes are taken
function link(s: Slot): Slot;
var
  n     : Slot;
  found : boolean;
begin
  found := false;
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_count then
      if write_queue[i].slot = s then
        n := write_queue[i].data.next;
        found := true;
      endif;
    endif;
  end;
  if !found then
    n := memory[s].next;
  endif;
  return n;
end;

procedure take_buffer();
begin
  for i := 0 to BUFFER_DEPTH-2 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i+1];
    endif;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure queue_write(s: Slot; next: Slot; source: Requester; exclusive: boolean);
begin
  assert write_count < WRITE_DEPTH "slot write without queue room";
  write_queue[write_count].slot := s;
  write_queue[write_count].data.next := next;
  write_queue[write_count].data.tag := source;
  write_queue[write_count].data.exclusive := exclusive;
  write_count := write_count + 1;
end;

procedure park(f: Frame; r: Requester; s: Slot);
begin
  requester[r].parked := true;
  parked[f].item[parked[f].count].source := r;
  parked[f].item[parked[f].count].slot := s;
  parked[f].count := parked[f].count + 1;
end;

procedure unpark(f: Frame);
begin
  for i := 0 to REQUESTERS-2 do
    if i + 1 < parked[f].count then
      parked[f].item[i] := parked[f].item[i+1];
    endif;
  end;
  parked[f].count := parked[f].count - 1;
  undefine parked[f].item[parked[f].count];
end;

-- The grant port takes every grant at once
procedure send_grant(r: Requester; f: Frame; busy: boolean; exclusive: boolean; waited: boolean);
begin
  assert requester[r].phase = ACQUIRING & requester[r].frame = f
    "grant that no acquire waits for";
  if busy then
    assert !requester[r].held "busy for a held frame";
    requester[r].phase := IDLE;
    undefine requester[r].frame;
    undefine requester[r].exclusive;
  else
    assert exclusive = requester[r].exclusive & requester[r].held & waited = requester[r].parked
      "grant of the wrong mode";
    requester[r].phase := HOLDING;
    requester[r].parked := false;
  endif;
end;

-- Values that no rule reads again are undefined, so that otherwise equal states
-- merge. A wrong guess here shows up as a read of an undefined value.
procedure stop_reads(w: Walker);
begin
  walker[w].stopped := true;
  undefine walker[w].cur;
  undefine walker[w].first;
  undefine walker[w].job.tail;
  undefine walker[w].job.writer_ok;
end;

-- Steps that only the walker sees are taken at once. They commute with every
-- other rule and touch no property, so no ordering is lost.
procedure settle(w: Walker);
begin
  if walker[w].busy & !walker[w].stopped & walker[w].cur = walker[w].job.tail then
    stop_reads(w);
    walker[w].reason := TAIL;
  endif;

  -- End operation once every grant result is in
  if walker[w].busy & walker[w].stopped & !walker[w].end_sent & !walker[w].op_valid
      & walker[w].in_flight = 0 then
    undefine walker[w].op;
    walker[w].op.finish := true;
    walker[w].op.walker := w;
    walker[w].op.frame := walker[w].job.frame;
    walker[w].op.reason := walker[w].reason;
    walker[w].op_valid := true;
    walker[w].end_sent := true;
    undefine walker[w].job;
    undefine walker[w].reason;
    undefine walker[w].refused;
  endif;
end;

procedure start_walk(w: Walker; j: Job);
begin
  undefine walker[w];
  walker[w].busy := true;
  walker[w].job := j;
  walker[w].cur := j.head;
  undefine walker[w].job.head;
  walker[w].first := true;
  walker[w].op_valid := false;
  walker[w].in_flight := 0;
  walker[w].stopped := false;
  walker[w].refused := false;
  walker[w].end_sent := false;
  walker[w].chain_length := 0;
  walker[w].result.valid := false;
  walker[w].pushing := false;
  settle(w);
end;

procedure stop_walker(w: Walker);
begin
  undefine walker[w];
  walker[w].busy := false;
  walker[w].op_valid := false;
  walker[w].result.valid := false;
  walker[w].pushing := false;
  walker[w].chain_length := 0;
end;

-- A freed slot keeps only its link, the fill flag marks stale contents
procedure forget_chain(w: Walker);
var
  c : Slot;
  i : 1..SLOTS+1;
begin
  c := walker[w].chain_first;
  i := 1;
  while i <= walker[w].chain_length do
    undefine memory[c].tag;
    undefine memory[c].exclusive;
    filled[c] := false;
    if i < walker[w].chain_length then
      c := memory[c].next;
    endif;
    i := i + 1;
  end;
end;

-- Continue after the end result and the chain push
procedure next_walk(w: Walker);
var
  result : EndResult;
begin
  result := walker[w].result;
  if result.new_job then
    start_walk(w, result.job);
  else
    stop_walker(w);
  endif;
end;

procedure slot_written();
begin
  for i := 0 to JOB_DEPTH-1 do
    if i < job_count then
      if jobs[i].writes > 0 then
        jobs[i].writes := jobs[i].writes - 1;
      endif;
    endif;
  end;
  for w: Walker do
    if walker[w].result.valid then
      if walker[w].result.writes > 0 then
        walker[w].result.writes := walker[w].result.writes - 1;
      endif;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Bank operations
-- -----------------------------------------------------------------------------

function port_can_issue(): boolean;
var
  request : Request;
begin
  if port_count = 0 then
    return false;
  endif;
  request := port_queue[0];
  if request.release then
    return job_count < JOB_DEPTH;
  endif;
  return (buffer_count >= 2 | pool_exhausted())
       & write_count < WRITE_DEPTH;
end;

procedure acquire(request: Request);
var
  f  : Frame;
  r  : Requester;
  e  : Entry;
  ok : boolean;
  s0 : Slot;
  s1 : Slot;
begin
  f := request.frame;
  r := request.source;
  e := entry[f];
  if request.exclusive then
    ok := frame_free(e) & !e.queued;
  else
    ok := !e.writer & e.readers < MAX_READERS & !e.queued;
  endif;

  -- Immediate grant
  if ok then
    assert parked[f].count = 0 "immediate grant passes a parked request";
    if request.exclusive then
      e.writer := true;
    else
      e.readers := e.readers + 1;
    endif;
    requester[r].held := true;
    send_grant(r, f, false, request.exclusive, false);

  -- First waiter
  elsif !e.queued then
    if buffer_count >= 2 then
      s0 := buffer[0];
      s1 := buffer[1];
      take_buffer();
      take_buffer();
      queue_write(s0, s1, r, request.exclusive);
      e.head := s0;
      e.tail := s1;
      e.queued := true;
      park(f, r, s0);
    else
      assert pool_exhausted() "busy with slots in the free lists";
      send_grant(r, f, true, request.exclusive, false);
    endif;

  -- Later waiter
  else
    if buffer_count >= 1 then
      s0 := buffer[0];
      take_buffer();
      queue_write(e.tail, s0, r, request.exclusive);
      park(f, r, e.tail);
      e.tail := s0;
    else
      assert pool_exhausted() "busy with slots in the free lists";
      send_grant(r, f, true, request.exclusive, false);
    endif;
  endif;
  entry[f] := e;
end;

procedure release(request: Request);
var
  f         : Frame;
  e         : Entry;
  was_full  : boolean;
begin
  f := request.frame;
  e := entry[f];
  was_full := e.readers = MAX_READERS;
  if request.exclusive then
    assert e.writer "exclusive release of a frame without writer";
    e.writer := false;
  else
    assert e.readers > 0 "shared release of a frame without readers";
    e.readers := e.readers - 1;
  endif;
  requester[request.source].held := false;
  requester[request.source].phase := IDLE;
  undefine requester[request.source].frame;
  undefine requester[request.source].exclusive;

  -- Hand-off
  if e.queued & !e.handoff & (frame_free(e) | (!request.exclusive & was_full)) then
    assert job_count < JOB_DEPTH "release without job room";
    jobs[job_count].job.frame := f;
    jobs[job_count].job.head := e.head;
    jobs[job_count].job.tail := e.tail;
    jobs[job_count].job.writer_ok := frame_free(e);
    jobs[job_count].writes := write_count;
    job_count := job_count + 1;
    e.handoff := true;
  endif;
  entry[f] := e;
end;

procedure walker_grant(op: WalkerOp);
var
  f  : Frame;
  e  : Entry;
  ok : boolean;
  w  : Walker;
  r  : Requester;
begin
  f := op.frame;
  e := entry[f];
  w := op.walker;
  assert e.queued & e.handoff "walker grant without a walk";
  ok := op.slot = e.head | SKIP_HEAD = 1;
  if op.waiter.exclusive then
    ok := ok & frame_free(e) & op.first;
  else
    ok := ok & !e.writer & e.readers < MAX_READERS;
  endif;

  -- Wakeup
  if ok then
    r := op.waiter.tag;
    assert parked[f].count > 0 "walker grant on an empty list";
    assert parked[f].item[0].slot = op.slot & parked[f].item[0].source = r
      "walker grant out of parking order";
    unpark(f);
    if op.waiter.exclusive then
      e.writer := true;
    else
      e.readers := e.readers + 1;
    endif;
    e.head := op.waiter.next;
    requester[r].held := true;
    send_grant(r, f, false, op.waiter.exclusive, true);

    -- Granted slot is only a link from here on
    undefine memory[op.slot].tag;
    undefine memory[op.slot].exclusive;
  endif;
  entry[f] := e;

  -- Result to the walker
  assert walker[w].busy & walker[w].in_flight > 0 "grant result without a grant in flight";
  walker[w].in_flight := walker[w].in_flight - 1;
  if ok then
    assert !walker[w].refused "grant accepted after a refusal";
    if walker[w].chain_length = 0 then
      walker[w].chain_first := op.slot;
    endif;
    walker[w].chain_last := op.slot;
    walker[w].chain_length := walker[w].chain_length + 1;
    walker[w].after := op.waiter.next;
  else
    assert !op.waiter.exclusive "writer grant refused";
    walker[w].refused := true;
    stop_reads(w);
    walker[w].reason := COUNT_FULL;
  endif;
  settle(w);
end;

procedure walker_end(op: WalkerOp);
var
  f      : Frame;
  e      : Entry;
  w      : Walker;
  result : EndResult;
begin
  f := op.frame;
  e := entry[f];
  w := op.walker;
  assert e.queued & e.handoff "walker end without a walk";
  assert walker[w].busy & walker[w].end_sent & walker[w].in_flight = 0 "unexpected walker end";
  undefine result;
  result.valid := true;
  result.writes := write_count;
  result.list_empty := e.head = e.tail;
  result.new_job := false;

  -- Empty list, tail slot leaves with the chain
  if result.list_empty then
    result.tail := e.tail;
    e.queued := false;
    e.handoff := false;
    undefine e.head;
    undefine e.tail;

  -- Re-dispatch to the same walker
  elsif frame_free(e)
      | ((op.reason = TAIL | op.reason = COUNT_FULL) & !e.writer & e.readers < MAX_READERS) then
    result.new_job := true;
    result.job.frame := f;
    result.job.head := e.head;
    result.job.tail := e.tail;
    result.job.writer_ok := frame_free(e);
  else
    e.handoff := false;
  endif;
  entry[f] := e;
  walker[w].result := result;
end;

procedure pop_port();
begin
  for i := 0 to REQUESTERS-2 do
    if i + 1 < port_count then
      port_queue[i] := port_queue[i+1];
    endif;
  end;
  port_count := port_count - 1;
  undefine port_queue[port_count];
  for i := 0 to WALK_DEPTH-1 do
    if i < walk_count then
      if walk_queue[i].ahead > 0 then
        walk_queue[i].ahead := walk_queue[i].ahead - 1;
      endif;
    endif;
  end;
end;

procedure pop_walk();
begin
  for i := 0 to WALK_DEPTH-2 do
    if i + 1 < walk_count then
      walk_queue[i] := walk_queue[i+1];
    endif;
  end;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];
end;

-- Port request is the older head, or no walker operation waits
rule "bank issues port request"
  port_can_issue() & (walk_count = 0 | walk_queue[0].ahead > 0)
==>
var
  request : Request;
begin
  request := port_queue[0];
  pop_port();
  if request.release then
    release(request);
  else
    acquire(request);
  endif;
end;

-- Walker operation is older, or passes a port request that cannot issue
rule "bank issues walker operation"
  walk_count > 0 & (port_count = 0 | walk_queue[0].ahead = 0 | !port_can_issue())
==>
var
  op : WalkerOp;
begin
  op := walk_queue[0];
  pop_walk();
  if op.finish then
    walker_end(op);
  else
    walker_grant(op);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Wait controllers and free lists
-- -----------------------------------------------------------------------------

rule "controller takes bank slot write"
  write_count > 0
==>
begin
  memory[write_queue[0].slot] := write_queue[0].data;
  filled[write_queue[0].slot] := true;
  for i := 0 to WRITE_DEPTH-2 do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i+1];
    endif;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];
  slot_written();
end;

ruleset k: List do
  rule "free list pops to bank"
    buffer_count < BUFFER_DEPTH & free_length[k] > 1
  ==>
  var
    s : Slot;
  begin
    s := free_head[k];
    free_head[k] := memory[s].next;
    free_length[k] := free_length[k] - 1;
    filled[s] := false;
    undefine memory[s].next;
    buffer[buffer_count] := s;
    buffer_count := buffer_count + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Job switch
-- -----------------------------------------------------------------------------

ruleset w: Walker do
  rule "job switch releases job"
    job_count > 0 & !walker[w].busy & (jobs[0].writes = 0 | EARLY_JOB = 1)
  ==>
  var
    i : 0..JOB_DEPTH;
  begin
    start_walk(w, jobs[0].job);
    i := 0;
    while i + 1 < job_count do
      jobs[i] := jobs[i+1];
      i := i + 1;
    end;
    job_count := job_count - 1;
    undefine jobs[job_count];
  end;
end;

-- -----------------------------------------------------------------------------
-- Walkers
-- -----------------------------------------------------------------------------

ruleset w: Walker do

  -- Read, controller take and decision in one step, the data is the slot as
  -- its controller holds it when the read is taken
  rule "walker reads slot"
    walker[w].busy & !walker[w].stopped & !walker[w].op_valid
    & walker[w].cur != walker[w].job.tail
  ==>
  var
    s     : Slot;
    f     : Frame;
    data  : SlotData;
    found : boolean;
  begin
    s := walker[w].cur;
    f := walker[w].job.frame;
    assert filled[s] "walker reads a slot before its fill write";
    found := exists i: 0..REQUESTERS-1 do
               i < parked[f].count
               & parked[f].item[i].slot = s
               & parked[f].item[i].source = memory[s].tag
             end;
    assert found "walker reads a slot that holds no waiter of its frame";
    data := memory[s];
    undefine walker[w].op;
    walker[w].op.finish := false;
    walker[w].op.walker := w;
    walker[w].op.frame := f;
    walker[w].op.slot := s;
    walker[w].op.waiter := data;
    if data.exclusive then
      if walker[w].first & walker[w].job.writer_ok then
        walker[w].op.first := true;
        walker[w].op_valid := true;
        walker[w].reason := WRITER_GRANTED;
      else
        undefine walker[w].op;
        walker[w].reason := WRITER_WAITS;
      endif;
      stop_reads(w);
    else
      walker[w].op_valid := true;
      walker[w].cur := data.next;
      walker[w].first := false;
    endif;
    settle(w);
  end;

  rule "walker sends operation"
    walker[w].op_valid & walk_count + WALKERS <= WALK_DEPTH
  ==>
  begin
    walk_queue[walk_count] := walker[w].op;
    walk_queue[walk_count].ahead := port_count;
    walk_count := walk_count + 1;
    if !walker[w].op.finish then
      walker[w].in_flight := walker[w].in_flight + 1;
    endif;
    walker[w].op_valid := false;
    undefine walker[w].op;
    settle(w);
  end;

  rule "walker takes end result"
    walker[w].result.valid & !walker[w].pushing & (walker[w].result.writes = 0 | EARLY_JOB = 1)
  ==>
  begin
    if walker[w].result.list_empty then
      assert walker[w].chain_length > 0 & walker[w].after = walker[w].result.tail
        "emptied list does not end at the last granted slot";
      walker[w].chain_last := walker[w].result.tail;
      walker[w].chain_length := walker[w].chain_length + 1;
    endif;
    undefine walker[w].after;
    if walker[w].chain_length > 0 then
      walker[w].pushing := true;
    else
      next_walk(w);
    endif;
  end;

  -- Any list may take the chain
  ruleset k: List do
    rule "free list takes walker chain"
      walker[w].pushing
    ==>
    begin
      forget_chain(w);
      memory[free_tail[k]].next := walker[w].chain_first;
      free_tail[k] := walker[w].chain_last;

      -- The link out of a list tail is stale until the next push writes it
      undefine memory[free_tail[k]].next;
      free_length[k] := free_length[k] + walker[w].chain_length;
      next_walk(w);
    end;
  end;

end;

-- -----------------------------------------------------------------------------
-- Requesters
-- -----------------------------------------------------------------------------

ruleset r: Requester do

  ruleset f: Frame do
    ruleset exclusive: boolean do
      rule "requester sends acquire"
        requester[r].phase = IDLE
      ==>
      begin
        requester[r].phase := ACQUIRING;
        requester[r].frame := f;
        requester[r].exclusive := exclusive;
        port_queue[port_count].source := r;
        port_queue[port_count].frame := f;
        port_queue[port_count].release := false;
        port_queue[port_count].exclusive := exclusive;
        port_count := port_count + 1;
      end;
    end;
  end;

  rule "requester sends release"
    requester[r].phase = HOLDING
  ==>
  begin
    requester[r].phase := RELEASING;
    port_queue[port_count].source := r;
    port_queue[port_count].frame := requester[r].frame;
    port_queue[port_count].release := true;
    port_queue[port_count].exclusive := requester[r].exclusive;
    port_count := port_count + 1;
  end;

end;

-- -----------------------------------------------------------------------------
-- Reset and initialization
-- -----------------------------------------------------------------------------

startstate "init done"
var
  count : 0..SLOTS;
  k     : List;
begin
  undefine requester;
  for r: Requester do
    requester[r].phase := IDLE;
    requester[r].held := false;
    requester[r].parked := false;
  end;
  undefine port_queue;
  port_count := 0;
  for f: Frame do
    undefine entry[f];
    entry[f].writer := false;
    entry[f].readers := 0;
    entry[f].queued := false;
    entry[f].handoff := false;
    undefine parked[f];
    parked[f].count := 0;
  end;
  undefine walk_queue;
  walk_count := 0;
  undefine write_queue;
  write_count := 0;
  undefine jobs;
  job_count := 0;
  undefine buffer;
  buffer_count := 0;

  -- Each macro starts one free list
  undefine memory;
  for s: Slot do
    filled[s] := false;
  end;
  count := 0;
  for s: Slot do
    k := count / MACRO_SLOTS;
    if count % MACRO_SLOTS = 0 then
      free_head[k] := s;
      free_length[k] := 1;
    else
      memory[free_tail[k]].next := s;
      free_length[k] := free_length[k] + 1;
    endif;
    free_tail[k] := s;
    count := count + 1;
  end;

  for w: Walker do
    stop_walker(w);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

function writers(f: Frame): 0..REQUESTERS;
var
  n : 0..REQUESTERS;
begin
  n := 0;
  for r: Requester do
    if requester[r].held then
      if requester[r].frame = f & requester[r].exclusive then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function readers(f: Frame): 0..REQUESTERS;
var
  n : 0..REQUESTERS;
begin
  n := 0;
  for r: Requester do
    if requester[r].held then
      if requester[r].frame = f & !requester[r].exclusive then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

invariant "ownership"
  forall f: Frame do
    writers(f) <= 1
    & (writers(f) = 1 -> readers(f) = 0)
    & readers(f) <= MAX_READERS
    & entry[f].writer = (writers(f) = 1)
    & entry[f].readers = readers(f)
  end;

-- Places a slot is found in by following the live structures
function places(s: Slot): 0..255;
var
  n    : 0..255;
  c    : Slot;
  done : boolean;
begin
  n := 0;
  for k: List do
    c := free_head[k];
    for i := 1 to free_length[k] do
      if c = s then
        n := n + 1;
      endif;
      if i < free_length[k] then
        c := memory[c].next;
      endif;
    end;
  end;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < buffer_count then
      if buffer[i] = s then
        n := n + 1;
      endif;
    endif;
  end;
  for f: Frame do
    if entry[f].queued then
      c := entry[f].head;
      done := false;
      for i := 1 to SLOTS do
        if !done then
          if c = s then
            n := n + 1;
          endif;
          if c = entry[f].tail then
            done := true;
          else
            c := link(c);
          endif;
        endif;
      end;
    endif;
  end;
  for w: Walker do
    if walker[w].chain_length > 0 then
      c := walker[w].chain_first;
      for i := 1 to walker[w].chain_length do
        if c = s then
          n := n + 1;
        endif;
        if i < walker[w].chain_length then
          c := memory[c].next;
        endif;
      end;
    endif;
    if walker[w].result.valid & !walker[w].pushing then
      if walker[w].result.list_empty then
        if walker[w].result.tail = s then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  return n;
end;

invariant "slots conserved"
  forall s: Slot do places(s) = 1 end;

function list_end(k: List): Slot;
var
  c : Slot;
  i : 1..SLOTS;
begin
  c := free_head[k];
  i := 1;
  while i < free_length[k] do
    c := memory[c].next;
    i := i + 1;
  end;
  return c;
end;

function free_total(): 0..SLOTS;
var
  n : 0..SLOTS;
begin
  n := 0;
  for k: List do
    n := n + free_length[k];
  end;
  return n;
end;

invariant "free lists end at their tails"
  forall k: List do list_end(k) = free_tail[k] end;

invariant "parked requesters match the lists"
  forall f: Frame do
    (entry[f].queued -> parked[f].count > 0 | entry[f].handoff)
    & (!entry[f].queued -> parked[f].count = 0 & !entry[f].handoff)
    & (parked[f].count > 0 -> entry[f].queued & parked[f].item[0].slot = entry[f].head)
  end;

liveness "every request completes and every slot returns"
  (forall r: Requester do requester[r].phase = IDLE end)
  & (forall w: Walker do !walker[w].busy end)
  & (forall f: Frame do !entry[f].queued end)
  & free_total() + buffer_count = SLOTS;
