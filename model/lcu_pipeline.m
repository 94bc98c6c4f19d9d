-- -----------------------------------------------------------------------------
-- lcu_pipeline.m    Cycle model of the bank read-modify-write pipeline
-- -----------------------------------------------------------------------------
--
-- Every operation adds one to its frame entry modulo VALUES, so a stale word
-- shows as a wrong value in Update. With two values a word stale by exactly
-- two updates would pass. The outcome resources of a port request and of a
-- walker grant are free inputs of each cycle. At most one port request and
-- WALKERS walker operations arrive in a cycle, both queues are cut to two
-- entries, and the dirty word buffer to DIRTY entries over WORDS words so that
-- write-backs are forced. The write-back follows the bank exactly, because
-- Issue counts on it: the lowest eligible entry is written back in every cycle
-- without read. With as many words as entries a miss always finds a free
-- entry, so the buffer overflow check needs more words than entries, and at
-- least three entries, because a full buffer of two can have none eligible.

const
  FRAMES     : 3;
  WORDS      : 2;
  DIRTY      : 2;
  VALUES     : 2;
  PORT_DEPTH : 2;
  WALK_DEPTH : 2;
  WALKERS    : 1;
  ORDER      : PORT_DEPTH + WALK_DEPTH;
  DRAIN      : 40;

type
  Frame  : 0..FRAMES-1;
  Word   : 0..WORDS-1;
  Half   : 0..1;
  Value  : 0..VALUES-1;
  Entry  : 0..DIRTY-1;
  Data   : array [Half] of Value;
  Kind   : enum {PORT, WALK};

  Stage : record
    valid : boolean;
    frame : Frame;
    data  : Data;
  end;

  Line : record
    valid : boolean;
    word  : Word;
    data  : Data;
  end;

  WalkEntry : record
    frame : Frame;
    ahead : 0..PORT_DEPTH;
  end;

var
  sram        : array [Word] of Data;
  dirty       : array [Entry] of Line;
  settled     : array [Entry] of boolean;
  hold        : boolean;
  reserve     : boolean;
  issue       : Stage;
  memory      : Stage;
  update      : Stage;
  port_queue  : array [0..PORT_DEPTH-1] of Frame;
  port_count  : 0..PORT_DEPTH;
  walk_queue  : array [0..WALK_DEPTH-1] of WalkEntry;
  walk_count  : 0..WALK_DEPTH;
  reference   : array [Frame] of Value;
  order       : array [0..ORDER-1] of Kind;
  order_count : 0..ORDER;
  drain       : boolean;
  drain_count : 0..DRAIN;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

-- Frames 0 and 1 share word 0, the rest are alone in their word
function word_of(f: Frame): Word;
begin
  if f <= 1 then
    return 0;
  endif;
  return f - 1;
end;

function half_of(f: Frame): Half;
begin
  if f = 1 then
    return 1;
  endif;
  return 0;
end;

-- Latest value of a word half, from the reference of its frame
function latest(w: Word; h: Half): Value;
begin
  for f: Frame do
    if word_of(f) = w & half_of(f) = h then
      return reference[f];
    endif;
  end;
  return 0;
end;

function matches(s: Stage; w: Word): boolean;
begin
  return s.valid & word_of(s.frame) = w;
end;

-- Operations in flight that may still need a free entry
function pending(): 0..3;
var
  n : 0..3;
  hit : boolean;
begin
  n := 0;
  if issue.valid then
    n := n + 1;
  endif;
  if memory.valid then
    n := n + 1;
  endif;
  hit := false;
  for e: Entry do
    if dirty[e].valid & matches(update, dirty[e].word) then
      hit := true;
    endif;
  end;
  if update.valid & !hit then
    n := n + 1;
  endif;
  return n;
end;

function free_lines(): 0..DIRTY;
var
  n : 0..DIRTY;
begin
  n := 0;
  for e: Entry do
    if !dirty[e].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure order_remove(k: Kind);
var
  found : boolean;
