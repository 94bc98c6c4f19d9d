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

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        ring_clk;
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic [3:0]  req_valid      = '0;
  logic [47:0] req_data [PORTS];
  logic [3:0]  req_ready;
  logic [3:0]  gnt_valid;
  logic [31:0] gnt_data [PORTS];
  logic [3:0]  gnt_ready      = 4'hF;
  logic        ring_in_valid  = 1'b0;
  logic [43:0] ring_in_data   = '0;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [43:0] ring_out_data;
  logic        ring_out_ready = 1'b1;

  lcu_ring_harness #(.WALKERS(WALKERS)) u_harness (.*);

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [11:0] frame;
    status_e     status;
    bit          waited;
  } expect_t;

  int          errors     = 0;
  longint      cycle      = 0;
  logic [15:0] next_tag   = '0;
  string       round_name = "start";

  expect_t     expected [int];
  bit          granted [int];
  longint      taken_at [int];
  logic [15:0] order [PORTS][$];

  // Waited grants of the running round, per port
  longint      last_grant [PORTS];
  int          walk_grants [PORTS];
  int          odd_gaps [PORTS];
  int          first_odd [PORTS];
  int          worst_gap [PORTS];

  // Reader counts from a sequence of our own, the same in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return low + int'((random_state >> 16) % longint'(high - low + 1));
  endfunction

  function automatic int key_of(int port, logic [15:0] tag);
    return port * 65536 + int'(tag);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("error at %0t: WALKERS %0d, %s: %s", $time, WALKERS, round_name, text);
  endfunction

  // Frame of a bank at a given word, seed zero. The low three frame bits
  // enter the hash by XOR, so they follow from the bank.
  function automatic logic [11:0] frame_at(int bank, int word);
    logic [11:0] frame = {9'(word), 3'b000};
    frame[2:0] = 3'(bank) ^ bank_of(frame, '0);
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Grant monitor
  // ---------------------------------------------------------------------------

  bit req_taken [PORTS];

  always @(posedge clk) begin
    cycle++;
    for (int p = 0; p < PORTS; p++) begin
      req_taken[p] = req_valid[p] && req_ready[p];
      if (req_taken[p]) begin
        automatic int key = key_of(p, req_data[p][29:14]);
        taken_at[key] = cycle;
        if (expected.exists(key) && expected[key].waited)
          order[p].push_back(req_data[p][29:14]);
      end

      if (gnt_valid[p] && gnt_ready[p]) begin
        automatic grant_t grant = grant_t'(gnt_data[p]);
        automatic int     key   = key_of(p, grant.tag);
        if (!expected.exists(key) || granted.exists(key)) begin
          error($sformatf("grant on port %0d for tag 0x%04h of frame 0x%03h without a request",
                          p, grant.tag, grant.frame));
        end else begin
          if (grant.frame != expected[key].frame || grant.status != expected[key].status ||
              grant.waited != expected[key].waited)
            error($sformatf("grant on port %0d for tag 0x%04h is frame 0x%03h status %0d waited %0d, expected 0x%03h, %0d and %0d",
                            p, grant.tag, grant.frame, grant.status, grant.waited,
                            expected[key].frame, expected[key].status, expected[key].waited));
          if (expected[key].waited) begin
            if (order[p].size() == 0 || order[p][0] != grant.tag)
              error($sformatf("grant on port %0d for tag 0x%04h out of FIFO order", p, grant.tag));
            else
              void'(order[p].pop_front());
            if (walk_grants[p] != 0) begin
              automatic int gap = int'(cycle - last_grant[p]);
              if (gap > worst_gap[p])
                worst_gap[p] = gap;
              if (gap != SPACING) begin
                if (odd_gaps[p] == 0)
                  first_odd[p] = walk_grants[p];
                odd_gaps[p]++;
              end
            end
            last_grant[p] = cycle;
            walk_grants[p]++;
          end
          granted[key] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------------------

  logic [47:0] queue [PORTS][$];

  // Queued words go out one a cycle while ready is high. A word queued just
  // after an edge is offered for the next one.
  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      if (!req_valid[p] || req_taken[p]) begin
        if (queue[p].size() != 0) begin
          req_data[p]  = queue[p].pop_front();
          req_valid[p] = 1'b1;
        end else begin
          req_valid[p] = 1'b0;
        end
      end

  function automatic logic [15:0] push(int port, logic [11:0] frame, op_e op, status_e status,
                                       bit waited);
    logic [15:0] tag = next_tag;
    next_tag++;
    if (!op[1])
      expected[key_of(port, tag)] = '{frame: frame, status: status, waited: waited};
    queue[port].push_back({15'd0, 3'(port), tag, op, frame});
    return tag;
  endfunction

  task automatic drain(int limit);
    repeat (limit) begin
      @(posedge clk);
      if (queue[0].size() == 0 && queue[1].size() == 0 && queue[2].size() == 0 &&
          queue[3].size() == 0 && req_valid == '0)
        return;
    end
    error($sformatf("requests still queued after %0d cycles", limit));
  endtask

  task automatic await_grants(int keys [$], int limit);
    repeat (limit) begin
      automatic int missing = 0;
      foreach (keys[i])
        if (!granted.exists(keys[i]))
          missing++;
      if (missing == 0)
        return;
      @(posedge clk);
    end
    error($sformatf("acquires not granted after %0d cycles", limit));
  endtask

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
      frame[i] = frame_at((first_bank + i * step) % BANKS, word + 3 * i);
      most     = counts[i] > most ? counts[i] : most;
      last     = offsets[i] > last ? offsets[i] : last;
      walk_grants[i] = 0;
      odd_gaps[i]    = 0;
      worst_gap[i]   = 0;
      order[i].delete();
    end

    // Holders
    for (int i = 0; i < frames; i++) begin
      holder[i] = push(i, frame[i], OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0);
      holders.push_back(key_of(i, holder[i]));
    end
    drain(50);
    await_grants(holders, 50);

    // Readers parked in turn over the frames
    for (int n = 0; n < most; n++)
      for (int i = 0; i < frames; i++)
        if (n < counts[i])
          readers[i].push_back(push(i, frame[i], OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    drain(4 * MOST);
    repeat (30) @(posedge clk);
    for (int i = 0; i < frames; i++)
      foreach (readers[i][n]) begin
        waiters.push_back(key_of(i, readers[i][n]));
        if (granted.exists(key_of(i, readers[i][n])))
          error($sformatf("reader %0d of frame 0x%03h granted before the release", n, frame[i]));
      end

    // Releases, each queued after the edge before its own
    for (int t = 0; t <= last; t++) begin
      @(posedge clk);
      for (int i = 0; i < frames; i++)
        if (offsets[i] == t)
          release_tag[i] = push(i, frame[i], OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0);
    end
    await_grants(waiters, WALK_LIMIT);

    released  = taken_at[key_of(0, release_tag[0])];
    last_edge = 0;
    for (int i = 0; i < frames; i++) begin
      automatic longint taken = taken_at[key_of(i, release_tag[i])];
      if (taken - released != longint'(offsets[i] - offsets[0]))
        error($sformatf("release of frame 0x%03h taken %0d edges after the first, planned %0d",
                        frame[i], taken - released, offsets[i] - offsets[0]));
      if (last_grant[i] > last_edge)
        last_edge = last_grant[i];
      if (walk_grants[i] != counts[i])
        error($sformatf("%0d of %0d readers of frame 0x%03h granted by its walk", walk_grants[i],
                        counts[i], frame[i]));
      if (odd_gaps[i] != 0) begin
        any_odd = 1'b1;
        error($sformatf("port %0d, frame 0x%03h in bank %0d, %0d readers: %0d gaps other than %0d cycles, first after grant %0d, worst %0d",
                        i, frame[i], bank_of(frame[i], '0), counts[i], odd_gaps[i], SPACING,
                        first_odd[i], worst_gap[i]));
      end
      if (worst_gap[i] > round_worst)
        round_worst = worst_gap[i];
      grants_total += walk_grants[i];
    end
    if (any_odd)
      gap_rounds++;
    finish = last_edge - 1 - released;
    if (verbose) begin
      string gaps = "";
      for (int i = 0; i < frames; i++)
        gaps = {gaps, $sformatf(" %0d", worst_gap[i])};
      $display("%s: walks end %0d cycles after the first release, worst gaps%s", round_name,
               finish, gaps);
    end

    // Readers released, and the hand-offs left to end
    for (int n = 0; n < most; n++)
      for (int i = 0; i < frames; i++)
        if (n < counts[i])
          void'(push(i, frame[i], OP_RELEASE_SHARED, STATUS_SHARED, 1'b0));
    drain(4 * MOST);
    repeat (80) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  longint alone;
  longint together;

  task automatic alone_round();
    int counts [PORTS]  = '{FIXED, 0, 0, 0};
    int offsets [PORTS] = '{0, 0, 0, 0};
    round_name = $sformatf("one walk alone, %0d readers", FIXED);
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
        round_name = $sformatf("pair round %0d, offset %0d, %0d and %0d readers",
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
      round_name = $sformatf("four round %0d, %0d, %0d, %0d and %0d readers", round, counts[0],
                             counts[1], counts[2], counts[3]);
      walk_round(4, counts, offsets, round % BANKS, round % 2 == 0 ? 1 : 3, 11 * round);
    end
    together = finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog: still running after 200 us");
    $error("watchdog");
    $finish;
  end

  initial begin
    verbose = $test$plusargs("verbose");
    for (int p = 0; p < PORTS; p++) begin
      req_data[p]   = '0;
      last_grant[p] = 0;
    end

    #100.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait (req_ready == 4'hF);
    repeat (20) @(posedge clk);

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

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule

// Four walkers with all four holders released in one cycle
module lcu_walker_rate_w4_tb;

  lcu_walker_rate_tb #(.WALKERS(4)) u_bench ();

endmodule
