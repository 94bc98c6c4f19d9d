// -----------------------------------------------------------------------------
// lcu_grant_switch.sv    Outbox lanes to grant port FIFOs
// -----------------------------------------------------------------------------

module lcu_grant_switch
  import lcu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [PORTS-1:0] lane_valid [BANKS],
  input  grant_t           lane_grant [BANKS][PORTS],
  output logic [PORTS-1:0] lane_take [BANKS],

  output logic [PORTS-1:0] gnt_valid,
  output logic [GNT_W-1:0] gnt_data [PORTS],
  input  logic [PORTS-1:0] gnt_ready,
  output logic             idle
);

  logic [PORTS-1:0] fifo_empty;
  logic [PORTS-1:0] valid_reg;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic [BANKS-1:0] request;
    logic [2:0]       pointer;
    logic             found;
    logic [2:0]       winner;
    grant_t           winner_grant;
    logic             full;
    logic             second_valid;
    grant_t           second;
    logic             push;
    logic             pop;

    for (genvar b = 0; b < BANKS; b++) begin : g_request
      assign request[b] = lane_valid[b][n];
    end

    // ---------------------------------------------------------------------------
    // Round robin over the banks
    // ---------------------------------------------------------------------------

    always_comb begin
      found  = 1'b0;
      winner = pointer;
      for (int k = 0; k < BANKS; k++) begin
        if (!found && request[3'(pointer + 3'(k))]) begin
          found  = 1'b1;
          winner = 3'(pointer + 3'(k));
        end
      end
    end

    assign winner_grant = lane_grant[winner][n];

    // Room depends only on registers, so gnt_ready never reaches the lanes
    assign full = valid_reg[n] && second_valid;
    assign push = found && !full;
    assign pop  = gnt_valid[n] && gnt_ready[n];

    for (genvar b = 0; b < BANKS; b++) begin : g_take
      assign lane_take[b][n] = push && (winner == 3'(b));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer <= 3'd0;
      end else if (push) begin
        pointer <= winner + 3'd1;
      end
    end

    // ---------------------------------------------------------------------------
    // Output FIFO, head drives the port
    // ---------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_reg[n] <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        valid_reg[n] <= (valid_reg[n] && !pop) || second_valid || push;
        second_valid <= second_valid ? !pop : (push && valid_reg[n] && !pop);
      end
    end

    always_ff @(posedge clk) begin
      if (!valid_reg[n] || pop) begin
        gnt_data[n] <= second_valid ? second : winner_grant;
      end
      if (push && valid_reg[n] && !(pop && !second_valid)) begin
        second <= winner_grant;
      end
    end

    // The edge after the synchronized reset rises clears the lock state, so
    // no grant is sent from the cycle in which that reset is high.
    assign gnt_valid[n] = valid_reg[n] && !reset;

    assign fifo_empty[n] = !valid_reg[n];
  end

  assign idle = &fifo_empty;

endmodule
