// -----------------------------------------------------------------------------
// lcu_wait_ctrl.sv    Wait-store SRAM command arbiter
// -----------------------------------------------------------------------------

module lcu_wait_ctrl
  import lcu_pkg::*;
#(
  parameter int MACRO   = 0,
  parameter int WALKERS = 4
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
  input  logic [WALKERS-1:0] walker_late,
  input  logic [7:0]         walker_address [WALKERS],
  output logic [WALKERS-1:0] walker_take,

  input  logic               list_valid,
  input  wait_cmd_t          list_cmd,
  output logic               list_take,

  output logic               read_valid,
  output logic [2:0]         read_owner,
  output slot_t              read_data
);

  localparam int SOURCES     = BANKS + WALKERS + 1;
  localparam int FIRST_WALK  = BANKS;
  localparam int LIST_SOURCE = BANKS + WALKERS;
  localparam int WALK_BITS   = (WALKERS > 2) ? 2 : 1;

  logic [SOURCES-1:0]   request;
  logic [SOURCES-1:0]   writes;
  logic [3:0]           pointer;
  logic                 write_found;
  logic [3:0]           write_winner;
  logic                 shared_found;
  logic [3:0]           shared_winner;
  logic                 walker_first;
  logic                 walker_found;
  logic [3:0]           walker_winner;
  logic [WALK_BITS-1:0] walker_pointer;
  logic [WALK_BITS-1:0] walker_index;
  logic                 found;
  logic [3:0]           winner;
  logic [SOURCES-1:0]   grant;

  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  slot_t                sram_write_data;
  logic [31:0]          sram_read_data;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // Slot writes go first, in round robin, because a bank whose slot write
  // queue fills takes no acquire, and the latency limit leaves it no cycle to
  // wait. A walker read comes next, because a walk has no spare cycle in its
  // two-cycle step. Walkers offer reads on alternate cycles by parity, so
  // with two walkers at most one read arrives in a cycle. With more, a late
  // read goes ahead of one in its own parity, so that a walk loses one cycle
  // and not two, and the walkers take turns. The free-list command takes the
  // cycles left.
  assign request = init_active ? '0 : {list_valid, {WALKERS{1'b0}}, bank_valid};
  assign writes = init_active ? '0 : {1'b0, {WALKERS{1'b0}}, bank_valid};

  always_comb begin
    walker_found = 1'b0;
    walker_winner = '0;
    walker_index = '0;
    for (int step = 0; step < WALKERS; step++) begin
      if (!walker_found && walker_valid[(walker_pointer + step) % WALKERS]
          && walker_late[(walker_pointer + step) % WALKERS] && !init_active) begin
        walker_found = 1'b1;
        walker_index = WALK_BITS'((walker_pointer + step) % WALKERS);
      end
    end
    for (int step = 0; step < WALKERS; step++) begin
      if (!walker_found && walker_valid[(walker_pointer + step) % WALKERS] && !init_active) begin
        walker_found = 1'b1;
        walker_index = WALK_BITS'((walker_pointer + step) % WALKERS);
      end
    end
    walker_winner = 4'(FIRST_WALK) + 4'(walker_index);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walker_pointer <= '0;
    end else if (walker_first) begin
      walker_pointer <= WALK_BITS'((walker_index + 1) % WALKERS);
    end
  end

  always_comb begin
    write_found = 1'b0;
    write_winner = '0;
    for (int index = 0; index < SOURCES; index++) begin
      if (!write_found && writes[index] && 4'(index) >= pointer) begin
        write_found = 1'b1;
        write_winner = 4'(index);
      end
    end
    for (int index = 0; index < SOURCES; index++) begin
      if (!write_found && writes[index]) begin
        write_found = 1'b1;
        write_winner = 4'(index);
      end
    end
  end

  always_comb begin
    shared_found = 1'b0;
    shared_winner = '0;
    for (int index = 0; index < SOURCES; index++) begin
      if (!shared_found && request[index] && 4'(index) >= pointer) begin
        shared_found = 1'b1;
        shared_winner = 4'(index);
      end
    end
    for (int index = 0; index < SOURCES; index++) begin
      if (!shared_found && request[index]) begin
        shared_found = 1'b1;
        shared_winner = 4'(index);
      end
    end
  end

  assign walker_first = walker_found && !write_found;
  assign found = walker_found || shared_found;
  assign winner = write_found ? write_winner : walker_first ? walker_winner : shared_winner;

  always_comb begin
    grant = '0;
    grant[winner] = found;
  end

  assign bank_take = grant[BANKS-1:0];
  assign walker_take = grant[LIST_SOURCE-1:FIRST_WALK];
  assign list_take = grant[LIST_SOURCE];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (found && !walker_first) begin
      pointer <= (winner == 4'(LIST_SOURCE)) ? 4'd0 : winner + 4'd1;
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
      sram_enable = found;
      sram_write = 1'b0;
      sram_address = list_cmd.address;
      sram_write_data = list_cmd.data;
      if (winner < 4'(FIRST_WALK)) begin
        sram_write = 1'b1;
        sram_address = bank_address[winner[2:0]];
        sram_write_data = bank_data[winner[2:0]];
      end else if (winner < 4'(LIST_SOURCE)) begin
        sram_address = walker_address[WALK_BITS'(winner - 4'(FIRST_WALK))];
      end else begin
        sram_write = list_cmd.write;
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
      read_owner <= (winner < 4'(LIST_SOURCE)) ? 3'(winner - 4'(FIRST_WALK)) : 3'(WALKERS);
    end
  end

  assign read_data = sram_read_data;

endmodule
