// -----------------------------------------------------------------------------
// lcu_switch.sv    Request switch with per-bank port queues
// -----------------------------------------------------------------------------

module lcu_switch
  import lcu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [PORTS-1:0] in_valid,
  input  request_t         in_request [PORTS],
  output logic [PORTS-1:0] in_ready,

  output logic [BANKS-1:0] head_valid,
  output request_t         head [BANKS],
  input  logic [BANKS-1:0] head_take,
  output logic [3:0]       queued_count [BANKS],
  output logic [2:0]       arrive_count [BANKS],
  output logic [BANKS-1:0] empty
);

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------

  // The bank number is implied by the queue, so it is not stored
  typedef struct packed {
    logic [FRAME_W-1:0]  frame;
    op_e                 op;
    logic [TAG_W-1:0]    tag;
    logic [SOURCE_W-1:0] source;
    logic [1:0]          port;
  } entry_t;

  entry_t           queue [BANKS][PORT_QUEUE];
  logic [3:0]       count [BANKS];
  logic [BANKS-1:0] room;
  entry_t           incoming [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_incoming
    assign incoming[p].frame  = in_request[p].frame;
    assign incoming[p].op     = in_request[p].op;
    assign incoming[p].tag    = in_request[p].tag;
    assign incoming[p].source = in_request[p].source;
    assign incoming[p].port   = in_request[p].port;
    assign in_ready[p]        = room[in_request[p].bank];
  end

  // ---------------------------------------------------------------------------
  // Per-bank queues
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0]      arrive;
    logic [2:0]            rank [PORTS];
    logic [2:0]            arrivals;
    entry_t                first;
    logic                  queue_empty;
    logic                  take_queue;
    logic                  take_arrival;
    logic [2:0]            read_pointer;
    logic [2:0]            tail;
    logic [2:0]            position [PORTS];
    logic [PORTS-1:0]      store;
    logic [3:0]            count_next;
    entry_t                column_data [PORTS];
    logic [PORT_QUEUE-1:0] write;

    // Arrivals in port order
    always_comb begin
      arrivals = 3'd0;
      for (int p = 0; p < PORTS; p++) begin
        arrive[p] = in_valid[p] && in_ready[p] && (in_request[p].bank == 3'(b));
        rank[p]   = arrivals;
        arrivals  = arrivals + {2'b00, arrive[p]};
      end
    end

    always_comb begin
      first = incoming[PORTS-1];
      for (int p = PORTS - 2; p >= 0; p--) begin
        if (arrive[p]) begin
          first = incoming[p];
        end
      end
    end

    // Head, falling through an empty queue
    assign queue_empty   = (count[b] == 4'd0);
    assign head_valid[b] = !queue_empty || (arrivals != 3'd0);
    assign head[b].bank   = 3'(b);
    assign head[b].frame  = queue_empty ? first.frame : queue[b][read_pointer].frame;
    assign head[b].op     = queue_empty ? first.op : queue[b][read_pointer].op;
    assign head[b].tag    = queue_empty ? first.tag : queue[b][read_pointer].tag;
    assign head[b].source = queue_empty ? first.source : queue[b][read_pointer].source;
    assign head[b].port   = queue_empty ? first.port : queue[b][read_pointer].port;

    assign take_queue   = head_take[b] && !queue_empty;
    assign take_arrival = head_take[b] && queue_empty;

    // Stored positions; the first arrival is skipped when the bank takes it
    assign tail = read_pointer + count[b][2:0];

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        position[p] = tail + rank[p] - {2'b00, take_arrival};
        store[p]    = arrive[p] && !(take_arrival && (rank[p] == 3'd0));
      end
    end

    assign count_next = count[b] - {3'b000, take_queue} + {1'b0, arrivals} - {3'b000, take_arrival};

    always_ff @(posedge clk) begin
      if (reset) begin
        count[b]     <= 4'd0;
        room[b]      <= 1'b1;
        read_pointer <= 3'd0;
      end else begin
        count[b]     <= count_next;
        room[b]      <= (count_next <= 4'(PORT_QUEUE - PORTS));
        read_pointer <= read_pointer + {2'b00, take_queue};
      end
    end

    // The arrivals of one cycle fill consecutive positions, so each column of
    // entries with equal position[1:0] takes at most one of them.
    always_comb begin
      for (int c = 0; c < PORTS; c++) begin
        column_data[c] = incoming[0];
        for (int p = 0; p < PORTS; p++) begin
          if (store[p] && (position[p][1:0] == 2'(c))) begin
            column_data[c] = incoming[p];
          end
        end
      end
      for (int i = 0; i < PORT_QUEUE; i++) begin
        write[i] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (store[p] && (position[p] == 3'(i))) begin
            write[i] = 1'b1;
          end
        end
      end
    end

    for (genvar i = 0; i < PORT_QUEUE; i++) begin : g_entry
      logic   entry_clk;
      entry_t stored;

      lcu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= column_data[i % PORTS];
      end

      assign queue[b][i] = stored;
    end

    assign queued_count[b] = count[b];
    assign arrive_count[b] = arrivals;
    assign empty[b]        = queue_empty && (arrivals == 3'd0);
  end

endmodule
