// -----------------------------------------------------------------------------
// lcu_walk_race_tb.sv    Two walkers ending and starting in one bank
// -----------------------------------------------------------------------------

// Walker 0 ends a walk of the first frame with a new job, while walker 1 starts
// a walk of the second frame, in the same bank, with a writer at its head. The
// second release is swept over 40 offsets, so that walker 1's first read waits
// at the cycle of walker 0's end result in one of them (finding DR-16).
module lcu_walk_race_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam int OFFSETS = 40;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        ring_clk;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [3:0]  req_valid  = '0;
  logic [47:0] req_data [PORTS];
  logic [3:0]  req_ready;
  logic [3:0]  gnt_valid;
  logic [31:0] gnt_data [PORTS];
  logic [3:0]  gnt_ready  = 4'hF;

  lcu_port_harness u_harness (.*);

  // ---------------------------------------------------------------------------
  // Grants and requests
  // ---------------------------------------------------------------------------

  int grants = 0;
  int errors = 0;
  bit granted [int];

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (gnt_valid[p] && gnt_ready[p]) begin
        automatic grant_t grant = grant_t'(gnt_data[p]);
        if (grant.status == STATUS_BUSY) begin
          errors++;
          $display("busy grant on port %0d for tag 0x%04h", p, grant.tag);
        end
        granted[{p, int'(grant.tag)}] = 1'b1;
        grants++;
      end

  task automatic send(int port, logic [11:0] frame, op_e op, logic [15:0] tag);
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_data[port]  = {15'd0, 3'd0, tag, op, frame};
    do @(posedge clk); while (!req_ready[port]);
    @(negedge clk);
    req_valid[port] = 1'b0;
  endtask

  task automatic await_grant(int port, logic [15:0] tag);
    repeat (400) begin
      if (granted.exists({port, int'(tag)}))
        return;
      @(posedge clk);
    end
    errors++;
    $display("no grant on port %0d for tag 0x%04h", port, tag);
  endtask

  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog: still running after 200 us");
    $error("watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  initial begin
    logic [11:0] first_frame  = 12'h010;
    logic [11:0] second_frame = 12'h000;

    for (int p = 0; p < PORTS; p++)
      req_data[p] = '0;
    for (int frame = 16; frame < 4096; frame++)
      if (bank_of(12'(frame), '0) == bank_of(first_frame, '0) && frame[11:4] != first_frame[11:4]) begin
        second_frame = 12'(frame);
        break;
      end

    #100.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait (req_ready[0]);
    repeat (20) @(posedge clk);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      logic [15:0] base = 16'(offset * 16);

      // Two readers parked on the first frame, a writer on the second
      send(0, first_frame, OP_ACQUIRE_EXCLUSIVE, base);
      await_grant(0, base);
      send(1, first_frame, OP_ACQUIRE_SHARED, base + 1);
      send(1, first_frame, OP_ACQUIRE_SHARED, base + 2);
      send(2, second_frame, OP_ACQUIRE_EXCLUSIVE, base + 3);
      await_grant(2, base + 3);
      send(3, second_frame, OP_ACQUIRE_EXCLUSIVE, base + 4);
      repeat (30) @(posedge clk);

      // A third reader parks behind the job of walker 0, so its walk ends
      // with a new job, and the second frame is released after the offset
      fork
        begin
          send(0, first_frame, OP_RELEASE_EXCLUSIVE, base + 5);
          send(0, first_frame, OP_ACQUIRE_SHARED, base + 6);
        end
        begin
          repeat (offset) @(posedge clk);
          send(2, second_frame, OP_RELEASE_EXCLUSIVE, base + 7);
        end
      join

      // Every waiter granted, then all released
      await_grant(1, base + 1);
      await_grant(1, base + 2);
      await_grant(0, base + 6);
      await_grant(3, base + 4);
      send(1, first_frame, OP_RELEASE_SHARED, base + 8);
      send(1, first_frame, OP_RELEASE_SHARED, base + 9);
      send(0, first_frame, OP_RELEASE_SHARED, base + 10);
      send(3, second_frame, OP_RELEASE_EXCLUSIVE, base + 11);
      repeat (60) @(posedge clk);
    end

    $display("walk race: frames 0x%03h and 0x%03h in bank %0d, %0d offsets, %0d grants",
             first_frame, second_frame, bank_of(first_frame, '0), OFFSETS, grants);
    if (grants != 6 * OFFSETS)
      errors++;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
