// -----------------------------------------------------------------------------
// lcu_slot_write_tb.sv    Acquire latency behind shared slot writes
// -----------------------------------------------------------------------------

module lcu_slot_write_tb #(
  parameter int WALKERS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam int BURST            = 24;
  localparam int PARKED           = 8;
  localparam int PROBE_DELAY      = 4;
  localparam int GRANT_LIMIT      = 8;
  localparam int HANDOFF_LIMIT    = 81;
  localparam int WAIT_LIMIT       = 400;
  localparam int ROUNDS           = 24;
  localparam int FILL_READERS     = 12;
  localparam int SHARED_ROUNDS    = 24;
  localparam int LONG_WALK        = 8;
  localparam int SHORT_WALK       = 6;
  localparam int WAITING_WALK     = 14;
  localparam int WAITING_ROUNDS   = 24;
  localparam int WALK_READERS     = 15;
  localparam int BANK_READERS [2] = '{15, 24};
  localparam int BACKLOG_FIRST    = 8;
  localparam int BACKLOG_LAST     = 22;
  localparam int BACKLOG_START    = 4;
  localparam int BACKLOG_PROBE    = 24;
  localparam int WALK_GAP         = 2;

  lcu_ring_bench #(.WALKERS(WALKERS)) tb ();

  // ---------------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------------

  // Releases the holder of a frame and waits for all its parked acquires.
  // The latency runs from the edge that takes the release to the rise of
  // the first waited grant.
  task automatic hand_off(int port, logic [11:0] frame, int waiters [$], output longint latency);
    logic [15:0] release_tag;
    int          release_key;

    release_tag = tb.push(port, frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0);
    release_key = tb.key_of(port, release_tag);
    tb.await_taken(release_key, 50);
    tb.await_grants(waiters, WAIT_LIMIT);
    latency = -1;
    if (tb.taken_at.exists(release_key) && tb.risen_at.exists(waiters[0]))
      latency = tb.risen_at[waiters[0]] - tb.taken_at[release_key];
    if (latency < 0 || latency > HANDOFF_LIMIT)
      tb.error($sformatf("hand-off of frame 0x%03h: first grant %0d cycles after the release, limit %0d",
                         frame, latency, HANDOFF_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Rounds
  // ---------------------------------------------------------------------------

  // Latency of an uncontended acquire, from the edge that takes it to the
  // rise of its grant
  task automatic probe_grant(int probe, logic [11:0] frame, int bank, int limit,
                             output longint latency);
    tb.await_grants('{probe}, limit);
    latency = -1;
    if (tb.taken_at.exists(probe) && tb.risen_at.exists(probe))
      latency = tb.risen_at[probe] - tb.taken_at[probe];
    if (latency < 0 || latency > GRANT_LIMIT)
      tb.error($sformatf("uncontended acquire of frame 0x%03h in bank %0d granted at edge %0d, limit %0d",
                         frame, bank, latency, GRANT_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Walks on one wait SRAM
  // ---------------------------------------------------------------------------

  // Both walks are on frames of bank 1, so that no grant or walk end waits at
  // bank 5 while the probe is in flight. Their 8 and 6 readers take all 16
  // slots that bank 1 holds after the initialization, so both walks read wait
  // SRAM 1, where the readers of the third frame take bank 5's slots.
  task automatic walk_round(int round, output longint latency);
    logic [11:0] walk_frame;
    logic [11:0] short_frame;
    logic [11:0] queued_frame;
    logic [11:0] free_frame;
    int          queued [$];
    int          probe;

    walk_frame   = tb.frame_at(1, 20 + round);
    short_frame  = tb.frame_at(1, 40 + round);
    queued_frame = tb.frame_at(5, 70 + round);
    free_frame   = tb.frame_at(5, 100 + round);

    tb.fresh_unit();

    tb.take_holders('{0, 1, 2}, '{walk_frame, short_frame, queued_frame});
    repeat (10) @(posedge tb.clk);
    for (int n = 0; n < LONG_WALK; n++)
      void'(tb.push(0, walk_frame, OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    for (int n = 0; n < SHORT_WALK; n++)
      void'(tb.push(1, short_frame, OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    tb.drain(100);
    repeat (30) @(posedge tb.clk);

    // Both holders leave in one cycle, the third frame's readers follow
    void'(tb.push(0, walk_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    void'(tb.push(1, short_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    repeat (round / 3) @(posedge tb.clk);
    for (int n = 0; n < PARKED; n++)
      queued.push_back(tb.key_of(2, tb.push(2, queued_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                            1'b1)));
    tb.await_taken(queued[PARKED - 1], 50);
    repeat (PROBE_DELAY + round % 3) @(posedge tb.clk);
    probe = tb.key_of(3, tb.push(3, free_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    probe_grant(probe, free_frame, 5, 200, latency);

    void'(tb.push(2, queued_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    tb.await_grants(queued, WAIT_LIMIT);
    repeat (50) @(posedge tb.clk);
    tb.all_granted();
  endtask

  // ---------------------------------------------------------------------------
  // Two full slot write queues on one wait SRAM
  // ---------------------------------------------------------------------------

  // After the initialization banks 3 and 7 hold only slots of wait SRAM 3.
  // Both walks are on frames of bank 3, so that no walker operation reaches
  // bank 7 while the probe is in flight. Readers of a fill frame keep bank 3's
  // queue full there while those of a parked frame fill bank 7's.
  task automatic shared_round(int round, output longint latency, output bit together);
    logic [11:0] first_frame;
    logic [11:0] second_frame;
    logic [11:0] fill_frame;
    logic [11:0] queued_frame;
    logic [11:0] held_frame;
    logic [11:0] free_frame;
    int          waiters [$];
    int          release_key;
    int          probe;

    first_frame  = tb.frame_at(3, 20 + round);
    second_frame = tb.frame_at(3, 40 + round);
    fill_frame   = tb.frame_at(3, 130 + round);
    queued_frame = tb.frame_at(7, 70 + round);
    held_frame   = tb.frame_at(7, 160 + round);
    free_frame   = tb.frame_at(7, 100 + round);

    tb.fresh_unit();

    // Holders
    tb.take_holders('{0, 1, 2, 2, 0}, '{first_frame, second_frame, queued_frame, fill_frame,
                                        held_frame});
    repeat (10) @(posedge tb.clk);
    for (int n = 0; n < 4; n++)
      void'(tb.push(0, first_frame, OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    for (int n = 0; n < 3; n++)
      void'(tb.push(1, second_frame, OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    tb.drain(100);
    repeat (30) @(posedge tb.clk);

    // Walks, then both queues filled
    void'(tb.push(0, first_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    void'(tb.push(1, second_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    for (int n = 0; n < FILL_READERS; n++)
      waiters.push_back(tb.key_of(0, tb.push(0, fill_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                             1'b1)));
    repeat (2 + round / 6) @(posedge tb.clk);
    for (int n = 0; n < PARKED; n++)
      waiters.push_back(tb.key_of(1, tb.push(1, queued_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                            1'b1)));
    tb.await_taken(waiters[$], 50);
    repeat (2 + round % 6) @(posedge tb.clk);

    // A release and a parked reader from lower ports reach bank 7 in the
    // probe's cycle. They move its issue two cycles on, to where bank 7's
    // queue is full while bank 3's is, and the limit still covers them. The
    // admission can hold ports while those queues are nearly full and take
    // the three in different cycles, so a split is only counted.
    release_key = tb.key_of(0, tb.push(0, held_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE,
                                       1'b0));
    waiters.push_back(tb.key_of(2, tb.push(2, queued_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                           1'b1)));
    probe = tb.key_of(3, tb.push(3, free_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    probe_grant(probe, free_frame, 7, 200, latency);
    together = tb.taken_at.exists(release_key) && tb.taken_at.exists(waiters[$]) &&
               tb.taken_at.exists(probe) && tb.taken_at[release_key] == tb.taken_at[probe] &&
               tb.taken_at[waiters[$]] == tb.taken_at[probe];

    void'(tb.push(2, queued_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    void'(tb.push(2, fill_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    tb.await_grants(waiters, WAIT_LIMIT);
    repeat (50) @(posedge tb.clk);
    tb.all_granted();
  endtask

  // ---------------------------------------------------------------------------
  // Job behind waiting slot writes
  // ---------------------------------------------------------------------------

  // The 14 readers of a frame of bank 1 take 15 of the 16 slots that bank 1
  // holds after the initialization, so their walk reads wait SRAM 1 every
  // other cycle. Readers parked back to back on a frame of bank 5 meanwhile
  // leave their slot writes waiting in bank 5's slot write queue, since the
  // wait controller takes a write only in a cycle without a walker read, and
  // their holder releases right behind them. The job must wait for those
  // writes, because its walk takes the free cycles of the SRAM and would
  // otherwise read slots that are not yet written.
  task automatic waiting_round(int round, int parked, int lead, int offset, output longint latency,
                               output bit overlap);
    logic [11:0] walk_frame;
    logic [11:0] parked_frame;
    int          walkers [$];
    int          waiters [$];

    walk_frame   = tb.frame_at(1, 20 + round);
    parked_frame = tb.frame_at(5, 40 + round);

    tb.fresh_unit();

    // Holders and the long walk
    tb.take_holders('{0, 2}, '{walk_frame, parked_frame});
    repeat (10) @(posedge tb.clk);
    for (int n = 0; n < WAITING_WALK; n++)
      walkers.push_back(tb.key_of(0, tb.push(0, walk_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                             1'b1)));
    tb.drain(100);
    repeat (30) @(posedge tb.clk);

    // Parked readers during the walk, then their holder's release
    void'(tb.push(0, walk_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    repeat (lead) @(posedge tb.clk);
    for (int n = 0; n < parked; n++)
      waiters.push_back(tb.key_of(2, tb.push(2, parked_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                             1'b1)));
    tb.await_taken(waiters[$], 50);
    repeat (offset) @(posedge tb.clk);
    hand_off(2, parked_frame, waiters, latency);

    tb.await_grants(walkers, WAIT_LIMIT);
    overlap = tb.risen_at.exists(waiters[0]) && tb.risen_at.exists(walkers[$]) &&
              tb.risen_at[waiters[0]] < tb.risen_at[walkers[$]];
    repeat (50) @(posedge tb.clk);
    tb.all_granted();
  endtask

  // ---------------------------------------------------------------------------
  // Slot writes of bank 2 behind two walks
  // ---------------------------------------------------------------------------

  // Returns early in the cycle after the given edge of the bench's count, so
  // that a request pushed then is offered at the next edge
  task automatic after_edge(longint count);
    if (tb.cycle > count)
      tb.error($sformatf("schedule behind, edge %0d passed at edge %0d", count, tb.cycle));
    while (tb.cycle < count)
      tb.next_edge();
  endtask

  // Largest distance between successive grants of one port's readers
  function automatic longint widest_gap(int keys [$]);
    longint gap = 0;
    for (int i = 1; i < keys.size(); i++)
      if (tb.risen_at.exists(keys[i]) && tb.risen_at.exists(keys[i - 1]) &&
          tb.risen_at[keys[i]] - tb.risen_at[keys[i - 1]] > gap)
        gap = tb.risen_at[keys[i]] - tb.risen_at[keys[i - 1]];
    return gap;
  endfunction

  // Walks on frames 0 and 4 start at edge r and grant on ports 0 and 1 until
  // about r+44. Readers of frame 2 park ahead of the walks, those of frame 38
  // from r+4, one an edge, and the probe on free frame 67 follows at r+24, all
  // three frames in bank 2. Requests that the admission holds back stay in
  // the port queues, while the edges of the schedule stay fixed to r.
  task automatic backlog_round(int readers, int parked, output longint accepted,
                               output longint latency, output longint gap,
                               output longint walk_first, output longint walk_last);
    logic [11:0] frames [5] = '{12'd0, 12'd4, 12'd2, 12'd38, 12'd67};
    int          banks [5]  = '{0, 4, 2, 2, 2};
    int          walk_keys [2][$];
    int          waiters [$];
    int          releases [2];
    int          probe;
    longint      start;

    tb.fresh_unit();

    foreach (frames[i])
      if (tb.frame_at(banks[i], int'(frames[i][11:3])) != frames[i])
        tb.error($sformatf("frame %0d is not in bank %0d with seed 0", frames[i], banks[i]));

    // Holders and parked readers
    tb.take_holders('{0, 1, 2, 3}, '{frames[0], frames[1], frames[2], frames[3]});
    for (int n = 0; n < WALK_READERS; n++)
      for (int port = 0; port < 2; port++)
        walk_keys[port].push_back(tb.key_of(port, tb.push(port, frames[port], OP_ACQUIRE_SHARED,
                                                          STATUS_SHARED, 1'b1)));
    tb.drain(100);
    for (int n = 0; n < readers; n++)
      waiters.push_back(tb.key_of(2, tb.push(2, frames[2], OP_ACQUIRE_SHARED, STATUS_SHARED,
                                             1'b1)));
    tb.drain(100);
    repeat (200) @(posedge tb.clk);

    // Both releases at edge r
    for (int port = 0; port < 2; port++)
      releases[port] = tb.key_of(port, tb.push(port, frames[port], OP_RELEASE_EXCLUSIVE,
                                                STATUS_EXCLUSIVE, 1'b0));
    tb.await_taken(releases[1], 50);
    tb.await_taken(releases[0], 50);
    start = tb.taken_at.exists(releases[0]) ? tb.taken_at[releases[0]] : tb.cycle;
    if (!tb.taken_at.exists(releases[1]) || tb.taken_at[releases[1]] != start)
      tb.error("releases of frames 0 and 4 not accepted in one cycle");

    // Parked readers and the probe, pushed one edge ahead of their slots
    for (int offset = BACKLOG_START; offset < BACKLOG_START + parked || offset <= BACKLOG_PROBE;
         offset++) begin
      after_edge(start + offset - 1);
      if (offset < BACKLOG_START + parked)
        waiters.push_back(tb.key_of(3, tb.push(3, frames[3], OP_ACQUIRE_SHARED, STATUS_SHARED,
                                               1'b1)));
      if (offset == BACKLOG_PROBE)
        probe = tb.key_of(2, tb.push(2, frames[4], OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b0));
    end
    probe_grant(probe, frames[4], 2, 200, latency);
    accepted = tb.taken_at.exists(probe) ? tb.taken_at[probe] - start : -1;

    // Walk rate
    tb.await_grants({walk_keys[0], walk_keys[1]}, WAIT_LIMIT);
    gap = 0;
    walk_first = -1;
    walk_last = -1;
    for (int port = 0; port < 2; port++) begin
      if (widest_gap(walk_keys[port]) > gap)
        gap = widest_gap(walk_keys[port]);
      if (tb.risen_at.exists(walk_keys[port][0]) &&
          (walk_first < 0 || tb.risen_at[walk_keys[port][0]] - start < walk_first))
        walk_first = tb.risen_at[walk_keys[port][0]] - start;
      if (tb.risen_at.exists(walk_keys[port][$]) &&
          tb.risen_at[walk_keys[port][$]] - start > walk_last)
        walk_last = tb.risen_at[walk_keys[port][$]] - start;
    end
    if (gap > WALK_GAP)
      tb.error($sformatf("walk grants on ports 0 and 1 up to %0d cycles apart, limit %0d", gap,
                         WALK_GAP));

    // Remaining readers
    void'(tb.push(2, frames[2], OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    void'(tb.push(3, frames[3], OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    tb.await_grants(waiters, WAIT_LIMIT);
    repeat (50) @(posedge tb.clk);
    tb.all_granted();
  endtask

  // After the initialization banks 1 and 5 hold only slots of wait SRAM 1,
  // so a burst on one frame of bank 1 fills that controller with slot writes
  // for about sixteen cycles while bank 5's own slot writes queue there. The
  // probe acquire then needs an entry that only the shared cycles can free.
  logic [11:0] burst_frame;
  logic [11:0] parked_frame;
  logic [11:0] probe_frame;
  int          burst_keys [$];
  int          parked_keys [$];
  int          probe_key;
  int          last_parked;
  longint      probe_latency;
  longint      burst_handoff;
  longint      parked_handoff;
  longint      round_latency;
  longint      walk_worst = 0;
  longint      shared_worst = 0;
  bit          round_together;
  int          together_rounds = 0;
  longint      waiting_worst = 0;
  bit          round_overlap;
  int          overlap_rounds = 0;
  longint      round_accepted;
  longint      round_gap;
  longint      round_first;
  longint      round_last;
  longint      backlog_worst [2] = '{0, 0};
  longint      backlog_gap [2] = '{0, 0};
  int          grants;

  initial begin
    burst_frame  = tb.frame_at(1, 20);
    parked_frame = tb.frame_at(5, 40);
    probe_frame  = tb.frame_at(5, 60);

    tb.release_resets();

    // Holders
    tb.step_name = "holders";
    tb.take_holders('{0, 1}, '{burst_frame, parked_frame});
    repeat (20) @(posedge tb.clk);

    // Burst on bank 1, parked readers on bank 5
    tb.step_name = "burst";
    @(posedge tb.clk);
    for (int n = 0; n < BURST; n++)
      burst_keys.push_back(tb.key_of(0, tb.push(0, burst_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                                1'b1)));
    for (int n = 0; n < PARKED; n++)
      parked_keys.push_back(tb.key_of(1, tb.push(1, parked_frame, OP_ACQUIRE_SHARED,
                                                 STATUS_SHARED, 1'b1)));
    last_parked = parked_keys[PARKED - 1];
    tb.await_taken(last_parked, 50);

    // Probe on a free frame of bank 5 from a quiet port, once the parked
    // readers have left their ingress and issued
    tb.step_name = "probe";
    repeat (PROBE_DELAY) @(posedge tb.clk);
    probe_key = tb.key_of(3, tb.push(3, probe_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    probe_grant(probe_key, probe_frame, 5, 100, probe_latency);
    tb.drain(100);

    // Hand-offs, one walk at a time
    tb.step_name = "burst hand-off";
    hand_off(0, burst_frame, burst_keys, burst_handoff);
    tb.step_name = "parked hand-off";
    hand_off(1, parked_frame, parked_keys, parked_handoff);

    // Holds returned
    tb.step_name = "releases";
    for (int n = 0; n < BURST; n++)
      void'(tb.push(0, burst_frame, OP_RELEASE_SHARED, STATUS_SHARED, 1'b0));
    for (int n = 0; n < PARKED; n++)
      void'(tb.push(1, parked_frame, OP_RELEASE_SHARED, STATUS_SHARED, 1'b0));
    void'(tb.push(3, probe_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    tb.drain(200);
    repeat (100) @(posedge tb.clk);

    tb.all_granted();
    grants = tb.risen_at.size();

    // Two walks on frames of bank 1 read wait SRAM 1 in every cycle while
    // readers parked on a frame of bank 5 fill its slot write queue there.
    // The probe acquire on a free frame of bank 5 follows at several offsets,
    // each round from a fresh reset.
    for (int round = 0; round < ROUNDS; round++) begin
      tb.step_name = $sformatf("walk round %0d", round);
      walk_round(round, round_latency);
      if (round_latency > walk_worst)
        walk_worst = round_latency;
    end

    // Banks 3 and 7 fill their slot write queues on wait SRAM 3 at once, and
    // the probe on a free frame of bank 7 needs an entry there. Four offsets
    // of the parked readers and six of the probe cover both parities of bank
    // 3's full cycles.
    for (int round = 0; round < SHARED_ROUNDS; round++) begin
      tb.step_name = $sformatf("shared round %0d", round);
      shared_round(round, round_latency, round_together);
      if (round_latency > shared_worst)
        shared_worst = round_latency;
      if (round_together)
        together_rounds++;
    end
    tb.step_name = "shared rounds";
    if (together_rounds == 0)
      tb.error("requests of ports 0, 2 and 3 never accepted in one cycle");

    // Five to eight readers park on a frame of bank 5 two or three cycles
    // after the release that starts the walk on bank 1, and their holder
    // releases up to two cycles behind them
    for (int round = 0; round < WAITING_ROUNDS; round++) begin
      tb.step_name = $sformatf("waiting writes round %0d", round);
      waiting_round(round, 5 + round % 4, 2 + round / 12, round / 4 % 3, round_latency,
                    round_overlap);
      if (round_latency > waiting_worst)
        waiting_worst = round_latency;
      if (round_overlap)
        overlap_rounds++;
    end
    tb.step_name = "waiting writes rounds";
    if (overlap_rounds == 0)
      tb.error("parked readers never granted while the walk on bank 1 ran");

    // Eight to 22 readers park on frame 38 of bank 2 while the walks on banks
    // 0 and 4 run, and the probe on frame 67 of bank 2 arrives mid-walk. The
    // rounds run with 15 readers on frame 2 and then with 24, which leave
    // bank 2 another mix of refilled slots for the readers of frame 38.
    foreach (BANK_READERS[i])
      for (int parked = BACKLOG_FIRST; parked <= BACKLOG_LAST; parked++) begin
        tb.step_name = $sformatf("backlog round with %0d and %0d readers", BANK_READERS[i], parked);
        backlog_round(BANK_READERS[i], parked, round_accepted, round_latency, round_gap,
                      round_first, round_last);
        $display("slot write: WALKERS %0d, %0d readers on frame 2 and %0d on frame 38 of bank 2, probe accepted at r+%0d and granted at edge %0d, walks granting from r+%0d to r+%0d at most %0d cycles apart",
                 WALKERS, BANK_READERS[i], parked, round_accepted, round_latency, round_first,
                 round_last, round_gap);
        if (round_latency > backlog_worst[i])
          backlog_worst[i] = round_latency;
        if (round_gap > backlog_gap[i])
          backlog_gap[i] = round_gap;
      end

    $display("slot write: WALKERS %0d, uncontended acquire behind %0d parked readers granted at edge %0d (limit %0d), hand-offs after %0d and %0d cycles (limit %0d), %0d grants",
             WALKERS, PARKED, probe_latency, GRANT_LIMIT, burst_handoff, parked_handoff,
             HANDOFF_LIMIT, grants);
    $display("slot write: WALKERS %0d, %0d rounds of two walks on one wait SRAM, uncontended acquire granted at edge %0d at the latest (limit %0d)",
             WALKERS, ROUNDS, walk_worst, GRANT_LIMIT);
    $display("slot write: WALKERS %0d, %0d rounds of two full slot write queues on one wait SRAM, uncontended acquire granted at edge %0d at the latest (limit %0d), three requests accepted in one cycle in %0d rounds",
             WALKERS, SHARED_ROUNDS, shared_worst, GRANT_LIMIT, together_rounds);
    $display("slot write: WALKERS %0d, %0d rounds of a job behind waiting slot writes, hand-off after %0d cycles at the latest (limit %0d), both walks granting in %0d rounds",
             WALKERS, WAITING_ROUNDS, waiting_worst, HANDOFF_LIMIT, overlap_rounds);
    foreach (BANK_READERS[i])
      $display("slot write: WALKERS %0d, %0d rounds of parked readers behind two walks with %0d readers on frame 2, uncontended acquire granted at edge %0d at the latest (limit %0d), walk grants at most %0d cycles apart (limit %0d)",
               WALKERS, BACKLOG_LAST - BACKLOG_FIRST + 1, BANK_READERS[i], backlog_worst[i],
               GRANT_LIMIT, backlog_gap[i], WALK_GAP);
    tb.finish_bench();
  end

endmodule
