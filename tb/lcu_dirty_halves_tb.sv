// -----------------------------------------------------------------------------
// lcu_dirty_halves_tb.sv    Dirty entry halves and outbox lanes across reset
// -----------------------------------------------------------------------------

module lcu_dirty_halves_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam int STREAM = 16;
  localparam int HELD   = 5;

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
  // Requests in flight and grants
  // ---------------------------------------------------------------------------

  int          errors  = 0;
  int          grants  = 0;
  logic [15:0] next_tag = '0;
  bit          pending [int];
  logic [11:0] pending_frame [int];
  grant_t      granted [int];

  function automatic int key_of(int port, logic [15:0] tag);
    return port * 65536 + int'(tag);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("error at %0t: %s", $time, text);
  endfunction

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (gnt_valid[p] && gnt_ready[p]) begin
        automatic grant_t grant = grant_t'(gnt_data[p]);
        automatic int     key   = key_of(p, grant.tag);
        grants++;
        if (!pending.exists(key)) begin
          error($sformatf("grant on port %0d for tag 0x%04h of frame 0x%03h without a request",
                          p, grant.tag, grant.frame));
        end else begin
          if (grant.frame != pending_frame[key])
            error($sformatf("grant on port %0d for tag 0x%04h names frame 0x%03h, expected 0x%03h",
                            p, grant.tag, grant.frame, pending_frame[key]));
          pending.delete(key);
          granted[key] = grant;
        end
      end

  // Frame of a bank in a given word and half, seed zero. The hash takes the
  // low three frame bits in by XOR, so they follow from the bank.
  function automatic logic [11:0] frame_at(int bank, int word, bit upper);
    logic [11:0] frame = {8'(word), upper, 3'b000};
    frame[2:0] = 3'(bank) ^ bank_of(frame, '0);
    return frame;
  endfunction

  task automatic send(int port, logic [11:0] frame, op_e op, output logic [15:0] tag);
    tag = next_tag;
    next_tag++;
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_data[port]  = {15'd0, 3'(port), tag, op, frame};
    if (!op[1]) begin
      pending[key_of(port, tag)]       = 1'b1;
      pending_frame[key_of(port, tag)] = frame;
    end
    do @(posedge clk); while (!req_ready[port]);
    @(negedge clk);
    req_valid[port] = 1'b0;
  endtask

  // Waits for a grant and checks its status, false on a timeout
  task automatic await_grant(int port, logic [15:0] tag, status_e status, bit waited,
                             int limit, string where);
    int key = key_of(port, tag);
    repeat (limit) begin
      if (granted.exists(key))
        break;
      @(posedge clk);
    end
    if (!granted.exists(key)) begin
      error($sformatf("%s: no grant on port %0d for tag 0x%04h", where, port, tag));
    end else if (granted[key].status != status || granted[key].waited != waited) begin
      error($sformatf("%s: grant on port %0d for tag 0x%04h has status %0d waited %0d, expected %0d and %0d",
                      where, port, tag, granted[key].status, granted[key].waited, status, waited));
    end
  endtask

  task automatic wait_ports_ready(int limit, string where);
    repeat (limit) begin
      if (req_ready == 4'hF)
        return;
      @(posedge clk);
    end
    error($sformatf("%s: request ports not ready after %0d cycles", where, limit));
  endtask

  initial begin
    #2000000.0;
    $display("BENCH FAIL watchdog: still running after 2 ms");
    $error("watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Halves case
  // ---------------------------------------------------------------------------

  logic [11:0] stream_frames [STREAM];
  logic [15:0] stream_tags [STREAM];

  task automatic send_share(int port);
    for (int i = port; i < STREAM; i += PORTS)
      send(port, stream_frames[i], OP_ACQUIRE_EXCLUSIVE, stream_tags[i]);
  endtask

  // Sixteen exclusive acquires from an idle bank, element i on port i % 4 in
  // cycle i / 4, so they issue in order. The frame F and the other frame of
  // its word follow 0 to 11 fresh words, so the hit of the second lands in
  // every dirty entry in turn while F's writer bit is not yet written back.
  // F must still be held after it.
  task automatic halves_round(int bank, int ahead, bit upper, int first);
    logic [11:0] frames [STREAM];
    logic [15:0] tags [STREAM];
    logic [11:0] held_frame;
    logic [15:0] again_tag;
    logic [15:0] partner_tag;
    logic [15:0] release_tag;
    int          again_port;
    int          partner_port;
    string       where = $sformatf("halves bank %0d, %0d words ahead, %s half",
                                   bank, ahead, upper ? "upper" : "lower");

    for (int i = 0; i < STREAM; i++) begin
      int word = (first + (i <= ahead ? i : i - 1)) % 256;
      if (i == ahead)
        frames[i] = frame_at(bank, word, upper);
      else if (i == ahead + 1)
        frames[i] = frame_at(bank, word, !upper);
      else
        frames[i] = frame_at(bank, word, i[0]);
    end
    held_frame = frames[ahead];

    // stream
    stream_frames = frames;
    fork
      send_share(0);
      send_share(1);
      send_share(2);
      send_share(3);
    join
    tags = stream_tags;
    for (int i = 0; i < STREAM; i++)
      await_grant(i % PORTS, tags[i], STATUS_EXCLUSIVE, 1'b0, 300, where);

    // Both frames of the shared word are held, so these two must park
    again_port   = (ahead + 1) % PORTS;
    partner_port = (ahead + 2) % PORTS;
    send(again_port, held_frame, OP_ACQUIRE_EXCLUSIVE, again_tag);
    send(partner_port, frames[ahead + 1], OP_ACQUIRE_SHARED, partner_tag);
    repeat (40) @(posedge clk);
    if (granted.exists(key_of(again_port, again_tag)))
      error($sformatf("%s: acquire on held frame 0x%03h granted before its release", where, held_frame));
    if (granted.exists(key_of(partner_port, partner_tag)))
      error($sformatf("%s: acquire on held frame 0x%03h granted before its release", where, frames[ahead + 1]));

    // Releases hand both frames on
    for (int i = 0; i < STREAM; i++)
      send(i % PORTS, frames[i], OP_RELEASE_EXCLUSIVE, release_tag);
    await_grant(again_port, again_tag, STATUS_EXCLUSIVE, 1'b1, 300, where);
    await_grant(partner_port, partner_tag, STATUS_SHARED, 1'b1, 300, where);
    send(again_port, held_frame, OP_RELEASE_EXCLUSIVE, release_tag);
    send(partner_port, frames[ahead + 1], OP_RELEASE_SHARED, release_tag);
    repeat (30) @(posedge clk);
  endtask

  task automatic halves_case();
    int first = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int ahead = 0; ahead < DIRTY_ENTRIES; ahead++)
        for (int upper = 0; upper < 2; upper++) begin
          halves_round(bank, ahead, upper[0], first);
          first = (first + 37) % 256;
        end
  endtask

  // ---------------------------------------------------------------------------
  // Reset case
  // ---------------------------------------------------------------------------

  logic [11:0] held_frames [PORTS][HELD];

  task automatic send_held(int port);
    logic [15:0] tag;
    for (int i = 0; i < HELD; i++)
      send(port, held_frames[port][i], OP_ACQUIRE_EXCLUSIVE, tag);
  endtask

  // Five acquires from each port fill the grant switch and the outbox lanes
  // of one bank while the grant ports are not ready. Every grant left there
  // is dropped by the core reset, so the monitor must see none after it.
  task automatic reset_round(int bank);
    logic [11:0] frames [PORTS][HELD];
    logic [15:0] tag;
    string       where = $sformatf("reset bank %0d", bank);

    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < HELD; i++)
        frames[p][i] = frame_at(bank, 40 * p + 7 * i + bank, i[0]);
    held_frames = frames;
    gnt_ready = 4'h0;
    fork
      send_held(0);
      send_held(1);
      send_held(2);
      send_held(3);
    join
    repeat (40) @(posedge clk);

    // Ready ports again from the third edge, when the outputs are low
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    pending.delete();
    pending_frame.delete();
    granted.delete();
    #1.0;
    if (gnt_valid != '0)
      error($sformatf("%s: grant valid 0x%01h three edges into the core reset", where, gnt_valid));
    gnt_ready = 4'hF;
    #100.0;
    rst_n = 1'b1;
    wait_ports_ready(400, where);
    repeat (40) @(posedge clk);

    // The held frames are free again
    for (int p = 0; p < PORTS; p++) begin
      send(p, frames[p][0], OP_ACQUIRE_EXCLUSIVE, tag);
      await_grant(p, tag, STATUS_EXCLUSIVE, 1'b0, 100, where);
      send(p, frames[p][0], OP_RELEASE_EXCLUSIVE, tag);
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic reset_case();
    for (int bank = 0; bank < BANKS; bank++)
      reset_round(bank);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string case_name;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "all";
    for (int p = 0; p < PORTS; p++)
      req_data[p] = '0;

    #100.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_ports_ready(400, "start");
    repeat (20) @(posedge clk);

    if (case_name == "all" || case_name == "halves")
      halves_case();
    if (case_name == "all" || case_name == "reset")
      reset_case();
    if (!(case_name inside {"all", "halves", "reset"}))
      error($sformatf("unknown case %s", case_name));
    if (pending.size() != 0)
      error($sformatf("%0d acquires never answered", pending.size()));

    $display("dirty halves: case %s, %0d grants", case_name, grants);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
