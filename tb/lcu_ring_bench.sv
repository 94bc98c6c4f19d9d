// -----------------------------------------------------------------------------
// lcu_ring_bench.sv    Ports, bookkeeping and request queues of ring benches
// -----------------------------------------------------------------------------

module lcu_ring_bench
  import lcu_pkg::*;
#(
  parameter int WALKERS     = 2,
  parameter bit QUEUED      = 1'b1,
  parameter int WATCHDOG_US = 100
);

  timeunit 1ns;
  timeprecision 1ps;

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

  initial
    for (int p = 0; p < PORTS; p++)
      req_data[p] = '0;

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [11:0] frame;
    status_e     status;
    bit          waited;
  } expect_t;

  int          errors    = 0;
  longint      cycle     = 0;
  logic [15:0] next_tag  = '0;
  string       step_name = "start";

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

  function automatic logic [47:0] request_word(int port, logic [11:0] frame, op_e op,
                                               logic [15:0] tag);
    return {15'd0, 3'(port), tag, op, frame};
  endfunction

  // Frame of a bank at a given word, seed zero. The low three frame bits
  // enter the hash by XOR, so they follow from the bank.
  function automatic logic [11:0] frame_at(int bank, int word);
    logic [11:0] frame = {9'(word), 3'b000};
    frame[2:0] = 3'(bank) ^ bank_of(frame, '0);
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Grant monitor and request queues
  // ---------------------------------------------------------------------------

  bit          req_taken [PORTS];
  logic [47:0] queue [PORTS][$];

  // A bench that drives the request ports itself sets QUEUED to 0 and keeps
  // its own monitor.
  if (QUEUED) begin : queued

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

  end

  function automatic logic [15:0] push(int port, logic [11:0] frame, op_e op, status_e status,
                                       bit waited);
    logic [15:0] tag = next_tag;
    next_tag++;
    if (!op[1])
      expected[key_of(port, tag)] = '{frame: frame, status: status, waited: waited};
    queue[port].push_back(request_word(port, frame, op, tag));
    return tag;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets and waits
  // ---------------------------------------------------------------------------

  task automatic release_resets();
    #100.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait (req_ready == 4'hF);
    repeat (20) @(posedge clk);
  endtask

  // Returns shortly after the next edge, so that a request pushed then is
  // offered at the edge after it
  task automatic next_edge();
    @(posedge clk);
    #0.2;
  endtask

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

  // Exclusive holders of frames, frame i on port i of the list, all granted
  task automatic take_holders(int ports [$], logic [11:0] frames [$]);
    int keys [$];
    foreach (frames[i])
      keys.push_back(key_of(ports[i], push(ports[i], frames[i], OP_ACQUIRE_EXCLUSIVE,
                                           STATUS_EXCLUSIVE, 1'b0)));
    drain(50);
    await_grants(keys, 50);
  endtask

  // Resets both domains and forgets the requests of the round before
  task automatic fresh_unit();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    expected.delete();
    taken_at.delete();
    risen_at.delete();
    for (int p = 0; p < PORTS; p++) begin
      queue[p].delete();
      order[p].delete();
    end
    release_resets();
  endtask

  task automatic all_granted();
    foreach (expected[key])
      if (!risen_at.exists(key))
        error($sformatf("acquire of frame 0x%03h on port %0d never granted", expected[key].frame,
                        key / 65536));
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
  // Watchdog and verdict
  // ---------------------------------------------------------------------------

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("BENCH FAIL watchdog: still running after %0d us", WATCHDOG_US);
    $error("watchdog");
    $finish;
  end

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

endmodule
