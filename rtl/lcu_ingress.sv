// -----------------------------------------------------------------------------
// lcu_ingress.sv    Request port skid buffer and decode
// -----------------------------------------------------------------------------

module lcu_ingress
  import lcu_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              init_done,
  input  logic [HASH_W-1:0] seed,

  input  logic              req_valid,
  input  logic [REQ_W-1:0]  req_data,
  output logic              req_ready,
  input  logic              admit,

  output logic              out_valid,
  output request_t          out,
  input  logic              out_ready,
  output logic              idle
);

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [FRAME_W-1:0]  frame;
    op_e                 op;
    logic [TAG_W-1:0]    tag;
    logic [SOURCE_W-1:0] source;
  } entry_t;

  entry_t     entry [2];
  logic [1:0] entry_valid;
  entry_t     incoming;
  logic       accept;
  logic       pop;
  logic [1:0] count_next;
  logic       ready_reg;

  // Bits 47:33 of the request word are reserved
  logic reserved_unused;

  assign reserved_unused = ^req_data[REQ_W-1:33];

  assign incoming.frame  = req_data[11:0];
  assign incoming.op     = op_e'(req_data[13:12]);
  assign incoming.tag    = req_data[29:14];
  assign incoming.source = req_data[32:30];

  assign accept = req_valid & req_ready;
  assign pop    = entry_valid[0] & out_ready;

  // Entry 0 is the head, so the switch sees it straight from flip-flops
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
    end else begin
      case ({accept, pop})
        2'b01: entry_valid <= {1'b0, entry_valid[1]};
        2'b10: entry_valid <= {entry_valid[0], 1'b1};
        default: entry_valid <= entry_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry_valid[1] ? entry[1] : incoming;
    end else if (accept && !entry_valid[0]) begin
      entry[0] <= incoming;
    end
    if (accept && entry_valid[0] && !pop) begin
      entry[1] <= incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready register
  // ---------------------------------------------------------------------------

  always_comb begin
    count_next = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
    if (accept) begin
      count_next = count_next + 2'd1;
    end
    if (pop) begin
      count_next = count_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= init_done && (count_next != 2'd2) && admit;
    end
  end

  // The edge after the synchronized reset rises clears the entries, so the
  // port is closed from the cycle in which that reset is high.
  assign req_ready = ready_reg && !reset;

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------

  // The bank is taken from the current seed, which only changes while every
  // ingress is empty.
  assign out_valid     = entry_valid[0];
  assign out.bank      = bank_of(entry[0].frame, seed);
  assign out.frame     = entry[0].frame;
  assign out.op        = entry[0].op;
  assign out.tag       = entry[0].tag;
  assign out.source    = entry[0].source;
  assign out.port      = 2'(PORT);

  assign idle = ~entry_valid[0];

endmodule
