// -----------------------------------------------------------------------------
// lcu_slot_write_tb.sv    Acquire latency behind shared slot writes
// -----------------------------------------------------------------------------

module lcu_slot_write_tb #(
  parameter int WALKERS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam int BURST         = 24;
  localparam int PARKED        = 8;
  localparam int PROBE_DELAY   = 4;
  localparam int GRANT_LIMIT   = 8;
  localparam int HANDOFF_LIMIT = 81;
  localparam int WAIT_LIMIT    = 400;
  localparam int ROUNDS        = 24;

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
  string       step_name  = "start";

  expect_t     expected [int];
  longint      taken_at [int];
  longint      risen_at [int];
  logic [15:0] order [PORTS][$];

  function automatic int key_of(int port, logic [15:0] tag);
    return port * 65536 + int'(tag);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("error at %0t: WALKERS %0d, %s: %s", $time, WALKERS, step_name, text);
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

  // Grant ports stay ready, so a grant rises one edge before the edge that
  // takes it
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
        if (!expected.exists(key) || risen_at.exists(key)) begin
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
          end
          risen_at[key] = cycle - 1;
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
        if (!risen_at.exists(keys[i]))
          missing++;
      if (missing == 0)
        return;
      @(posedge clk);
    end
    error($sformatf("acquires not granted after %0d cycles", limit));
  endtask

  task automatic await_taken(int key, int limit);
    repeat (limit) begin
      if (taken_at.exists(key))
        return;
      @(posedge clk);
    end
    error($sformatf("request not accepted after %0d cycles", limit));
  endtask

  // ---------------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------------

  // Releases the holder of a frame and waits for all its parked acquires.
  // The latency runs from the edge that takes the release to the rise of
  // the first waited grant.
  task automatic hand_off(int port, logic [11:0] frame, int waiters [$], output longint latency);
    logic [15:0] release_tag;
    int          release_key;

    release_tag = push(port, frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0);
    release_key = key_of(port, release_tag);
    await_taken(release_key, 50);
    await_grants(waiters, WAIT_LIMIT);
    latency = -1;
    if (taken_at.exists(release_key) && risen_at.exists(waiters[0]))
      latency = risen_at[waiters[0]] - taken_at[release_key];
    if (latency < 0 || latency > HANDOFF_LIMIT)
      error($sformatf("hand-off of frame 0x%03h: first grant %0d cycles after the release, limit %0d",
                      frame, latency, HANDOFF_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #100000.0;
    $display("BENCH FAIL watchdog: still running after 100 us");
    $error("watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Walks on one wait SRAM
  // ---------------------------------------------------------------------------

  // Walks of 14 and 6 readers stay within the slots that banks 1 and 5 hold
  // after the initialization, so both read wait SRAM 1, and the readers of
  // the third frame take the rest of bank 5's slots there.
  task automatic walk_round(int round, output longint latency);
    logic [11:0] walk_frame;
    logic [11:0] short_frame;
    logic [11:0] queued_frame;
    logic [11:0] free_frame;
    int          holders [$];
    int          queued [$];
    int          probe;

    walk_frame   = frame_at(1, 20 + round);
    short_frame  = frame_at(5, 40 + round);
    queued_frame = frame_at(5, 70 + round);
    free_frame   = frame_at(5, 100 + round);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    expected.delete();
    taken_at.delete();
    risen_at.delete();
    for (int p = 0; p < PORTS; p++) begin
      queue[p].delete();
      order[p].delete();
    end
    #100.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (req_ready == 4'hF);
    repeat (20) @(posedge clk);

    holders.push_back(key_of(0, push(0, walk_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0)));
    holders.push_back(key_of(1, push(1, short_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0)));
    holders.push_back(key_of(2, push(2, queued_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE,
                                     1'b0)));
    drain(50);
    await_grants(holders, 50);
    repeat (10) @(posedge clk);
    for (int n = 0; n < 14; n++)
      void'(push(0, walk_frame, OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    for (int n = 0; n < 6; n++)
      void'(push(1, short_frame, OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1));
    drain(100);
    repeat (30) @(posedge clk);

    // Both holders leave in one cycle, the third frame's readers follow
    void'(push(0, walk_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    void'(push(1, short_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    repeat (round / 3) @(posedge clk);
    for (int n = 0; n < PARKED; n++)
      queued.push_back(key_of(2, push(2, queued_frame, OP_ACQUIRE_SHARED, STATUS_SHARED, 1'b1)));
    await_taken(queued[PARKED - 1], 50);
    repeat (PROBE_DELAY + round % 3) @(posedge clk);
    probe = key_of(3, push(3, free_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    await_grants('{probe}, 200);
    latency = -1;
    if (taken_at.exists(probe) && risen_at.exists(probe))
      latency = risen_at[probe] - taken_at[probe];
    if (latency < 0 || latency > GRANT_LIMIT)
      error($sformatf("uncontended acquire of frame 0x%03h in bank 5 granted at edge %0d, limit %0d",
                      free_frame, latency, GRANT_LIMIT));

    void'(push(2, queued_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    await_grants(queued, WAIT_LIMIT);
    repeat (50) @(posedge clk);
    foreach (expected[key])
      if (!risen_at.exists(key))
        error($sformatf("acquire of frame 0x%03h on port %0d never granted", expected[key].frame,
                        key / 65536));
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
  int          holder_keys [$];
  int          probe_key;
  int          last_parked;
  longint      probe_latency;
  longint      burst_handoff;
  longint      parked_handoff;
  longint      round_latency;
  longint      walk_worst = 0;
  int          grants;

  initial begin
    for (int p = 0; p < PORTS; p++)
      req_data[p] = '0;
    burst_frame  = frame_at(1, 20);
    parked_frame = frame_at(5, 40);
    probe_frame  = frame_at(5, 60);

    #100.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait (req_ready == 4'hF);
    repeat (20) @(posedge clk);

    // Holders
    step_name = "holders";
    holder_keys.push_back(key_of(0, push(0, burst_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE,
                                         1'b0)));
    holder_keys.push_back(key_of(1, push(1, parked_frame, OP_ACQUIRE_EXCLUSIVE,
                                         STATUS_EXCLUSIVE, 1'b0)));
    drain(50);
    await_grants(holder_keys, 50);
    repeat (20) @(posedge clk);

    // Burst on bank 1, parked readers on bank 5
    step_name = "burst";
    @(posedge clk);
    for (int n = 0; n < BURST; n++)
      burst_keys.push_back(key_of(0, push(0, burst_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                          1'b1)));
    for (int n = 0; n < PARKED; n++)
      parked_keys.push_back(key_of(1, push(1, parked_frame, OP_ACQUIRE_SHARED, STATUS_SHARED,
                                           1'b1)));
    last_parked = parked_keys[PARKED - 1];
    await_taken(last_parked, 50);

    // Probe on a free frame of bank 5 from a quiet port, once the parked
    // readers have left their ingress and issued
    step_name = "probe";
    repeat (PROBE_DELAY) @(posedge clk);
    probe_key = key_of(3, push(3, probe_frame, OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    await_grants('{probe_key}, 100);
    probe_latency = -1;
    if (taken_at.exists(probe_key) && risen_at.exists(probe_key))
      probe_latency = risen_at[probe_key] - taken_at[probe_key];
    if (probe_latency < 0 || probe_latency > GRANT_LIMIT)
      error($sformatf("uncontended acquire of frame 0x%03h in bank 5 granted at edge %0d, limit %0d",
                      probe_frame, probe_latency, GRANT_LIMIT));
    drain(100);

    // Hand-offs, one walk at a time
    step_name = "burst hand-off";
    hand_off(0, burst_frame, burst_keys, burst_handoff);
    step_name = "parked hand-off";
    hand_off(1, parked_frame, parked_keys, parked_handoff);

    // Holds returned
    step_name = "releases";
    for (int n = 0; n < BURST; n++)
      void'(push(0, burst_frame, OP_RELEASE_SHARED, STATUS_SHARED, 1'b0));
    for (int n = 0; n < PARKED; n++)
      void'(push(1, parked_frame, OP_RELEASE_SHARED, STATUS_SHARED, 1'b0));
    void'(push(3, probe_frame, OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    drain(200);
    repeat (100) @(posedge clk);

    foreach (expected[key])
      if (!risen_at.exists(key))
        error($sformatf("acquire of frame 0x%03h on port %0d never granted", expected[key].frame,
                        key / 65536));
    grants = risen_at.size();

    // Two walks on frames of banks 1 and 5 read wait SRAM 1 in every cycle
    // while readers parked on a third frame of bank 5 fill its slot write
    // queue there. The probe acquire on a free frame of bank 5 follows at
    // several offsets, each round from a fresh reset.
    for (int round = 0; round < ROUNDS; round++) begin
      step_name = $sformatf("walk round %0d", round);
      walk_round(round, round_latency);
      if (round_latency > walk_worst)
        walk_worst = round_latency;
    end

    $display("slot write: WALKERS %0d, uncontended acquire behind %0d parked readers granted at edge %0d (limit %0d), hand-offs after %0d and %0d cycles (limit %0d), %0d grants",
             WALKERS, PARKED, probe_latency, GRANT_LIMIT, burst_handoff, parked_handoff,
             HANDOFF_LIMIT, grants);
    $display("slot write: WALKERS %0d, %0d rounds of two walks on one wait SRAM, uncontended acquire granted at edge %0d at the latest (limit %0d)",
             WALKERS, ROUNDS, walk_worst, GRANT_LIMIT);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
