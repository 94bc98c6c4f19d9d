// -----------------------------------------------------------------------------
// lcu_tb.sv    Self-checking top-level testbench
// -----------------------------------------------------------------------------

module lcu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lcu_pkg::*;
  import lcu_ref_model::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int    KIND_ACQUIRE     = 0;
  localparam int    KIND_RELEASE     = 1;
  localparam int    KIND_BAD_RELEASE = 2;
  localparam int    QUIET_CYCLES     = 8;
  localparam int    SYNC_CYCLES      = 6;
  localparam int    INIT_CYCLES      = 256;
  localparam int    READY_EDGES      = 360;
  localparam real   RING_PERIOD      = 10.0;
  localparam real   RESET_LENGTH     = 80.0;
  localparam real   RING_SYNC_NS     = 50.0;
  localparam int    REFRESH_WAIT     = 130;

  // Hand-off latency bounds
  localparam longint HANDOFF_IDLE       = 14;
  localparam longint HANDOFF_LOADED     = 81;
  localparam longint HANDOFF_AFTER_WALK = 18;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real          period_ns  = 1.176;
  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [3:0]   req_valid  = '0;
  logic [47:0]  req_data [PORTS];
  logic [3:0]   req_ready;
  logic [3:0]   gnt_valid;
  logic [31:0]  gnt_data [PORTS];
  logic [3:0]   gnt_ready  = '0;

  logic         ring_in_valid  = 1'b0;
  logic [43:0]  ring_in_data   = '0;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic         ring_out_ready = 1'b0;

  logic         scan_en  = 1'b0;
  logic [7:0]   scan_in  = '0;
  logic [7:0]   scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++)
      req_data[p] = '0;
  end

  lcu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .gnt0_valid     (gnt_valid[0]),
    .gnt0_data      (gnt_data[0]),
    .gnt0_ready     (gnt_ready[0]),
    .gnt1_valid     (gnt_valid[1]),
    .gnt1_data      (gnt_data[1]),
    .gnt1_ready     (gnt_ready[1]),
    .gnt2_valid     (gnt_valid[2]),
    .gnt2_data      (gnt_data[2]),
    .gnt2_ready     (gnt_ready[2]),
    .gnt3_valid     (gnt_valid[3]),
    .gnt3_data      (gnt_data[3]),
    .gnt3_ready     (gnt_ready[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off phase on an odd picosecond, so that its edges
  // never meet those of clk and no simulator has to order the two.
  initial begin
    #3.301;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  longint  cycle;
  longint  ring_cycle;
  realtime edge_time = 0.0;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle     = cycle + 1;
      edge_time = $realtime;
    end
  end

  initial begin
    ring_cycle = 0;
    forever begin
      @(posedge ring_clk);
      ring_cycle = ring_cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'((random_state >> 16) % longint'(limit));
  endfunction

  // The ring agent draws from its own sequence, so that the core traffic does
  // not depend on how the simulator interleaves the two clocks.
  longint unsigned ring_random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned ring_random_below(int unsigned limit);
    ring_random_state = ring_random_state ^ (ring_random_state << 13);
    ring_random_state = ring_random_state ^ (ring_random_state >> 7);
    ring_random_state = ring_random_state ^ (ring_random_state << 17);
    return int'((ring_random_state >> 16) % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard, request items and traffic settings
  // ---------------------------------------------------------------------------

  class request_item;
    int            kind;
    logic [11:0]   frame;
    bit            exclusive;
    logic [2:0]    source;
    logic [15:0]   tag;
    acquire_record holder;
    acquire_record record;
    bit            accepted;
    longint        accepted_at;
  endclass

  lock_model     model;
  string         test_name;

  request_item   port_queue [PORTS][$];
  request_item   offer [PORTS];
  logic [15:0]   next_tag [PORTS];
  acquire_record release_holder [PORTS][$];
  longint        release_due [PORTS][$];

  bit [3:0]      traffic_on        = '0;
  int            traffic_bank      = -1;
  int            exclusive_percent = 70;
  int            hold_min          = 8;
  int            hold_max          = 80;
  bit            auto_release      = 1'b1;
  int            outstanding_limit = 48;
  bit            log_grants        = 1'b0;
  acquire_record granted_log [$];

  bit [3:0]      gnt_hold          = '0;
  int            gnt_stall_percent = 0;
  bit [3:0]      gnt_shown         = '0;
  logic [31:0]   gnt_word_shown [PORTS];
  longint        gnt_appeared [PORTS];
  longint        last_gnt_block [PORTS];

  longint        accepted_count [PORTS];
  longint        last_accept       = 0;
  longint        acquire_count [PORTS];
  int            latency_histogram [64];
  int            uncontended_judged = 0;
  longint        acquires_taken    = 0;

  logic [31:0]   seed              = '0;
  bit            seed_known        = 1'b1;
  int            bank_frames [BANKS][$];
  longint        bank_walk_cycle [BANKS];
  int            walk_frames [BANKS][$];
  bit            walk_waiters [BANKS][$];
  longint        walk_release [BANKS][$];
  acquire_record bank_open [BANKS][$];
  longint        issue_last [BANKS];
  longint        issue_cycle [BANKS];
  longint        issue_before [BANKS];
  request_item   port_last [PORTS];
  acquire_record judge_queue [$];
  longint        grant_seen [PORTS][$];

  // core reset tracking
  bit            core_in_reset     = 1'b1;
  longint        core_clear_at     = -1;
  longint        core_quiet_until  = -1;
  longint        core_ready_after  = -1;
  longint        core_first_edge   = -1;
  realtime       core_rise_time    = 0.0;
  realtime       core_down_time [$];
  realtime       core_up_time [$];
  bit            core_waiting_ready = 1'b1;

  event          stepped;
  event          ring_stepped;
  bit            probe_enabled     = 1'b0;
  int            probe_bank        = -1;
  int            probe_stage       = 0;
  longint        probe_next        = 0;
  request_item   probe_items [$];
  int            workload_cycles   = 20000;
  string         case_name         = "all";

  initial begin
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      next_tag[p]       = 16'(p * 16'h1000);
      gnt_word_shown[p] = '0;
      gnt_appeared[p]   = 0;
      last_gnt_block[p] = -1;
      accepted_count[p] = 0;
      acquire_count[p]  = 0;
      offer[p]          = null;
      port_last[p]      = null;
    end
    for (int i = 0; i < 64; i++)
      latency_histogram[i] = 0;
    for (int b = 0; b < BANKS; b++)
      bank_walk_cycle[b] = -1000;
    clear_issue_schedule();
    map_banks();
  end

  function automatic void error(string message);
    model.error($sformatf("[cycle %0d, %0t] %s", cycle, $realtime, message));
  endfunction

  function automatic int bank_for(int frame);
    return int'(bank_of(12'(frame), seed[HASH_W-1:0]));
  endfunction

  function automatic void map_banks();
    for (int b = 0; b < BANKS; b++)
      bank_frames[b].delete();
    for (int f = 0; f < FRAMES; f++)
      bank_frames[bank_for(f)].push_back(f);
  endfunction

  function automatic logic [15:0] allocate_tag(int port);
    logic [15:0] tag = next_tag[port];
    while (model.tag_busy(port, tag))
      tag = tag + 16'd1;
    next_tag[port] = tag + 16'd1;
    return tag;
  endfunction

  function automatic request_item acquire_item(int frame, bit exclusive);
    request_item item = new();
    item.kind      = KIND_ACQUIRE;
    item.frame     = 12'(frame);
    item.exclusive = exclusive;
    item.source    = 3'(random_below(8));
    return item;
  endfunction

  // The tag and source of a release carry no meaning and are drawn at random
  function automatic request_item release_item(acquire_record holder);
    request_item item = new();
    item.kind      = KIND_RELEASE;
    item.frame     = holder.frame;
    item.exclusive = holder.exclusive;
    item.holder    = holder;
    item.tag       = 16'(random_below(65536));
    item.source    = 3'(random_below(8));
    return item;
  endfunction

  function automatic request_item bad_release_item(int frame, bit exclusive);
    request_item item = new();
    item.kind      = KIND_BAD_RELEASE;
    item.frame     = 12'(frame);
    item.exclusive = exclusive;
    item.tag       = 16'(random_below(65536));
    item.source    = 3'(random_below(8));
    return item;
  endfunction

  function automatic void send(int port, request_item item);
    port_queue[port].push_back(item);
  endfunction

  function automatic void schedule_release(acquire_record holder, longint due);
    int port = holder.port;
    int at   = release_due[port].size();
    for (int i = 0; i < release_due[port].size(); i++) begin
      if (release_due[port][i] > due) begin
        at = i;
        break;
      end
    end
    release_due[port].insert(at, due);
    release_holder[port].insert(at, holder);
  endfunction

  function automatic int outstanding(int port);
    return model.by_tag[port].num();
  endfunction

  // ---------------------------------------------------------------------------
  // Request and grant ports, stepped at the falling next_cycle of clk
  // ---------------------------------------------------------------------------

  function automatic request_item next_offer(int port, longint next_cycle);
    request_item item;
    if (port_queue[port].size() != 0) begin
      item = port_queue[port].pop_front();
    end else if (release_due[port].size() != 0 && release_due[port][0] <= next_cycle) begin
      acquire_record holder = release_holder[port][0];
      void'(release_due[port].pop_front());
      void'(release_holder[port].pop_front());
      // releases wait while a bank is cleared for a latency probe
      if (bank_for(int'(holder.frame)) == probe_bank) begin
        schedule_release(holder, next_cycle + 8);
        return null;
      end
      item = release_item(holder);
    end else if (traffic_on[port] && outstanding(port) < outstanding_limit) begin
      int frame;
      for (int attempt = 0; attempt < 8; attempt++) begin
        if (traffic_bank >= 0)
          frame = bank_frames[traffic_bank][random_below(bank_frames[traffic_bank].size())];
        else
          frame = int'(random_below(FRAMES));
        if (bank_for(frame) != probe_bank)
          break;
      end
      item = acquire_item(frame, random_below(100) < exclusive_percent);
    end else begin
      return null;
    end
    if (item.kind == KIND_ACQUIRE)
      item.tag = allocate_tag(port);
    return item;
  endfunction

  function automatic logic [47:0] request_word(request_item item);
    logic [1:0]  op;
    logic [14:0] reserved = 15'(random_below(32768));
    case (item.kind)
      KIND_ACQUIRE: op = item.exclusive ? OP_ACQUIRE_EXCLUSIVE : OP_ACQUIRE_SHARED;
      default:      op = item.exclusive ? OP_RELEASE_EXCLUSIVE : OP_RELEASE_SHARED;
    endcase
    return {reserved, item.source, item.tag, op, item.frame};
  endfunction

  // ---------------------------------------------------------------------------
  // Uncontended acquires and the latency limit
  // ---------------------------------------------------------------------------

  function automatic void clear_issue_schedule();
    for (int b = 0; b < BANKS; b++) begin
      issue_last[b]   = -1;
      issue_cycle[b]  = -1;
      issue_before[b] = -1;
      bank_open[b].delete();
      walk_frames[b].delete();
      walk_waiters[b].delete();
      walk_release[b].delete();
    end
    for (int p = 0; p < PORTS; p++)
      port_last[p] = null;
    judge_queue.delete();
  endfunction

  // A bank issues one port request a cycle, in the order taken and in port
  // order within a cycle, and none before the edge after it was taken. The
  // edge at which the requests of earlier cycles have all issued is returned.
  function automatic longint schedule_issue(int bank, longint next_cycle);
    if (issue_cycle[bank] != next_cycle) begin
      issue_cycle[bank]  = next_cycle;
      issue_before[bank] = issue_last[bank];
    end
    if (issue_last[bank] < next_cycle)
      issue_last[bank] = next_cycle + 1;
    else
      issue_last[bank] = issue_last[bank] + 1;
    return issue_before[bank];
  endfunction

  // Walker operations never show at the ports. A release may start a walk
  // when its frame has acquires in flight, or when the order on its frame is
  // not known, because an acquire taken later on another port may still
  // reach the bank first. Such a frame is watched for QUIET_CYCLES after the
  // release and while it has acquires in flight, and once it had any, the
  // bank is left out for SETTLE_CYCLES more.
  function automatic bit walk_possible(int bank, longint next_cycle);
    int     kept[$];
    bit     kept_waiters[$];
    longint kept_release[$];
    foreach (walk_frames[bank][i]) begin
      bit waiters = model.frames[walk_frames[bank][i]].pending.size() != 0;
      if (waiters || next_cycle <= walk_release[bank][i] + longint'(QUIET_CYCLES)) begin
        kept.push_back(walk_frames[bank][i]);
        kept_waiters.push_back(waiters || walk_waiters[bank][i]);
        kept_release.push_back(walk_release[bank][i]);
      end else if (walk_waiters[bank][i]) begin
        longint answered = model.frames[walk_frames[bank][i]].last_event;
        if (bank_walk_cycle[bank] < answered)
          bank_walk_cycle[bank] = answered;
      end
    end
    walk_frames[bank]  = kept;
    walk_waiters[bank] = kept_waiters;
    walk_release[bank] = kept_release;
    return kept.size() != 0 || bank_walk_cycle[bank] + SETTLE_CYCLES >= next_cycle;
  endfunction

  function automatic void note_walk_start(int bank, int frame, longint next_cycle);
    bit waiters = model.frames[frame].pending.size() != 0;
    if (!waiters && model.frames[frame].exact)
      return;
    foreach (walk_frames[bank][i])
      if (walk_frames[bank][i] == frame) begin
        walk_waiters[bank][i] |= waiters;
        walk_release[bank][i] = next_cycle;
        return;
      end
    walk_frames[bank].push_back(frame);
    walk_waiters[bank].push_back(waiters);
    walk_release[bank].push_back(next_cycle);
  endfunction

  // Bank conditions that the ports cannot decide. No walk may be under way,
  // and a release on a frame whose state is not known counts as the start of
  // one. An earlier acquire whose grant port is held or has refused a grant
  // since can stop the bank queue behind it (grant port rule), so it counts
  // as contention.
  function automatic bit bank_judged(int bank, longint next_cycle);
    if (!seed_known || walk_possible(bank, next_cycle))
      return 1'b0;
    foreach (bank_open[bank][i]) begin
      acquire_record earlier = bank_open[bank][i];
      if (!earlier.answered)
        if (gnt_hold[earlier.port] || last_gnt_block[earlier.port] >= earlier.accepted)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // Unanswered acquires of the bank from earlier cycles, kept as evidence
  function automatic void note_bank_ahead(acquire_record record, int bank, longint next_cycle);
    acquire_record kept[$];
    foreach (bank_open[bank][i]) begin
      acquire_record earlier = bank_open[bank][i];
      if (earlier.answered)
        continue;
      kept.push_back(earlier);
      if (record.candidate && earlier.accepted < next_cycle && !(earlier.exact && earlier.parks))
        record.bank_ahead.push_back(earlier);
    end
    kept.push_back(record);
    bank_open[bank] = kept;
  endfunction

  // Ready is registered and falls when the ingress will hold two, so a low
  // ready after the edge that took the acquire puts it behind an earlier
  // request of its port. The earlier request had left, and ready was held
  // low for another reason, when it was an acquire granted no later than
  // edge 4, because a grant comes at least four edges after its request left.
  function automatic bit sat_behind(acquire_record record);
    acquire_record previous = record.port_previous;
    if (!record.ready_low_after)
      return 1'b0;
    if (!record.port_previous_known)
      return 1'b1;
    if (previous == null)
      return 1'b0;
    return !(previous.answered && previous.appeared <= record.accepted + 4);
  endfunction

  function automatic bit grant_path_free(int port, acquire_record record, longint appeared);
    if (last_gnt_block[port] >= record.accepted)
      return 1'b0;
    for (int i = 0; i < grant_seen[port].size(); i++)
      if (grant_seen[port][i] >= record.accepted + 5 && grant_seen[port][i] < appeared)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit judge_ready(acquire_record record);
    foreach (record.bank_ahead[i])
      if (!record.bank_ahead[i].answered)
        return 1'b0;
    return 1'b1;
  endfunction

  // An earlier acquire of the bank granted after edge 4 with its grant path
  // free had not issued by edge 0, and so still waited for the bank.
  function automatic void judge(acquire_record record);
    longint latency = record.appeared - record.accepted;
    bit     judged  = record.candidate && record.granted && !record.waited &&
                      record.grant_path_free && !sat_behind(record);
    foreach (record.bank_ahead[i]) begin
      acquire_record earlier = record.bank_ahead[i];
      if (earlier.granted && !earlier.waited && earlier.grant_path_free &&
          earlier.appeared > record.accepted + 4)
        judged = 1'b0;
    end
    record.bank_ahead.delete();
    record.port_previous = null;
    record.uncontended   = judged;
    record.decided       = 1'b1;
    if (!judged)
      return;
    uncontended_judged++;
    latency_histogram[latency < 63 ? int'(latency) : 63]++;
    if (latency > LATENCY_LIMIT)
      error($sformatf("uncontended acquire of frame 0x%03h on port %0d, bank %0d, taken at cycle %0d granted after %0d cycles",
                      record.frame, record.port, record.bank, record.accepted, latency));
  endfunction

  function automatic void judge_answered(bit all);
    acquire_record kept[$];
    foreach (judge_queue[i])
      if (all || judge_ready(judge_queue[i]))
        judge(judge_queue[i]);
      else
        kept.push_back(judge_queue[i]);
    judge_queue = kept;
  endfunction

  int trace_frame = -1;
  int trace_bank  = -1;

  function automatic void accept(int port, request_item item, longint next_cycle);
    int     bank           = bank_for(int'(item.frame));
    longint issued_through = schedule_issue(bank, next_cycle);
    if (int'(item.frame) == trace_frame || bank == trace_bank)
      $display("trace %0d: frame 0x%03h port %0d kind %0d exclusive %0d tag 0x%04h holder %0d", next_cycle, item.frame, port,
               item.kind, item.exclusive, item.tag, item.holder == null ? -1 : int'(item.holder.id));
    item.accepted    = 1'b1;
    item.accepted_at = next_cycle;
    last_accept      = next_cycle;
    accepted_count[port]++;
    case (item.kind)
      KIND_ACQUIRE: begin
        bit candidate = model.frame_clear(int'(item.frame), next_cycle) && gnt_hold[port] == 1'b0 &&
                        gnt_stall_percent == 0 && !core_in_reset && issued_through <= next_cycle;
        if (candidate)
          candidate = bank_judged(bank, next_cycle);
        item.record = model.acquire(port, item.tag, item.frame, item.exclusive, item.source, bank, next_cycle);
        item.record.candidate = candidate && item.record.exact && !item.record.parks;
        if (port_last[port] != null) begin
          item.record.port_previous       = port_last[port].record;
          item.record.port_previous_known = port_last[port].kind == KIND_ACQUIRE;
        end
        note_bank_ahead(item.record, bank, next_cycle);
        acquire_count[port]++;
        acquires_taken++;
      end
      KIND_RELEASE: begin
        note_walk_start(bank, int'(item.frame), next_cycle);
        model.release_lock(item.holder, bank, next_cycle);
      end
      default:
        model.bad_release(port, item.frame, item.exclusive, bank, next_cycle);
    endcase
    port_last[port] = item;
  endfunction

  function automatic void take_grant(int port, logic [31:0] word, longint appeared, longint next_cycle);
    grant_t        grant = grant_t'(word);
    acquire_record record;
    if (model.by_tag[port].exists(grant.tag)) begin
      record = model.by_tag[port][grant.tag];
      record.grant_path_free = grant_path_free(port, record, appeared);
    end
    record = model.response(port, grant, appeared, next_cycle);
    if (record == null)
      return;
    if (int'(record.frame) == trace_frame || bank_for(int'(record.frame)) == trace_bank)
      $display("trace %0d: port %0d grant 0x%08h for %s", next_cycle, port, word, record.describe());
    if (record.candidate)
      judge_queue.push_back(record);
    else
      record.decided = 1'b1;
    if (!record.granted)
      return;
    if (record.waited)
      bank_walk_cycle[bank_for(int'(record.frame))] = next_cycle;
    if (log_grants)
      granted_log.push_back(record);
    if (auto_release)
      schedule_release(record, next_cycle + longint'(random_range(hold_min, hold_max)));
  endfunction

  function automatic void drop_core_state();
    model.reset();
    clear_issue_schedule();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      release_due[p].delete();
      release_holder[p].delete();
      offer[p] = null;
    end
    gnt_shown = '0;
    granted_log.delete();
    seed       = '0;
    seed_known = 1'b1;
    map_banks();
  endfunction

  // A free frame of a bank that no test request names
  function automatic int clear_frame_in_bank(int bank, int avoid[$]);
    for (int attempt = 0; attempt < 64; attempt++) begin
      int frame = bank_frames[bank][random_below(bank_frames[bank].size())];
      bit named = 1'b0;
      foreach (avoid[i])
        if (avoid[i] == frame)
          named = 1'b1;
      if (!named && model.frame_clear(frame, cycle) && model.holders_of(frame) == 0)
        return frame;
    end
    return -1;
  endfunction

  // Latency probe in the workload: the bank is cleared by one answered
  // acquire from every port, then a single acquire measures the latency.
  function automatic void probe_step(longint next_cycle);
    int avoid[$];
    bit done = 1'b1;
    if (!probe_enabled)
      return;
    foreach (probe_items[i]) begin
      avoid.push_back(int'(probe_items[i].frame));
      if (!probe_items[i].accepted)
        done = 1'b0;
      else if (!probe_items[i].record.answered)
        done = 1'b0;
    end
    case (probe_stage)
      0: begin
        if (next_cycle < probe_next)
          return;
        probe_bank = int'(random_below(BANKS));
        probe_items.delete();
        for (int p = 0; p < PORTS; p++) begin
          int frame = clear_frame_in_bank(probe_bank, avoid);
          if (frame < 0)
            continue;
          avoid.push_back(frame);
          probe_items.push_back(acquire_item(frame, 1'b1));
          port_queue[p].push_back(probe_items[$]);
        end
        probe_stage = 1;
      end
      1: begin
        int frame;
        if (!done)
          return;
        frame = clear_frame_in_bank(probe_bank, avoid);
        if (frame >= 0) begin
          probe_items.push_back(acquire_item(frame, random_below(2) == 0));
          port_queue[random_below(PORTS)].push_back(probe_items[$]);
        end
        probe_stage = 2;
      end
      default: begin
        if (!done)
          return;
        probe_bank  = -1;
        probe_stage = 0;
        probe_next  = next_cycle + longint'(random_range(8, 40));
      end
    endcase
  endfunction

  function automatic void core_step();
    longint next_cycle = cycle + 1;

    // a core reset reaches every port within SYNC_CYCLES
    if (core_clear_at == cycle)
      drop_core_state();
    if (core_in_reset && cycle > core_clear_at && core_clear_at >= 0) begin
      if (req_ready !== 4'b0000 && (cycle < core_ready_after || core_ready_after < 0))
        error($sformatf("request ready 0b%04b during core reset or initialization", req_ready));
      if (gnt_valid !== 4'b0000 && cycle < core_quiet_until)
        error($sformatf("grant valid 0b%04b during core reset", gnt_valid));
    end

    // A rise of rst_n at a clk edge races with it, so the edge after it counts
    // as the first to sample rst_n high.
    if (core_waiting_ready && rst_n && core_first_edge < 0 && edge_time > core_rise_time)
      core_first_edge = cycle;
    if (core_waiting_ready && rst_n && req_ready !== 4'b0000 && req_ready !== 4'bxxxx) begin
      core_waiting_ready = 1'b0;
      core_in_reset      = 1'b0;
      core_up_time.push_back($realtime);
      $display("request ports ready at cycle %0d, edge %0d after reset", cycle, cycle - core_first_edge);
      if (req_ready !== 4'b1111)
        error($sformatf("request ready 0b%04b when the ports first become ready after reset", req_ready));
    end
    if (core_waiting_ready && rst_n && core_first_edge >= 0 && cycle == core_first_edge + READY_EDGES)
      error($sformatf("request ports not ready %0d edges after reset", READY_EDGES));

    // grant ports
    for (int p = 0; p < PORTS; p++) begin
      bit ready = !gnt_hold[p] && (gnt_stall_percent == 0 || random_below(100) >= gnt_stall_percent);
      if (gnt_valid[p] === 1'b1) begin
        if (!gnt_shown[p]) begin
          gnt_shown[p]      = 1'b1;
          gnt_appeared[p]   = cycle;
          grant_seen[p].push_back(cycle);
          if (grant_seen[p].size() > 16)
            void'(grant_seen[p].pop_front());
          gnt_word_shown[p] = gnt_data[p];
        end else if (gnt_data[p] !== gnt_word_shown[p]) begin
          error($sformatf("port %0d grant word changed from 0x%08h to 0x%08h before it was taken",
                          p, gnt_word_shown[p], gnt_data[p]));
        end
        if (ready) begin
          if (!core_in_reset || cycle <= core_clear_at)
            take_grant(p, gnt_data[p], gnt_appeared[p], next_cycle);
          gnt_shown[p] = 1'b0;
        end else begin
          last_gnt_block[p] = next_cycle;
        end
      end else if (gnt_shown[p]) begin
        if (!core_in_reset)
          error($sformatf("port %0d grant valid fell before the grant was taken", p));
        gnt_shown[p] = 1'b0;
      end
      gnt_ready[p] = ready;
    end

    judge_answered(1'b0);

    // ready after the edge that took an acquire
    for (int p = 0; p < PORTS; p++)
      if (port_last[p] != null && port_last[p].kind == KIND_ACQUIRE && port_last[p].accepted_at == cycle)
        port_last[p].record.ready_low_after = req_ready[p] !== 1'b1;

    // request ports
    probe_step(next_cycle);
    for (int p = 0; p < PORTS; p++) begin
      if (offer[p] == null)
        offer[p] = next_offer(p, next_cycle);
      if (offer[p] == null) begin
        req_valid[p] = 1'b0;
        req_data[p]  = 48'(random_below(1 << 30));
        continue;
      end
      req_valid[p] = 1'b1;
      req_data[p]  = request_word(offer[p]);
      if (req_ready[p] === 1'b1) begin
        accept(p, offer[p], next_cycle);
        offer[p] = null;
      end
    end

    model.tick(next_cycle);
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      core_step();
      ->stepped;
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring, stepped at the falling next_cycle of ring_clk
  // ---------------------------------------------------------------------------

  class ring_item;
    packet_t sent;
    bit      accepted;
    longint  accepted_at;
    realtime accepted_time;
    bit      done;
    bit      dropped;
    bit      may_drop;
    packet_t received;
    longint  received_at;
  endclass

  // A packet taken at one ring edge is in the output register after the next
  // edge, and leaves at the edge after that.

  ring_item ring_queue [$];
  ring_item ring_flight [$];
  ring_item ring_offer       = null;
  bit       ring_out_random  = 1'b0;
  bit       ring_out_shown   = 1'b0;
  logic [43:0] ring_out_word_shown = '0;
  bit       ring_out_always  = 1'b1;
  bit       ring_in_reset    = 1'b1;
  longint   ring_reset_check_from = -1;
  int       ring_latency_checked = 0;
  int       ring_retry_checked   = 0;

  function automatic packet_t expected_pass(packet_t sent);
    packet_t result = sent;
    if (!sent.response)
      result.hops = sent.hops - 3'd1;
    return result;
  endfunction

  // Core state seen by a ring write: 0 in reset or initialization when taken,
  // 1 running from before it was taken until it was answered, 2 either
  function automatic int core_state_at(realtime taken, realtime answered);
    realtime last_down = -1.0;
    realtime last_up   = -1.0;
    realtime next_up   = -1.0;
    foreach (core_down_time[i])
      if (core_down_time[i] <= taken)
        last_down = core_down_time[i];
    foreach (core_up_time[i]) begin
      if (core_up_time[i] <= taken)
        last_up = core_up_time[i];
      else if (next_up < 0.0)
        next_up = core_up_time[i];
    end
    if (last_up > last_down && last_up + RING_SYNC_NS <= taken) begin
      foreach (core_down_time[i])
        if (core_down_time[i] > taken && core_down_time[i] <= answered)
          return 2;
      return 1;
    end
    if (last_down >= last_up && last_down + RING_SYNC_NS <= taken &&
        (next_up < 0.0 || taken + RING_SYNC_NS <= next_up) && core_down_time.size() != 0)
      return 0;
    return 2;
  endfunction

  function automatic bit ring_match(ring_item item, packet_t packet);
    packet_t sent = item.sent;
    if (sent.response || sent.hops != 3'd0)
      return packet == expected_pass(sent);
    if (!packet.response || packet.write != sent.write || packet.address != sent.address ||
        packet.hops != sent.hops)
      return 1'b0;
    if (sent.write)
      return packet.data == sent.data;
    return packet.status == 1'b0;
  endfunction

  function automatic void ring_output(packet_t packet, longint next_cycle);
    while (ring_flight.size() != 0) begin
      ring_item item = ring_flight[0];
      if (ring_match(item, packet)) begin
        void'(ring_flight.pop_front());
        item.done        = 1'b1;
        item.received    = packet;
        item.received_at = next_cycle;
        if (item.sent.write && !item.sent.response && item.sent.hops == 3'd0) begin
          int state = core_state_at(item.accepted_time, $realtime);
          if (state == 0 && packet.status != 1'b1)
            error($sformatf("ring write to 0x%02h during core reset answered with status 0",
                            item.sent.address));
          if (state == 0)
            ring_retry_checked++;
          if (state == 1 && packet.status != 1'b0)
            error($sformatf("ring write to 0x%02h with the core running answered retry",
                            item.sent.address));
        end else if (ring_out_always && !item.may_drop) begin
          ring_latency_checked++;
          if (next_cycle - item.accepted_at != 2)
            error($sformatf("ring packet 0x%011h left after %0d ring cycles",
                            item.sent, next_cycle - item.accepted_at));
        end
        return;
      end
      if (!item.may_drop)
        break;
      void'(ring_flight.pop_front());
      item.dropped = 1'b1;
    end
    error($sformatf("ring output 0x%011h matches no packet in flight", packet));
  endfunction

  function automatic void ring_step();
    longint next_cycle  = ring_cycle + 1;
    bit     ready = !ring_out_random || ring_random_below(4) != 0;

    if (ring_reset_check_from >= 0 && ring_cycle >= ring_reset_check_from && ring_rst_n === 1'b0) begin
      if (ring_in_ready !== 1'b0)
        error($sformatf("ring input ready %0d ring cycles into a ring reset",
                        ring_cycle - ring_reset_check_from + 3));
      if (ring_out_valid !== 1'b0)
        error($sformatf("ring output valid %0d ring cycles into a ring reset",
                        ring_cycle - ring_reset_check_from + 3));
    end

    if (ring_out_valid === 1'b1 && !ring_in_reset) begin
      if (!ring_out_shown) begin
        ring_out_shown      = 1'b1;
        ring_out_word_shown = ring_out_data;
      end else if (ring_out_data !== ring_out_word_shown) begin
        error("ring output changed before it was taken");
      end
      if (ready) begin
        ring_output(packet_t'(ring_out_data), next_cycle);
        ring_out_shown = 1'b0;
      end else begin
        ring_out_always = 1'b0;
      end
    end else if (ring_out_shown && !ring_in_reset) begin
      error("ring output valid fell before the packet was taken");
      ring_out_shown = 1'b0;
    end
    ring_out_ready = ready;

    if (ring_offer == null)
      if (ring_queue.size() != 0)
        ring_offer = ring_queue.pop_front();
    if (ring_offer == null) begin
      ring_in_valid = 1'b0;
      ring_in_data  = 44'(ring_random_below(1 << 30));
    end else begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_offer.sent;
      if (ring_in_ready === 1'b1 && ring_rst_n === 1'b1) begin
        ring_offer.accepted      = 1'b1;
        ring_offer.accepted_at   = next_cycle;
        ring_offer.accepted_time = $realtime;
        ring_flight.push_back(ring_offer);
        ring_offer = null;
      end
    end
  endfunction

  initial begin
    forever begin
      @(negedge ring_clk);
      ring_step();
      ->ring_stepped;
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Methods of one object, so that every test compiles on its own
  class bench_tests;

    // -------------------------------------------------------------------------
    // Waits
    // -------------------------------------------------------------------------

    task automatic wait_cycles(int count);
      repeat (count) @(stepped);
    endtask

    task automatic wait_ring_cycles(int count);
      repeat (count) @(ring_stepped);
    endtask

    function automatic bit ports_empty();
      for (int p = 0; p < PORTS; p++)
        if (offer[p] != null)
          return 1'b0;
        else if (port_queue[p].size() != 0 || release_due[p].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Every acquire answered and every release sent
    task automatic wait_drained(int limit, string where);
      int waited = 0;
      while (!(ports_empty() && model.pending_count() == 0 && model.held_count() == 0)) begin
        @(stepped);
        waited++;
        if (waited > limit) begin
          error($sformatf("%s: not drained after %0d cycles, %0d acquires pending, %0d held",
                          where, limit, model.pending_count(), model.held_count()));
          model.list_pending(8);
          return;
        end
      end
    endtask

    task automatic wait_sent(int limit, string where);
      int waited = 0;
      while (!(ports_empty())) begin
        @(stepped);
        waited++;
        if (waited > limit) begin
          error($sformatf("%s: requests not taken after %0d cycles", where, limit));
          return;
        end
      end
    endtask

    task automatic wait_answered(request_item item, int limit, string where);
      int waited = 0;
      while (!(item.accepted && item.record.answered)) begin
        @(stepped);
        waited++;
        if (waited > limit) begin
          error($sformatf("%s: acquire of frame 0x%03h not answered after %0d cycles",
                          where, item.frame, limit));
          return;
        end
      end
    endtask

    // Answered, and judged once the earlier acquires of its bank are answered
    task automatic wait_judged(request_item item, int limit, string where);
      wait_answered(item, limit, where);
      for (int waited = 0; item.accepted && !item.record.decided; waited++) begin
        if (waited == limit) begin
          error($sformatf("%s: acquire of frame 0x%03h not judged", where, item.frame));
          return;
        end
        @(stepped);
      end
    endtask

    task automatic wait_pending_at_most(int count, int limit, string where);
      int waited = 0;
      while (!(ports_empty() && model.pending_count() <= count)) begin
        @(stepped);
        waited++;
        if (waited > limit) begin
          error($sformatf("%s: %0d acquires pending after %0d cycles, expected %0d",
                          where, model.pending_count(), limit, count));
          return;
        end
      end
    endtask

    task automatic wait_core_ready(int limit);
      int waited = 0;
      while (core_in_reset || rst_n !== 1'b1) begin
        @(stepped);
        waited++;
        if (waited > limit) begin
          error($sformatf("request ports not ready %0d cycles after reset", limit));
          return;
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Ring accesses
    // -------------------------------------------------------------------------

    function automatic ring_item ring_packet(bit response, bit status, int hops, bit write,
                                             logic [5:0] address, logic [31:0] data);
      ring_item item = new();
      item.sent.response = response;
      item.sent.status   = status;
      item.sent.hops     = 3'(hops);
      item.sent.write    = write;
      item.sent.address  = address;
      item.sent.data     = data;
      ring_queue.push_back(item);
      return item;
    endfunction

    task automatic ring_wait(ring_item item, string where);
      int waited = 0;
      while (!item.done && !item.dropped) begin
        @(ring_stepped);
        waited++;
        if (waited > 400) begin
          error($sformatf("%s: ring packet 0x%011h not answered", where, item.sent));
          return;
        end
      end
    endtask

    task automatic register_read(logic [5:0] address, output logic [31:0] value);
      ring_item item = ring_packet(1'b0, 1'b0, 0, 1'b0, address, '0);
      ring_wait(item, $sformatf("read of register 0x%02h", address));
      value = item.received.data;
    endtask

    task automatic register_write(logic [5:0] address, logic [31:0] value, output bit status);
      ring_item item = ring_packet(1'b0, 1'b0, 0, 1'b1, address, value);
      if (address == REG_SEED)
        seed_known = 1'b0;
      ring_wait(item, $sformatf("write of register 0x%02h", address));
      status = item.received.status;
    endtask

    task automatic expect_register(logic [5:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      register_read(address, value);
      if (value !== expected)
        error($sformatf("register %s reads 0x%08h, expected 0x%08h", name, value, expected));
    endtask

    // The seed reads back once applied, and only then maps the banks
    task automatic confirm_seed(logic [31:0] expected, string where);
      logic [31:0] value;
      wait_ring_cycles(REFRESH_WAIT);
      register_read(REG_SEED, value);
      if (value !== expected)
        error($sformatf("%s: SEED reads 0x%08h, expected 0x%08h", where, value, expected));
      seed = expected;
      map_banks();
      seed_known = 1'b1;
    endtask

    // Registers once the shadows have caught up with a quiet core
    task automatic check_registers(string where);
      logic [31:0] value;
      int          waiting_slots = 0;
      int          free_expected;
      longint      quiet_from    = cycle + 2;
      wait_ring_cycles(REFRESH_WAIT);
      expect_register(REG_ID,         ID_VALUE,                       "ID");
      expect_register(REG_HELD,       32'(model.held_count()),        "HELD");
      expect_register(REG_WAITING,    32'(model.pending_count()),     "WAITING");
      expect_register(REG_ACQUIRES,   32'(model.acquires),            "ACQUIRES");
      expect_register(REG_GRANTS,     32'(model.grants),              "GRANTS");
      expect_register(REG_WAKEUPS,    32'(model.wakeups),             "WAKEUPS");
      expect_register(REG_BUSY,       32'(model.busy_count),          "BUSY");
      expect_register(REG_RELEASES,   32'(model.releases),            "RELEASES");
      expect_register(REG_REL_ERRORS, 32'(model.release_errors),      "REL_ERRORS");
      register_read(REG_STATUS, value);
      if (value[0] !== 1'b1)
        error($sformatf("%s: STATUS 0x%08h without init_done", where, value));
      if (value[2] !== (model.held_count() == 0 && model.pending_count() == 0))
        error($sformatf("%s: STATUS 0x%08h idle bit wrong with %0d held and %0d waiting",
                        where, value, model.held_count(), model.pending_count()));
      if (value[2] === 1'b1 && last_accept < quiet_from)
        model.settle(quiet_from, cycle);
      for (int f = 0; f < FRAMES; f++)
        if (model.frames[f].pending.size() != 0)
          waiting_slots += model.frames[f].pending.size() + 1;
      // bank slot buffers refill from the free lists, which keep one slot each
      register_read(REG_FREE_SLOTS, value);
      free_expected = FREE_SLOTS_IDLE - waiting_slots;
      if (free_expected < WAIT_RAMS)
        free_expected = WAIT_RAMS;
      if (value !== 32'(free_expected))
        error($sformatf("%s: FREE_SLOTS %0d, expected %0d with %0d slots in wait lists",
                        where, value, free_expected, waiting_slots));
      $display("registers %s: held %0d waiting %0d acquires %0d grants %0d wakeups %0d busy %0d releases %0d errors %0d free %0d",
               where, model.held_count(), model.pending_count(), model.acquires, model.grants,
               model.wakeups, model.busy_count, model.releases, model.release_errors, value);
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task automatic core_reset_begin();
      rst_n = 1'b0;
      core_down_time.push_back($realtime);
      core_in_reset      = 1'b1;
      core_waiting_ready = 1'b0;
      core_clear_at      = cycle + longint'(SYNC_CYCLES);
      core_quiet_until   = cycle + 100000000;
      core_ready_after   = -1;
    endtask

    task automatic core_reset_end();
      rst_n              = 1'b1;
      core_waiting_ready = 1'b1;
      core_ready_after   = cycle + longint'(INIT_CYCLES);
      core_rise_time     = $realtime;
      core_first_edge    = -1;
    endtask

    task automatic ring_reset_begin();
      ring_rst_n    = 1'b0;
      ring_in_reset = 1'b1;
      foreach (ring_flight[i])
        ring_flight[i].may_drop = 1'b1;
      ring_out_shown        = 1'b0;
      ring_reset_check_from = ring_cycle + 3;
    endtask

    task automatic ring_reset_end();
      ring_item kept [$];
      ring_rst_n = 1'b1;

      // The node has dropped every packet it held, and a stale read left in
      // flight would match the answer to a later read of the same address.
      foreach (ring_flight[i])
        if (ring_flight[i].may_drop)
          ring_flight[i].dropped = 1'b1;
        else
          kept.push_back(ring_flight[i]);
      ring_flight = kept;

      fork
        begin
          wait_ring_cycles(3);
          ring_in_reset = 1'b0;
        end
      join_none
    endtask

    // Reset of the core alone, of the ring alone, or of both, at the minimum length
    task automatic pulse_resets(bit core, bit ring);
      if (core)
        core_reset_begin();
      if (ring)
        ring_reset_begin();
      #(RESET_LENGTH);
      if (core)
        core_reset_end();
      if (ring)
        ring_reset_end();
    endtask

    // -------------------------------------------------------------------------
    // Common test steps
    // -------------------------------------------------------------------------

    function automatic void reset_statistics();
      for (int p = 0; p < PORTS; p++) begin
        accepted_count[p] = 0;
        acquire_count[p]  = 0;
      end
    endfunction

    function automatic longint total_accepted();
      longint total = 0;
      for (int p = 0; p < PORTS; p++)
        total += accepted_count[p];
      return total;
    endfunction

    // Four frames of one bank: distinct words, or two pairs sharing a word
    function automatic void pick_bank_frames(int bank, bit pairs, output int frames[4]);
      int start = int'(random_below(bank_frames[bank].size()));
      int found = 0;
      for (int i = 0; i < bank_frames[bank].size() && found < 4; i++) begin
        int  frame = bank_frames[bank][(start + i) % bank_frames[bank].size()];
        bit  clash = 1'b0;
        for (int j = 0; j < found; j++)
          if (frames[j][11:4] == frame[11:4] || frames[j] == frame)
            clash = 1'b1;
        if (clash)
          continue;
        if (!pairs) begin
          frames[found++] = frame;
        end else begin
          for (int k = 0; k < bank_frames[bank].size(); k++) begin
            int partner = bank_frames[bank][k];
            if (partner != frame && partner[11:4] == frame[11:4]) begin
              frames[found++] = frame;
              frames[found++] = partner;
              break;
            end
          end
        end
      end
    endfunction

    // Six frames of one bank in six distinct words
    function automatic void pick_spread_frames(int bank, output int frames[6]);
      int start = int'(random_below(bank_frames[bank].size()));
      int found = 0;
      for (int i = 0; i < bank_frames[bank].size() && found < 6; i++) begin
        int frame = bank_frames[bank][(start + i) % bank_frames[bank].size()];
        bit clash = 1'b0;
        for (int j = 0; j < found; j++)
          if (frames[j][11:4] == frame[11:4])
            clash = 1'b1;
        if (!clash)
          frames[found++] = frame;
      end
    endfunction

    // The other frame of a frame's word, -1 if it is not free
    function automatic int partner_of(int frame);
      int partner = frame ^ 8;
      if (bank_for(partner) != bank_for(frame))
        foreach (bank_frames[bank_for(frame)][i])
          if (bank_frames[bank_for(frame)][i][11:4] == frame[11:4] && bank_frames[bank_for(frame)][i] != frame)
            partner = bank_frames[bank_for(frame)][i];
      if (bank_for(partner) != bank_for(frame) || partner == frame)
        return -1;
      if (!model.frame_clear(partner, cycle) || model.holders_of(partner) != 0)
        return -1;
      return partner;
    endfunction

    // Free frames of one bank in distinct words, the first ones with a free partner
    function automatic void pick_words(int bank, int count, int paired, output int frames[$]);
      int start = int'(random_below(bank_frames[bank].size()));
      frames.delete();
      for (int i = 0; i < bank_frames[bank].size() && frames.size() < count; i++) begin
        int frame = bank_frames[bank][(start + i) % bank_frames[bank].size()];
        bit clash = !model.frame_clear(frame, cycle) || model.holders_of(frame) != 0;
        foreach (frames[j])
          if (frames[j][11:4] == frame[11:4])
            clash = 1'b1;
        if (frames.size() < paired && partner_of(frame) < 0)
          clash = 1'b1;
        if (!clash)
          frames.push_back(frame);
      end
      if (frames.size() != count)
        error($sformatf("bank %0d has no %0d free words", bank, count));
    endfunction

    function automatic int frame_in_bank(int bank);
      return bank_frames[bank][random_below(bank_frames[bank].size())];
    endfunction

    task automatic wait_idle_bank(int cycles);
      wait_drained(20000, "idle");
      wait_cycles(cycles);
    endtask

    // Four acquires in one cycle, one on each port
    task automatic send_four(int frames[4], bit exclusive[4], output request_item items[4]);
      for (int p = 0; p < PORTS; p++) begin
        items[p] = acquire_item(frames[p], exclusive[p]);
        send(p, items[p]);
      end
    endtask

    function automatic void check_same_cycle(request_item items[4], string where);
      longint first = items[0].accepted_at;
      for (int p = 1; p < PORTS; p++)
        if (items[p].accepted_at != first)
          error($sformatf("%s: the four acquires were not taken in one cycle", where));
    endfunction

    // -------------------------------------------------------------------------
    // Test: sustained workload
    // -------------------------------------------------------------------------

    task automatic test_workload();
      longint start_accepted;
      real    rate;
      traffic_on        = 4'hF;
      exclusive_percent = 70;
      hold_min          = 4;
      hold_max          = 96;
      probe_enabled     = 1'b1;
      wait_cycles(600);
      reset_statistics();
      wait_cycles(workload_cycles);
      rate = real'(total_accepted()) / real'(workload_cycles);
      traffic_on    = '0;
      probe_enabled = 1'b0;
      probe_bank    = -1;
      $display("FIGURE requests_per_cycle %0.3f", rate);
      $display("accepted per port: %0d %0d %0d %0d, acquires %0d, waited %0d, exact checks %0d",
               accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3],
               acquire_count[0] + acquire_count[1] + acquire_count[2] + acquire_count[3],
               model.waited_seen, model.exact_checks);
      if (rate < 2.0)
        error($sformatf("workload sustained %0.3f requests per cycle, below 2.0", rate));
      judge_answered(1'b1);
      if (uncontended_judged < 50)
        error($sformatf("only %0d uncontended acquires measured", uncontended_judged));
      if (model.waited_seen < 10)
        error($sformatf("workload parked only %0d acquires", model.waited_seen));
      wait_drained(20000, "workload drain");
      check_registers("after workload");
    endtask

    // -------------------------------------------------------------------------
    // Test: four-way collisions on one bank, same-frame acquires
    // -------------------------------------------------------------------------

    // Proves to the scoreboard that nothing waits in a bank: an answered
    // acquire from every port, held while the bank is used
    task automatic clear_bank(int bank, int frames[4]);
      request_item items[4];
      int          avoid[$];
      probe_bank = bank;
      for (int p = 0; p < PORTS; p++)
        avoid.push_back(frames[p]);
      for (int p = 0; p < PORTS; p++) begin
        int frame = clear_frame_in_bank(bank, avoid);
        avoid.push_back(frame);
        items[p] = acquire_item(frame, 1'b1);
        send(p, items[p]);
      end
      for (int p = 0; p < PORTS; p++)
        wait_answered(items[p], 200, "clearing a bank");
      wait_cycles(QUIET_CYCLES);
    endtask

    // Takes a holder's automatic release back, so the test sends it itself
    function automatic void cancel_release(acquire_record holder);
      int port = holder.port;
      for (int i = 0; i < release_holder[port].size(); i++)
        if (release_holder[port][i] == holder) begin
          release_holder[port].delete(i);
          release_due[port].delete(i);
          return;
        end
      error($sformatf("no release scheduled for %s", holder.describe()));
    endfunction

    // A settled bank and free words for a directed burst, none if there are
    // too few. Holds outlast the burst, so that no release joins it.
    task automatic burst_words(int bank, int count, output int words[$]);
      hold_min = 40;
      hold_max = 60;
      wait_idle_bank(SETTLE_CYCLES + 8);
      pick_words(bank, count, 2, words);
      if (words.size() != count)
        words.delete();
    endtask

    // Every acquire of a directed burst must be judged, and its edges are listed
    task automatic check_burst(request_item items[$], string name, int bank);
      string edges = "";
      foreach (items[i])
        wait_judged(items[i], 300, name);
      foreach (items[i]) begin
        if (!items[i].record.uncontended)
          error($sformatf("%s on bank %0d: acquire %0d of frame 0x%03h not taken as uncontended",
                          name, bank, i, items[i].frame));
        edges = {edges, $sformatf(" %0d", items[i].record.appeared - items[i].record.accepted)};
      end
      $display("%s on bank %0d: grants at edges%s", name, bank, edges);
    endtask

    // Port 0 takes acquires on words a, b and c and on the other frame of b in
    // four successive cycles, and all ports take acquires on fresh words in
    // the fifth. No operation of an earlier cycle waits, so all eight
    // acquires on seven words are uncontended.
    task automatic dr15_round(int bank);
      int          words[$];
      int          frame;
      request_item items[$];
      burst_words(bank, 7, words);
      if (words.size() == 0)
        return;
      for (int i = 0; i < 8; i++) begin
        frame = i < 3 ? words[i] : i == 3 ? partner_of(words[1]) : words[i - 1];
        items.push_back(acquire_item(frame, random_below(2) == 0));
      end
      for (int i = 0; i < 5; i++)
        send(0, items[i]);
      wait_cycles(4);
      for (int p = 1; p < PORTS; p++)
        send(p, items[4 + p]);
      check_burst(items, "DR-15 burst", bank);
      for (int i = 0; i < 8; i++)
        if (items[i].accepted_at != items[0].accepted_at + (i < 4 ? i : 4))
          error($sformatf("DR-15 burst on bank %0d: acquire %0d taken at cycle %0d, expected %0d",
                          bank, i, items[i].accepted_at, items[0].accepted_at + (i < 4 ? i : 4)));
    endtask

    // Two four-way collisions on one bank in successive cycles, the seventh
    // acquire on the other frame of the first word. Its Update comes in the
    // first cycle after the burst in which Issue is empty, so the write-back
    // of that cycle must take another word, or the buffer drains a cycle late
    // and one port stays not ready. The ready counts follow the bank's
    // occupancy after each edge (dirty words, Issue, Memory and Update):
    //
    //   edge       1  2  3  4  5  6  7  8  9 10 11 12
    //   dirty      0  0  0  1  2  3  4  5  6  5  5  4
    //   in flight  1  2  3  3  3  3  3  3  2  1  0  0
    //   places     4  4  4  4  4  4  3  2  2  4  4  4
    //
    // The ready registers load the places of edge k at edge k + 1.
    task automatic writeback_round(int bank);
      int          words[$];
      int          frames[8];
      request_item items[8];
      int          expected[14] = '{4, 4, 4, 4, 4, 4, 4, 4, 3, 2, 2, 4, 4, 4};
      longint      start;
      string       seen = "";
      string       wanted = "";
      burst_words(bank, 7, words);
      if (words.size() == 0)
        return;
      // Set in a loop, because Verilator 5.046 read partner_of as 0 inside an
      // assignment pattern.
      for (int i = 0; i < 8; i++)
        frames[i] = i < 6 ? words[i] : i == 6 ? partner_of(words[0]) : words[6];
      if (frames[6] < 0) begin
        error($sformatf("write-back case on bank %0d: frame 0x%03h has no free partner", bank, words[0]));
        return;
      end
      for (int i = 0; i < 8; i++) begin
        items[i] = acquire_item(frames[i], 1'b1);
        send(i % PORTS, items[i]);
      end

      // ready counts in the cycles after edges 0 to 13
      wait_cycles(2);
      start = cycle;
      for (int k = 0; k < 14; k++) begin
        seen      = {seen, $sformatf(" %0d", $countones(req_ready))};
        wanted    = {wanted, $sformatf(" %0d", expected[k])};
        wait_cycles(1);
      end

      for (int i = 0; i < 8; i++)
        wait_answered(items[i], 300, "write-back case");
      for (int i = 0; i < 8; i++)
        if (items[i].accepted_at != start + i / PORTS)
          error($sformatf("write-back case on bank %0d: acquire %0d taken at cycle %0d, expected %0d",
                          bank, i, items[i].accepted_at, start + i / PORTS));
      if (seen != wanted)
        error($sformatf("write-back case on bank %0d: ready ports after edges 0 to 13 were%s, expected%s",
                        bank, seen, wanted));
      $display("write-back case on bank %0d: ready ports after edges 0 to 13:%s", bank, seen);
    endtask

    // Dirty word count and request places of one bank for a fixed issue
    // schedule (word[e] issues at edge e, -1 for none), element j being the
    // ready count seen in the cycle after edge j. The buffer is filled from
    // the lowest free entry and written back from the lowest eligible one, a
    // choice the specification leaves open; the counts depend on it only
    // through which words are still dirty when they are touched again.
    function automatic void buffer_places(int word[$], output int places[$]);
      bit  valid[DIRTY_ENTRIES];
      int  stored[DIRTY_ENTRIES];
      int  choice = -1;
      places.delete();
      places.push_back(4);
      places.push_back(4);
      for (int t = 0; t < word.size() + 4; t++) begin
        int issue  = t < word.size() ? word[t] : -1;
        int memory = t >= 1 && t - 1 < word.size() ? word[t - 1] : -1;
        int update = t >= 2 && t - 2 < word.size() ? word[t - 2] : -1;
        int pick   = issue < 0 ? choice : -1;
        int target = -1;
        int count  = 0;

        // choice for the next cycle
        choice = -1;
        for (int k = DIRTY_ENTRIES - 1; k >= 0; k--)
          if (valid[k] && k != pick && !(issue >= 0 && stored[k] == issue)
              && !(memory >= 0 && stored[k] == memory))
            choice = k;

        // Update hits its word's entry or takes the lowest free one
        if (update >= 0) begin
          for (int k = DIRTY_ENTRIES - 1; k >= 0; k--)
            if (valid[k] && stored[k] == update)
              target = k;
          if (target < 0)
            for (int k = DIRTY_ENTRIES - 1; k >= 0; k--)
              if (!valid[k] || k == pick)
                target = k;
        end
        if (pick >= 0)
          valid[pick] = 1'b0;
        if (target >= 0) begin
          valid[target]  = 1'b1;
          stored[target] = update;
        end

        // occupancy after edge t + 1
        foreach (valid[k])
          count += valid[k];
        for (int e = t - 1; e <= t + 1; e++)
          if (e >= 0 && e < word.size() && word[e] >= 0)
            count++;
        places.push_back(count >= DIRTY_ENTRIES - 2 ? 0 : count <= DIRTY_ENTRIES - 2 - PORTS ? PORTS
                                                     : DIRTY_ENTRIES - 2 - count);
      end
    endfunction

    // Puts the word that Update rewrites, while Issue is empty, in dirty
    // entry `entry`: the entries below it are filled first and drained
    // before the rewrite, and words above it stay dirty. The write-back of
    // that cycle must skip the word. Wasting it leaves one more dirty word
    // through the fresh burst that follows, and the ready counts show it.
    //
    //   entry 0   W a a, then W again at once
    //   entry 1   f W a a, then W and f again at once (f's match holds entry 0)
    //   entry 2+  f.. W a.. x x, a drain of entry + 2 cycles, then W again
    //
    // The two x words take the entries drained while they are in Update, so
    // the drain lasts two cycles more. At most ten back-to-back operations
    // issue without a stall from an empty bank (Sigulda-LCU Specification,
    // section 5.6), so entries 8 to 11 are out of reach here. The
    // entry positions rest on the lowest-entry fill and write-back order,
    // which the specification does not fix.
    task automatic writeback_entry_round(int bank, int entry);
      int          words[$];
      int          order[$];
      int          schedule[$];
      int          places[$];
      int          above = entry > 5 ? 7 - entry : 2;
      int          last  = entry >= 2 ? 2 : 0;
      int          count;
      request_item items[$];
      int          edges[$];
      longint      start;
      string       seen   = "";
      string       wanted = "";
      int          rewrite;
      int          refill;
      int          filled = entry + 1 + above + last;

      burst_words(bank, filled + 8, words);
      if (words.size() == 0)
        return;
      rewrite = partner_of(words[0]);
      refill  = entry == 1 ? partner_of(words[1]) : 0;
      if (rewrite < 0 || refill < 0) begin
        error($sformatf("write-back entry %0d on bank %0d: no free partner", entry, bank));
        return;
      end
      hold_min = 90;
      hold_max = 120;

      // issue order: word index, -1 for an idle edge
      schedule.push_back(-1);
      for (int i = 1; i <= entry; i++)
        schedule.push_back(i);
      schedule.push_back(0);
      for (int i = 0; i < above + last; i++)
        schedule.push_back(entry + 1 + i);
      if (entry >= 2)
        repeat (entry + 2)
          schedule.push_back(-1);
      schedule.push_back(0);
      if (entry == 1)
        schedule.push_back(1);
      repeat (3)
        schedule.push_back(-1);
      for (int i = 0; i < 8; i++)
        schedule.push_back(filled + i);
      foreach (schedule[e])
        order.push_back(schedule[e] < 0 ? -1 : words[schedule[e]][11:4]);
      buffer_places(order, places);

      // The first words go four a cycle, as one burst that issues back to
      // back, and the rest one a cycle. A second acquire on a word takes its
      // other frame.
      count = 0;
      fork
        begin
          wait_cycles(2);
          for (int j = 0; j < places.size(); j++) begin
            seen   = {seen, $sformatf(" %0d", $countones(req_ready))};
            wanted = {wanted, $sformatf(" %0d", places[j])};
            wait_cycles(1);
          end
        end
        begin
          bit used[int];
          int step = 0;
          start = cycle + 2;
          for (int e = 1; e < schedule.size(); e++) begin
            int due = e <= filled ? (e - 1) / PORTS : e - 1;
            if (due > step) begin
              wait_cycles(due - step);
              step = due;
            end
            if (schedule[e] >= 0) begin
              int frame = used.exists(schedule[e]) ? (schedule[e] == 0 ? rewrite : refill)
                                                   : words[schedule[e]];
              request_item item = acquire_item(frame, 1'b1);
              used[schedule[e]] = 1'b1;
              edges.push_back(due);
              send(count % PORTS, item);
              items.push_back(item);
              count++;
            end
          end
        end
      join

      foreach (items[i])
        wait_answered(items[i], 300, "write-back entry case");
      foreach (items[i])
        if (items[i].accepted_at != start + edges[i])
          error($sformatf("write-back entry %0d on bank %0d: acquire %0d taken at cycle %0d, expected %0d",
                          entry, bank, i, items[i].accepted_at, start + edges[i]));
      if (seen != wanted)
        error($sformatf("write-back entry %0d on bank %0d: ready ports were%s, expected%s",
                        entry, bank, seen, wanted));
      $display("write-back entry %0d on bank %0d: ready ports%s", entry, bank, seen);
    endtask

    // A frame for a burst: a fresh word, the other frame of a word in use,
    // or a frame in use again once it is free. With parking allowed, a frame
    // still held is taken too, and the acquire parks behind its holder.
    function automatic int burst_frame(int bank, int recent[$], bit park);
      int pick = int'(random_below(100));
      if (recent.size() != 0 && pick >= 50) begin
        int frame = recent[random_below(recent.size())];
        if (pick < (park ? 70 : 90) && partner_of(frame) >= 0)
          return partner_of(frame);
        if (park || (model.frame_clear(frame, cycle) && model.holders_of(frame) == 0))
          return frame;
      end
      return clear_frame_in_bank(bank, recent);
    endfunction

    // An acquire, or now and then the release of a holder on the bank that
    // the port was due to send, preferring frames with waiters
    function automatic void burst_request(int bank, int port, bit park, ref int recent[$], ref int taken);
      int frame;
      if (random_below(100) < 20) begin
        int chosen = -1;
        foreach (release_holder[port][i]) begin
          acquire_record holder = release_holder[port][i];
          if (bank_for(int'(holder.frame)) != bank)
            continue;
          if (chosen < 0 || model.frames[holder.frame].pending.size() != 0)
            chosen = i;
        end
        if (chosen >= 0) begin
          acquire_record holder = release_holder[port][chosen];
          release_holder[port].delete(chosen);
          release_due[port].delete(chosen);
          send(port, release_item(holder));
          return;
        end
      end
      frame = burst_frame(bank, recent, park);
      if (frame < 0)
        return;
      send(port, acquire_item(frame, random_below(100) < 70));
      recent.push_back(frame);
      if (recent.size() > 12)
        void'(recent.pop_front());
      taken++;
    endfunction

    task automatic burst_collision(int bank, bit park, ref int recent[$], ref int taken);
      for (int p = 0; p < PORTS; p++)
        burst_request(bank, p, park, recent, taken);
      wait_cycles(1);
    endtask

    // Bursts on one bank from all ports: four-way collisions back to back
    // and a few cycles apart, and streams of one port followed by a
    // collision that includes it. Every fourth episode also parks acquires
    // behind holders and releases them, which starts walks on the bank, and
    // is followed by a pause long enough for the walks to settle.
    task automatic burst_stress(int bank, int episodes);
      int recent[$];
      int taken         = 0;
      int judged_before;
      wait_idle_bank(SETTLE_CYCLES + 8);
      judge_answered(1'b1);
      judged_before = uncontended_judged;
      hold_min = 2;
      hold_max = 30;
      for (int episode = 0; episode < episodes; episode++) begin
        bit park = episode % 4 == 3;
        case (random_below(3))
          0: repeat (1 + random_below(4))
               burst_collision(bank, park, recent, taken);
          1: repeat (2 + random_below(3)) begin
               burst_collision(bank, park, recent, taken);
               wait_cycles(1 + int'(random_below(3)));
             end
          default: begin
            int port = int'(random_below(PORTS));
            repeat (5 + random_below(3)) begin
              burst_request(bank, port, park, recent, taken);
              wait_cycles(1);
            end
            burst_collision(bank, park, recent, taken);
          end
        endcase
        if (park)
          wait_idle_bank(SETTLE_CYCLES + 8);
        else
          wait_cycles(int'(random_below(16)));
      end
      wait_drained(5000, "burst drain");
      judge_answered(1'b1);
      $display("burst stress on bank %0d: %0d acquires, %0d judged against the limit",
               bank, taken, uncontended_judged - judged_before);
      if (uncontended_judged - judged_before < taken / 10)
        error($sformatf("burst stress judged only %0d of %0d acquires", uncontended_judged - judged_before, taken));
    endtask

    // The frame of a bank in a given word and half. The bank hash takes the
    // low three frame bits in by XOR, so they follow from the bank.
    function automatic int frame_at(int bank, int word, bit upper);
      logic [11:0] frame = {8'(word), upper, 3'b000};
      frame[2:0] = 3'(bank ^ bank_for(int'(frame)));
      if (bank_for(int'(frame)) != bank)
        error($sformatf("frame 0x%03h is not in bank %0d", frame, bank));
      return int'(frame);
    endfunction

    // Twelve words of one bank, taken four a cycle, issue back to back and
    // fill the dirty word buffer, the n-th word in entry n - 1 (lowest free
    // entry first, as in the write-back case). Four ops follow the twelfth
    // word, so that Issue stays busy and no write-back frees an entry for it.
    // Every third word from `shift` on belongs to a held frame, which takes a
    // parked reader in the stream and two more after it, and these read the
    // list tail from a dirty entry. The other frames are acquired again while
    // held. Every acquire on a held frame must wait for the release and then
    // be granted by the hand-off.
    task automatic deep_round(int bank, int words[$], bit upper, int shift);
      request_item listed[$];
      request_item fresh[$];
      request_item stream[$];
      request_item parked[$];
      auto_release = 1'b0;
      wait_idle_bank(SETTLE_CYCLES + 8);

      // holders of the listed frames, written back before the stream
      foreach (words[p])
        if (p % 3 == shift) begin
          listed.push_back(acquire_item(frame_at(bank, words[p], upper), 1'b1));
          send((listed.size() - 1) % PORTS, listed[$]);
        end
      foreach (listed[i])
        wait_answered(listed[i], 200, "deep buffer holder");
      wait_cycles(QUIET_CYCLES);

      // stream
      foreach (words[p])
        if (p % 3 == shift) begin
          parked.push_back(acquire_item(frame_at(bank, words[p], upper), 1'b0));
          stream.push_back(parked[$]);
        end else begin
          fresh.push_back(acquire_item(frame_at(bank, words[p], random_below(2) == 0), 1'b1));
          stream.push_back(fresh[$]);
        end
      foreach (listed[i]) begin
        parked.push_back(acquire_item(int'(listed[i].frame), 1'b0));
        stream.push_back(parked[$]);
      end
      foreach (stream[i])
        send(i % PORTS, stream[i]);
      foreach (listed[i]) begin
        parked.push_back(acquire_item(int'(listed[i].frame), 1'b0));
        send(i % PORTS, parked[$]);
      end
      foreach (fresh[i])
        wait_answered(fresh[i], 300, "deep buffer stream");
      foreach (stream[i])
        if (stream[i].accepted_at != stream[0].accepted_at + i / PORTS)
          error($sformatf("deep buffer on bank %0d: acquire %0d taken at cycle %0d, expected %0d",
                          bank, i, stream[i].accepted_at, stream[0].accepted_at + i / PORTS));

      // fresh frames acquired again
      foreach (fresh[i]) begin
        parked.push_back(acquire_item(int'(fresh[i].frame), random_below(2) == 0));
        send((fresh[i].record.port + 1) % PORTS, parked[$]);
      end
      wait_sent(200, "deep buffer");
      wait_cycles(40);
      foreach (parked[i])
        if (parked[i].record.answered)
          error($sformatf("deep buffer on bank %0d: acquire on held frame 0x%03h answered before the release",
                          bank, parked[i].frame));

      auto_release = 1'b1;
      hold_min     = 1;
      hold_max     = 20;
      foreach (listed[i])
        release_now(listed[i].record);
      foreach (fresh[i])
        release_now(fresh[i].record);
      foreach (parked[i]) begin
        wait_answered(parked[i], 400, "deep buffer hand-off");
        if (parked[i].record.answered && !(parked[i].record.granted && parked[i].record.waited))
          error($sformatf("deep buffer on bank %0d: parked acquire on frame 0x%03h not granted by a hand-off",
                          bank, parked[i].frame));
      end
      wait_drained(5000, "deep buffer drain");
    endtask

    // Three rounds put a parked list in every entry, and each is repeated
    // with the complement of every word address and the other half of the
    // listed words, so each address bit of each entry is seen at both values.
    // A forwarded tail bit shows at the ports only in a slot number that has
    // it set, and the ports do not choose the slots. A round that failed can
    // leave lists that never drain, so no round starts after an error.
    task automatic deep_buffer(int bank);
      for (int shift = 0; shift < 3 && model.error_count == 0; shift++) begin
        int words[$];
        wait_idle_bank(SETTLE_CYCLES + 8);
        pick_words(bank, DIRTY_ENTRIES, 0, words);
        foreach (words[i])
          words[i] = int'(words[i][11:4]);
        deep_round(bank, words, 1'b1, shift);
        foreach (words[i])
          words[i] = 255 - words[i];
        deep_round(bank, words, 1'b0, shift);
      end
    endtask

    task automatic test_collision();
      if (case_name == "all" || case_name == "collide")
        collision_rounds();
      if (case_name == "all" || case_name == "dr15")
        for (int bank = 0; bank < BANKS; bank++)
          dr15_round(bank);
      if (case_name == "all" || case_name == "writeback")
        for (int bank = 0; bank < BANKS; bank++) begin
          writeback_round(bank);
          for (int entry = 0; entry < 8; entry++)
            writeback_entry_round(bank, entry);
        end
      if (case_name == "all" || case_name == "burst")
        burst_stress(int'(random_below(BANKS)), 64);
      if (case_name == "all" || case_name == "deep")
        for (int bank = 0; bank < BANKS && model.error_count == 0; bank++)
          deep_buffer(bank);
      if (!(case_name inside {"all", "collide", "dr15", "writeback", "burst", "deep"}))
        error($sformatf("unknown case %s", case_name));
      wait_drained(5000, "collision drain");
      check_registers("after collisions");
    endtask

    task automatic collision_rounds();
      request_item items[4];
      int          frames[4];
      bit          exclusive[4];
      longint      latency[4];
      hold_min = 4;
      hold_max = 24;

      for (int round = 0; round < 24; round++) begin
        int  bank  = round % BANKS;
        int  shape = round % 3;
        wait_idle_bank(QUIET_CYCLES + 8);
        if (shape == 2) begin
          for (int p = 0; p < PORTS; p++)
            frames[p] = frame_in_bank((bank + 2 * p) % BANKS);
        end else begin
          pick_bank_frames(bank, shape == 1, frames);
        end
        for (int p = 0; p < PORTS; p++)
          exclusive[p] = random_below(2) == 0;
        if (shape != 2)
          clear_bank(bank, frames);
        send_four(frames, exclusive, items);
        for (int p = 0; p < PORTS; p++)
          wait_judged(items[p], 200, "collision");
        probe_bank = -1;
        check_same_cycle(items, "collision");
        for (int p = 0; p < PORTS; p++) begin
          latency[p] = items[p].record.appeared - items[p].record.accepted;
          if (shape != 2 && !items[p].record.uncontended)
            error($sformatf("collision round %0d: port %0d acquire not taken as uncontended", round, p));
        end
        if (shape == 2) begin
          for (int p = 1; p < PORTS; p++)
            if (latency[p] != latency[0])
              error($sformatf("collision round %0d: latencies %0d %0d %0d %0d on four banks",
                              round, latency[0], latency[1], latency[2], latency[3]));
        end else begin
          for (int p = 0; p < PORTS; p++)
            for (int q = p + 1; q < PORTS; q++)
              if (latency[p] == latency[q])
                error($sformatf("collision round %0d: ports %0d and %0d granted in one cycle from one bank",
                                round, p, q));
        end
      end

      // one frame from every port in one cycle, then in successive cycles
      for (int round = 0; round < 16; round++) begin
        int frame = int'(random_below(FRAMES));
        wait_idle_bank(QUIET_CYCLES + 8);
        for (int p = 0; p < PORTS; p++) begin
          frames[p]    = frame;
          exclusive[p] = round < 4 ? round[0] : random_below(2) == 0;
        end
        if (round < 8) begin
          send_four(frames, exclusive, items);
        end else begin
          int order[4] = '{0, 1, 2, 3};
          for (int i = PORTS - 1; i > 0; i--) begin
            int j    = int'(random_below(i + 1));
            int swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
          for (int i = 0; i < PORTS; i++) begin
            items[order[i]] = acquire_item(frame, exclusive[order[i]]);
            send(order[i], items[order[i]]);
            wait_cycles(1 + int'(random_below(3)));
          end
        end
        for (int p = 0; p < PORTS; p++)
          wait_answered(items[p], 2000, "same frame");
      end
      // Four-way collision on distinct words while a release issued three
      // cycles earlier and an acquire issued one cycle earlier are still in
      // the bank. Both have issued, so the four acquires are uncontended.
      for (int round = 0; round < BANKS; round++) begin
        int          spread[6];
        request_item holder;
        request_item leaving;
        request_item earlier;
        bit          late;
        wait_idle_bank(QUIET_CYCLES + 8);
        pick_spread_frames(round, spread);
        holder = acquire_item(spread[0], round[0]);
        send(0, holder);
        wait_answered(holder, 200, "collision behind traffic");
        cancel_release(holder.record);
        wait_cycles(QUIET_CYCLES);

        leaving = release_item(holder.record);
        send(0, leaving);
        wait_cycles(2);
        earlier = acquire_item(spread[1], random_below(2) == 0);
        send(1, earlier);
        wait_cycles(1);
        for (int p = 0; p < PORTS; p++) begin
          frames[p]    = spread[p + 2];
          exclusive[p] = random_below(2) == 0;
        end
        send_four(frames, exclusive, items);
        for (int p = 0; p < PORTS; p++)
          wait_answered(items[p], 200, "collision behind traffic");
        wait_answered(earlier, 200, "collision behind traffic");

        check_same_cycle(items, "collision behind traffic");
        if (leaving.accepted_at != items[0].accepted_at - 3 || earlier.accepted_at != items[0].accepted_at - 1)
          error($sformatf("collision behind traffic round %0d: release and acquire taken at %0d and %0d, four at %0d",
                          round, leaving.accepted_at, earlier.accepted_at, items[0].accepted_at));
        late = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          latency[p] = items[p].record.appeared - items[p].record.accepted;
          if (!items[p].record.granted || items[p].record.waited || latency[p] > LATENCY_LIMIT)
            late = 1'b1;
        end
        if (late)
          error($sformatf("collision behind traffic on bank %0d: grants at edges %0d %0d %0d %0d, limit %0d",
                          round, latency[0], latency[1], latency[2], latency[3], LATENCY_LIMIT));
      end
    endtask

    // -------------------------------------------------------------------------
    // Test: more than 511 readers, and a reader refused at the maximum count
    // -------------------------------------------------------------------------

    task automatic release_now(acquire_record holder);
      send(holder.port, release_item(holder));
    endtask

    task automatic test_readers();
      request_item writer;
      request_item readers[$];
      int          frame = int'(random_below(FRAMES));
      int          granted;
      auto_release = 1'b0;
      log_grants   = 1'b1;

      // a writer holds while 600 readers park behind it, all from one port so
      // that their order is known
      writer = acquire_item(frame, 1'b1);
      send(0, writer);
      wait_answered(writer, 100, "writer");
      for (int i = 0; i < 600; i++) begin
        request_item item = acquire_item(frame, 1'b0);
        readers.push_back(item);
        send(1, item);
      end
      wait_sent(2000, "readers");
      wait_cycles(50);
      if (model.pending_count() != 600)
        error($sformatf("%0d of 600 readers parked", model.pending_count()));
      check_registers("600 readers parked");

      // the walk stops at 511
      granted_log.delete();
      release_now(writer.record);
      wait_pending_at_most(600 - MAX_COUNT, 4000, "walk to 511");
      wait_cycles(300);
      if (granted_log.size() != MAX_COUNT)
        error($sformatf("walk granted %0d readers, expected %0d", granted_log.size(), MAX_COUNT));
      check_registers("511 readers");

      // each release lets one more reader in
      for (int i = 0; i < 40; i++) begin
        int previous = granted_log.size();
        release_now(granted_log[i]);
        wait_pending_at_most(600 - MAX_COUNT - i - 1, 400, "one more reader");
        wait_cycles(20 + int'(random_below(20)));
        if (granted_log.size() != previous + 1)
          error($sformatf("release %0d at the maximum count let %0d readers in",
                          i, granted_log.size() - previous));
      end
      auto_release = 1'b1;
      hold_min     = 2;
      hold_max     = 40;
      foreach (granted_log[i])
        if (!granted_log[i].released)
          schedule_release(granted_log[i], cycle + 1 + longint'(random_below(200)));
      wait_drained(20000, "readers drain");
      check_registers("after 600 readers");

      // a reader refused at the count of 511 keeps its place
      for (int trial = 0; trial < 12; trial++) begin
        request_item holders[$];
        request_item waiters[$];
        frame        = int'(random_below(FRAMES));
        auto_release = 1'b0;
        granted_log.delete();
        for (int i = 0; i < MAX_COUNT; i++) begin
          request_item item = acquire_item(frame, 1'b0);
          holders.push_back(item);
          send(i < 500 ? i % PORTS : 0, item);
          if (i == 499)
            wait_pending_at_most(0, 2000, "500 immediate readers");
        end
        wait_pending_at_most(0, 2000, "511 immediate readers");
        for (int i = 0; i < 4; i++) begin
          request_item item = acquire_item(frame, 1'b0);
          waiters.push_back(item);
          send(3, item);
        end
        wait_pending_at_most(4, 200, "readers at 511");
        wait_cycles(10);
        release_now(holders[0].record);
        wait_cycles(trial);
        release_now(holders[1].record);
        wait_cycles(trial % 3);
        release_now(holders[2].record);
        wait_pending_at_most(1, 400, "three readers handed over");
        wait_cycles(40);
        for (int i = 0; i < 3; i++)
          if (!waiters[i].record.granted)
            error($sformatf("trial %0d: waiter %0d not granted after three releases", trial, i));
        if (waiters[3].record.answered)
          error($sformatf("trial %0d: fourth waiter granted with 511 readers", trial));
        auto_release = 1'b1;
        foreach (holders[i])
          if (i >= 3)
            schedule_release(holders[i].record, cycle + 1 + longint'(random_below(64)));
        foreach (waiters[i])
          if (waiters[i].record.granted)
            schedule_release(waiters[i].record, cycle + 1 + longint'(random_below(64)));
        wait_drained(5000, "count trial drain");
      end
      check_registers("after count trials");
    endtask

    // -------------------------------------------------------------------------
    // Test: conflicting bursts, single-reader hand-off, invalid releases
    // -------------------------------------------------------------------------

    task automatic test_conflict();
      request_item writer;
      request_item item;
      int          frame;
      int          frames[$];
      request_item writers[$];
      request_item readers[$];

      // a burst of 400 acquires on one frame
      auto_release = 1'b0;
      frame  = int'(random_below(FRAMES));
      writer = acquire_item(frame, 1'b1);
      send(0, writer);
      wait_answered(writer, 100, "burst writer");
      for (int i = 0; i < 400; i++)
        send(i % PORTS, acquire_item(frame, random_below(3) == 0));
      wait_sent(3000, "burst");
      wait_cycles(40);
      if (model.busy_seen != 0)
        error("busy answer while slots were free");
      check_registers("burst parked");
      auto_release = 1'b1;
      hold_min     = 2;
      hold_max     = 12;
      schedule_release(writer.record, cycle + 1);
      wait_drained(30000, "burst drain");

      // bursts on 200 frames, three waiters each
      auto_release = 1'b0;
      for (int i = 0; i < 200; i++) begin
        frame = int'(random_below(FRAMES));
        if (frame inside {frames})
          continue;
        frames.push_back(frame);
        item = acquire_item(frame, 1'b1);
        writers.push_back(item);
        send(i % PORTS, item);
      end
      wait_pending_at_most(0, 2000, "writers");
      for (int k = 0; k < 3; k++)
        foreach (frames[i])
          send((i + k + 1) % PORTS, acquire_item(frames[i], random_below(2) == 0));
      wait_sent(3000, "many bursts");
      wait_cycles(40);
      if (model.busy_seen != 0)
        error("busy answer while slots were free");
      check_registers("many frames parked");
      auto_release = 1'b1;
      foreach (writers[i])
        schedule_release(writers[i].record, cycle + 1 + longint'(random_below(100)));
      wait_drained(30000, "many bursts drain");

      // a writer hands a frame to a single reader, for more frames than walkers
      auto_release = 1'b0;
      log_grants   = 1'b1;
      writers.delete();
      readers.delete();
      frames.delete();
      for (int i = 0; i < 6; i++) begin
        frame = int'(random_below(FRAMES));
        if (frame inside {frames}) begin
          i--;
          continue;
        end
        frames.push_back(frame);
        item = acquire_item(frame, 1'b1);
        writers.push_back(item);
        send(0, item);
      end
      wait_pending_at_most(0, 200, "single-reader writers");
      foreach (frames[i]) begin
        item = acquire_item(frames[i], 1'b0);
        readers.push_back(item);
        send(1, item);
      end
      wait_pending_at_most(6, 200, "single readers parked");
      wait_cycles(20);
      for (int i = 0; i < 4; i++)
        release_now(writers[i].record);
      wait_pending_at_most(2, 300, "four hand-offs");
      wait_cycles(200);
      check_registers("four single readers hold");
      for (int i = 4; i < 6; i++)
        release_now(writers[i].record);
      wait_pending_at_most(0, 300, "hand-offs after held readers");
      wait_cycles(100);
      foreach (readers[i])
        if (!readers[i].record.waited)
          error("single reader not granted by a walk");
      // the frame must be plainly shared now: a second reader enters at once
      item = acquire_item(frames[0], 1'b0);
      send(2, item);
      wait_answered(item, 100, "second reader");
      if (item.record.waited)
        error("second reader waited on a frame held by one reader");
      check_registers("single readers hold");
      auto_release = 1'b1;
      foreach (readers[i])
        schedule_release(readers[i].record, cycle + 1);
      schedule_release(item.record, cycle + 1);
      wait_drained(2000, "single reader drain");
      check_registers("before invalid releases");

      // releases that match nothing
      auto_release = 1'b0;
      frames.delete();
      for (int i = 0; i < 3; i++)
        frames.push_back(int'(random_below(FRAMES)));
      if (frames[1] == frames[0] || frames[2] == frames[0] || frames[2] == frames[1]) begin
        frames[1] = (frames[0] + 1) % FRAMES;
        frames[2] = (frames[0] + 2) % FRAMES;
      end
      send(0, bad_release_item(frames[0], 1'b1));
      send(1, bad_release_item(frames[0], 1'b0));
      wait_sent(100, "bad releases");
      writer = acquire_item(frames[1], 1'b1);
      send(2, writer);
      item = acquire_item(frames[2], 1'b0);
      send(3, item);
      wait_answered(writer, 100, "error writer");
      wait_answered(item, 100, "error reader");
      wait_cycles(10);
      send(1, bad_release_item(frames[1], 1'b0));
      send(0, bad_release_item(frames[2], 1'b1));
      wait_sent(100, "bad releases on held frames");
      wait_cycles(20);
      begin
        request_item reader = acquire_item(frames[1], 1'b0);
        request_item second = acquire_item(frames[2], 1'b1);
        send(3, reader);
        send(2, second);
        wait_sent(100, "after bad releases");
        wait_cycles(60);
        if (reader.record.answered || second.record.answered)
          error("an invalid release freed a held frame");
        check_registers("after invalid releases");
        auto_release = 1'b1;
        schedule_release(writer.record, cycle + 1);
        schedule_release(item.record, cycle + 1);
      end
      wait_drained(2000, "error drain");
      check_registers("after conflicts");
    endtask

    // -------------------------------------------------------------------------
    // Test: pool exhaustion
    // -------------------------------------------------------------------------

    task automatic test_exhaust();
      request_item writer;
      request_item blocker;
      request_item item;
      int          frame = int'(random_below(FRAMES));
      int          other;
      int          busy_before;
      auto_release = 1'b0;
      check_registers("idle before exhaustion");

      writer = acquire_item(frame, 1'b1);
      send(0, writer);
      wait_answered(writer, 100, "exhaust writer");
      for (int i = 0; i < 1040; i++)
        send(2, acquire_item(frame, 1'b0));
      wait_sent(4000, "exhaust burst");
      wait_cycles(60);
      $display("exhaustion: %0d busy, %0d parked", model.busy_seen, model.pending_count());
      if (model.busy_seen < 1040 - (POOL_SLOTS - WAIT_RAMS - 1))
        error($sformatf("only %0d of 1040 acquires refused busy", model.busy_seen));

      // a conflicting acquire elsewhere is refused, a free frame is still granted
      // a frame of the same bank, whose slot buffer the burst has emptied
      do
        other = frame_in_bank(bank_for(frame));
      while (other == frame);
      blocker = acquire_item(other, 1'b1);
      send(1, blocker);
      wait_answered(blocker, 100, "free frame while exhausted");
      if (!blocker.record.granted)
        error("free frame refused while the pool is exhausted");
      busy_before = model.busy_seen;
      item = acquire_item(other, 1'b1);
      send(2, item);
      wait_answered(item, 100, "conflict while exhausted");
      if (model.busy_seen != busy_before + 1)
        error("conflicting acquire not refused while the pool is exhausted");
      check_registers("exhausted");

      auto_release = 1'b1;
      hold_min     = 1;
      hold_max     = 30;
      schedule_release(writer.record, cycle + 1);
      schedule_release(blocker.record, cycle + 1);
      wait_drained(40000, "exhaust drain");
      wait_cycles(200);
      check_registers("after exhaustion");
    endtask

    // -------------------------------------------------------------------------
    // Test: more hand-offs at once than job entries and walkers
    // -------------------------------------------------------------------------

    // A writer holding a frame of a bank, with readers parked behind it
    task automatic park_list(int frame, int readers, ref request_item writer);
      writer = acquire_item(frame, 1'b1);
      send(int'(random_below(PORTS)), writer);
      wait_answered(writer, 200, "list writer");
      for (int k = 0; k < readers; k++)
        send(k % PORTS, acquire_item(frame, 1'b0));
    endtask

    // Four walks of long reader lists keep the wait controllers busy while
    // the ports park a burst on one frame of the bank, so that its slot
    // writes queue up. Then that frame is walked while the ports keep the
    // bank busy with requests ahead of the walker's operations.
    task automatic flood_round(int bank);
      request_item walk_writers[4];
      request_item writer;
      int          frames[$];
      int          frame;
      auto_release = 1'b0;
      for (int i = 0; i <= 4; i++) begin
        frame = clear_frame_in_bank(i == 4 ? bank : (bank + 1 + 2 * i) % BANKS, frames);
        if (frame < 0) begin
          error($sformatf("flood round on bank %0d: no free frame found", bank));
          return;
        end
        frames.push_back(frame);
        if (i == 4)
          park_list(frame, 4, writer);
        else
          park_list(frame, 90, walk_writers[i]);
      end
      wait_sent(2000, "flood lists");
      wait_cycles(20);
      auto_release = 1'b1;
      hold_min     = 2;
      hold_max     = 40;
      foreach (walk_writers[i])
        release_now(walk_writers[i].record);
      for (int k = 0; k < 160; k++)
        send(k % PORTS, acquire_item(frame, k >= 60 && random_below(5) == 0));
      wait_sent(3000, "flood burst");
      wait_pending_at_most(160 + 4, 4000, "flood walks");
      traffic_bank = bank;
      traffic_on   = 4'hF;
      wait_cycles(20);
      release_now(writer.record);
      wait_cycles(400);
      traffic_on   = '0;
      traffic_bank = -1;
      wait_drained(30000, "flood drain");
    endtask

    task automatic test_handoff();
      for (int round = 0; round < 4; round++) begin
        request_item writers[$];
        int          frames[$];
        int          count = round == 0 ? 12 : 40;
        auto_release = 1'b0;
        while (frames.size() < count) begin
          int frame = round == 0 ? frame_in_bank(3) : int'(random_below(FRAMES));
          if (!(frame inside {frames}))
            frames.push_back(frame);
        end
        foreach (frames[i]) begin
          request_item item = acquire_item(frames[i], 1'b1);
          writers.push_back(item);
          send(i % PORTS, item);
        end
        wait_pending_at_most(0, 1000, "hand-off writers");
        foreach (frames[i]) begin
          int waiters = 1 + int'(random_below(4));
          for (int k = 0; k < waiters; k++)
            send((i + k + 1) % PORTS, acquire_item(frames[i], random_below(3) == 0));
        end
        wait_sent(2000, "hand-off waiters");
        wait_cycles(40);
        // every writer released within a few cycles
        auto_release = 1'b1;
        hold_min     = 1;
        hold_max     = round == 3 ? 200 : 6;
        foreach (writers[i])
          release_now(writers[i].record);
        wait_drained(30000, "hand-off drain");
      end
      check_registers("after hand-offs");
      for (int bank = 0; bank < BANKS; bank++)
        flood_round(bank);
      check_registers("after flooded walks");
      test_walker_rate();
      test_write_before_walk();
    endtask

    // -------------------------------------------------------------------------
    // Test: walker grant rate, one walk and walks at once
    // -------------------------------------------------------------------------

    longint walk_widest       = 0;
    longint handoff_worst     = 0;
    longint after_walk_worst  = 0;
    int     bypass_worst      = 0;

    // Release accepted to the first waited grant of the frame that followed
    function automatic longint handoff_of(int frame, request_item freeing);
      longint first = -1;
      foreach (granted_log[i])
        if (int'(granted_log[i].frame) == frame && granted_log[i].waited &&
            granted_log[i].appeared > freeing.accepted_at)
          if (first < 0 || granted_log[i].appeared < first)
            first = granted_log[i].appeared;
      return first < 0 ? -1 : first - freeing.accepted_at;
    endfunction

    // Cycles between the waited grants of one frame, as they appeared
    function automatic void walk_spacing(int frame, output real mean, output longint widest,
                                         output longint first, output longint last, output int count);
      longint seen[$];
      foreach (granted_log[i])
        if (int'(granted_log[i].frame) == frame && granted_log[i].waited)
          seen.push_back(granted_log[i].appeared);
      seen.sort();
      count  = seen.size();
      widest = 0;
      mean   = 0.0;
      first  = count != 0 ? seen[0] : -1;
      last   = count != 0 ? seen[$] : -1;
      for (int i = 1; i < count; i++)
        if (seen[i] - seen[i - 1] > widest)
          widest = seen[i] - seen[i - 1];
      if (count > 1)
        mean = real'(last - first) / real'(count - 1);
    endfunction

    // Each frame gets a writer and a list of readers on its own port, on
    // banks of its own. All writers release in one cycle once the wait
    // controllers have gone quiet.
    task automatic walk_rate_round(int walks, int readers, string where);
      request_item writers[4];
      request_item releases[4];
      int          frames[4];
      real         mean;
      longint      widest;
      longint      first[4];
      longint      last[4];
      longint      handoff[4];
      int          count;
      int          at_once = 0;
      auto_release = 1'b0;
      log_grants   = 1'b1;
      granted_log.delete();
      for (int k = 0; k < walks; k++) begin
        int avoid[$];
        for (int j = 0; j < k; j++)
          avoid.push_back(frames[j]);
        frames[k] = clear_frame_in_bank((2 * k + 1) % BANKS, avoid);
        writers[k] = acquire_item(frames[k], 1'b1);
        send(k, writers[k]);
      end
      for (int k = 0; k < walks; k++)
        wait_answered(writers[k], 200, where);
      for (int i = 0; i < readers; i++)
        for (int k = 0; k < walks; k++)
          send(k, acquire_item(frames[k], 1'b0));
      wait_sent(4 * readers, where);
      wait_pending_at_most(walks * readers, 400, where);
      wait_cycles(200);
      for (int k = 0; k < walks; k++) begin
        releases[k] = release_item(writers[k].record);
        send(k, releases[k]);
      end
      wait_pending_at_most(0, 4 * readers * walks + 400, where);
      wait_cycles(20);
      for (int k = 0; k < walks; k++) begin
        walk_spacing(frames[k], mean, widest, first[k], last[k], count);
        $display("%s: walk of frame 0x%03h granted %0d readers from cycle %0d to %0d, mean interval %0.3f, widest %0d",
                 where, frames[k], count, first[k], last[k], mean, widest);
        if (count != readers)
          error($sformatf("%s: walk of frame 0x%03h granted %0d of %0d readers", where, frames[k], count, readers));
        if (mean > 2.0)
          error($sformatf("%s: walk of frame 0x%03h granted one reader every %0.3f cycles, above 2.0",
                          where, frames[k], mean));
        if (walks == 1)
          $display("FIGURE walker_grant_interval_cycles %0.3f", mean);
        if (widest > walk_widest)
          walk_widest = widest;
        handoff[k] = handoff_of(frames[k], releases[k]);
      end

      // a walk that started after another ended waited for a walker
      for (int k = 0; k < walks; k++) begin
        longint freed = -1;
        for (int j = 0; j < walks; j++)
          if (last[j] < first[k] && last[j] > freed)
            freed = last[j];
        if (freed < 0) begin
          $display("%s: hand-off of frame 0x%03h after %0d cycles", where, frames[k], handoff[k]);
          if (handoff[k] > handoff_worst)
            handoff_worst = handoff[k];
          if (walks == 1 && handoff[k] != HANDOFF_IDLE)
            error($sformatf("%s: hand-off on an idle unit after %0d cycles, expected %0d",
                            where, handoff[k], HANDOFF_IDLE));
          if (handoff[k] > HANDOFF_LOADED)
            error($sformatf("%s: hand-off after %0d cycles, bound %0d", where, handoff[k], HANDOFF_LOADED));
        end else begin
          $display("%s: hand-off of frame 0x%03h %0d cycles after the last grant of the walk before",
                   where, frames[k], first[k] - freed);
          if (first[k] - freed > after_walk_worst)
            after_walk_worst = first[k] - freed;
          if (first[k] - freed > HANDOFF_AFTER_WALK)
            error($sformatf("%s: walk started %0d cycles after a walker was freed, bound %0d",
                            where, first[k] - freed, HANDOFF_AFTER_WALK));
        end
      end
      for (int k = 0; k < walks; k++) begin
        int running = 0;
        for (int j = 0; j < walks; j++)
          if (first[j] <= first[k] && last[j] >= first[k])
            running++;
        if (running > at_once)
          at_once = running;
      end
      $display("%s: %0d walks at once", where, at_once);
      if (walks > 1 && at_once < 2)
        error($sformatf("%s: no two walks ran at once", where));
      auto_release = 1'b1;
      hold_min     = 1;
      hold_max     = 40;
      foreach (granted_log[i])
        if (!granted_log[i].released)
          schedule_release(granted_log[i], cycle + 1 + longint'(random_below(100)));
      log_grants = 1'b0;
      wait_drained(20000, where);
    endtask

    task automatic test_walker_rate();
      walk_rate_round(1, 200, "one walk");
      walk_rate_round(2, 150, "two walks");
      walk_rate_round(4, 100, "four walks");
      $display("FIGURE walker_grant_interval_cycles_max %0d", walk_widest);
      $display("FIGURE handoff_after_walk_cycles_max %0d", after_walk_worst);
      check_registers("after walker rate");
    endtask

    // -------------------------------------------------------------------------
    // Test: walk released while its first slot write waits
    // -------------------------------------------------------------------------

    // Ports 0 to 2 park acquires on held frames of the other banks, so that
    // every wait controller is busy with slot writes and slot pops. Port 3
    // parks three acquires on a second held frame of the bank, so that their
    // slot writes queue ahead, then a first waiter on the target frame, and
    // releases the target frame in the next cycle. The walk must not read
    // the waiter's slot before the bank's write has filled it.
    task automatic write_before_walk_round(int bank, int lead, output bit adjacent);
      request_item holders[$];
      request_item target;
      request_item blocker;
      request_item waiter;
      request_item freeing;
      int          frames[$];
      int          frame;
      longint      latency;
      auto_release = 1'b0;
      log_grants   = 1'b1;
      granted_log.delete();
      for (int b = 0; b <= BANKS; b++) begin
        frame = clear_frame_in_bank(b % BANKS, frames);
        frames.push_back(frame);
        if (b == BANKS) begin
          blocker = acquire_item(frame, 1'b1);
          send(3, blocker);
        end else if (b == bank) begin
          target = acquire_item(frame, 1'b1);
          send(3, target);
        end else begin
          holders.push_back(acquire_item(frame, 1'b1));
          send(b % 3, holders[$]);
        end
      end
      wait_pending_at_most(0, 400, "walk behind writes");
      wait_cycles(QUIET_CYCLES);
      for (int i = 0; i < 3 * 40; i++) begin
        int other = int'(random_below(holders.size()));
        send(i % 3, acquire_item(int'(holders[other].frame), random_below(2) == 0));
      end
      wait_cycles(lead);
      for (int i = 0; i < 3; i++)
        send(3, acquire_item(int'(blocker.frame), 1'b0));
      waiter  = acquire_item(int'(target.frame), 1'b0);
      freeing = release_item(target.record);
      send(3, waiter);
      send(3, freeing);
      wait_answered(waiter, 2000, "walk behind writes");
      adjacent = freeing.accepted_at == waiter.accepted_at + 1;
      if (!waiter.record.granted || !waiter.record.waited)
        error("walk behind writes: first waiter not granted by the walk");
      latency = waiter.record.appeared - freeing.accepted_at;
      if (latency > handoff_worst)
        handoff_worst = latency;
      if (latency > HANDOFF_LOADED)
        error($sformatf("walk behind writes: hand-off after %0d cycles, bound %0d", latency, HANDOFF_LOADED));
      wait_sent(2000, "walk behind writes");
      auto_release = 1'b1;
      hold_min     = 1;
      hold_max     = 20;
      schedule_release(waiter.record, cycle + 1);
      schedule_release(blocker.record, cycle + 1);
      foreach (holders[i])
        schedule_release(holders[i].record, cycle + 1 + longint'(random_below(20)));
      log_grants = 1'b0;
      wait_drained(20000, "walk behind writes drain");
    endtask

    task automatic test_write_before_walk();
      int adjacent_rounds = 0;
      bit adjacent;
      // Mostly bank 0, which the wait controllers' round robin serves after
      // the walkers, so that a walker read can overtake its write
      for (int round = 0; round < 16; round++) begin
        write_before_walk_round(round < 12 ? 0 : 2 * round - 23, 8 + 2 * (round % 12), adjacent);
        adjacent_rounds += int'(adjacent);
      end
      $display("walk behind writes: release taken right after the waiter in %0d of 16 rounds", adjacent_rounds);
      if (adjacent_rounds < 8)
        error($sformatf("walk behind writes: release right after the waiter in only %0d rounds", adjacent_rounds));
      $display("FIGURE handoff_latency_cycles_max %0d", handoff_worst);
      check_registers("after walks behind writes");
    endtask

    // -------------------------------------------------------------------------
    // Test: one grant port held not ready
    // -------------------------------------------------------------------------

    // The stalled port owes two grants of another bank, which fill its
    // output registers, and `owed_here` grants of the bank, up to the five of
    // its outbox lane that the grant port rule allows. Every other port's
    // acquire to the bank must still be granted.
    task automatic full_lane_round(int bank, int port, int owed_here = 4);
      request_item owed[$];
      request_item others[$];
      int          avoid[$];
      auto_release = 1'b0;
      gnt_hold[port] = 1'b1;
      for (int i = 0; i < 2 + owed_here; i++) begin
        int frame = clear_frame_in_bank(i < 2 ? (bank + 4) % BANKS : bank, avoid);
        avoid.push_back(frame);
        owed.push_back(acquire_item(frame, 1'b1));
        send(port, owed[$]);
        if (i == 1)
          wait_cycles(12);
      end
      wait_sent(100, "full lane");
      wait_cycles(20);
      for (int q = 0; q < PORTS; q++) begin
        int frame;
        if (q == port)
          continue;
        frame = clear_frame_in_bank(bank, avoid);
        avoid.push_back(frame);
        others.push_back(acquire_item(frame, random_below(2) == 0));
        send(q, others[$]);
      end
      foreach (others[i]) begin
        wait_answered(others[i], 60, "beside a full lane");
        if (others[i].accepted && others[i].record.answered && !others[i].record.granted)
          error("acquire beside a full lane not granted");
      end
      foreach (owed[i])
        if (owed[i].accepted && owed[i].record.answered)
          error($sformatf("port %0d answered while its grant port was held", port));
      gnt_hold[port] = 1'b0;
      foreach (owed[i])
        wait_answered(owed[i], 200, "full lane drain");
      auto_release = 1'b1;
      hold_min     = 1;
      hold_max     = 8;
      foreach (owed[i])
        schedule_release(owed[i].record, cycle + 1);
      foreach (others[i])
        schedule_release(others[i].record, cycle + 1);
      wait_drained(2000, "full lane drain");
    endtask

    // The held port gets four acquires to every bank, the most the grant
    // port rule allows, and is let go once all are decided. Between two
    // grants of one bank on the port, at most one grant of each other bank
    // may pass.
    task automatic bypass_round(int port);
      request_item owed[$];
      int          avoid[$];
      int          since[BANKS];
      int          most = 0;
      auto_release = 1'b0;
      log_grants   = 1'b1;
      granted_log.delete();
      gnt_hold[port] = 1'b1;
      for (int i = 0; i < 4 * BANKS; i++) begin
        int frame = clear_frame_in_bank(i % BANKS, avoid);
        avoid.push_back(frame);
        owed.push_back(acquire_item(frame, random_below(2) == 0));
        send(port, owed[$]);
      end
      wait_sent(400, "bypass");
      wait_cycles(120);
      gnt_hold[port] = 1'b0;
      foreach (owed[i])
        wait_answered(owed[i], 400, "bypass");
      for (int b = 0; b < BANKS; b++)
        since[b] = -1;
      granted_log.sort(r) with (r.appeared);
      foreach (granted_log[i]) begin
        int bank;
        if (granted_log[i].port != port)
          continue;
        bank = bank_for(int'(granted_log[i].frame));
        if (since[bank] > most)
          most = since[bank];
        for (int b = 0; b < BANKS; b++)
          if (b != bank && since[b] >= 0)
            since[b]++;
        since[bank] = 0;
      end
      if (most > bypass_worst)
        bypass_worst = most;
      if (most > BANKS - 1)
        error($sformatf("port %0d: %0d grants of other banks passed a waiting grant, bound %0d",
                        port, most, BANKS - 1));
      auto_release = 1'b1;
      hold_min     = 1;
      hold_max     = 8;
      foreach (owed[i])
        schedule_release(owed[i].record, cycle + 1);
      log_grants = 1'b0;
      wait_drained(20000, "bypass drain");
    endtask

    task automatic test_stall();
      real    rate_free;
      real    rate_stalled;
      int     span = 3000;
      traffic_on = 4'hF;
      hold_min   = 4;
      hold_max   = 64;
      wait_cycles(500);
      reset_statistics();
      wait_cycles(span);
      rate_free = real'(accepted_count[1] + accepted_count[2] + accepted_count[3]) / real'(span);

      traffic_on[0] = 1'b0;
      gnt_hold[0]   = 1'b1;
      wait_cycles(200);
      reset_statistics();
      wait_cycles(span);
      rate_stalled = real'(accepted_count[1] + accepted_count[2] + accepted_count[3]) / real'(span);
      $display("ports 1 to 3: %0.3f requests per cycle, %0.3f with grant port 0 stalled",
               rate_free, rate_stalled);
      if (acquire_count[0] != 0)
        error("port 0 sent an acquire while its grant port was stalled");
      if (rate_stalled < 0.9 * rate_free)
        error($sformatf("ports 1 to 3 fell to %0.3f requests per cycle from %0.3f",
                        rate_stalled, rate_free));
      gnt_hold[0] = 1'b0;
      wait_cycles(400);
      traffic_on = '0;
      wait_drained(20000, "stall drain");

      // one full lane on each bank and port
      for (int bank = 0; bank < BANKS; bank++)
        for (int port = 0; port < PORTS; port++)
          full_lane_round(bank, port);

      // every bank's lane backed up for one port
      for (int port = 0; port < PORTS; port++)
        bypass_round(port);
      $display("FIGURE grant_port_bypass_max %0d", bypass_worst);

      // all grant ports stalling at random
      traffic_on        = 4'hF;
      gnt_stall_percent = 40;
      wait_cycles(2000);
      traffic_on        = '0;
      wait_drained(20000, "random stall drain");
      gnt_stall_percent = 0;

      // every lane of each bank filled to its depth in turn
      for (int bank = 0; bank < BANKS; bank++)
        for (int port = 0; port < PORTS; port++)
          full_lane_round(bank, port, LANE_DEPTH);
      check_registers("after stalls");
    endtask

    // -------------------------------------------------------------------------
    // Test: core reset
    // -------------------------------------------------------------------------

    task automatic first_access_after_core_reset(string where);
      request_item items[4];
      // acquires wait at every port for the first ready cycle
      for (int p = 0; p < PORTS; p++) begin
        items[p] = acquire_item(int'(random_below(FRAMES)), random_below(2) == 0);
        send(p, items[p]);
      end
      wait_core_ready(2000);
      for (int p = 0; p < PORTS; p++) begin
        wait_answered(items[p], 200, where);
        if (items[p].record.appeared - items[p].record.accepted > LATENCY_LIMIT &&
            items[p].record.granted && !items[p].record.waited)
          error($sformatf("%s: first acquire on port %0d granted after %0d cycles", where, p,
                          items[p].record.appeared - items[p].record.accepted));
      end
    endtask

    task automatic test_reset_core();
      bit          status;
      logic [31:0] value;

      // mid-traffic, with ring reads going on
      for (int round = 0; round < 3; round++) begin
        traffic_on = 4'hF;
        hold_min   = 4;
        hold_max   = 64;
        wait_cycles(300 + int'(random_below(300)));
        for (int i = 0; i < 4; i++)
          void'(ring_packet(1'b0, 1'b0, 0, 1'b0, 6'(random_below(16)), '0));
        #(real'(random_below(1000)) / 100.0);
        traffic_on = '0;
        pulse_resets(1'b1, 1'b0);
        first_access_after_core_reset("first access after core reset");
        traffic_on = 4'hF;
        wait_cycles(400);
        traffic_on = '0;
        wait_drained(20000, "core reset drain");
        check_registers("after core reset");
      end

      // writes during reset and initialization are refused with retry
      fork
        pulse_resets(1'b1, 1'b0);
      join_none
      #(RING_SYNC_NS);
      for (int i = 0; i < 12; i++) begin
        register_write(REG_SEED, 32'h0000_0100 + 32'(i), status);
        wait_ring_cycles(1);
      end
      wait_core_ready(2000);
      wait_ring_cycles(10);
      if (ring_retry_checked == 0)
        error("no ring write was taken during core reset or initialization");
      register_write(REG_SEED, 32'h0000_0000, status);
      if (status !== 1'b0)
        error("seed write refused with the core running");
      confirm_seed(32'h0, "after retry writes");

      // a short core reset right after a seed write must not replay it
      for (int gap = 0; gap < 6; gap++) begin
        wait_ring_cycles(REFRESH_WAIT);
        expect_register(REG_SEED, seed, "SEED before write");
        register_write(REG_SEED, 32'h0000_0A5A + 32'(gap), status);
        if (status !== 1'b0)
          error("seed write refused with the core running");
        wait_ring_cycles(gap);
        pulse_resets(1'b1, 1'b0);
        wait_core_ready(2000);
        wait_ring_cycles(REFRESH_WAIT);
        expect_register(REG_SEED, seed, "SEED after core reset");
        register_read(REG_STATUS, value);
        if (value[1] !== 1'b0)
          error("seed pending after core reset");
        wait_ring_cycles(REFRESH_WAIT);
        expect_register(REG_SEED, seed, "SEED long after core reset");
      end
      first_access_after_core_reset("access after seed reset");
      wait_drained(2000, "after seed resets");
      check_registers("after core resets");
    endtask

    // -------------------------------------------------------------------------
    // Test: ring reset
    // -------------------------------------------------------------------------

    task automatic test_reset_ring();
      logic [31:0] value;
      ring_item    first;
      traffic_on = 4'hF;
      hold_min   = 4;
      hold_max   = 64;
      for (int round = 0; round < 6; round++) begin
        wait_cycles(200);
        for (int i = 0; i < 6; i++)
          void'(ring_packet(random_below(2) == 0, 1'b0, int'(random_below(3)), 1'b0,
                            6'(random_below(16)), 32'(random_below(1 << 30))));
        wait_ring_cycles(int'(random_below(6)));
        #(real'(random_below(1000)) / 100.0);
        ring_reset_begin();
        first = ring_packet(1'b0, 1'b0, 0, 1'b0, REG_ID, '0);
        #(RESET_LENGTH);
        ring_reset_end();
        ring_wait(first, "first ring access after ring reset");
        if (first.done && first.received.data !== ID_VALUE)
          error($sformatf("ID read 0x%08h after ring reset", first.received.data));
      end
      traffic_on = '0;
      wait_drained(20000, "ring reset drain");
      check_registers("after ring resets");
      register_read(REG_SEED, value);
      if (value !== seed)
        error($sformatf("SEED 0x%08h after ring resets, expected 0x%08h", value, seed));
    endtask

    // -------------------------------------------------------------------------
    // Test: resets in each cycle of a bridge transfer, and both resets together
    // -------------------------------------------------------------------------

    task automatic test_reset_bridge();
      ring_item    item;
      logic [31:0] value;
      logic [31:0] written;
      bit          status;
      int          transfer;

      // both resets at once in mid-traffic
      for (int round = 0; round < 2; round++) begin
        traffic_on = 4'hF;
        wait_cycles(300);
        void'(ring_packet(1'b0, 1'b0, 0, 1'b0, REG_HELD, '0));
        traffic_on = '0;
        pulse_resets(1'b1, 1'b1);
        first_access_after_core_reset("first access after both resets");
        wait_drained(2000, "both resets drain");
        check_registers("after both resets");
      end

      // length of one write through the bridge
      wait_ring_cycles(20);
      item = ring_packet(1'b0, 1'b0, 0, 1'b1, REG_SEED, seed);
      ring_wait(item, "bridge timing write");
      transfer = int'(item.received_at - item.accepted_at);
      $display("ring write answered after %0d ring cycles", transfer);

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= transfer + 1; offset++) begin
          bit core = kind != 1;
          bit ring = kind != 0;
          logic [31:0] old_seed = seed;
          written = 32'h0000_0100 | 32'(offset + 16 * kind);
          $display("bridge transfer: %s reset %0d ring cycles after the write was taken",
                   kind == 0 ? "core" : kind == 1 ? "ring" : "both", offset);
          wait_ring_cycles(4);
          item = ring_packet(1'b0, 1'b0, 0, 1'b1, REG_SEED, written);
          while (!item.accepted)
            @(ring_stepped);
          wait_ring_cycles(offset);
          pulse_resets(core, ring);
          if (core)
            wait_core_ready(2000);
          wait_ring_cycles(10);
          if (!ring && !item.done)
            error($sformatf("write cut by a core reset at offset %0d got no answer", offset));
          wait_ring_cycles(2 * REFRESH_WAIT);
          register_read(REG_SEED, value);
          if (core) begin
            if (value !== seed)
              error($sformatf("offset %0d: SEED 0x%08h after core reset, expected 0x%08h",
                              offset, value, seed));
          end else if (value !== old_seed && value !== written) begin
            error($sformatf("offset %0d: SEED 0x%08h after ring reset, neither 0x%08h nor 0x%08h",
                            offset, value, old_seed, written));
          end
          // a fresh write must win; nothing old may come back
          register_write(REG_SEED, 32'h0, status);
          if (status !== 1'b0)
            error("seed write refused after reset");
          wait_ring_cycles(REFRESH_WAIT);
          confirm_seed(32'h0, "SEED after fresh write");
          register_read(REG_STATUS, value);
          if (value[1] !== 1'b0)
            error("seed still pending after fresh write");
        end
      end
      first_access_after_core_reset("access after bridge resets");
      wait_drained(2000, "bridge drain");
      check_registers("after bridge resets");
    endtask

    // -------------------------------------------------------------------------
    // Test: ring node and register map
    // -------------------------------------------------------------------------

    task automatic test_ring();
      ring_item    items[$];
      logic [31:0] value;
      bit          status;

      // passing packets, back to back
      for (int i = 0; i < 200; i++)
        items.push_back(ring_packet(random_below(2) == 0, random_below(2) == 0, 1 + int'(random_below(7)),
                                    random_below(2) == 0, 6'(random_below(64)), 32'(random_below(1 << 30))));
      for (int i = 0; i < 40; i++)
        items.push_back(ring_packet(1'b1, random_below(2) == 0, 0, random_below(2) == 0,
                                    6'(random_below(64)), 32'(random_below(1 << 30))));
      foreach (items[i])
        ring_wait(items[i], "ring pass");
      if (ring_latency_checked < 200)
        error("ring latency not checked");

      // register map
      expect_register(REG_ID, ID_VALUE, "ID");
      for (int address = REG_COUNT; address < 64; address++)
        expect_register(6'(address), 32'h0, "unmapped");
      register_read(REG_STATUS, value);
      if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[2] !== 1'b1)
        error($sformatf("STATUS 0x%08h on an idle core", value));

      // writes to read-only and unmapped addresses are taken and ignored
      for (int address = 0; address < 16; address++) begin
        if (address == int'(REG_SEED))
          continue;
        register_write(6'(address), 32'hFFFF_FFFF, status);
        if (status !== 1'b0)
          error($sformatf("write to read-only register 0x%02h answered retry", address));
      end
      check_registers("after read-only writes");

      // traffic and ring reads with the ring output stalling
      ring_out_random = 1'b1;
      traffic_on      = 4'hF;
      items.delete();
      for (int i = 0; i < 300; i++)
        items.push_back(ring_packet(random_below(4) == 0, 1'b0, int'(random_below(3)), 1'b0,
                                    6'(random_below(64)), 32'(random_below(1 << 30))));
      foreach (items[i])
        ring_wait(items[i], "ring under stall");
      traffic_on      = '0;
      ring_out_random = 1'b0;
      wait_drained(20000, "ring drain");
      check_registers("after ring stalls");

      // retry during core reset and initialization
      pulse_resets(1'b1, 1'b0);
      for (int i = 0; i < 8; i++)
        register_write(REG_SEED, 32'h55, status);
      wait_core_ready(2000);
      wait_ring_cycles(10);
      register_write(REG_SEED, 32'h0, status);
      if (status !== 1'b0)
        error("seed write refused after initialization");
      confirm_seed(32'h0, "after retry writes");
      check_registers("after retry writes");
    endtask

    // -------------------------------------------------------------------------
    // Test: seed change under traffic
    // -------------------------------------------------------------------------

    task automatic check_mapping(string where);
      request_item items[4];
      int          frames[4];
      bit          exclusive[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
      longint      latency[4];
      for (int round = 0; round < 8; round++) begin
        wait_idle_bank(QUIET_CYCLES + 8);
        if (round % 2 == 0) begin
          pick_bank_frames(round % BANKS, 1'b0, frames);
        end else begin
          for (int p = 0; p < PORTS; p++)
            frames[p] = frame_in_bank((round + 2 * p) % BANKS);
        end
        send_four(frames, exclusive, items);
        for (int p = 0; p < PORTS; p++)
          wait_answered(items[p], 200, where);
        for (int p = 0; p < PORTS; p++)
          latency[p] = items[p].record.appeared - items[p].record.accepted;
        if (round % 2 == 0) begin
          if (latency[0] == latency[1] || latency[1] == latency[2] || latency[2] == latency[3] ||
              latency[0] == latency[2] || latency[0] == latency[3] || latency[1] == latency[3])
            error($sformatf("%s: frames of one bank answered as if on several banks", where));
        end else if (latency[1] != latency[0] || latency[2] != latency[0] || latency[3] != latency[0]) begin
          error($sformatf("%s: frames of four banks answered as if sharing one", where));
        end
      end
    endtask

    task automatic change_seed(logic [31:0] value_new);
      logic [31:0] value;
      bit          status;
      traffic_on = 4'hF;
      hold_min   = 20;
      hold_max   = 120;
      wait_cycles(300);
      register_write(REG_SEED, value_new, status);
      if (status !== 1'b0)
        error("seed write refused");
      wait_ring_cycles(REFRESH_WAIT);
      register_read(REG_STATUS, value);
      if (value[1] !== 1'b1)
        error($sformatf("seed applied under traffic, STATUS 0x%08h", value));
      expect_register(REG_SEED, seed, "SEED while pending");
      seed_known = 1'b1;
      traffic_on = '0;
      wait_drained(20000, "seed drain");
      seed_known = 1'b0;
      wait_ring_cycles(REFRESH_WAIT);
      register_read(REG_STATUS, value);
      if (value[1] !== 1'b0)
        error($sformatf("seed still pending on an idle core, STATUS 0x%08h", value));
      confirm_seed(value_new, "SEED after idle");
    endtask

    task automatic test_seed();
      request_item items[$];
      check_mapping("reset seed");
      wait_drained(2000, "mapping drain");
      change_seed(32'h0000_0E3A);
      check_mapping("first seed");
      wait_drained(2000, "mapping drain");

      // every frame held at once: the mapping must be a bijection
      auto_release = 1'b0;
      for (int f = 0; f < FRAMES; f++) begin
        request_item item = acquire_item(f, 1'b1);
        items.push_back(item);
        send(f % PORTS, item);
      end
      wait_pending_at_most(0, 6000, "all frames");
      foreach (items[i])
        if (!items[i].record.granted || items[i].record.waited)
          error($sformatf("frame 0x%03h not granted at once with every frame held", items[i].frame));
      check_registers("all frames held");
      auto_release = 1'b1;
      hold_min     = 1;
      hold_max     = 4;
      foreach (items[i])
        schedule_release(items[i].record, cycle + 1);
      wait_drained(8000, "all frames drain");

      change_seed(32'hFFFF_F5C3);
      check_mapping("second seed");
      wait_drained(2000, "mapping drain");
      check_registers("after seed changes");
    endtask

    task run(string name);
      // power-on: both resets, both clocks running
      #(RESET_LENGTH + 20.0);
      core_down_time.push_back(0.0);
      core_reset_end();
      ring_reset_end();
      wait_core_ready(2000);
      wait_ring_cycles(REFRESH_WAIT);
      expect_register(REG_SEED, seed, "SEED after power-on");
      check_registers("after power-on");

      case (name)
        "workload":     test_workload();
        "collision":    test_collision();
        "readers":      test_readers();
        "conflict":     test_conflict();
        "exhaust":      test_exhaust();
        "handoff":      test_handoff();
        "stall":        test_stall();
        "reset_core":   test_reset_core();
        "reset_ring":   test_reset_ring();
        "reset_bridge": test_reset_bridge();
        "ring":         test_ring();
        "seed":         test_seed();
        "walker_rate":  test_walker_rate();
        "write_walk":   test_write_before_walk();
        default:        error($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  bench_tests tests;

  initial begin
    longint unsigned seed_value;
    real             limit_us;
    seed_value = 1;
    limit_us   = 3000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed_value))
      random_state = random_state ^ (seed_value * 64'h9E37_79B9_7F4A_7C15);
    void'($value$plusargs("workload_cycles=%d", workload_cycles));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("trace_frame=%h", trace_frame));
    void'($value$plusargs("trace_bank=%d", trace_bank));
    model.verbose = $test$plusargs("verbose");

    fork
      begin
        #(limit_us * 1000.0);
        error($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    tests = new();
    tests.run(test_name);
    finish_run();
  end

  function automatic void report_latency();
    judge_answered(1'b1);
    $display("FIGURE uncontended_judged %0d", uncontended_judged);
    $display("acquires taken %0d, judged against the limit %0d (%0.1f%%)", acquires_taken,
             uncontended_judged, acquires_taken == 0 ? 0.0 : 100.0 * real'(uncontended_judged) / real'(acquires_taken));
    $display("uncontended acquire latency (cycles: count)");
    for (int i = 0; i < 64; i++)
      if (latency_histogram[i] != 0)
        $display("  %2d: %0d", i, latency_histogram[i]);
  endfunction

  function automatic void finish_run();
    report_latency();
    if (ring_flight.size() != 0 && !ring_in_reset)
      foreach (ring_flight[i])
        if (!ring_flight[i].may_drop)
          error($sformatf("ring packet 0x%011h never answered", ring_flight[i].sent));
    $display("test %s: %0d cycles, %0d exact checks, %0d waited grants, %0d busy",
             test_name, cycle, model.exact_checks, model.waited_seen, model.busy_seen);
    if (model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", model.error_count, model.first_error);
      $error("%0d checks failed", model.error_count);
    end
    $finish;
  endfunction

endmodule
