// -----------------------------------------------------------------------------
// lcu_regs.sv    Core status, seed and event counters
// -----------------------------------------------------------------------------

module lcu_regs
  import lcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  write_valid,
  input  logic [REG_ADDR_W-1:0] write_address,
  input  logic [31:0]           write_data,
  input  logic [REG_ADDR_W-1:0] read_address,
  output logic [31:0]           read_data,

  input  logic                  init_done,
  input  logic                  units_idle,
  input  logic [10:0]           free_count,
  input  bank_events_t          events [BANKS],

  output logic [HASH_W-1:0]     hash_seed
);

  // Every granted shared holder counts, so up to 511 holders per frame
  localparam int HELD_W    = FRAME_W + COUNT_W;
  localparam int WAITING_W = SLOT_W + 1;

  // ---------------------------------------------------------------------------
  // Event capture
  // ---------------------------------------------------------------------------

  // Registered first, because the banks raise their events late in the cycle
  bank_events_t event_register [BANKS];
  logic         events_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        event_register[b] <= '0;
      end
    end else begin
      event_register <= events;
    end
  end

  logic [3:0] acquire_count;
  logic [3:0] grant_count;
  logic [3:0] wakeup_count;
  logic [3:0] enqueue_count;
  logic [3:0] busy_count;
  logic [3:0] release_count;
  logic [3:0] error_count;

  always_comb begin
    acquire_count  = 4'd0;
    grant_count    = 4'd0;
    wakeup_count   = 4'd0;
    enqueue_count  = 4'd0;
    busy_count     = 4'd0;
    release_count  = 4'd0;
    error_count    = 4'd0;
    events_pending = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      acquire_count  = acquire_count + {3'b000, event_register[b].acquire};
      grant_count    = grant_count + {3'b000, event_register[b].grant};
      wakeup_count   = wakeup_count + {3'b000, event_register[b].wakeup};
      enqueue_count  = enqueue_count + {3'b000, event_register[b].enqueue};
      busy_count     = busy_count + {3'b000, event_register[b].busy};
      release_count  = release_count + {3'b000, event_register[b].release_ok};
      error_count    = error_count + {3'b000, event_register[b].release_error};
      events_pending = events_pending || (event_register[b] != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and counters
  // ---------------------------------------------------------------------------

  logic [HELD_W-1:0]    held;
  logic [WAITING_W-1:0] waiting;
  logic [31:0]          acquires;
  logic [31:0]          grants;
  logic [31:0]          wakeups;
  logic [31:0]          busies;
  logic [31:0]          releases;
  logic [31:0]          release_errors;

  always_ff @(posedge clk) begin
    if (reset) begin
      held           <= '0;
      waiting        <= '0;
      acquires       <= '0;
      grants         <= '0;
      wakeups        <= '0;
      busies         <= '0;
      releases       <= '0;
      release_errors <= '0;
    end else begin
      held           <= held + HELD_W'(grant_count) + HELD_W'(wakeup_count) - HELD_W'(release_count);
      waiting        <= waiting + WAITING_W'(enqueue_count) - WAITING_W'(wakeup_count);
      acquires       <= acquires + 32'(acquire_count);
      grants         <= grants + 32'(grant_count);
      wakeups        <= wakeups + 32'(wakeup_count);
      busies         <= busies + 32'(busy_count);
      releases       <= releases + 32'(release_count);
      release_errors <= release_errors + 32'(error_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Seed
  // ---------------------------------------------------------------------------

  logic [SEED_W-1:0] seed;
  logic              seed_pending;
  logic [SEED_W-1:0] pending_seed;
  logic              idle;

  assign idle = units_idle && !events_pending && (held == '0) && (waiting == '0);

  // A write while a seed is pending replaces the pending value
  always_ff @(posedge clk) begin
    if (reset) begin
      seed         <= '0;
      pending_seed <= '0;
      seed_pending <= 1'b0;
    end else if (write_valid && (write_address == REG_SEED)) begin
      pending_seed <= write_data;
      seed_pending <= 1'b1;
    end else if (seed_pending && idle) begin
      seed         <= pending_seed;
      seed_pending <= 1'b0;
    end
  end

  assign hash_seed = seed[HASH_W-1:0];

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  // The ring node answers the ID register itself, so it is not refreshed

  always_comb begin
    case (read_address)
      REG_STATUS:     read_data = {29'd0, idle, seed_pending, init_done};
      REG_SEED:       read_data = seed;
      REG_HELD:       read_data = 32'(held);
      REG_WAITING:    read_data = 32'(waiting);
      REG_FREE_SLOTS: read_data = 32'(free_count);
      REG_ACQUIRES:   read_data = acquires;
      REG_GRANTS:     read_data = grants;
      REG_WAKEUPS:    read_data = wakeups;
      REG_BUSY:       read_data = busies;
      REG_RELEASES:   read_data = releases;
      REG_REL_ERRORS: read_data = release_errors;
      default:        read_data = 32'd0;
    endcase
  end

endmodule
