// -----------------------------------------------------------------------------
// lcu_ring_node.sv    Register ring node and shadow registers
// -----------------------------------------------------------------------------

module lcu_ring_node
  import lcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_in_ready,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic                  ring_out_ready,

  input  logic                  core_ready,
  input  logic                  write_ready,
  output logic                  write_start,
  output logic [REG_ADDR_W-1:0] write_address,
  output logic [31:0]           write_data,
  input  logic                  write_done,
  input  logic                  write_retry,
  input  logic                  refresh_valid,
  input  logic [REG_ADDR_W-1:0] refresh_address,
  input  logic [31:0]           refresh_data
);

  function automatic logic served_write(input logic       response,
                                        input logic [2:0] hops,
                                        input logic       write);
    return !response && (hops == 3'd0) && write;
  endfunction

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------

  packet_t    entry [2];
  logic [1:0] entry_valid;
  logic [1:0] entry_valid_next;
  packet_t    entry_next [2];
  packet_t    incoming;
  logic       accept;
  logic       move;
  logic       write_next;
  logic       in_ready_reg;

  assign incoming = packet_t'(ring_in_data);
  assign accept   = ring_in_valid && ring_in_ready;

  // Entry 0 is the head
  always_comb begin
    entry_valid_next = entry_valid;
    entry_next       = entry;
    if (move) begin
      entry_valid_next = {1'b0, entry_valid[1]};
      entry_next[0]    = entry[1];
    end
    if (accept) begin
      if (!entry_valid_next[0]) begin
        entry_valid_next[0] = 1'b1;
        entry_next[0]       = incoming;
      end else begin
        entry_valid_next[1] = 1'b1;
        entry_next[1]       = incoming;
      end
    end
    write_next = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (entry_valid_next[i]
          && served_write(entry_next[i].response, entry_next[i].hops, entry_next[i].write)) begin
        write_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= 2'b00;
      in_ready_reg <= 1'b0;
    end else begin
      entry_valid  <= entry_valid_next;
      in_ready_reg <= !entry_valid_next[1] && !write_next;
    end
  end

  // The edge after the synchronized reset rises clears the node, so neither
  // port transfers from the cycle in which that reset is high.
  assign ring_in_ready = in_ready_reg && !reset;

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  // ---------------------------------------------------------------------------
  // Served writes
  // ---------------------------------------------------------------------------

  packet_t head;
  logic    head_write;
  logic    write_issued;
  logic    write_finished;
  logic    write_status;
  logic    head_complete;
  logic    out_free;
  logic    out_valid_reg;

  assign head       = entry[0];
  assign head_write = entry_valid[0] && served_write(head.response, head.hops, head.write);
  assign out_free   = !out_valid_reg || ring_out_ready;

  // A write that finds the core in reset or init is answered with retry at once
  assign write_start   = head_write && !write_issued && !write_finished && write_ready;
  assign write_address = head.address;
  assign write_data    = head.data;
  assign head_complete = write_finished || (!write_issued && !core_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_issued   <= 1'b0;
      write_finished <= 1'b0;
      write_status   <= 1'b0;
    end else if (move) begin
      write_issued   <= 1'b0;
      write_finished <= 1'b0;
    end else if (write_start) begin
      write_issued <= 1'b1;
    end else if (write_issued && (write_done || write_retry)) begin
      write_issued   <= 1'b0;
      write_finished <= 1'b1;
      write_status   <= !write_done;
    end
  end

  assign move = entry_valid[0] && out_free && (!head_write || head_complete);

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  logic [31:0] shadow [REG_COUNT];

  // The ID register is constant and answered here
  assign shadow[4'(REG_ID)] = ID_VALUE;

  for (genvar r = 1; r < REG_COUNT; r++) begin : g_shadow
    logic        shadow_clk;
    logic [31:0] value;

    lcu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset || (refresh_valid && (refresh_address == REG_ADDR_W'(r)))),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= refresh_data;
      end
    end

    assign shadow[r] = value;
  end

  // ---------------------------------------------------------------------------
  // Response and output register
  // ---------------------------------------------------------------------------

  packet_t outgoing;

  always_comb begin
    outgoing = head;
    if (!head.response) begin
      if (head.hops != 3'd0) begin
        outgoing.hops = head.hops - 3'd1;
      end else begin
        outgoing.response = 1'b1;
        if (head.write) begin
          outgoing.status = !write_finished || write_status;
        end else begin
          outgoing.status = 1'b0;
          if (head.address < REG_ADDR_W'(REG_COUNT)) begin
            outgoing.data = shadow[head.address[3:0]];
          end else begin
            outgoing.data = 32'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_reg <= 1'b0;
    end else if (move) begin
      out_valid_reg <= 1'b1;
    end else if (ring_out_ready) begin
      out_valid_reg <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid_reg && !reset;

  always_ff @(posedge clk) begin
    if (move) begin
      ring_out_data <= outgoing;
    end
  end

endmodule
