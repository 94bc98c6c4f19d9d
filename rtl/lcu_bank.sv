// -----------------------------------------------------------------------------
// lcu_bank.sv    Lock bank read-modify-write pipeline
// -----------------------------------------------------------------------------

module lcu_bank
  import lcu_pkg::*;
#(
  parameter int BANK    = 0,
  parameter int WALKERS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 init_active,
  input  logic [WORD_W-1:0]    init_address,

  input  logic                 port_valid,
  input  request_t             port_request,
  input  logic [3:0]           queued_count,
  input  logic [2:0]           arrive_count,
  output logic                 port_take,

  input  logic [WALKERS-1:0]   wop_valid,
  input  walker_op_t           wop [WALKERS],
  output logic                 wop_room,

  output logic                 result_valid,
  output walker_result_t       result,

  output logic                 job_valid,
  output job_t                 job,
  input  logic                 job_take,

  output logic [PORTS-1:0]     lane_valid,
  output grant_t               lane_grant [PORTS],
  input  logic [PORTS-1:0]     lane_take,

  output logic                 write_valid,
  output logic [SLOT_W-1:0]    write_slot,
  output slot_t                write_data,
  input  logic                 write_take,

  output logic                 slot_want,
  input  logic                 slot_valid,
  input  logic [SLOT_W-1:0]    slot_number,

  input  logic                 pool_exhausted,

  output bank_events_t         events,
  output logic [3:0]           occupancy,
  output logic [$clog2(WRITE_QUEUE):0] write_claims,
  output logic                 idle
);

  // ---------------------------------------------------------------------------
  // Local types and sizes
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                walker_op;
    logic                release_op;
    logic                finish;
    logic                exclusive;
    logic [FRAME_W-1:0]  frame;
    logic [TAG_W-1:0]    tag;
    logic [SOURCE_W-1:0] source;
    logic [1:0]          port;
    logic [SLOT_W-1:0]   slot;
    logic [SLOT_W-1:0]   next;
    logic                first;
    end_reason_e         reason;
    logic [1:0]          walker;
  } bank_op_t;

  typedef struct packed {
    logic [FRAME_W-1:0] frame;
    logic [SLOT_W-1:0]  head;
    logic [SLOT_W-1:0]  tail;
    logic               writer_ok;
  } job_entry_t;

  localparam int WALK_PTR_W  = $clog2(WALK_QUEUE);
  localparam int LANE_PTR_W  = $clog2(LANE_DEPTH);
  localparam int WRITE_PTR_W = $clog2(WRITE_QUEUE);
  localparam int JOB_PTR_W   = $clog2(JOB_DEPTH);
  localparam int SLOT_PTR_W  = $clog2(SLOT_BUFFER);
  localparam int AGE_W       = 4;
  localparam int DIRTY_W     = $clog2(DIRTY_ENTRIES + 1);
  localparam int SPARE_W     = SLOT_PTR_W + 2;
  localparam int SOURCES     = 2 * DIRTY_ENTRIES + 2;
  localparam int RDR_SELECT  = 2 * DIRTY_ENTRIES;

  localparam logic [2:0] BANK_ID = 3'(BANK);

  // Bank fields only steer the switches, so they are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bank_op_t from_port(input request_t request);
    bank_op_t converted;
    converted            = '0;
    converted.release_op = request.op[1];
    converted.exclusive  = request.op[0];
    converted.frame      = request.frame;
    converted.tag        = request.tag;
    converted.source     = request.source;
    converted.port       = request.port;
    return converted;
  endfunction

  function automatic bank_op_t from_walker(input walker_op_t op);
    bank_op_t converted;
    converted.walker_op  = 1'b1;
    converted.release_op = 1'b0;
    converted.finish     = op.finish;
    converted.exclusive  = op.waiter.exclusive;
    converted.frame      = op.frame;
    converted.tag        = op.waiter.tag;
    converted.source     = op.waiter.source;
    converted.port       = op.waiter.port;
    converted.slot       = op.slot;
    converted.next       = op.waiter.next;
    converted.first      = op.first;
    converted.reason     = op.reason;
    converted.walker     = op.walker;
    return converted;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Issue choice
  logic                   issue_valid;
  bank_op_t               issue_op;
  logic                   take_walk;
  logic                   port_acquire;
  logic                   port_ready;
  logic                   walk_ready;
  logic                   dirty_room;
  logic                   dirty_hold;
  logic                   dirty_reserve;

  // Credits
  logic [2:0]             lane_used [PORTS];
  logic [PORTS-1:0]       lane_room;
  logic [WRITE_PTR_W:0]   write_used;
  logic                   write_room;
  logic                   write_idle;
  logic [JOB_PTR_W:0]     job_used;
  logic                   job_room;
  logic signed [SPARE_W-1:0] slot_spare;
  logic                   slot_room;

  // Pipeline registers
  logic                   issued;
  bank_op_t               issued_op;
  logic                   memory_valid;
  bank_op_t               memory_op;
  logic                   update_valid;
  bank_op_t               update_op;
  logic [DIRTY_ENTRIES-1:0] update_hit;
  logic                   update_hit_any;
  logic [SOURCES-1:0]     update_select;
  logic [63:0]            read_word;
  logic [63:0]            sram_read_data;

  // Dirty word buffer
  logic [DIRTY_ENTRIES-1:0] dirty_valid;
  logic [WORD_W-1:0]      dirty_word [DIRTY_ENTRIES];
  logic [63:0]            dirty_data [DIRTY_ENTRIES];
  logic [DIRTY_ENTRIES-1:0] dirty_write;
  logic [DIRTY_ENTRIES-1:0] dirty_next;
  logic [DIRTY_ENTRIES-1:0] update_alloc;
  logic [DIRTY_ENTRIES-1:0] update_target;
  logic [DIRTY_ENTRIES-1:0] memory_match;
  logic [DIRTY_ENTRIES-1:0] memory_hit;
  logic [DIRTY_ENTRIES-1:0] writeback_pick;
  logic                   writeback_any;
  logic [WORD_W-1:0]      writeback_word;
  logic [63:0]            writeback_data;

  // Slot buffer
  logic [SLOT_W-1:0]      slot_store [SLOT_BUFFER];
  logic [SLOT_PTR_W-1:0]  slot_read;
  logic [SLOT_PTR_W-1:0]  slot_write;
  logic [SLOT_PTR_W:0]    slot_count;
  logic [SLOT_PTR_W:0]    slot_count_next;
  logic [SLOT_W-1:0]      slot_first;
  logic [SLOT_W-1:0]      slot_second;
  logic [1:0]             slot_used;

  // Outcome queues
  grant_t                 lane_store [PORTS][LANE_DEPTH];
  logic [LANE_PTR_W-1:0]  lane_read [PORTS];
  logic [LANE_PTR_W-1:0]  lane_write [PORTS];
  logic [LANE_PTR_W:0]    lane_count [PORTS];
  logic [SLOT_W-1:0]      write_slot_store [WRITE_QUEUE];
  slot_t                  write_data_store [WRITE_QUEUE];
  logic [WRITE_PTR_W-1:0] write_read;
  logic [WRITE_PTR_W-1:0] write_tail;
  logic [WRITE_PTR_W:0]   write_count;
  job_entry_t             job_store [JOB_DEPTH];
  logic [WRITE_PTR_W:0]   job_pending [JOB_DEPTH];
  logic [JOB_PTR_W-1:0]   job_read;
  logic [JOB_PTR_W-1:0]   job_write;
  logic [JOB_PTR_W:0]     job_count;

  // ---------------------------------------------------------------------------
  // Walker operation queue
  // ---------------------------------------------------------------------------

  walker_op_t             walk_store [WALK_QUEUE];
  logic [AGE_W-1:0]       walk_age [WALK_QUEUE];
  logic [WALK_PTR_W-1:0]  walk_read;
  logic [WALK_PTR_W-1:0]  walk_write;
  logic [WALK_PTR_W:0]    walk_count;
  logic [WALK_PTR_W:0]    walk_count_next;
  logic [WALK_PTR_W:0]    walk_arrivals;
  logic [WALK_QUEUE-1:0]  walk_load;
  walker_op_t             walk_in [WALK_QUEUE];
  logic [AGE_W-1:0]       arrival_age;
  walker_op_t             walk_head;
  logic                   walk_present;
  logic                   walk_older;

  // Arrivals packed in walker order
  always_comb begin
    logic [WALK_PTR_W-1:0] position;
    walk_load = '0;
    walk_arrivals = '0;
    for (int k = 0; k < WALK_QUEUE; k++) begin
      walk_in[k] = '0;
    end
    for (int i = 0; i < WALKERS; i++) begin
      position = walk_write + walk_arrivals[WALK_PTR_W-1:0];
      if (wop_valid[i]) begin
        walk_load[position] = 1'b1;
        walk_in[position] = wop[i];
        walk_arrivals = walk_arrivals + 1'b1;
      end
    end
  end

  // Port requests ahead of this cycle's walker arrivals
  assign arrival_age = AGE_W'(queued_count) + AGE_W'(arrive_count) - AGE_W'(port_take);

  assign walk_head = walk_store[walk_read];
  assign walk_present = walk_count != '0;
  assign walk_older = walk_present && walk_age[walk_read] == '0;
  assign walk_count_next = walk_count + walk_arrivals - (WALK_PTR_W + 1)'(take_walk);

  always_ff @(posedge clk) begin
    for (int k = 0; k < WALK_QUEUE; k++) begin
      if (walk_load[k]) begin
        walk_age[k] <= arrival_age;
      end else if (port_take && walk_age[k] != '0) begin
        walk_age[k] <= walk_age[k] - 1'b1;
      end
    end
  end

  for (genvar k = 0; k < WALK_QUEUE; k++) begin : g_walk_entry
    logic       entry_clk;
    walker_op_t op;

    lcu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (walk_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op <= walk_in[k];
    end

    assign walk_store[k] = op;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_read <= '0;
      walk_write <= '0;
      walk_count <= '0;
      wop_room <= 1'b0;
    end else begin
      walk_read <= walk_read + WALK_PTR_W'(take_walk);
      walk_write <= walk_write + walk_arrivals[WALK_PTR_W-1:0];
      walk_count <= walk_count_next;
      wop_room <= (WALK_PTR_W + 1)'(WALK_QUEUE) - walk_count_next >= (WALK_PTR_W + 1)'(WALKERS);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue choice
  // ---------------------------------------------------------------------------

  assign port_acquire = !port_request.op[1];
  assign port_ready = port_acquire ? lane_room[port_request.port] && write_room && slot_room : job_room;
  assign walk_ready = walk_head.finish ? write_idle : lane_room[walk_head.waiter.port];

  // The older head goes first, and only a port request can be passed
  assign port_take = dirty_room && port_valid && port_ready && !walk_older;
  assign take_walk = dirty_room && walk_present && walk_ready && (walk_older || !(port_valid && port_ready));
  assign issue_valid = port_take || take_walk;
  assign issue_op = take_walk ? from_walker(walk_head) : from_port(port_request);

  // Dirty word room
  // Every op in flight may claim an entry. An op short of one reserves the
  // write-back in its own Update cycle by holding Issue two cycles after it,
  // and the ops behind it count on that write-back too. A collision of four
  // then issues back to back even behind two ops already in flight.
  logic [DIRTY_W-1:0] dirty_free;
  logic [DIRTY_W-1:0] dirty_pending;
  logic [DIRTY_W-1:0] dirty_supply;

  always_comb begin
    dirty_free = '0;
    for (int k = 0; k < DIRTY_ENTRIES; k++) begin
      dirty_free = dirty_free + DIRTY_W'(!dirty_valid[k]);
    end
  end

  assign dirty_pending = DIRTY_W'(issued) + DIRTY_W'(memory_valid) + DIRTY_W'(update_valid && !update_hit_any);
  assign dirty_supply = dirty_free + DIRTY_W'(dirty_reserve);
  assign dirty_room = !dirty_hold && dirty_supply >= dirty_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      dirty_reserve <= 1'b0;
      dirty_hold <= 1'b0;
    end else begin
      dirty_reserve <= issue_valid && dirty_supply == dirty_pending;
      dirty_hold <= dirty_reserve;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register and SRAM port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
    end else begin
      issued <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_op <= issue_op;
  end

  // Read for the issued op, else write back, else clear during init
  logic             sram_enable;
  logic [WORD_W-1:0] sram_address;

  assign sram_enable = issued || writeback_any || init_active;
  assign sram_address = issued ? issued_op.frame[11:4] : writeback_any ? writeback_word : init_address;

  lcu_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (!issued),
    .address    (sram_address),
    .write_data (writeback_data),
    .read_data  (sram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Memory stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    memory_op <= issued_op;
  end

  // Buffer hits, including the word that Update writes at this edge
  logic update_same;

  always_comb begin
    for (int k = 0; k < DIRTY_ENTRIES; k++) begin
      memory_match[k] = memory_valid && dirty_valid[k] && dirty_word[k] == memory_op.frame[11:4];
    end
  end

  assign update_same = update_valid && update_op.frame[11:4] == memory_op.frame[11:4];
  assign memory_hit = memory_match | (update_same ? update_target : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_op <= memory_op;
    update_hit <= memory_hit;
    update_hit_any <= |memory_hit;
    for (int k = 0; k < DIRTY_ENTRIES; k++) begin
      update_select[2 * k] <= memory_hit[k] && !memory_op.frame[3];
      update_select[2 * k + 1] <= memory_hit[k] && memory_op.frame[3];
    end
    update_select[RDR_SELECT] <= !(|memory_hit) && !memory_op.frame[3];
    update_select[RDR_SELECT + 1] <= !(|memory_hit) && memory_op.frame[3];
  end

  // Read data register
  logic read_clk;

  lcu_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (memory_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sram_read_data;
  end

  // ---------------------------------------------------------------------------
  // Update stage
  // ---------------------------------------------------------------------------

  entry_t entry;
  entry_t entry_next;
  logic   readers_zero;
  logic   readers_one;
  logic   readers_max;
  logic   frame_free;
  logic   shared_room;
  logic   is_acquire;
  logic   is_release;
  logic   is_grant;
  logic   is_end;
  logic   acquire_grant;
  logic   acquire_first;
  logic   acquire_slots;
  logic   acquire_enqueue;
  logic   acquire_busy;
  logic   release_ok;
  logic   release_frees;
  logic   release_dispatch;
  logic   grant_ok;
  logic   list_empty;
  logic   end_dispatch;
  logic   lane_push;
  logic   lane_drop;

  // Forward from the buffer or take the read data
  always_comb begin
    logic [31:0] bits;
    bits = '0;
    for (int k = 0; k < DIRTY_ENTRIES; k++) begin
      bits = bits | ({32{update_select[2 * k]}} & dirty_data[k][31:0]);
      bits = bits | ({32{update_select[2 * k + 1]}} & dirty_data[k][63:32]);
    end
    bits = bits | ({32{update_select[RDR_SELECT]}} & read_word[31:0]);
    bits = bits | ({32{update_select[RDR_SELECT + 1]}} & read_word[63:32]);
    entry = bits;
  end

  assign readers_zero = entry.readers == '0;
  assign readers_one = entry.readers == COUNT_W'(1);
  assign readers_max = &entry.readers;
  assign frame_free = !entry.writer && readers_zero;
  assign shared_room = !entry.writer && !readers_max;

  assign is_acquire = update_valid && !update_op.walker_op && !update_op.release_op;
  assign is_release = update_valid && !update_op.walker_op && update_op.release_op;
  assign is_grant = update_valid && update_op.walker_op && !update_op.finish;
  assign is_end = update_valid && update_op.walker_op && update_op.finish;

  // Acquire
  assign acquire_grant = !entry.queued && (update_op.exclusive ? frame_free : shared_room);
  assign acquire_first = !entry.queued;
  assign acquire_slots = acquire_first ? slot_count >= 2 : slot_count != '0;
  assign acquire_enqueue = is_acquire && !acquire_grant && acquire_slots;
  assign acquire_busy = is_acquire && !acquire_grant && !acquire_slots;

  // Release
  assign release_ok = update_op.exclusive ? entry.writer : !readers_zero;
  assign release_frees = update_op.exclusive ? readers_zero : !entry.writer && readers_one;
  assign release_dispatch = is_release && release_ok && entry.queued && !entry.handoff
                            && (release_frees || !update_op.exclusive && readers_max);

  // Walker grant
  assign grant_ok = update_op.slot == entry.head
                    && (update_op.exclusive ? frame_free && update_op.first : shared_room);

  // Walker end
  assign list_empty = entry.head == entry.tail;
  assign end_dispatch = !list_empty
                        && (frame_free
                            || (update_op.reason == END_TAIL || update_op.reason == END_COUNT_FULL)
                               && shared_room);

  assign slot_first = slot_store[slot_read];
  assign slot_second = slot_store[slot_read + 1'b1];

  always_comb begin
    entry_next = entry;
    if (is_acquire && acquire_grant || is_grant && grant_ok) begin
      if (update_op.exclusive) begin
        entry_next.writer = 1'b1;
      end else begin
        entry_next.readers = entry.readers + 1'b1;
      end
    end
    if (is_grant && grant_ok) begin
      entry_next.head = update_op.next;
    end
    if (acquire_enqueue) begin
      if (acquire_first) begin
        entry_next.queued = 1'b1;
        entry_next.head = slot_first;
        entry_next.tail = slot_second;
      end else begin
        entry_next.tail = slot_first;
      end
    end
    if (is_release && release_ok) begin
      if (update_op.exclusive) begin
        entry_next.writer = 1'b0;
      end else begin
        entry_next.readers = entry.readers - 1'b1;
      end
    end
    if (release_dispatch) begin
      entry_next.handoff = 1'b1;
    end
    if (is_end && list_empty) begin
      entry_next.queued = 1'b0;
    end
    if (is_end && !end_dispatch) begin
      entry_next.handoff = 1'b0;
    end
  end

  assign slot_used = acquire_enqueue ? (acquire_first ? 2'd2 : 2'd1) : 2'd0;

  // ---------------------------------------------------------------------------
  // Dirty word buffer
  // ---------------------------------------------------------------------------

  // An entry written back in this cycle is free for Update
  always_comb begin
    update_alloc = '0;
    for (int k = DIRTY_ENTRIES - 1; k >= 0; k--) begin
      if (!dirty_valid[k] || writeback_pick[k]) begin
        update_alloc = '0;
        update_alloc[k] = 1'b1;
      end
    end
  end

  assign update_target = update_hit_any ? update_hit : update_alloc;
  assign dirty_write = update_valid ? update_target : '0;

  // Write-back choice
  // Chosen a cycle ahead, so the SRAM pins see only a mux behind registers.
  // It skips the words of the ops that will be in Memory and Update, and is
  // dropped when an op enters Issue.
  logic [DIRTY_ENTRIES-1:0] issued_match;
  logic [DIRTY_ENTRIES-1:0] writeback_choice;
  logic [DIRTY_ENTRIES-1:0] writeback_next;

  always_comb begin
    logic [DIRTY_ENTRIES-1:0] eligible;
    for (int k = 0; k < DIRTY_ENTRIES; k++) begin
      issued_match[k] = issued && dirty_valid[k] && dirty_word[k] == issued_op.frame[11:4];
    end
    eligible = dirty_valid & ~writeback_pick & ~issued_match & ~memory_match;
    writeback_next = '0;
    for (int k = DIRTY_ENTRIES - 1; k >= 0; k--) begin
      if (eligible[k]) begin
        writeback_next = '0;
        writeback_next[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_choice <= '0;
    end else begin
      writeback_choice <= writeback_next;
    end
  end

  assign writeback_pick = issued ? '0 : writeback_choice;
  assign writeback_any = |writeback_pick;

  always_comb begin
    writeback_word = '0;
    writeback_data = '0;
    for (int k = 0; k < DIRTY_ENTRIES; k++) begin
      writeback_word = writeback_word | ({WORD_W{writeback_pick[k]}} & dirty_word[k]);
      writeback_data = writeback_data | ({64{writeback_pick[k]}} & dirty_data[k]);
    end
  end

  assign dirty_next = dirty_valid & ~writeback_pick | dirty_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      dirty_valid <= '0;
    end else begin
      dirty_valid <= dirty_next;
    end
  end

  // Dirty entries by halves
  // An entry that Update hits loads only the half that it changes, so its other
  // half holds itself. A new entry loads both, the other half from the read data.
  logic [31:0] half_next [2];

  assign half_next[0] = update_op.frame[3] ? read_word[31:0] : entry_next;
  assign half_next[1] = update_op.frame[3] ? entry_next : read_word[63:32];

  for (genvar k = 0; k < DIRTY_ENTRIES; k++) begin : g_dirty
    logic [WORD_W-1:0] word;
    logic [1:0][31:0]  half;
    logic [1:0]        half_clk;

    for (genvar h = 0; h < 2; h++) begin : g_half
      lcu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (dirty_write[k] && (!update_hit_any || update_op.frame[3] == 1'(h))),
        .test_enable (scan_en),
        .gated_clk   (half_clk[h])
      );

      always_ff @(posedge half_clk[h]) begin
        half[h] <= half_next[h];
      end
    end

    // A hit leaves the word as it is, so it loads with the lower half
    always_ff @(posedge half_clk[0]) begin
      word <= update_op.frame[11:4];
    end

    assign dirty_word[k] = word;
    assign dirty_data[k] = half;
  end

  // ---------------------------------------------------------------------------
  // Slot buffer
  // ---------------------------------------------------------------------------

  assign slot_count_next = slot_count + (SLOT_PTR_W + 1)'(slot_valid) - (SLOT_PTR_W + 1)'(slot_used);

  for (genvar k = 0; k < SLOT_BUFFER; k++) begin : g_slot_entry
    logic              entry_clk;
    logic [SLOT_W-1:0] slot;

    lcu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_valid && slot_write == SLOT_PTR_W'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= slot_number;
    end

    assign slot_store[k] = slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_read <= '0;
      slot_write <= '0;
      slot_count <= '0;
      slot_want <= 1'b0;
    end else begin
      slot_read <= slot_read + SLOT_PTR_W'(slot_used);
      slot_write <= slot_write + SLOT_PTR_W'(slot_valid);
      slot_count <= slot_count_next;
      slot_want <= slot_count_next < (SLOT_PTR_W + 1)'(SLOT_BUFFER);
    end
  end

  // ---------------------------------------------------------------------------
  // Outbox lanes
  // ---------------------------------------------------------------------------

  grant_t update_grant;
  logic   update_lane_op;

  function automatic logic [LANE_PTR_W-1:0] lane_next(input logic [LANE_PTR_W-1:0] pointer);
    return pointer == LANE_PTR_W'(LANE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign update_lane_op = is_acquire || is_grant;
  assign lane_push = is_acquire ? !acquire_enqueue : is_grant && grant_ok;
  assign lane_drop = acquire_enqueue || is_grant && !grant_ok;

  always_comb begin
    update_grant.reserved = 1'b0;
    update_grant.waited = update_op.walker_op;
    update_grant.frame = update_op.frame;
    update_grant.tag = update_op.tag;
    if (acquire_busy) begin
      update_grant.status = STATUS_BUSY;
    end else if (update_op.exclusive) begin
      update_grant.status = STATUS_EXCLUSIVE;
    end else begin
      update_grant.status = STATUS_SHARED;
    end
  end

  // The entry at the write pointer is free whenever an op of the lane is in
  // Update, so it is written before the outcome is known.
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    logic lane_mine;
    logic lane_in;
    logic issue_lane;

    assign lane_mine = update_lane_op && update_op.port == 2'(p);
    assign lane_in = lane_mine && lane_push;
    assign issue_lane = issue_valid && !issue_op.release_op && !issue_op.finish && issue_op.port == 2'(p);

    for (genvar k = 0; k < LANE_DEPTH; k++) begin : g_lane_entry
      logic             entry_clk;
      logic [GNT_W-2:0] grant;

      lcu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_mine && lane_write[p] == LANE_PTR_W'(k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // The reserved bit is always zero, so it is not stored
      always_ff @(posedge entry_clk) begin
        grant <= update_grant[GNT_W-2:0];
      end

      assign lane_store[p][k] = {1'b0, grant};
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_read[p] <= '0;
        lane_write[p] <= '0;
        lane_count[p] <= '0;
        lane_used[p] <= '0;
      end else begin
        if (lane_take[p]) begin
          lane_read[p] <= lane_next(lane_read[p]);
        end
        if (lane_in) begin
          lane_write[p] <= lane_next(lane_write[p]);
        end
        lane_count[p] <= lane_count[p] + (LANE_PTR_W + 1)'(lane_in) - (LANE_PTR_W + 1)'(lane_take[p]);
        lane_used[p] <= lane_used[p] + 3'(issue_lane) - 3'(lane_mine && lane_drop) - 3'(lane_take[p]);
      end
    end

    assign lane_room[p] = lane_used[p] < 3'(LANE_DEPTH);
    assign lane_valid[p] = lane_count[p] != '0;

    // Read by compare rather than by index, since a pointer of LANE_PTR_W
    // bits can name entries past the end of a lane that is not a power of two.
    grant_t lane_head;

    always_comb begin
      lane_head = lane_store[p][0];
      for (int k = 1; k < LANE_DEPTH; k++) begin
        if (lane_read[p] == LANE_PTR_W'(k)) begin
          lane_head = lane_store[p][k];
        end
      end
    end

    assign lane_grant[p] = lane_head;
  end

  // ---------------------------------------------------------------------------
  // Slot write queue
  // ---------------------------------------------------------------------------

  logic issue_acquire;
  logic issue_release;

  assign issue_acquire = issue_valid && !issue_op.walker_op && !issue_op.release_op;
  assign issue_release = issue_valid && !issue_op.walker_op && issue_op.release_op;

  logic [SLOT_W-1:0] write_slot_in;
  slot_t             write_data_in;

  assign write_slot_in = acquire_first ? slot_first : entry.tail;
  assign write_data_in.next = acquire_first ? slot_second : slot_first;
  assign write_data_in.tag = update_op.tag;
  assign write_data_in.exclusive = update_op.exclusive;
  assign write_data_in.port = update_op.port;
  assign write_data_in.source = update_op.source;

  function automatic logic [WRITE_PTR_W-1:0] write_next(input logic [WRITE_PTR_W-1:0] pointer);
    return pointer == WRITE_PTR_W'(WRITE_QUEUE - 1) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar k = 0; k < WRITE_QUEUE; k++) begin : g_write_entry
    logic              entry_clk;
    logic [SLOT_W-1:0] slot;
    slot_t             data;

    lcu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (is_acquire && write_tail == WRITE_PTR_W'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= write_slot_in;
      data <= write_data_in;
    end

    assign write_slot_store[k] = slot;
    assign write_data_store[k] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_read <= '0;
      write_tail <= '0;
      write_count <= '0;
      write_used <= '0;
    end else begin
      if (write_take) begin
        write_read <= write_next(write_read);
      end
      if (acquire_enqueue) begin
        write_tail <= write_next(write_tail);
      end
      write_count <= write_count + (WRITE_PTR_W + 1)'(acquire_enqueue)
                     - (WRITE_PTR_W + 1)'(write_take);
      write_used <= write_used + (WRITE_PTR_W + 1)'(issue_acquire)
                    - (WRITE_PTR_W + 1)'(is_acquire && !acquire_enqueue)
                    - (WRITE_PTR_W + 1)'(write_take);
    end
  end

  assign write_room = write_used < (WRITE_PTR_W + 1)'(WRITE_QUEUE);
  assign write_claims = write_used;
  assign write_idle = write_used == '0;
  assign write_valid = write_count != '0;

  // Head read by compare, as in the lanes, since nine entries leave pointer
  // values past the end
  always_comb begin
    write_slot = write_slot_store[0];
    write_data = write_data_store[0];
    for (int k = 1; k < WRITE_QUEUE; k++) begin
      if (write_read == WRITE_PTR_W'(k)) begin
        write_slot = write_slot_store[k];
        write_data = write_data_store[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job buffer
  // ---------------------------------------------------------------------------

  // A job waits until the slot writes queued ahead of it are taken
  logic [WRITE_PTR_W:0] writes_ahead;

  assign writes_ahead = write_count - (WRITE_PTR_W + 1)'(write_take);

  always_ff @(posedge clk) begin
    for (int j = 0; j < JOB_DEPTH; j++) begin
      if (is_release && job_write == JOB_PTR_W'(j)) begin
        job_pending[j] <= writes_ahead;
      end else if (write_take && job_pending[j] != '0) begin
        job_pending[j] <= job_pending[j] - 1'b1;
      end
    end
  end

  for (genvar j = 0; j < JOB_DEPTH; j++) begin : g_job_entry
    logic       entry_clk;
    job_entry_t stored;

    lcu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (is_release && job_write == JOB_PTR_W'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.frame <= update_op.frame;
      stored.head <= entry.head;
      stored.tail <= entry.tail;
      stored.writer_ok <= release_frees;
    end

    assign job_store[j] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_read <= '0;
      job_write <= '0;
      job_count <= '0;
      job_used <= '0;
    end else begin
      job_read <= job_read + JOB_PTR_W'(job_take);
      job_write <= job_write + JOB_PTR_W'(release_dispatch);
      job_count <= job_count + (JOB_PTR_W + 1)'(release_dispatch)
                   - (JOB_PTR_W + 1)'(job_take);
      job_used <= job_used + (JOB_PTR_W + 1)'(issue_release)
                  - (JOB_PTR_W + 1)'(is_release && !release_dispatch)
                  - (JOB_PTR_W + 1)'(job_take);
    end
  end

  assign job_room = job_used < (JOB_PTR_W + 1)'(JOB_DEPTH);
  assign job_valid = job_count != '0 && job_pending[job_read] == '0;
  assign job.bank = BANK_ID;
  assign job.frame = job_store[job_read].frame;
  assign job.head = job_store[job_read].head;
  assign job.tail = job_store[job_read].tail;
  assign job.writer_ok = job_store[job_read].writer_ok;

  // ---------------------------------------------------------------------------
  // Slot credits
  // ---------------------------------------------------------------------------

  // Slots not yet promised to an acquire in flight; negative while the pool
  // is exhausted and acquires issue without their two slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_spare <= '0;
    end else begin
      slot_spare <= slot_spare + SPARE_W'(slot_valid) - SPARE_W'({issue_acquire, 1'b0})
                    + (is_acquire ? SPARE_W'(2'd2 - slot_used) : '0);
    end
  end

  assign slot_room = pool_exhausted || slot_spare >= 2;

  // ---------------------------------------------------------------------------
  // Walker results and events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      events <= '0;
    end else begin
      result_valid <= update_valid && update_op.walker_op;
      events.acquire <= is_acquire;
      events.grant <= is_acquire && acquire_grant;
      events.wakeup <= is_grant && grant_ok;
      events.enqueue <= acquire_enqueue;
      events.busy <= acquire_busy;
      events.release_ok <= is_release && release_ok;
      events.release_error <= is_release && !release_ok;
    end
  end

  always_ff @(posedge clk) begin
    result.finish <= update_op.finish;
    result.walker <= update_op.walker;
    result.granted <= is_grant && grant_ok;
    result.list_empty <= is_end && list_empty;
    result.new_job <= is_end && end_dispatch;
    result.job.bank <= BANK_ID;
    result.job.frame <= update_op.frame;
    result.job.head <= entry.head;
    result.job.tail <= entry.tail;
    result.job.writer_ok <= frame_free;
  end

  // ---------------------------------------------------------------------------
  // Occupancy for request admission
  // ---------------------------------------------------------------------------

  // Dirty words and operations in the pipeline after this edge. A pending
  // write-back reservation reads as full, so that admitted requests never
  // meet the bubble that it leaves.
  logic [4:0] work;

  always_comb begin
    work = 5'(issue_valid) + 5'(issued) + 5'(memory_valid);
    for (int k = 0; k < DIRTY_ENTRIES; k++) begin
      work = work + 5'(dirty_next[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else if (dirty_reserve || issue_valid && dirty_supply == dirty_pending || work > 5'd15) begin
      occupancy <= 4'd15;
    end else begin
      occupancy <= work[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  always_comb begin
    idle = !issued && !memory_valid && !update_valid && !walk_present && !result_valid
           && write_idle && job_used == '0;
    for (int p = 0; p < PORTS; p++) begin
      idle = idle && lane_used[p] == '0;
    end
  end

endmodule
