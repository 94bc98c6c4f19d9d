// -----------------------------------------------------------------------------
// lcu_top.sv    Lock and conflict-queue unit top level
// -----------------------------------------------------------------------------

module lcu_top
  import lcu_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req0_valid,
  input  logic [REQ_W-1:0]  req0_data,
  output logic              req0_ready,
  input  logic              req1_valid,
  input  logic [REQ_W-1:0]  req1_data,
  output logic              req1_ready,
  input  logic              req2_valid,
  input  logic [REQ_W-1:0]  req2_data,
  output logic              req2_ready,
  input  logic              req3_valid,
  input  logic [REQ_W-1:0]  req3_data,
  output logic              req3_ready,

  output logic              gnt0_valid,
  output logic [GNT_W-1:0]  gnt0_data,
  input  logic              gnt0_ready,
  output logic              gnt1_valid,
  output logic [GNT_W-1:0]  gnt1_data,
  input  logic              gnt1_ready,
  output logic              gnt2_valid,
  output logic [GNT_W-1:0]  gnt2_data,
  input  logic              gnt2_ready,
  output logic              gnt3_valid,
  output logic [GNT_W-1:0]  gnt3_data,
  input  logic              gnt3_ready,

  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_in_ready,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic              ring_out_ready,

  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  // Walk parity keeps two walks apart at the wait controllers, and a third
  // walker would meet one of them, so the top accepts two walkers only
  if (WALKERS != 2) begin : g_walkers_check
    $error("lcu_top: WALKERS is %0d, and only 2 meets one grant every two cycles for each walker", WALKERS);
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;

  lcu_reset_sync u_reset_core (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  lcu_reset_sync u_reset_ring (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched in layout, which connects scan_in and drives scan_out
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = 8'd0;

  // ---------------------------------------------------------------------------
  // Port bundles
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] req_valid;
  logic [REQ_W-1:0] req_data [PORTS];
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0] gnt_valid;
  logic [GNT_W-1:0] gnt_data [PORTS];
  logic [PORTS-1:0] gnt_ready;

  assign req_valid   = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data[0] = req0_data;
  assign req_data[1] = req1_data;
  assign req_data[2] = req2_data;
  assign req_data[3] = req3_data;
  assign req0_ready  = req_ready[0];
  assign req1_ready  = req_ready[1];
  assign req2_ready  = req_ready[2];
  assign req3_ready  = req_ready[3];

  assign gnt0_valid = gnt_valid[0];
  assign gnt1_valid = gnt_valid[1];
  assign gnt2_valid = gnt_valid[2];
  assign gnt3_valid = gnt_valid[3];
  assign gnt0_data  = gnt_data[0];
  assign gnt1_data  = gnt_data[1];
  assign gnt2_data  = gnt_data[2];
  assign gnt3_data  = gnt_data[3];
  assign gnt_ready  = {gnt3_ready, gnt2_ready, gnt1_ready, gnt0_ready};

  // ---------------------------------------------------------------------------
  // Shared control
  // ---------------------------------------------------------------------------

  logic                init_active;
  logic [WORD_W-1:0]   init_address;
  logic                init_done;
  logic [HASH_W-1:0]   seed;
  logic                pool_exhausted;
  logic [10:0]         free_count;
  logic                free_list_idle;
  logic                grant_switch_idle;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] ingress_valid;
  request_t         ingress_request [PORTS];
  logic [PORTS-1:0] ingress_ready;
  logic [PORTS-1:0] ingress_idle;
  logic [PORTS-1:0] admit;

  for (genvar i = 0; i < PORTS; i++) begin : g_port
    lcu_ingress #(
      .PORT (i)
    ) u_ingress (
      .clk       (clk),
      .reset     (core_reset),
      .init_done (init_done),
      .seed      (seed),
      .req_valid (req_valid[i]),
      .req_data  (req_data[i]),
      .req_ready (req_ready[i]),
      .admit     (admit[i]),
      .out_valid (ingress_valid[i]),
      .out       (ingress_request[i]),
      .out_ready (ingress_ready[i]),
      .idle      (ingress_idle[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Request switch
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] head_valid;
  request_t         head [BANKS];
  logic [BANKS-1:0] head_take;
  logic [3:0]       queued_count [BANKS];
  logic [2:0]       arrive_count [BANKS];
  logic [BANKS-1:0] switch_empty;

  lcu_switch u_switch (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (core_reset),
    .in_valid     (ingress_valid),
    .in_request   (ingress_request),
    .in_ready     (ingress_ready),
    .head_valid   (head_valid),
    .head         (head),
    .head_take    (head_take),
    .queued_count (queued_count),
    .arrive_count (arrive_count),
    .empty        (switch_empty)
  );

  // ---------------------------------------------------------------------------
  // Walker side nets
  // ---------------------------------------------------------------------------

  logic [WALKERS-1:0]   walker_job_ready;
  logic [WALKERS-1:0]   walker_job_valid;
  job_t                 walker_job;
  logic [WAIT_RAMS-1:0] walker_read_valid [WALKERS];
  logic [7:0]           walker_read_address [WALKERS];
  logic [WAIT_RAMS-1:0] walker_read_take [WALKERS];
  logic [WALKERS-1:0]   walker_op_valid;
  walker_op_t           walker_op [WALKERS];
  logic [WALKERS-1:0]   walker_push_valid;
  chain_t               walker_push_chain [WALKERS];
  logic [WALKERS-1:0]   walker_push_take;
  logic [WALKERS-1:0]   walker_idle;
  logic [WALKERS-1:0]   walker_parity;
  logic [WALKERS-1:0]   walker_choosing;
  logic [WALKERS-1:0]   walker_reading;
  logic [WALKERS-1:0]   walker_parity_choice;

  // ---------------------------------------------------------------------------
  // Lock banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]  wop_room;
  logic [BANKS-1:0]  result_valid;
  walker_result_t    result [BANKS];
  logic [BANKS-1:0]  job_valid;
  job_t              job [BANKS];
  logic [BANKS-1:0]  job_take;
  logic [PORTS-1:0]  lane_valid [BANKS];
  grant_t            lane_grant [BANKS][PORTS];
  logic [PORTS-1:0]  lane_take [BANKS];
  logic [BANKS-1:0]  write_valid;
  logic [SLOT_W-1:0] write_slot [BANKS];
  slot_t             write_data [BANKS];
  logic [BANKS-1:0]  write_take;
  logic [BANKS-1:0]  slot_want;
  logic [BANKS-1:0]  slot_valid;
  logic [SLOT_W-1:0] slot_number [BANKS];
  bank_events_t      bank_events [BANKS];
  logic [BANKS-1:0]  bank_idle;
  logic [3:0]        occupancy [BANKS];
  logic [$clog2(WRITE_QUEUE):0] write_claims [BANKS];

  // Per macro, the wait controllers' take of each bank's slot write
  logic [BANKS-1:0]  wait_bank_take [WAIT_RAMS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WALKERS-1:0] wop_valid;

    for (genvar w = 0; w < WALKERS; w++) begin : g_wop
      assign wop_valid[w] = walker_op_valid[w] && (walker_op[w].bank == 3'(b));
    end

    // Only the controller that owns the slot sees the queue head, so an OR is
    // enough for the takes
    always_comb begin
      write_take[b] = 1'b0;
      for (int m = 0; m < WAIT_RAMS; m++) begin
        write_take[b] = write_take[b] || wait_bank_take[m][b];
      end
    end

    lcu_bank #(
      .BANK    (b),
      .WALKERS (WALKERS)
    ) u_bank (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .init_active    (init_active),
      .init_address   (init_address),
      .port_valid     (head_valid[b]),
      .port_request   (head[b]),
      .queued_count   (queued_count[b]),
      .arrive_count   (arrive_count[b]),
      .port_take      (head_take[b]),
      .wop_valid      (wop_valid),
      .wop            (walker_op),
      .wop_room       (wop_room[b]),
      .result_valid   (result_valid[b]),
      .result         (result[b]),
      .job_valid      (job_valid[b]),
      .job            (job[b]),
      .job_take       (job_take[b]),
      .lane_valid     (lane_valid[b]),
      .lane_grant     (lane_grant[b]),
      .lane_take      (lane_take[b]),
      .write_valid    (write_valid[b]),
      .write_slot     (write_slot[b]),
      .write_data     (write_data[b]),
      .write_take     (write_take[b]),
      .slot_want      (slot_want[b]),
      .slot_valid     (slot_valid[b]),
      .slot_number    (slot_number[b]),
      .pool_exhausted (pool_exhausted),
      .events         (bank_events[b]),
      .occupancy      (occupancy[b]),
      .write_claims   (write_claims[b]),
      .idle           (bank_idle[b])
    );
  end

  // Request admission
  // A burst from the ports lands two cycles after they are made ready, behind
  // at most two more issues. Each bank admits only as many requests as then
  // still find a free dirty entry without a reserved write-back, and a place
  // in its slot write queue, since every acquire claims one until its Update.
  // The ports take the places in turn, the next ones after those that had the
  // last.
  localparam logic [3:0] ADMIT_ENTRIES = 4'(DIRTY_ENTRIES - 2);

  logic [2:0] admit_places;
  logic [1:0] admit_first;

  localparam int CLAIM_W = $clog2(WRITE_QUEUE) + 1;
  localparam logic [CLAIM_W-1:0] ADMIT_WRITES = CLAIM_W'(WRITE_QUEUE - 2);

  always_comb begin
    admit_places = 3'(PORTS);
    for (int b = 0; b < BANKS; b++) begin
      if (occupancy[b] >= ADMIT_ENTRIES) begin
        admit_places = '0;
      end else if (ADMIT_ENTRIES - occupancy[b] < 4'(admit_places)) begin
        admit_places = 3'(ADMIT_ENTRIES - occupancy[b]);
      end
      if (write_claims[b] >= ADMIT_WRITES) begin
        admit_places = '0;
      end else if (ADMIT_WRITES - write_claims[b] < CLAIM_W'(admit_places)) begin
        admit_places = 3'(ADMIT_WRITES - write_claims[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      admit_first <= '0;
    end else if (admit_places < 3'(PORTS)) begin
      admit_first <= admit_first + 2'(admit_places);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_admit
    logic [1:0] turn;

    assign turn = 2'(p) - admit_first;
    assign admit[p] = 3'(turn) < admit_places;
  end

  // ---------------------------------------------------------------------------
  // Wait controllers
  // ---------------------------------------------------------------------------

  logic [WAIT_RAMS-1:0] list_valid;
  wait_cmd_t            list_cmd [WAIT_RAMS];
  logic [WAIT_RAMS-1:0] list_take;
  logic [WAIT_RAMS-1:0] read_valid;
  logic [2:0]           read_owner [WAIT_RAMS];
  slot_t                read_data [WAIT_RAMS];

  for (genvar m = 0; m < WAIT_RAMS; m++) begin : g_wait
    logic [BANKS-1:0]   bank_valid;
    logic [7:0]         bank_address [BANKS];
    logic [WALKERS-1:0] walker_valid;
    logic [WALKERS-1:0] walker_take;

    for (genvar b = 0; b < BANKS; b++) begin : g_write
      assign bank_valid[b]   = write_valid[b] && (write_slot[b][SLOT_W-1:8] == 2'(m));
      assign bank_address[b] = write_slot[b][7:0];
    end

    for (genvar w = 0; w < WALKERS; w++) begin : g_read
      assign walker_valid[w]        = walker_read_valid[w][m];
      assign walker_read_take[w][m] = walker_take[w];
    end

    lcu_wait_ctrl #(
      .MACRO   (m),
      .WALKERS (WALKERS)
    ) u_wait (
      .clk            (clk),
      .reset          (core_reset),
      .init_active    (init_active),
      .init_address   (init_address),
      .bank_valid     (bank_valid),
      .bank_address   (bank_address),
      .bank_data      (write_data),
      .bank_take      (wait_bank_take[m]),
      .walker_valid   (walker_valid),
      .walker_address (walker_read_address),
      .walker_take    (walker_take),
      .list_valid     (list_valid[m]),
      .list_cmd       (list_cmd[m]),
      .list_take      (list_take[m]),
      .read_valid     (read_valid[m]),
      .read_owner     (read_owner[m]),
      .read_data      (read_data[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Free lists
  // ---------------------------------------------------------------------------

  lcu_free_list #(
    .WALKERS (WALKERS)
  ) u_free_list (
    .clk            (clk),
    .reset          (core_reset),
    .init_active    (init_active),
    .init_address   (init_address),
    .init_done      (init_done),
    .cmd_valid      (list_valid),
    .cmd            (list_cmd),
    .cmd_take       (list_take),
    .read_valid     (read_valid),
    .read_owner     (read_owner),
    .read_data      (read_data),
    .slot_want      (slot_want),
    .slot_valid     (slot_valid),
    .slot_number    (slot_number),
    .push_valid     (walker_push_valid),
    .push_chain     (walker_push_chain),
    .push_take      (walker_push_take),
    .pool_exhausted (pool_exhausted),
    .free_count     (free_count),
    .idle           (free_list_idle)
  );

  // ---------------------------------------------------------------------------
  // Walkers
  // ---------------------------------------------------------------------------

  // Walk parity
  // A starting walk takes the parity that fewer reading walks use, and on a
  // tie the parity of the next cycle, so that its first read is delayed only
  // when another walk already reads in that parity. Walkers that start in one
  // cycle choose in index order.
  function automatic logic [WALKERS-1:0] parity_plan(input logic               phase,
                                                     input logic [WALKERS-1:0] reading,
                                                     input logic [WALKERS-1:0] parity,
                                                     input logic [WALKERS-1:0] choosing);
    logic [WALKERS-1:0] plan;
    int                 even_walks;
    int                 odd_walks;
    plan = '0;
    for (int w = 0; w < WALKERS; w++) begin
      even_walks = 0;
      odd_walks = 0;
      for (int v = 0; v < WALKERS; v++) begin
        if (v != w && reading[v]) begin
          if (parity[v]) begin
            odd_walks++;
          end else begin
            even_walks++;
          end
        end else if (v < w && choosing[v]) begin
          if (plan[v]) begin
            odd_walks++;
          end else begin
            even_walks++;
          end
        end
      end
      if (even_walks < odd_walks) begin
        plan[w] = 1'b0;
      end else if (odd_walks < even_walks) begin
        plan[w] = 1'b1;
      end else begin
        plan[w] = !phase;
      end
    end
    return plan;
  endfunction

  logic walk_phase;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_phase <= 1'b0;
    end else begin
      walk_phase <= !walk_phase;
    end
  end

  assign walker_parity_choice = parity_plan(walk_phase, walker_reading, walker_parity, walker_choosing);

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    lcu_walker #(
      .ID (w)
    ) u_walker (
      .clk           (clk),
      .reset         (core_reset),
      .phase         (walk_phase),
      .parity_choice (walker_parity_choice[w]),
      .parity        (walker_parity[w]),
      .choosing      (walker_choosing[w]),
      .reading       (walker_reading[w]),
      .job_valid     (walker_job_valid[w]),
      .job           (walker_job),
      .job_ready     (walker_job_ready[w]),
      .read_valid    (walker_read_valid[w]),
      .read_address  (walker_read_address[w]),
      .read_take     (walker_read_take[w]),
      .data_valid    (read_valid),
      .data_owner    (read_owner),
      .data          (read_data),
      .op_valid      (walker_op_valid[w]),
      .op            (walker_op[w]),
      .op_room       (wop_room),
      .result_valid  (result_valid),
      .result        (result),
      .push_valid    (walker_push_valid[w]),
      .push_chain    (walker_push_chain[w]),
      .push_take     (walker_push_take[w]),
      .idle          (walker_idle[w])
    );
  end

  lcu_job_switch #(
    .WALKERS (WALKERS)
  ) u_job_switch (
    .clk          (clk),
    .reset        (core_reset),
    .bank_valid   (job_valid),
    .bank_job     (job),
    .bank_take    (job_take),
    .walker_ready (walker_job_ready),
    .walker_valid (walker_job_valid),
    .walker_job   (walker_job)
  );

  // ---------------------------------------------------------------------------
  // Grant switch
  // ---------------------------------------------------------------------------

  lcu_grant_switch u_grant_switch (
    .clk        (clk),
    .reset      (core_reset),
    .lane_valid (lane_valid),
    .lane_grant (lane_grant),
    .lane_take  (lane_take),
    .gnt_valid  (gnt_valid),
    .gnt_data   (gnt_data),
    .gnt_ready  (gnt_ready),
    .idle       (grant_switch_idle)
  );

  // ---------------------------------------------------------------------------
  // Registers and ring
  // ---------------------------------------------------------------------------

  logic                  units_idle;
  logic                  reg_write_valid;
  logic [REG_ADDR_W-1:0] reg_write_address;
  logic [31:0]           reg_write_data;
  logic [REG_ADDR_W-1:0] reg_read_address;
  logic [31:0]           reg_read_data;

  assign units_idle = (&ingress_idle) && (&switch_empty) && (&bank_idle)
                   && free_list_idle && (&walker_idle) && grant_switch_idle;

  lcu_regs u_regs (
    .clk           (clk),
    .reset         (core_reset),
    .write_valid   (reg_write_valid),
    .write_address (reg_write_address),
    .write_data    (reg_write_data),
    .read_address  (reg_read_address),
    .read_data     (reg_read_data),
    .init_done     (init_done),
    .units_idle    (units_idle),
    .free_count    (free_count),
    .events        (bank_events),
    .hash_seed     (seed)
  );

  logic                  core_ready;
  logic                  ring_write_ready;
  logic                  ring_write_start;
  logic [REG_ADDR_W-1:0] ring_write_address;
  logic [31:0]           ring_write_data;
  logic                  ring_write_done;
  logic                  ring_write_retry;
  logic                  refresh_valid;
  logic [REG_ADDR_W-1:0] refresh_address;
  logic [31:0]           refresh_data;

  lcu_ring_bridge u_ring_bridge (
    .clk               (clk),
    .reset             (core_reset),
    .init_done         (init_done),
    .reg_write_valid   (reg_write_valid),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data),
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_ready        (core_ready),
    .write_ready       (ring_write_ready),
    .write_start       (ring_write_start),
    .write_address     (ring_write_address),
    .write_data        (ring_write_data),
    .write_done        (ring_write_done),
    .write_retry       (ring_write_retry),
    .refresh_valid     (refresh_valid),
    .refresh_address   (refresh_address),
    .refresh_data      (refresh_data)
  );

  lcu_ring_node u_ring_node (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .core_ready      (core_ready),
    .write_ready     (ring_write_ready),
    .write_start     (ring_write_start),
    .write_address   (ring_write_address),
    .write_data      (ring_write_data),
    .write_done      (ring_write_done),
    .write_retry     (ring_write_retry),
    .refresh_valid   (refresh_valid),
    .refresh_address (refresh_address),
    .refresh_data    (refresh_data)
  );

endmodule
