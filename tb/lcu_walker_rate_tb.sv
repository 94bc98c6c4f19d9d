// -----------------------------------------------------------------------------
// lcu_walker_rate_tb.sv    Grant spacing of walks running at once
// -----------------------------------------------------------------------------

module lcu_walker_rate_tb #(
  parameter int WALKERS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam int SPACING     = 2;
  localparam int FEWEST      = 20;
  localparam int MOST        = 50;
  localparam int PASSES      = 4;
  localparam int OFFSETS     = 8;
  localparam int FOUR_ROUNDS = 8;
  localparam int FIXED       = 22;
  localparam int WALK_LIMIT  = 600;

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

  // Frame i is held on port i, its readers parked behind it, and its holder
  // released at the given offset after the first release. finish counts
  // from the edge that takes the first release to the rise of the last
  // grant, one edge before the edge that takes it.
  task automatic walk_round(int frames, int counts [PORTS], int offsets [PORTS], int first_bank,
                            int step, int word);
    logic [11:0] frame [PORTS];
    logic [15:0] holder [PORTS];
    logic [15:0] readers [PORTS][$];
    logic [15:0] release_tag [PORTS];
    int          holders [$];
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
      holder[i] = tb.push(i, frame[i], OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0);
      holders.push_back(tb.key_of(i, holder[i]));
    end
    tb.drain(50);
    tb.await_grants(holders, 50);

    // Readers parked in turn over the frames
    for (int n = 0; n < most; n++)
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
  // Cases
  // ---------------------------------------------------------------------------

  longint alone;
  longint together;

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

  // Four walkers, all holders released in one cycle
  task automatic four_case();
    int offsets [PORTS] = '{0, 0, 0, 0};
    for (int round = 0; round <= FOUR_ROUNDS; round++) begin
      int counts [PORTS];
      for (int i = 0; i < PORTS; i++)
        counts[i] = round == FOUR_ROUNDS ? FIXED : random_range(FEWEST, MOST);
      tb.step_name = $sformatf("four round %0d, %0d, %0d, %0d and %0d readers", round, counts[0],
                                counts[1], counts[2], counts[3]);
      walk_round(4, counts, offsets, round % BANKS, round % 2 == 0 ? 1 : 3, 11 * round);
    end
    together = finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    verbose = $test$plusargs("verbose");
    for (int p = 0; p < PORTS; p++)
      last_grant[p] = 0;
    tb.release_resets();

    alone_round();
    if (WALKERS >= 4) begin
      four_case();
      $display("walker rate: WALKERS %0d, %0d rounds, %0d waited grants, worst gap %0d cycles, %0d rounds with a gap other than %0d",
               WALKERS, rounds, grants_total, round_worst, gap_rounds, SPACING);
      $display("walker rate: %0d readers each, four walks end %0d cycles after the releases, one walk alone %0d",
               FIXED, together, alone);
    end else begin
      pair_case();
      $display("walker rate: WALKERS %0d, %0d rounds, %0d waited grants, worst gap %0d cycles, %0d rounds with a gap other than %0d, one walk of %0d readers ends after %0d cycles",
               WALKERS, rounds, grants_total, round_worst, gap_rounds, SPACING, FIXED, alone);
    end

    tb.finish_bench();
  end

endmodule

// Four walkers with all four holders released in one cycle
module lcu_walker_rate_w4_tb;

  lcu_walker_rate_tb #(.WALKERS(4)) u_bench ();

endmodule
