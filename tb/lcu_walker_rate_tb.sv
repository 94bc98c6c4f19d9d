// -----------------------------------------------------------------------------
// lcu_walker_rate_tb.sv    Grant spacing of walks, also under parked traffic
// -----------------------------------------------------------------------------

module lcu_walker_rate_tb #(
  parameter int WALKERS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam int SPACING        = 2;
  localparam int FEWEST         = 20;
  localparam int MOST           = 50;
  localparam int PASSES         = 4;
  localparam int OFFSETS        = 8;
  localparam int FIXED          = 22;
  localparam int WALK_LIMIT     = 600;
  localparam int PARKED_ROUNDS  = 24;
  localparam int TRAFFIC_FEWEST = 15;
  localparam int TRAFFIC_MOST   = 35;
  localparam int LEAD_MOST      = 7;
  localparam int SETTLE_CYCLES  = 40;

  lcu_ring_bench #(.WALKERS(WALKERS), .WATCHDOG_US(200)) tb ();

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  // Waited grants of the running round, per port
  longint last_grant [PORTS];
  int     walk_grants [PORTS];
  int     odd_gaps [PORTS];
  int     first_odd [PORTS];
  int     worst_gap [PORTS];

  // Reader counts from a sequence of our own, the same in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return low + int'((random_state >> 16) % longint'(high - low + 1));
  endfunction

  // Gaps between the waited grants of one port, in the order of its readers,
  // which the monitor holds to the order of the queue
  function automatic void count_gaps(int port, logic [15:0] readers [$]);
    walk_grants[port] = 0;
    odd_gaps[port]    = 0;
    worst_gap[port]   = 0;
    foreach (readers[n]) begin
      automatic int key = tb.key_of(port, readers[n]);
      if (tb.risen_at.exists(key)) begin
        if (walk_grants[port] != 0) begin
          automatic int gap = int'(tb.risen_at[key] - last_grant[port]);
          if (gap > worst_gap[port])
            worst_gap[port] = gap;
          if (gap != SPACING) begin
            if (odd_gaps[port] == 0)
              first_odd[port] = walk_grants[port];
            odd_gaps[port]++;
          end
        end
        last_grant[port] = tb.risen_at[key];
        walk_grants[port]++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Round
  // ---------------------------------------------------------------------------

  bit     verbose      = 1'b0;
  int     rounds       = 0;
  int     gap_rounds   = 0;
  int     round_worst  = 0;
  int     grants_total = 0;
  longint finish;

  // Readers of frame i parked on port i, in turn over the frames, and none
  // granted before its release
  task automatic park_readers(int frames, logic [11:0] frame [PORTS], int counts [PORTS],
                              ref logic [15:0] readers [PORTS][$], ref int waiters [$]);
    for (int n = 0; n < MOST; n++)
      for (int i = 0; i < frames; i++)
        if (n < counts[i])
          readers[i].push_back(tb.push(i, frame[i], OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    tb.drain(4 * MOST);
    repeat (30) @(posedge tb.clk);
    for (int i = 0; i < frames; i++)
      foreach (readers[i][n]) begin
        waiters.push_back(tb.key_of(i, readers[i][n]));
        if (tb.risen_at.exists(tb.key_of(i, readers[i][n])))
          tb.error($sformatf("reader %0d of frame 0x%03h granted before the release", n,
                             frame[i]));
      end
  endtask

  // Frame i is held on port i, its readers parked behind it, and its holder
  // released at the given offset after the first release. finish counts
  // from the edge that takes the first release to the rise of the last
  // grant, one edge before the edge that takes it.
  task automatic walk_round(int frames, int counts [PORTS], int offsets [PORTS], int first_bank,
                            int step, int word);
    logic [11:0] frame [PORTS];
    logic [15:0] readers [PORTS][$];
    logic [15:0] release_tag [PORTS];
    int          holder_ports [$];
    logic [11:0] holder_frames [$];
    int          waiters [$];
    int          most     = 0;
    int          last     = 0;
    bit          any_odd  = 1'b0;
    longint      released;
    longint      last_edge;

    rounds++;
    for (int i = 0; i < frames; i++) begin
      frame[i] = tb.frame_at((first_bank + i * step) % BANKS, word + 3 * i);
      most     = counts[i] > most ? counts[i] : most;
      last     = offsets[i] > last ? offsets[i] : last;
      tb.order[i].delete();
    end

    // Holders
    for (int i = 0; i < frames; i++) begin
      holder_ports.push_back(i);
      holder_frames.push_back(frame[i]);
    end
    tb.take_holders(holder_ports, holder_frames);

    park_readers(frames, frame, counts, readers, waiters);

    // Releases, each queued after the edge before its own
    for (int t = 0; t <= last; t++) begin
      @(posedge tb.clk);
      for (int i = 0; i < frames; i++)
        if (offsets[i] == t)
          release_tag[i] = tb.push(i, frame[i], OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0);
    end
    tb.await_grants(waiters, WALK_LIMIT);

    released  = tb.taken_at[tb.key_of(0, release_tag[0])];
    last_edge = 0;
    for (int i = 0; i < frames; i++) begin
      automatic longint taken = tb.taken_at[tb.key_of(i, release_tag[i])];
      count_gaps(i, readers[i]);
      if (taken - released != longint'(offsets[i] - offsets[0]))
        tb.error($sformatf("release of frame 0x%03h taken %0d edges after the first, planned %0d",
                           frame[i], taken - released, offsets[i] - offsets[0]));
      if (last_grant[i] > last_edge)
        last_edge = last_grant[i];
      if (walk_grants[i] != counts[i])
        tb.error($sformatf("%0d of %0d readers of frame 0x%03h granted by its walk", walk_grants[i],
                           counts[i], frame[i]));
      if (odd_gaps[i] != 0) begin
        any_odd = 1'b1;
        tb.error($sformatf("port %0d, frame 0x%03h in bank %0d, %0d readers: %0d gaps other than %0d cycles, first after grant %0d, worst %0d",
                           i, frame[i], bank_of(frame[i], '0), counts[i], odd_gaps[i], SPACING,
                           first_odd[i], worst_gap[i]));
      end
      if (worst_gap[i] > round_worst)
        round_worst = worst_gap[i];
      grants_total += walk_grants[i];
    end
    if (any_odd)
      gap_rounds++;
    finish = last_edge - released;
    if (verbose) begin
      string gaps = "";
      for (int i = 0; i < frames; i++)
        gaps = {gaps, $sformatf(" %0d", worst_gap[i])};
      $display("%s: walks end %0d cycles after the first release, worst gaps%s", tb.step_name,
               finish, gaps);
    end

    // Readers released, and the hand-offs left to end
    for (int n = 0; n < most; n++)
      for (int i = 0; i < frames; i++)
        if (n < counts[i])
          void'(tb.push(i, frame[i], OP_RELEASE_SHARED, STATUS_SHARED, 1'b0));
    tb.drain(4 * MOST);
    repeat (80) @(posedge tb.clk);
  endtask

  // ---------------------------------------------------------------------------
  // Round under parked traffic
  // ---------------------------------------------------------------------------

  typedef struct {
    int rounds;
    int grants;
    int worst;
    int gap_rounds;
    int lost;
    int most_lost;
  } tally_t;

  tally_t one_walk      = '{default: 0};
  tally_t two_walks     = '{default: 0};
  int     parked_rounds = PARKED_ROUNDS;

  // Walk i runs on frame i, held and released on port 0, with its readers
  // parked from port i. The traffic frame is held from port 1, and ports 1 to 3
  // park acquires on it from lead cycles before the first release. Admission
  // may hold any port back under this load, so the bench plans no acceptance
  // cycle and measures from taken_at and risen_at only.
  task automatic parked_round(int walks, int walk_bank [2], int traffic_bank, int word,
                              inout tally_t tally);
    logic [11:0] frame [PORTS];
    logic [11:0] traffic_frame;
    int          counts [PORTS];
    logic [15:0] readers [PORTS][$];
    logic [15:0] release_tag [2];
    int          holder_ports [$];
    logic [11:0] holder_frames [$];
    int          waiters [$];
    int          parked_port [$];
    logic [15:0] parked_tag [$];
    bit          parked_exclusive [$];
    bit          freed [$];
    int          lead;
    int          left;
    int          during   = 0;
    int          lost [2] = '{0, 0};
    bit          any_odd  = 1'b0;
    longint      planned;
    longint      first_grant [2];
    longint      walk_start;
    longint      walk_end;
    string       walk_text = "";

    tally.rounds++;
    for (int p = 0; p < PORTS; p++)
      tb.order[p].delete();
    for (int i = 0; i < walks; i++) begin
      frame[i]  = tb.frame_at(walk_bank[i], word + i);
      counts[i] = random_range(FEWEST, MOST);
    end
    traffic_frame = tb.frame_at(traffic_bank, word + walks);
    lead          = random_range(0, LEAD_MOST);

    // Holders
    for (int i = 0; i < walks; i++) begin
      holder_ports.push_back(0);
      holder_frames.push_back(frame[i]);
    end
    holder_ports.push_back(1);
    holder_frames.push_back(traffic_frame);
    tb.take_holders(holder_ports, holder_frames);

    park_readers(walks, frame, counts, readers, waiters);

    // Traffic parked behind the traffic holder
    for (int p = 1; p < PORTS; p++) begin
      automatic int count = random_range(TRAFFIC_FEWEST, TRAFFIC_MOST);
      repeat (count) begin
        automatic bit exclusive = random_range(0, 1) == 1;
        parked_port.push_back(p);
        parked_exclusive.push_back(exclusive);
        freed.push_back(1'b0);
        parked_tag.push_back(tb.push(p, traffic_frame,
                                     exclusive ? OP_ACQUIRE_EXCLUSIVE : OP_ACQUIRE_SHARED,
                                     exclusive ? STATUS_EXCLUSIVE : STATUS_SHARED, 1'b1));
      end
    end

    // Releases, back to back on port 0
    repeat (lead) @(posedge tb.clk);
    for (int i = 0; i < walks; i++)
      release_tag[i] = tb.push(0, frame[i], OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0);

    // The cycle count moves at the rising edge, so it is read at the falling
    // edge to avoid a race with the monitor.
    @(negedge tb.clk);
    planned = tb.cycle + 1;
    tb.await_grants(waiters, WALK_LIMIT);

    // Spacing of each walk
    walk_start = 0;
    walk_end   = 0;
    for (int i = 0; i < walks; i++) begin
      automatic int     first_key = tb.key_of(i, readers[i][0]);
      automatic longint taken     = tb.taken_at.exists(tb.key_of(0, release_tag[i])) ?
                                    tb.taken_at[tb.key_of(0, release_tag[i])] : 0;
      count_gaps(i, readers[i]);
      first_grant[i] = tb.risen_at.exists(first_key) ? tb.risen_at[first_key] : 0;
      if (walk_grants[i] != counts[i]) begin
        tb.error($sformatf("%0d of %0d readers of frame 0x%03h granted by its walk",
                           walk_grants[i], counts[i], frame[i]));
      end else begin
        lost[i] = int'(last_grant[i] - first_grant[i]) - SPACING * (counts[i] - 1);
        if (odd_gaps[i] != 0 || lost[i] != 0) begin
          any_odd = 1'b1;
          tb.error($sformatf("port %0d, frame 0x%03h in bank %0d, %0d readers: %0d gaps other than %0d cycles, first after grant %0d, worst %0d, last grant %0d cycles after the first, %0d cycles lost",
                             i, frame[i], walk_bank[i], counts[i], odd_gaps[i], SPACING,
                             first_odd[i], worst_gap[i], last_grant[i] - first_grant[i],
                             lost[i]));
        end
      end
      if (walk_start == 0 || first_grant[i] < walk_start)
        walk_start = first_grant[i];
      if (last_grant[i] > walk_end)
        walk_end = last_grant[i];
      walk_text = {walk_text, $sformatf(", walk %0d: %0d readers, release %0d late, first grant %0d after it, worst gap %0d, %0d lost",
                                        i, counts[i], taken - planned - i,
                                        first_grant[i] - taken, worst_gap[i], lost[i])};
      tally.grants += walk_grants[i];
      tally.lost   += lost[i];
      if (worst_gap[i] > tally.worst)
        tally.worst = worst_gap[i];
      if (lost[i] > tally.most_lost)
        tally.most_lost = lost[i];
    end
    if (any_odd)
      tally.gap_rounds++;

    // Traffic taken between the first and last grants of the walks
    foreach (parked_tag[n]) begin
      automatic int key = tb.key_of(parked_port[n], parked_tag[n]);
      if (tb.taken_at.exists(key) && tb.taken_at[key] >= walk_start &&
          tb.taken_at[key] <= walk_end)
        during++;
    end
    $display("%s, banks %0d%s and %0d, lead %0d, %0d parked, %0d taken during the %s%s",
             tb.step_name, walk_bank[0], walks > 1 ? $sformatf(", %0d", walk_bank[1]) : "",
             traffic_bank, lead, parked_tag.size(), during, walks > 1 ? "walks" : "walk",
             walk_text);

    // Readers released, then the traffic frame once its queues are empty. The
    // 20 idle cycles let the last acquires leave a full bank queue, which
    // could otherwise order them after the release and grant them at once.
    for (int n = 0; n < MOST; n++)
      for (int i = 0; i < walks; i++)
        if (n < counts[i])
          void'(tb.push(i, frame[i], OP_RELEASE_SHARED, STATUS_SHARED, 1'b0));
    tb.drain(4 * parked_tag.size() + 100);
    repeat (20) @(posedge tb.clk);
    foreach (parked_tag[n])
      if (tb.risen_at.exists(tb.key_of(parked_port[n], parked_tag[n])))
        tb.error($sformatf("acquire 0x%04h on port %0d of the traffic frame 0x%03h granted before its holder released",
                           parked_tag[n], parked_port[n], traffic_frame));

    // Hand-offs of the traffic frame, each grant released as it rises
    void'(tb.push(1, traffic_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    left = parked_tag.size();
    for (int t = 0; t < SETTLE_CYCLES * parked_tag.size() && left != 0; t++) begin
      @(posedge tb.clk);
      foreach (parked_tag[n])
        if (!freed[n] && tb.risen_at.exists(tb.key_of(parked_port[n], parked_tag[n]))) begin
          void'(tb.push(parked_port[n], traffic_frame,
                        parked_exclusive[n] ? OP_RELEASE_EXCLUSIVE : OP_RELEASE_SHARED,
                        parked_exclusive[n] ? STATUS_EXCLUSIVE : STATUS_SHARED, 1'b0));
          freed[n] = 1'b1;
          left--;
        end
    end
    if (left != 0)
      tb.error($sformatf("%0d of %0d acquires of the traffic frame 0x%03h not granted",
                         left, parked_tag.size(), traffic_frame));
    tb.drain(4 * parked_tag.size() + 100);
    repeat (80) @(posedge tb.clk);
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  longint alone;

  task automatic alone_round();
    int counts [PORTS]  = '{FIXED, 0, 0, 0};
    int offsets [PORTS] = '{0, 0, 0, 0};
    tb.step_name = $sformatf("one walk alone, %0d readers", FIXED);
    walk_round(1, counts, offsets, 5, 1, 400);
    alone = finish;
  endtask

  // Two walkers, the second release 0 to 7 edges after the first
  task automatic pair_case();
    for (int pass = 0; pass < PASSES; pass++)
      for (int offset = 0; offset < OFFSETS; offset++) begin
        int counts [PORTS]  = '{0, 0, 0, 0};
        int offsets [PORTS] = '{0, offset, 0, 0};
        int first = (pass * OFFSETS + offset) % BANKS;
        counts[0] = random_range(FEWEST, MOST);
        counts[1] = random_range(FEWEST, MOST);
        tb.step_name = $sformatf("pair round %0d, offset %0d, %0d and %0d readers",
                                  pass * OFFSETS + offset, offset, counts[0], counts[1]);
        walk_round(2, counts, offsets, first, 1 + pass, 7 * (pass * OFFSETS + offset));
      end
  endtask

  // One walk under parked traffic, a new pair of banks each round
  task automatic one_walk_case();
    for (int round = 0; round < parked_rounds; round++) begin
      int banks [2];
      banks[0] = round % BANKS;
      banks[1] = 0;
      tb.step_name = $sformatf("parked traffic, one walk, round %0d", round);
      parked_round(1, banks, (banks[0] + 1 + round / BANKS % (BANKS - 1)) % BANKS,
                   224 + 2 * round, one_walk);
    end
  endtask

  // Two walks under parked traffic, their holders released in consecutive
  // cycles
  task automatic two_walk_case();
    for (int round = 0; round < parked_rounds; round++) begin
      int banks [2];
      banks[0] = round % BANKS;
      banks[1] = (banks[0] + 1 + round / BANKS % 3) % BANKS;
      tb.step_name = $sformatf("parked traffic, two walks, round %0d", round);
      parked_round(2, banks, (banks[0] + 4 + round / 2 % 4) % BANKS, 288 + 3 * round,
                   two_walks);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("rounds=%d", parked_rounds));
    for (int p = 0; p < PORTS; p++)
      last_grant[p] = 0;
    tb.release_resets();

    alone_round();
    pair_case();
    one_walk_case();
    two_walk_case();

    $display("walker rate: WALKERS %0d, %0d rounds, %0d waited grants, worst gap %0d cycles, %0d rounds with a gap other than %0d, one walk of %0d readers ends after %0d cycles",
             WALKERS, rounds, grants_total, round_worst, gap_rounds, SPACING, FIXED, alone);
    $display("walker rate: parked traffic, one walk, %0d rounds, %0d waited grants, worst gap %0d cycles, %0d rounds with a gap other than %0d, %0d cycles lost, at most %0d in a walk",
             one_walk.rounds, one_walk.grants, one_walk.worst, one_walk.gap_rounds, SPACING,
             one_walk.lost, one_walk.most_lost);
    $display("walker rate: parked traffic, two walks, %0d rounds, %0d waited grants, worst gap %0d cycles, %0d rounds with a gap other than %0d, %0d cycles lost, at most %0d in a walk",
             two_walks.rounds, two_walks.grants, two_walks.worst, two_walks.gap_rounds, SPACING,
             two_walks.lost, two_walks.most_lost);
    $display("walker rate: %0d cycles", tb.cycle);

    tb.finish_bench();
  end

endmodule
