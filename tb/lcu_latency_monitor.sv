// -----------------------------------------------------------------------------
// lcu_latency_monitor.sv    Uncontended acquire latency from internal state
// -----------------------------------------------------------------------------

// Bound into lcu_top, so the names below resolve in its scope. It only reads.
module lcu_latency_monitor
  import lcu_pkg::*;
(
  input logic             clk,
  input logic             core_reset,
  input logic [HASH_W-1:0] seed,
  input logic [PORTS-1:0] req_valid,
  input logic [REQ_W-1:0] req_data [PORTS],
  input logic [PORTS-1:0] req_ready,
  input logic [PORTS-1:0] gnt_valid,
  input logic [3:0]       queued_count [BANKS],
  input logic [BANKS-1:0] head_valid,
  input request_t         head [BANKS]
);

  localparam longint LIMIT = 8;

  // Reasons for contention, one bit each
  localparam int FRAME_HELD   = 0;
  localparam int INGRESS      = 1;
  localparam int BANK_QUEUE   = 2;
  localparam int WALK_QUEUE   = 3;
  localparam int LANE_CREDIT  = 4;
  localparam int LANE_AHEAD   = 5;
  localparam int SWITCH_AHEAD = 6;
  localparam int REASONS      = 7;

  typedef struct {
    int          port;
    int          bank;
    logic [11:0] frame;
    logic [15:0] tag;
    longint      accepted;
    bit          updated;
    bit          in_lane;
    bit [REASONS-1:0] contended;
    bit [2:0]    stalls;
  } record_t;

  // ---------------------------------------------------------------------------
  // Design state, read by name
  // ---------------------------------------------------------------------------

  logic [1:0]  ingress_entries [PORTS];

  logic [3:0]  switch_count [BANKS];
  logic        head_present [BANKS];
  request_t    head_request [BANKS];
  logic [3:0]  walk_count [BANKS];
  logic        update_acquire [BANKS];
  logic [1:0]  update_port [BANKS];
  logic [15:0] update_tag [BANKS];
  logic [11:0] update_frame [BANKS];
  entry_t      update_entry [BANKS];
  logic [3:0]  lane_count [BANKS][PORTS];
  logic [PORTS-1:0] lane_take [BANKS];
  logic [PORTS-1:0] lane_room [BANKS];
  logic        dirty_room [BANKS];
  logic        write_room [BANKS];
  logic        slot_room [BANKS];

  logic        switch_found [PORTS];
  logic [2:0]  switch_winner [PORTS];
  logic        switch_full [PORTS];
  logic        switch_push [PORTS];
  logic        switch_pop [PORTS];
  logic        second_valid [PORTS];
  grant_t      second_grant [PORTS];
  grant_t      winner_grant [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port_state
    assign ingress_entries[p] = g_port[p].u_ingress.entry_valid;
    assign switch_found[p]    = u_grant_switch.g_port[p].found;
    assign switch_winner[p]   = u_grant_switch.g_port[p].winner;
    assign switch_full[p]     = u_grant_switch.g_port[p].full;
    assign switch_push[p]     = u_grant_switch.g_port[p].push;
    assign switch_pop[p]      = u_grant_switch.g_port[p].pop;
    assign second_valid[p]    = u_grant_switch.g_port[p].second_valid;
    assign second_grant[p]    = u_grant_switch.g_port[p].second;
    assign winner_grant[p]    = u_grant_switch.g_port[p].winner_grant;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    assign switch_count[b]   = queued_count[b];
    assign head_present[b]   = head_valid[b];
    assign head_request[b]   = head[b];
    assign walk_count[b]     = 4'(g_bank[b].u_bank.walk_count);
    assign update_acquire[b] = g_bank[b].u_bank.is_acquire;
    assign update_port[b]    = g_bank[b].u_bank.update_op.port;
    assign update_tag[b]     = g_bank[b].u_bank.update_op.tag;
    assign update_frame[b]   = g_bank[b].u_bank.update_op.frame;
    assign update_entry[b]   = g_bank[b].u_bank.entry;
    assign lane_take[b]      = g_bank[b].u_bank.lane_take;
    assign lane_room[b]      = g_bank[b].u_bank.lane_room;
    assign dirty_room[b]     = g_bank[b].u_bank.dirty_room;
    assign write_room[b]     = g_bank[b].u_bank.write_room;
    assign slot_room[b]      = g_bank[b].u_bank.slot_room;
    for (genvar p = 0; p < PORTS; p++) begin : g_lane
      assign lane_count[b][p] = 4'(g_bank[b].u_bank.lane_count[p]);
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  record_t records [$];
  int      open_ids [PORTS][$];
  int      arriving [$];

  longint  edge_count   = 0;
  longint  acquires     = 0;
  longint  judged       = 0;
  longint  late         = 0;
  longint  dropped      = 0;
  longint  mismatched   = 0;
  longint  stalled      = 0;
  longint  reason_count [REASONS];
  longint  histogram [16];
  string   first_late   = "";
  string   first_fault  = "";

  initial begin
    for (int r = 0; r < REASONS; r++)
      reason_count[r] = 0;
    for (int i = 0; i < 16; i++)
      histogram[i] = 0;
  end

  function automatic string describe(int id);
    return $sformatf("frame 0x%03h tag 0x%04h on port %0d, bank %0d, taken at edge %0d",
                     records[id].frame, records[id].tag, records[id].port, records[id].bank,
                     records[id].accepted);
  endfunction

  function automatic void tracking_fault(string message);
    mismatched++;
    if (first_fault == "")
      first_fault = message;
    $display("latency monitor: cannot follow %s", message);
  endfunction

  function automatic void close_record(int id, longint appeared);
    longint latency = appeared - records[id].accepted;
    if (records[id].contended != '0) begin
      for (int r = 0; r < REASONS; r++)
        if (records[id].contended[r])
          reason_count[r]++;
      return;
    end
    judged++;
    histogram[latency < 15 ? int'(latency) : 15]++;
    if (records[id].stalls != '0)
      stalled++;
    if (latency > LIMIT) begin
      late++;
      if (first_late == "")
        first_late = $sformatf("%s, granted after %0d cycles", describe(id), latency);
      $display("latency monitor: uncontended acquire of %s granted after %0d cycles (stalls %03b)",
               describe(id), latency, records[id].stalls);
    end
  endfunction

  // Open acquire of a port whose grant word this is
  function automatic int find_open(int port, logic [15:0] tag, logic [11:0] frame);
    foreach (open_ids[port][i]) begin
      int id = open_ids[port][i];
      if (records[id].updated && records[id].tag == tag && records[id].frame == frame)
        return i;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Each edge, from the values before it
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count++;

    // A core reset drops every acquire in flight
    if (core_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        dropped += open_ids[p].size();
        open_ids[p].delete();
      end
      arriving.delete();
    end else begin

      // Earlier operations, judged in the cycle after the accepting edge. The
      // acquire is at its ingress head unless both entries are full. Read as
      // the Interface Specification's "operation of an earlier cycle": a
      // request of the same port still held in the ingress, since the
      // acquire can only leave behind it.
      foreach (arriving[i]) begin
        automatic int id = arriving[i];
        automatic int bank = int'(bank_of(records[id].frame, seed));
        records[id].bank = bank;
        if (ingress_entries[records[id].port] == 2'b11)
          records[id].contended[INGRESS] = 1'b1;
        if (switch_count[bank] != '0)
          records[id].contended[BANK_QUEUE] = 1'b1;
        if (walk_count[bank] != '0)
          records[id].contended[WALK_QUEUE] = 1'b1;
      end
      arriving.delete();

      // Acquires held at the bank head. A full outbox lane holds the grants
      // of earlier operations of the port. The other stalls are not
      // contention by the definition and are only noted.
      for (int b = 0; b < BANKS; b++) begin
        if (head_present[b] && !head_request[b].op[1]) begin
          automatic int port = int'(head_request[b].port);
          foreach (open_ids[port][i]) begin
            automatic int id = open_ids[port][i];
            if (!records[id].updated && records[id].bank == b && records[id].tag == head_request[b].tag &&
                records[id].frame == head_request[b].frame) begin
              if (!lane_room[b][port])
                records[id].contended[LANE_CREDIT] = 1'b1;
              records[id].stalls |= {!slot_room[b], !write_room[b], !dirty_room[b]};
              break;
            end
          end
        end
      end

      // Grants at the head of their lane that the grant switch does not move
      // straight to the port. A grant loaded behind one that the port has not
      // taken counts as well.
      for (int p = 0; p < PORTS; p++) begin
        foreach (open_ids[p][i]) begin
          automatic int id = open_ids[p][i];
          if (records[id].in_lane && records[id].contended == '0) begin
            automatic int bank = records[id].bank;
            if (switch_full[p] || switch_found[p] && int'(switch_winner[p]) != bank ||
                gnt_valid[p] && !switch_pop[p])
              records[id].contended[SWITCH_AHEAD] = 1'b1;
            records[id].in_lane = 1'b0;
          end
        end
      end

      // Update stage: the entry of the frame and the lane ahead
      for (int b = 0; b < BANKS; b++) begin
        if (update_acquire[b]) begin
          automatic int port  = int'(update_port[b]);
          automatic int found = -1;
          foreach (open_ids[port][i]) begin
            automatic int id = open_ids[port][i];
            if (!records[id].updated && records[id].bank == b) begin
              found = id;
              break;
            end
          end
          if (found < 0 || records[found].tag != update_tag[b] || records[found].frame != update_frame[b]) begin
            tracking_fault($sformatf("bank %0d updates frame 0x%03h tag 0x%04h of port %0d at edge %0d out of order",
                                     b, update_frame[b], update_tag[b], port, edge_count));
          end else begin
            records[found].updated = 1'b1;
            if (update_entry[b].writer || update_entry[b].readers != '0 || update_entry[b].queued)
              records[found].contended[FRAME_HELD] = 1'b1;
            if (lane_count[b][port] > 4'(lane_take[b][port]))
              records[found].contended[LANE_AHEAD] = 1'b1;
            records[found].in_lane = 1'b1;
          end
        end
      end

      // Grants loaded into the port registers at this edge
      for (int p = 0; p < PORTS; p++) begin
        if ((!gnt_valid[p] || switch_pop[p]) && (second_valid[p] || switch_push[p])) begin
          automatic grant_t word = second_valid[p] ? second_grant[p] : winner_grant[p];
          automatic int     at   = find_open(p, word.tag, word.frame);
          if (at < 0) begin
            tracking_fault($sformatf("grant 0x%08h on port %0d at edge %0d answers no open acquire", word, p, edge_count));
          end else begin
            close_record(open_ids[p][at], edge_count);
            open_ids[p].delete(at);
          end
        end
      end

      // Acquires taken at this edge
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p] && !req_data[p][13]) begin
          automatic record_t record;
          record.port      = p;
          record.bank      = -1;
          record.frame     = req_data[p][11:0];
          record.tag       = req_data[p][29:14];
          record.accepted  = edge_count;
          record.updated   = 1'b0;
          record.in_lane   = 1'b0;
          record.contended = '0;
          record.stalls    = '0;
          records.push_back(record);
          open_ids[p].push_back(records.size() - 1);
          arriving.push_back(records.size() - 1);
          acquires++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    automatic longint open_count = 0;
    for (int p = 0; p < PORTS; p++)
      open_count += open_ids[p].size();
    $display("latency monitor: judged %0d of %0d acquires (%0.1f%%), %0d late", judged, acquires,
             acquires == 0 ? 0.0 : 100.0 * real'(judged) / real'(acquires), late);
    $display("latency monitor: contended by frame %0d, ingress %0d, bank queue %0d, walker queue %0d, lane credit %0d, lane %0d, grant switch %0d",
             reason_count[FRAME_HELD], reason_count[INGRESS], reason_count[BANK_QUEUE], reason_count[WALK_QUEUE],
             reason_count[LANE_CREDIT], reason_count[LANE_AHEAD], reason_count[SWITCH_AHEAD]);
    $display("latency monitor: not classified %0d (dropped by reset %0d, unanswered at the end %0d, not followed %0d)",
             dropped + open_count + mismatched, dropped, open_count, mismatched);
    $display("latency monitor: judged with an issue stall %0d", stalled);
    for (int i = 0; i < 16; i++)
      if (histogram[i] != 0)
        $display("latency monitor:   %2d cycles: %0d", i, histogram[i]);
    if (late != 0 || mismatched != 0) begin
      $display("BENCH FAIL latency monitor: %0d late, %0d not followed, first: %s", late, mismatched,
               first_late != "" ? first_late : first_fault);
      $error("latency monitor: %0d late grants, %0d acquires not followed", late, mismatched);
    end
  end

endmodule
