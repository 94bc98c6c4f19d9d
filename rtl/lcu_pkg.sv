// -----------------------------------------------------------------------------
// lcu_pkg.sv    Shared sizes, fields and message types
// -----------------------------------------------------------------------------

package lcu_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int PORTS      = 4;
  localparam int BANKS      = 8;
  localparam int WAIT_RAMS  = 4;
  localparam int FRAME_W    = 12;
  localparam int INDEX_W    = 9;
  localparam int WORD_W     = 8;
  localparam int TAG_W      = 16;
  localparam int SOURCE_W   = 3;
  localparam int SLOT_W     = 10;
  localparam int COUNT_W    = 9;
  localparam int MAX_COUNT  = 511;
  localparam int REQ_W      = 48;
  localparam int GNT_W      = 32;
  localparam int RING_W     = 44;
  localparam int REG_ADDR_W = 6;
  localparam int SEED_W     = 32;
  localparam int HASH_W     = 12;

  // Bank pipeline resources
  localparam int DIRTY_ENTRIES = 12;
  localparam int LANE_DEPTH    = 5;
  localparam int JOB_DEPTH     = 4;
  localparam int SLOT_BUFFER   = 16;
  localparam int PORT_QUEUE    = 8;
  localparam int WALK_QUEUE    = 4;
  localparam int WRITE_QUEUE   = 9;

  // Register map
  localparam logic [5:0] REG_ID         = 6'h00;
  localparam logic [5:0] REG_STATUS     = 6'h01;
  localparam logic [5:0] REG_SEED       = 6'h02;
  localparam logic [5:0] REG_HELD       = 6'h03;
  localparam logic [5:0] REG_WAITING    = 6'h04;
  localparam logic [5:0] REG_FREE_SLOTS = 6'h05;
  localparam logic [5:0] REG_ACQUIRES   = 6'h06;
  localparam logic [5:0] REG_GRANTS     = 6'h07;
  localparam logic [5:0] REG_WAKEUPS    = 6'h08;
  localparam logic [5:0] REG_BUSY       = 6'h09;
  localparam logic [5:0] REG_RELEASES   = 6'h0A;
  localparam logic [5:0] REG_REL_ERRORS = 6'h0B;
  localparam int         REG_COUNT      = 12;
  localparam logic [31:0] ID_VALUE      = 32'h4C43_5501;

  // ---------------------------------------------------------------------------
  // Port words
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    OP_ACQUIRE_SHARED    = 2'd0,
    OP_ACQUIRE_EXCLUSIVE = 2'd1,
    OP_RELEASE_SHARED    = 2'd2,
    OP_RELEASE_EXCLUSIVE = 2'd3
  } op_e;

  typedef enum logic [1:0] {
    STATUS_SHARED    = 2'd0,
    STATUS_EXCLUSIVE = 2'd1,
    STATUS_BUSY      = 2'd2
  } status_e;

  // Grant word, bits 31:0
  typedef struct packed {
    logic                reserved;
    logic                waited;
    status_e             status;
    logic [FRAME_W-1:0]  frame;
    logic [TAG_W-1:0]    tag;
  } grant_t;

  // Ring packet, bits 43:0
  typedef struct packed {
    logic                  response;
    logic                  status;
    logic [2:0]            hops;
    logic                  write;
    logic [REG_ADDR_W-1:0] address;
    logic [31:0]           data;
  } packet_t;

  // ---------------------------------------------------------------------------
  // Memory words
  // ---------------------------------------------------------------------------

  // Frame entry, one half of a bank word; frame[3] selects the half
  typedef struct packed {
    logic               writer;
    logic [COUNT_W-1:0] readers;
    logic               queued;
    logic               handoff;
    logic [SLOT_W-1:0]  head;
    logic [SLOT_W-1:0]  tail;
  } entry_t;

  // Wait slot; slot number = {macro[1:0], address[7:0]}
  typedef struct packed {
    logic [SLOT_W-1:0]   next;
    logic [TAG_W-1:0]    tag;
    logic                exclusive;
    logic [1:0]          port;
    logic [SOURCE_W-1:0] source;
  } slot_t;

  // ---------------------------------------------------------------------------
  // Messages between units
  // ---------------------------------------------------------------------------

  // Decoded request, ingress to switch to bank
  typedef struct packed {
    logic [2:0]          bank;
    logic [FRAME_W-1:0]  frame;
    op_e                 op;
    logic [TAG_W-1:0]    tag;
    logic [SOURCE_W-1:0] source;
    logic [1:0]          port;
  } request_t;

  // Walk job, bank to walker
  typedef struct packed {
    logic [2:0]         bank;
    logic [FRAME_W-1:0] frame;
    logic [SLOT_W-1:0]  head;
    logic [SLOT_W-1:0]  tail;
    logic               writer_ok;
  } job_t;

  typedef enum logic [1:0] {
    END_TAIL           = 2'd0,
    END_WRITER_WAITS   = 2'd1,
    END_COUNT_FULL     = 2'd2,
    END_WRITER_GRANTED = 2'd3
  } end_reason_e;

  // Walker operation, walker to bank
  typedef struct packed {
    logic               finish;
    logic [1:0]         walker;
    logic [2:0]         bank;
    logic [FRAME_W-1:0] frame;
    logic [SLOT_W-1:0]  slot;
    slot_t              waiter;
    logic               first;
    end_reason_e        reason;
  } walker_op_t;

  // Outcome of a walker operation, bank to walker
  typedef struct packed {
    logic       finish;
    logic [1:0] walker;
    logic       granted;
    logic       list_empty;
    logic       new_job;
    job_t       job;
  } walker_result_t;

  // Wait-store command; reads answer the requester named here
  typedef struct packed {
    logic              write;
    logic [7:0]        address;
    slot_t             data;
  } wait_cmd_t;

  // Linked chain of slots returned to a free list
  typedef struct packed {
    logic [SLOT_W-1:0] first;
    logic [SLOT_W-1:0] last;
    logic [SLOT_W:0]   length;
  } chain_t;

  // One-cycle event pulses of a bank, counted by the core registers
  typedef struct packed {
    logic acquire;
    logic grant;
    logic wakeup;
    logic enqueue;
    logic busy;
    logic release_ok;
    logic release_error;
  } bank_events_t;

  // ---------------------------------------------------------------------------
  // Bank hash
  // ---------------------------------------------------------------------------

  // Any function of frame[11:3] keeps the mapping a bijection
  function automatic logic [2:0] bank_of(input logic [FRAME_W-1:0] frame,
                                         input logic [HASH_W-1:0]  seed);
    logic [8:0] mixed;
    mixed = frame[11:3] ^ seed[8:0];
    return frame[2:0] ^ mixed[2:0] ^ mixed[5:3] ^ mixed[8:6] ^ seed[11:9];
  endfunction

endpackage
