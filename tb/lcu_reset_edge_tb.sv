// -----------------------------------------------------------------------------
// lcu_reset_edge_sv    Port transfers at the edges after a reset
// -----------------------------------------------------------------------------

module lcu_reset_edge_tb #(
  parameter int WALKERS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;

  localparam real CLK_PERIOD  = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_NS    = 100.0;
  localparam int  POSITIONS   = 5;
  localparam int  READY_EDGES = 361;
  localparam int  GRANT_LIMIT = 60;
  localparam int  STALLED     = 3;

  lcu_ring_bench #(.WALKERS(WALKERS), .QUEUED(1'b0), .WATCHDOG_US(400)) tb ();

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int resets = 0;
  int late   = 0;
  int early  = 0;

  // Edges since the reset input fell, -1 while it is high
  int core_edge = -1;
  int ring_edge = -1;

  logic [11:0] pending_frame [int];
  grant_t      granted [int];
  bit          req_taken [PORTS];

  // Late edges of the running reset, per control output. Request ports come
  // first, then grant ports, ring_in and ring_out.
  localparam int RING_IN  = 2 * PORTS;
  localparam int RING_OUT = 2 * PORTS + 1;
  localparam int OUTPUTS  = 2 * PORTS + 2;

  int late_edges [OUTPUTS];
  int late_first [OUTPUTS];
  int late_taken [OUTPUTS];

  function automatic void clear_late();
    for (int i = 0; i < OUTPUTS; i++) begin
      late_edges[i] = 0;
      late_taken[i] = 0;
    end
  endfunction

  // From edge 3 of a reset the output must be low and no transfer may take
  // place. Transfers at edges 1 and 2 are only counted.
  function automatic bit late_edge(int index, int edge_number, logic level, bit taken);
    if (edge_number >= 3 && level !== 1'b0) begin
      if (late_edges[index] == 0)
        late_first[index] = edge_number;
      late_edges[index]++;
      if (taken)
        late_taken[index]++;
      return 1'b1;
    end
    if (edge_number >= 1 && taken)
      early++;
    return 1'b0;
  endfunction

  always @(negedge tb.rst_n) core_edge = 0;
  always @(posedge tb.rst_n) core_edge = -1;
  always @(negedge tb.ring_rst_n) ring_edge = 0;
  always @(posedge tb.ring_rst_n) ring_edge = -1;

  // ---------------------------------------------------------------------------
  // Core port monitor
  // ---------------------------------------------------------------------------

  always @(posedge tb.clk) begin
    if (core_edge >= 0)
      core_edge++;
    for (int p = 0; p < PORTS; p++) begin
      req_taken[p] = tb.req_valid[p] && tb.req_ready[p];
      if (req_taken[p]) begin
        automatic logic [11:0] frame = tb.req_data[p][11:0];
        automatic op_e         op    = op_e'(tb.req_data[p][13:12]);
        automatic logic [15:0] tag   = tb.req_data[p][29:14];
        if (!op[1])
          pending_frame[tb.key_of(p, tag)] = frame;
      end
      void'(late_edge(p, core_edge, tb.req_ready[p], req_taken[p]));

      if (!late_edge(PORTS + p, core_edge, tb.gnt_valid[p],
                     tb.gnt_valid[p] && tb.gnt_ready[p]) &&
          tb.gnt_valid[p] && tb.gnt_ready[p]) begin
        automatic grant_t grant = grant_t'(tb.gnt_data[p]);
        automatic int     key   = tb.key_of(p, grant.tag);
        if (!pending_frame.exists(key))
          tb.error($sformatf("grant on port %0d for tag 0x%04h of frame 0x%03h without a request",
                             p, grant.tag, grant.frame));
        else if (grant.frame != pending_frame[key])
          tb.error($sformatf("grant on port %0d for tag 0x%04h names frame 0x%03h, expected 0x%03h",
                             p, grant.tag, grant.frame, pending_frame[key]));
        pending_frame.delete(key);
        granted[key] = grant;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request streams
  // ---------------------------------------------------------------------------

  // A streaming port keeps its valid high and offers the next request after
  // each transfer, so every edge with ready high transfers one.
  bit          stream_on [PORTS];
  op_e         stream_op [PORTS];
  logic [11:0] stream_frame [PORTS];

  always @(negedge tb.clk)
    for (int p = 0; p < PORTS; p++)
      if (stream_on[p] && (!tb.req_valid[p] || req_taken[p])) begin
        if (tb.req_valid[p])
          stream_frame[p] = stream_frame[p] + 12'd17;
        tb.req_data[p]  = tb.request_word(p, stream_frame[p], stream_op[p], tb.next_tag);
        tb.req_valid[p] = 1'b1;
        tb.next_tag++;
      end

  task automatic send(int port, logic [11:0] frame, op_e op, output logic [15:0] tag);
    tag = tb.next_tag;
    tb.next_tag++;
    @(negedge tb.clk);
    tb.req_valid[port] = 1'b1;
    tb.req_data[port]  = tb.request_word(port, frame, op, tag);
    do @(posedge tb.clk); while (!tb.req_ready[port]);
    @(negedge tb.clk);
    tb.req_valid[port] = 1'b0;
  endtask

  task automatic await_grant(int port, logic [15:0] tag, status_e status);
    int key = tb.key_of(port, tag);
    repeat (GRANT_LIMIT) begin
      if (granted.exists(key))
        break;
      @(posedge tb.clk);
    end
    if (!granted.exists(key))
      tb.error($sformatf("no grant on port %0d for tag 0x%04h", port, tag));
    else if (granted[key].status != status || granted[key].waited != 1'b0)
      tb.error($sformatf("grant on port %0d for tag 0x%04h has status %0d waited %0d, expected %0d and 0",
                         port, tag, granted[key].status, granted[key].waited, status));
  endtask

  // ---------------------------------------------------------------------------
  // Ring monitor and stream
  // ---------------------------------------------------------------------------

  bit      ring_taken;
  bit      ring_stream_on = 1'b0;
  int      ring_count     = 0;
  packet_t ring_seen [$];

  function automatic packet_t ring_packet(bit write, logic [2:0] hops, logic [5:0] address,
                                          logic [31:0] data);
    packet_t packet;
    packet          = '0;
    packet.hops     = hops;
    packet.write    = write;
    packet.address  = address;
    packet.data     = data;
    return packet;
  endfunction

  always @(posedge tb.ring_clk) begin
    if (ring_edge >= 0)
      ring_edge++;
    ring_taken = tb.ring_in_valid && tb.ring_in_ready;
    void'(late_edge(RING_IN, ring_edge, tb.ring_in_ready, ring_taken));
    if (!late_edge(RING_OUT, ring_edge, tb.ring_out_valid,
                   tb.ring_out_valid && tb.ring_out_ready) &&
        tb.ring_out_valid && tb.ring_out_ready)
      ring_seen.push_back(packet_t'(tb.ring_out_data));
  end

  // Reads of an unmapped address, answered at once with data 0, and writes
  // addressed past this node, passed on. No write reaches the seed.
  always @(negedge tb.ring_clk)
    if (ring_stream_on && (!tb.ring_in_valid || ring_taken)) begin
      tb.ring_in_data  = ring_count[0] ? ring_packet(1'b1, 3'd3, REG_SEED, 32'(ring_count))
                                       : ring_packet(1'b0, 3'd0, 6'h3F, 32'(ring_count));
      tb.ring_in_valid = 1'b1;
      ring_count++;
    end

  task automatic ring_read(logic [5:0] address, logic [31:0] expected, string what);
    packet_t response;
    ring_seen.delete();
    @(negedge tb.ring_clk);
    tb.ring_in_data  = ring_packet(1'b0, 3'd0, address, 32'h5A5A_0000);
    tb.ring_in_valid = 1'b1;
    do @(posedge tb.ring_clk); while (!tb.ring_in_ready);
    @(negedge tb.ring_clk);
    tb.ring_in_valid = 1'b0;
    repeat (20) begin
      if (ring_seen.size() != 0)
        break;
      @(posedge tb.ring_clk);
    end
    if (ring_seen.size() == 0) begin
      tb.error($sformatf("%s: no response to a read of 0x%02h", what, address));
      return;
    end
    response = ring_seen.pop_front();
    if (!response.response || response.status || response.write || response.hops != 3'd0 ||
        response.address != address || response.data != expected)
      tb.error($sformatf("%s: read of 0x%02h answered 0x%011h, expected data 0x%08h", what, address,
                         response, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Reset steps
  // ---------------------------------------------------------------------------

  function automatic real fraction_of(int position);
    return 0.05 + 0.9 * real'(position) / real'(POSITIONS - 1);
  endfunction

  function automatic void report_late(int index, string what);
    if (late_edges[index] != 0) begin
      late += late_taken[index];
      tb.error($sformatf("%s high at edge %0d after the reset fell, %0d edges of 3 or later, %0d transfers",
                         what, late_first[index], late_edges[index], late_taken[index]));
    end
  endfunction

  function automatic void report_core_late();
    for (int p = 0; p < PORTS; p++) begin
      report_late(p, $sformatf("req%0d_ready", p));
      report_late(PORTS + p, $sformatf("gnt%0d_valid", p));
    end
  endfunction

  // The ports must be ready within the initialization, and every acquire
  // then sees free frames. Nothing from before the reset may come out.
  task automatic core_restart(logic [11:0] frames [PORTS]);
    logic [15:0] tags [PORTS];
    int          edges = 0;

    pending_frame.delete();
    granted.delete();
    @(negedge tb.clk);
    tb.rst_n = 1'b1;
    while (tb.req_ready != 4'hF && edges < READY_EDGES) begin
      @(posedge tb.clk);
      edges++;
    end
    if (tb.req_ready != 4'hF)
      tb.error($sformatf("request ports 0b%04b ready %0d edges after the reset", tb.req_ready,
                         edges));
    repeat (10) @(posedge tb.clk);

    for (int p = 0; p < PORTS; p++)
      send(p, frames[p], OP_ACQUIRE_EXCLUSIVE, tags[p]);
    for (int p = 0; p < PORTS; p++)
      await_grant(p, tags[p], STATUS_EXCLUSIVE);
    for (int p = 0; p < PORTS; p++)
      send(p, frames[p], OP_RELEASE_EXCLUSIVE, tags[p]);
    repeat (30) @(posedge tb.clk);
    if (pending_frame.size() != 0)
      tb.error($sformatf("%0d acquires after the reset never answered", pending_frame.size()));
  endtask

  // Every request port streams acquires or releases into the fall of rst_n
  task automatic request_round(int position);
    real         fraction = fraction_of(position);
    logic [11:0] frames [PORTS];

    tb.step_name = $sformatf("request round, rst_n falls %.2f into the cycle", fraction);
    for (int p = 0; p < PORTS; p++) begin
      stream_op[p]    = (p + position) % 2 == 0 ? OP_ACQUIRE_EXCLUSIVE : OP_RELEASE_SHARED;
      stream_frame[p] = 12'(1024 * p + 64 * position);
    end
    clear_late();
    tb.gnt_ready = 4'hF;
    for (int p = 0; p < PORTS; p++)
      stream_on[p] = 1'b1;
    repeat (4) @(posedge tb.clk);

    #(fraction * CLK_PERIOD);
    tb.rst_n = 1'b0;
    resets++;
    #(RESET_NS);
    for (int p = 0; p < PORTS; p++)
      stream_on[p] = 1'b0;
    tb.req_valid = '0;
    report_core_late();

    // Frames taken just before the fall, held had the reset not cleared them
    for (int p = 0; p < PORTS; p++)
      frames[p] = stream_frame[p] - 12'd17;
    core_restart(frames);
  endtask

  // Grants wait on ports held not ready, which turn ready before edge 3
  task automatic grant_round(int position);
    real         fraction = fraction_of(position);
    logic [11:0] frames [PORTS][STALLED];
    logic [11:0] firsts [PORTS];
    logic [15:0] tag;

    tb.step_name = $sformatf("grant round, rst_n falls %.2f into the cycle", fraction);
    clear_late();
    tb.gnt_ready = 4'h0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < STALLED; i++)
        frames[p][i] = 12'(1024 * p + 256 * i + 8 * position + p);
    for (int i = 0; i < STALLED; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, frames[p][i], OP_ACQUIRE_EXCLUSIVE, tag);
    repeat (40) @(posedge tb.clk);
    if (tb.gnt_valid != 4'hF)
      tb.error($sformatf("grant valid 0b%04b with grants waiting on every port", tb.gnt_valid));

    @(posedge tb.clk);
    #(fraction * CLK_PERIOD);
    tb.rst_n = 1'b0;
    resets++;
    wait (core_edge == 2);
    @(negedge tb.clk);
    tb.gnt_ready = 4'hF;
    #(RESET_NS);
    report_core_late();

    for (int p = 0; p < PORTS; p++)
      firsts[p] = frames[p][0];
    core_restart(firsts);
  endtask

  // The ring reset falls with packets streaming through the node, or with a
  // response held at ring_out that is taken from edge 3 on
  task automatic ring_round(int position, bit held);
    real   fraction = fraction_of(position);
    string kind     = "streaming";

    if (held)
      kind = "response held";
    tb.step_name = $sformatf("ring round, %s, ring_rst_n falls %.2f into the cycle", kind,
                             fraction);
    clear_late();
    tb.ring_out_ready = !held;
    ring_stream_on = 1'b1;
    repeat (6) @(posedge tb.ring_clk);
    if (held && !tb.ring_out_valid)
      tb.error("no response held at ring_out");

    #(fraction * RING_PERIOD);
    tb.ring_rst_n = 1'b0;
    resets++;
    if (held) begin
      wait (ring_edge == 2);
      @(negedge tb.ring_clk);
      tb.ring_out_ready = 1'b1;
    end
    #(RESET_NS);
    ring_stream_on   = 1'b0;
    tb.ring_in_valid = 1'b0;
    report_late(RING_IN, "ring_in_ready");
    report_late(RING_OUT, "ring_out_valid");

    // ring_in_ready rises within three edges, and only new packets come out
    ring_seen.delete();
    @(negedge tb.ring_clk);
    tb.ring_rst_n = 1'b1;
    repeat (3) @(posedge tb.ring_clk);
    @(negedge tb.ring_clk);
    if (!tb.ring_in_ready)
      tb.error("ring_in_ready low three ring edges after the ring reset");
    if (ring_seen.size() != 0)
      tb.error($sformatf("%0d ring packets out after the ring reset with none sent",
                         ring_seen.size()));
    ring_read(6'h3F, 32'd0, "after the ring reset");
    repeat (4) @(posedge tb.ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [11:0] frames [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      stream_on[p] = 1'b0;
      frames[p]    = 12'(p);
    end
    clear_late();

    #100.0;
    tb.ring_rst_n = 1'b1;
    core_restart(frames);

    for (int position = 0; position < POSITIONS; position++)
      request_round(position);
    for (int position = 0; position < POSITIONS; position++)
      grant_round(position);
    for (int position = 0; position < POSITIONS; position++) begin
      ring_round(position, 1'b0);
      ring_round(position, 1'b1);
    end

    // Shadow copies refreshed after the last ring reset
    tb.step_name = "end";
    repeat (120) @(posedge tb.ring_clk);
    ring_read(REG_ID, ID_VALUE, "at the end");

    $display("reset edge: WALKERS %0d, %0d resets, %0d transfers at edges 1 and 2, %0d at edge 3 or later, %0d errors",
             WALKERS, resets, early, late, tb.errors);
    tb.finish_bench();
  end

endmodule