begin
  found := false;
  for i := 0 to ORDER-2 do
    if !found & i < order_count then
      if order[i] = k then
        found := true;
      endif;
    endif;
    if found & i + 1 < order_count then
      order[i] := order[i+1];
    endif;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

-- Only an entry that was in the buffer a cycle ago and not written back then
-- can be chosen
function eligible(e: Entry): boolean;
begin
  return dirty[e].valid & settled[e] & !issue.valid
       & !matches(memory, dirty[e].word) & !matches(update, dirty[e].word);
end;

-- Lowest eligible entry, 0 for none
function writeback_choice(): 0..DIRTY;
begin
  for e: Entry do
    if eligible(e) then
      return e + 1;
    endif;
  end;
  return 0;
end;

function drained(): boolean;
begin
  return port_count = 0 & walk_count = 0 & !issue.valid & !memory.valid & !update.valid;
end;

function older_than(k: Kind): boolean;
begin
  return order_count > 0 & order[0] != k;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- arrive_port, arrive_walk: frame number + 1, 0 for none
ruleset arrive_port: 0..FRAMES do
ruleset arrive_walk: 0..FRAMES do
ruleset port_blocked: boolean do
ruleset walk_blocked: boolean do
  rule "clock"
    (arrive_port = 0 | port_count < PORT_DEPTH)
    & (arrive_walk = 0 | walk_count + WALKERS <= WALK_DEPTH)
    & (!drain | (arrive_port = 0 & arrive_walk = 0 & !port_blocked & !walk_blocked))
  ==>
  var
    port_valid : boolean;
    port_frame : Frame;
    fall       : boolean;
    take_port  : boolean;
    take_walk  : boolean;
    room       : boolean;
    base       : Data;
    hit        : boolean;
    slot       : Entry;
    w          : Word;
    e          : Entry;
    taken      : 0..1;
    next_issue : Stage;
    short      : boolean;
    was_valid  : array [Entry] of boolean;
    write_back : 0..DIRTY;
  begin
    -- Port head, an arrival falls through to an empty queue
    fall := port_count = 0 & arrive_port > 0;
    port_valid := port_count > 0 | fall;
    if port_count > 0 then
      port_frame := port_queue[0];
    elsif fall then
      port_frame := arrive_port - 1;
    endif;

    -- Arrival order, a port request ahead of a walker operation of the cycle
    if arrive_port > 0 then
      order[order_count] := PORT;
      order_count := order_count + 1;
    endif;

    -- Issue selection. An operation may count on the write-back that a hold
    -- two cycles after its issue reserves for its own Update cycle.
    room := !hold & free_lines() + (reserve ? 1 : 0) >= pending();
    short := free_lines() + (reserve ? 1 : 0) = pending();
    take_port := false;
    take_walk := false;
    if room then
      if walk_count > 0 & walk_queue[0].ahead = 0 then
        take_walk := !walk_blocked;
      elsif port_valid & !port_blocked then
        take_port := true;
      elsif walk_count > 0 then
        take_walk := !walk_blocked;
      endif;
    endif;

    -- Order of issue
    if take_port then
      assert !older_than(PORT) "port request passes an older walker operation";
      order_remove(PORT);
    endif;
    if take_walk then
      assert !older_than(WALK) | port_blocked
        "walker operation passes a port request that could issue";
      order_remove(WALK);
    endif;

    -- Write-back in a cycle without read, never under a matching operation,
    -- on the buffer as it stood at the start of the cycle. Its entry is free
    -- for Update in the same cycle.
    for i: Entry do
      was_valid[i] := dirty[i].valid;
    end;
    write_back := writeback_choice();
    if write_back > 0 then
      e := write_back - 1;
      w := dirty[e].word;
      if eligible(e) then
        sram[w] := dirty[e].data;
        undefine dirty[e];
        dirty[e].valid := false;
      endif;
    endif;

    -- Update: compare, forward, apply, write the whole word into the buffer
    if update.valid then
      w := word_of(update.frame);
      hit := false;
      for i: Entry do
        if dirty[i].valid & dirty[i].word = w then
          hit := true;
          slot := i;
        endif;
      end;
      if hit then
        base := dirty[slot].data;
      else
        base := update.data;
        assert free_lines() > 0 "dirty word buffer overflow";
        for i: Entry do
          if !dirty[i].valid then
            slot := i;
          endif;
        end;
      endif;
      assert base[0] = latest(w, 0) & base[1] = latest(w, 1) "stale word in Update";
      base[half_of(update.frame)] := (base[half_of(update.frame)] + 1) % VALUES;
      reference[update.frame] := (reference[update.frame] + 1) % VALUES;
      dirty[slot].valid := true;
      dirty[slot].word := w;
      dirty[slot].data := base;
    endif;

    for i: Entry do
      settled[i] := was_valid[i] & !(write_back = i + 1);
    end;
    hold := reserve;
    reserve := (take_port | take_walk) & short;

    -- Issue register loads
    undefine next_issue;
    next_issue.valid := false;
    if take_port then
      next_issue.valid := true;
      next_issue.frame := port_frame;
    elsif take_walk then
      next_issue.valid := true;
      next_issue.frame := walk_queue[0].frame;
    endif;

    -- Pipeline advances, the SRAM samples the Issue address
    update := memory;
    if issue.valid then
      memory.valid := true;
      memory.frame := issue.frame;
      memory.data := sram[word_of(issue.frame)];
    else
      undefine memory;
      memory.valid := false;
    endif;
    issue := next_issue;

    -- Port queue
    taken := 0;
    if take_port then
      taken := 1;
      if !fall then
        for i := 0 to PORT_DEPTH-2 do
          if i + 1 < port_count then
            port_queue[i] := port_queue[i+1];
          endif;
        end;
        port_count := port_count - 1;
        undefine port_queue[port_count];
      endif;
    endif;
    if arrive_port > 0 & !(fall & take_port) then
      port_queue[port_count] := arrive_port - 1;
      port_count := port_count + 1;
    endif;

    -- Walker queue, each entry counts the port requests ahead of it
    if take_walk then
      for i := 0 to WALK_DEPTH-2 do
        if i + 1 < walk_count then
          walk_queue[i] := walk_queue[i+1];
        endif;
      end;
      walk_count := walk_count - 1;
      undefine walk_queue[walk_count];
    endif;
    for i := 0 to WALK_DEPTH-1 do
      if i < walk_count then
        walk_queue[i].ahead := walk_queue[i].ahead - taken;
      endif;
    end;
    if arrive_walk > 0 then
      walk_queue[walk_count].frame := arrive_walk - 1;
      walk_queue[walk_count].ahead := port_count;
      walk_count := walk_count + 1;
      order[order_count] := WALK;
      order_count := order_count + 1;
    endif;

    -- Drain run ends when the pipeline is empty
    if drain then
      if drained() then
        drain := false;
        undefine drain_count;
      else
        assert drain_count < DRAIN "pipeline does not drain";
        drain_count := drain_count + 1;
      endif;
    endif;
  end;
end; end; end; end;

-- From any state the pipeline must empty once arrivals stop and every
-- resource is free
rule "stop arrivals"
  !drain & !drained()
==>
begin
  drain := true;
  drain_count := 0;
end;

-- -----------------------------------------------------------------------------
-- Reset, after the SRAM clear of initialization
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for w: Word do
    sram[w][0] := 0;
    sram[w][1] := 0;
  end;
  for e: Entry do
    undefine dirty[e];
    dirty[e].valid := false;
    settled[e] := false;
  end;
  hold := false;
  reserve := false;
  undefine issue;
  issue.valid := false;
  undefine memory;
  memory.valid := false;
  undefine update;
  update.valid := false;
  undefine port_queue;
  port_count := 0;
  undefine walk_queue;
  walk_count := 0;
  for f: Frame do
    reference[f] := 0;
  end;
  undefine order;
  order_count := 0;
  drain := false;
  undefine drain_count;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one buffer line per word"
  forall i: Entry do forall j: Entry do
    (i != j & dirty[i].valid & dirty[j].valid) -> dirty[i].word != dirty[j].word
  end end;

invariant "order list matches the queues"
  order_count = port_count + walk_count;
