// -----------------------------------------------------------------------------
// lcu_ring_bridge.sv    Register handshakes between ring_clk and clk
// -----------------------------------------------------------------------------

module lcu_ring_bridge
  import lcu_pkg::*;
(
  // Core side
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  init_done,
  output logic                  reg_write_valid,
  output logic [REG_ADDR_W-1:0] reg_write_address,
  output logic [31:0]           reg_write_data,
  output logic [REG_ADDR_W-1:0] reg_read_address,
  input  logic [31:0]           reg_read_data,

  // Ring side
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  output logic                  core_ready,
  output logic                  write_ready,
  input  logic                  write_start,
  input  logic [REG_ADDR_W-1:0] write_address,
  input  logic [31:0]           write_data,
  output logic                  write_done,
  output logic                  write_retry,
  output logic                  refresh_valid,
  output logic [REG_ADDR_W-1:0] refresh_address,
  output logic [31:0]           refresh_data
);

  // Both transfers use a four-phase request and acknowledge. Every flop that
  // feeds the other domain is driven straight from a register, and the held
  // address and data words carry no reset, so a reset on the sending side
  // never changes a word that the receiver may still be capturing.

  // ---------------------------------------------------------------------------
  // Domain state
  // ---------------------------------------------------------------------------

  logic core_ready_source;
  logic ring_active;
  logic ring_active_core;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready_source <= 1'b0;
    end else begin
      core_ready_source <= init_done;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= 1'b1;
    end
  end

  lcu_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready_source),
    .q   (core_ready)
  );

  lcu_sync #(
    .WIDTH (1)
  ) u_ring_active_sync (
    .clk (clk),
    .d   (ring_active),
    .q   (ring_active_core)
  );

  // ---------------------------------------------------------------------------
  // Register write, ring to core
  // ---------------------------------------------------------------------------

  logic                  write_request;
  logic [REG_ADDR_W-1:0] write_address_hold;
  logic [31:0]           write_data_hold;
  logic                  write_ack;
  logic                  write_request_core;
  logic                  write_ack_ring;
  logic                  write_capture;

  // Sender, ring side
  assign write_ready = core_ready && !write_request && !write_ack_ring;
  assign write_done  = write_request && write_ack_ring;
  assign write_retry = write_request && !write_ack_ring && !core_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      write_request <= 1'b0;
    end else if (write_done || write_retry) begin
      write_request <= 1'b0;
    end else if (write_start) begin
      write_request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_start && !write_request) begin
      write_address_hold <= write_address;
      write_data_hold    <= write_data;
    end
  end

  lcu_sync #(
    .WIDTH (1)
  ) u_write_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (write_request_core)
  );

  lcu_sync #(
    .WIDTH (1)
  ) u_write_ack_sync (
    .clk (ring_clk),
    .d   (write_ack),
    .q   (write_ack_ring)
  );

  // Receiver, core side; held idle during either reset and until init is done
  assign write_capture = write_request_core && !write_ack && ring_active_core && core_ready_source;

  always_ff @(posedge clk) begin
    if (reset || !ring_active_core) begin
      write_ack <= 1'b0;
    end else if (write_capture) begin
      write_ack <= 1'b1;
    end else if (!write_request_core) begin
      write_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_write_valid <= 1'b0;
    end else begin
      reg_write_valid <= write_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (write_capture) begin
      reg_write_address <= write_address_hold;
      reg_write_data    <= write_data_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow refresh, core to ring
  // ---------------------------------------------------------------------------

  logic                  refresh_request;
  logic [REG_ADDR_W-1:0] refresh_pointer;
  logic [REG_ADDR_W-1:0] refresh_address_hold;
  logic [31:0]           refresh_data_hold;
  logic                  refresh_ack;
  logic                  refresh_request_ring;
  logic                  refresh_ack_core;
  logic                  refresh_launch;
  logic                  refresh_capture;

  // Sender, core side; walks REG_STATUS up to the last register
  assign reg_read_address = refresh_pointer;
  assign refresh_launch   = ring_active_core && !refresh_request && !refresh_ack_core;

  always_ff @(posedge clk) begin
    if (reset || !ring_active_core) begin
      refresh_request <= 1'b0;
    end else if (refresh_request && refresh_ack_core) begin
      refresh_request <= 1'b0;
    end else if (refresh_launch) begin
      refresh_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_pointer <= REG_STATUS;
    end else if (refresh_request && refresh_ack_core && ring_active_core) begin
      if (refresh_pointer == REG_ADDR_W'(REG_COUNT - 1)) begin
        refresh_pointer <= REG_STATUS;
      end else begin
        refresh_pointer <= refresh_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && refresh_launch) begin
      refresh_address_hold <= refresh_pointer;
      refresh_data_hold    <= reg_read_data;
    end
  end

  lcu_sync #(
    .WIDTH (1)
  ) u_refresh_request_sync (
    .clk (ring_clk),
    .d   (refresh_request),
    .q   (refresh_request_ring)
  );

  lcu_sync #(
    .WIDTH (1)
  ) u_refresh_ack_sync (
    .clk (clk),
    .d   (refresh_ack),
    .q   (refresh_ack_core)
  );

  // Receiver, ring side
  assign refresh_capture = refresh_request_ring && !refresh_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      refresh_ack <= 1'b0;
    end else if (refresh_capture) begin
      refresh_ack <= 1'b1;
    end else if (!refresh_request_ring) begin
      refresh_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      refresh_valid <= 1'b0;
    end else begin
      refresh_valid <= refresh_capture;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset && refresh_capture) begin
      refresh_address <= refresh_address_hold;
      refresh_data    <= refresh_data_hold;
    end
  end

endmodule
