// -----------------------------------------------------------------------------
// lcu_slot_credit_tb.sv    Acquire burst on a bank short of slots
// -----------------------------------------------------------------------------

module lcu_slot_credit_tb #(
  parameter int WALKERS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam int HELD_BANKS [PORTS] = '{0, 1, 2, 3};
  localparam int BURST              = 3;
  localparam int PARKING_FIRST      = 12;
  localparam int PARKING_LAST       = 40;
  localparam int PARKING_STEP       = 2;
  localparam int OFFSETS            = 24;
  localparam int IDLE_LIMIT         = 200;
  localparam int GRANT_WAIT         = 200;
  localparam int WAIT_LIMIT         = 2000;

  lcu_ring_bench #(.WALKERS(WALKERS), .WATCHDOG_US(1000)) tb ();

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (tb.queue[p].size() != 0 || tb.req_valid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Round
  // ---------------------------------------------------------------------------

  // Port 3 stops parking with the others, because acquires that it sends
  // later wait at bank 3 while the bank is short of slots, and the burst
  // then counts as contended
  task automatic credit_round(int round, int parking, int offset, output longint worst,
                              output bit together);
    logic [11:0] held [PORTS];
    logic [11:0] free_frames [BURST];
    int          waiters [$];
    int          burst [BURST];
    longint      start;
    longint      taken [BURST];
    longint      risen [BURST];
    string       line;

    foreach (held[p])
      held[p] = tb.frame_at(HELD_BANKS[p], 20 + 2 * p);
    foreach (free_frames[i])
      free_frames[i] = tb.frame_at(HELD_BANKS[3], 200 + 2 * i);

    tb.fresh_unit();

    // Holders
    tb.take_holders('{0, 1, 2, 3}, '{held[0], held[1], held[2], held[3]});
    repeat (20) @(posedge tb.clk);

    // Parking on all four ports
    tb.next_edge();
    start = tb.cycle;
    while (tb.cycle < start + parking) begin
      for (int p = 0; p < PORTS; p++)
        if (tb.queue[p].size() == 0)
          waiters.push_back(tb.key_of(p, tb.push(p, held[p], OP_ACQUIRE_SHARED, STATUS_SHARED,
                                                 1'b1)));
      tb.next_edge();
    end

    // Last parked acquires accepted, then the offset
    for (int n = 0; n < IDLE_LIMIT && !ports_idle(); n++)
      tb.next_edge();
    if (!ports_idle())
      tb.error($sformatf("parked acquires still offered %0d cycles after parking", IDLE_LIMIT));
    repeat (offset)
      tb.next_edge();

    // Burst on bank 3
    for (int p = 0; p < BURST; p++)
      burst[p] = tb.key_of(p, tb.push(p, free_frames[p], OP_ACQUIRE_EXCLUSIVE, STATUS_EXCLUSIVE,
                                      1'b0));
    tb.await_grants({burst[0], burst[1], burst[2]}, GRANT_WAIT);

    // Burst edges
    worst = 0;
    together = 1'b1;
    line = $sformatf("slot credit: round %3d, parking %2d, offset %2d, %3d parked:", round, parking,
                     offset, waiters.size());
    foreach (burst[p]) begin
      taken[p] = tb.taken_at.exists(burst[p]) ? tb.taken_at[burst[p]] : -1;
      risen[p] = tb.risen_at.exists(burst[p]) ? tb.risen_at[burst[p]] : -1;
      if (taken[p] >= 0 && risen[p] >= 0 && risen[p] - taken[p] > worst)
        worst = risen[p] - taken[p];
      if (taken[p] != taken[0])
        together = 1'b0;
      line = {line, $sformatf(" port %0d taken at edge %0d, granted at edge %0d (%0d)%s", p,
                              taken[p], risen[p], risen[p] - taken[p], p < BURST - 1 ? "," : "")};
    end
    $display("%s", line);

    // Hand-offs to every parked acquire
    for (int p = 0; p < PORTS; p++)
      void'(tb.push(p, held[p], OP_RELEASE_EXCLUSIVE, STATUS_EXCLUSIVE, 1'b0));
    tb.await_grants(waiters, WAIT_LIMIT);
    repeat (50) @(posedge tb.clk);
    tb.all_granted();
  endtask

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  longint round_worst;
  bit     round_together;
  longint worst = 0;
  string  worst_round = "none";
  int     rounds = 0;
  int     together_rounds = 0;

  initial begin
    for (int parking = PARKING_FIRST; parking <= PARKING_LAST; parking += PARKING_STEP)
      for (int offset = 0; offset < OFFSETS; offset++) begin
        tb.step_name = $sformatf("round %0d, parking %0d, offset %0d", rounds, parking, offset);
        credit_round(rounds, parking, offset, round_worst, round_together);
        if (round_worst > worst) begin
          worst = round_worst;
          worst_round = $sformatf("round %0d", rounds);
        end
        if (round_together)
          together_rounds++;
        rounds++;
      end

    $display("slot credit: WALKERS %0d, %0d rounds, burst taken in one cycle in %0d",
             WALKERS, rounds, together_rounds);
    $display("slot credit: WALKERS %0d, largest burst latency %0d cycles (%s)", WALKERS, worst,
             worst_round);
    tb.finish_bench();
  end

endmodule
