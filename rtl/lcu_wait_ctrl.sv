// -----------------------------------------------------------------------------
// lcu_wait_ctrl.sv    Wait-store SRAM command arbiter
// -----------------------------------------------------------------------------

module lcu_wait_ctrl
  import lcu_pkg::*;
#(
  parameter int MACRO   = 0,
  parameter int WALKERS = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               init_active,
  input  logic [7:0]         init_address,

  input  logic [BANKS-1:0]   bank_valid,
  input  logic [7:0]         bank_address [BANKS],
  input  slot_t              bank_data [BANKS],
  output logic [BANKS-1:0]   bank_take,

  input  logic [WALKERS-1:0] walker_valid,
  input  logic [7:0]         walker_address [WALKERS],
  output logic [WALKERS-1:0] walker_take,

  input  logic               list_valid,
  input  wait_cmd_t          list_cmd,
  output logic               list_take,

  output logic               read_valid,
  output logic [2:0]         read_owner,
  output slot_t              read_data
);

  localparam int WALK_BITS = $clog2(WALKERS);

  logic                 walker_found;
  logic [WALK_BITS-1:0] walker_index;
  logic [2:0]           pointer;
  logic                 write_found;
  logic [2:0]           write_index;
  logic                 walker_pick;
  logic                 write_pick;
  logic                 list_pick;

  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  slot_t                sram_write_data;
  logic [31:0]          sram_read_data;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // A walker read goes first, because a walk's two-cycle step leaves no
  // spare cycle. The two walkers read in different parities, so at most one
  // read arrives in a cycle. Slot writes take the other cycles, and the
  // free-list command those left.
  always_comb begin
    walker_found = 1'b0;
    walker_index = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (walker_valid[w]) begin
        walker_found = 1'b1;
        walker_index = WALK_BITS'(w);
      end
    end
  end

  always_comb begin
    write_found = 1'b0;
    write_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (!write_found && bank_valid[b] && 3'(b) >= pointer) begin
        write_found = 1'b1;
        write_index = 3'(b);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (!write_found && bank_valid[b]) begin
        write_found = 1'b1;
        write_index = 3'(b);
      end
    end
  end

  assign walker_pick = !init_active && walker_found;
  assign write_pick = !init_active && !walker_found && write_found;
  assign list_pick = !init_active && !walker_found && !write_found && list_valid;

  always_comb begin
    bank_take = '0;
    bank_take[write_index] = write_pick;
    walker_take = '0;
    walker_take[walker_index] = walker_pick;
  end

  assign list_take = list_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (write_pick) begin
      pointer <= write_index + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM command
  // ---------------------------------------------------------------------------

  // Init writes link every slot of this macro to the following one
  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b1;
    sram_address = init_address;
    sram_write_data = '0;
    sram_write_data.next = {2'(MACRO), init_address + 8'd1};
    if (!init_active) begin
      sram_enable = walker_pick || write_pick || list_pick;
      sram_write = list_cmd.write;
      sram_address = list_cmd.address;
      sram_write_data = list_cmd.data;
      if (walker_pick) begin
        sram_write = 1'b0;
        sram_address = walker_address[walker_index];
      end else if (write_pick) begin
        sram_write = 1'b1;
        sram_address = bank_address[write_index];
        sram_write_data = bank_data[write_index];
      end
    end
  end

  lcu_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_owner <= '0;
    end else begin
      read_valid <= sram_enable && !sram_write;
      read_owner <= walker_pick ? 3'(walker_index) : 3'(WALKERS);
    end
  end

  assign read_data = sram_read_data;

endmodule
