// -----------------------------------------------------------------------------
// lcu_free_list.sv    Free wait-slot lists and store init
// -----------------------------------------------------------------------------

module lcu_free_list
  import lcu_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  output logic                 init_active,
  output logic [7:0]           init_address,
  output logic                 init_done,

  output logic [WAIT_RAMS-1:0] cmd_valid,
  output wait_cmd_t            cmd [WAIT_RAMS],
  input  logic [WAIT_RAMS-1:0] cmd_take,

  input  logic [WAIT_RAMS-1:0] read_valid,
  input  logic [2:0]           read_owner [WAIT_RAMS],
  input  slot_t                read_data [WAIT_RAMS],

  input  logic [BANKS-1:0]     slot_want,
  output logic [BANKS-1:0]     slot_valid,
  output logic [SLOT_W-1:0]    slot_number [BANKS],

  input  logic [WALKERS-1:0]   push_valid,
  input  chain_t               push_chain [WALKERS],
  output logic [WALKERS-1:0]   push_take,

  output logic                 pool_exhausted,
  output logic [10:0]          free_count,
  output logic                 idle
);

  localparam int LISTS      = WAIT_RAMS;
  localparam int POOL_DEPTH = 8;
  localparam int WALK_BITS  = (WALKERS > 2) ? 2 : 1;

  // Lists
  logic [SLOT_W-1:0] head [LISTS];
  logic [SLOT_W-1:0] tail [LISTS];
  logic [SLOT_W:0]   length [LISTS];
  logic [LISTS-1:0]  popping;
  logic [LISTS-1:0]  linking;
  logic [SLOT_W-1:0] link_last [LISTS];
  logic [SLOT_W:0]   link_length [LISTS];

  // Command registers, one per controller
  logic [1:0]        cmd_list [WAIT_RAMS];
  logic [1:0]        read_list [WAIT_RAMS];

  // Popped slots waiting for a bank
  logic [SLOT_W-1:0] pool_slot [POOL_DEPTH];
  logic [2:0]        pool_read;
  logic [3:0]        pool_count;

  logic [1:0]           pop_pointer;
  logic [1:0]           link_pointer;
  logic [WALK_BITS-1:0] push_pointer;
  logic [2:0]           bank_pointer;

  // ---------------------------------------------------------------------------
  // Init counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  // Ports open only once every bank holds its slots, so that the first
  // acquire after a reset meets the uncontended latency
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
    end else if (!init_active && slot_want == '0) begin
      init_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pop returns and link takes
  // ---------------------------------------------------------------------------

  logic [LISTS-1:0]  returning;
  logic [SLOT_W-1:0] return_next [LISTS];
  logic [LISTS-1:0]  linked;
  logic [SLOT_W:0]   length_next [LISTS];

  always_comb begin
    returning = '0;
    linked = '0;
    for (int list = 0; list < LISTS; list++) begin
      return_next[list] = '0;
    end
    for (int ram = 0; ram < WAIT_RAMS; ram++) begin
      if (read_valid[ram] && read_owner[ram] == 3'(WALKERS)) begin
        returning[read_list[ram]] = 1'b1;
        return_next[read_list[ram]] = read_data[ram].next;
      end
      if (cmd_take[ram] && cmd[ram].write) begin
        linked[cmd_list[ram]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      length_next[list] = length[list];
      if (linked[list]) begin
        length_next[list] = length_next[list] + link_length[list];
      end
      if (returning[list]) begin
        length_next[list] = length_next[list] - 11'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Push: link a walker chain behind a list tail
  // ---------------------------------------------------------------------------

  logic                 push_found;
  logic [WALK_BITS-1:0] push_index;
  logic                 link_found;
  logic [1:0]           link_index;
  logic [1:0]           link_ram;
  logic                 link_start;

  always_comb begin
    push_found = 1'b0;
    push_index = push_pointer;
    for (int offset = 0; offset < WALKERS; offset++) begin
      // Unsigned, so that the narrowed index below never reads as negative
      int unsigned walker;
      walker = int'(push_pointer) + offset;
      if (walker >= WALKERS) begin
        walker = walker - WALKERS;
      end
      if (!push_found && push_valid[WALK_BITS'(walker)]) begin
        push_found = 1'b1;
        push_index = WALK_BITS'(walker);
      end
    end
  end

  always_comb begin
    link_found = 1'b0;
    link_index = link_pointer;
    for (int offset = 0; offset < LISTS; offset++) begin
      if (!link_found && !linking[2'(link_pointer + 2'(offset))]
          && !cmd_valid[tail[2'(link_pointer + 2'(offset))][9:8]]) begin
        link_found = 1'b1;
        link_index = 2'(link_pointer + 2'(offset));
      end
    end
  end

  assign link_ram = tail[link_index][9:8];
  assign link_start = !init_active && push_found && link_found;

  always_comb begin
    push_take = '0;
    push_take[push_index] = link_start;
  end

  // ---------------------------------------------------------------------------
  // Pop: read a list head, up to two lists a cycle in turn
  // ---------------------------------------------------------------------------

  logic [LISTS-1:0]  pop_want;
  logic [SLOT_W-1:0] pop_slot [LISTS];
  logic [3:0]        pop_credit;
  logic [LISTS-1:0]  pop_start;
  logic [1:0]        pop_ram [LISTS];
  logic [WAIT_RAMS-1:0] ram_used;
  logic [1:0]        starts;
  logic [1:0]        last_start;

  // A returning pop starts the next one straight from the read data
  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      pop_slot[list] = returning[list] ? return_next[list] : head[list];
      pop_ram[list] = pop_slot[list][9:8];
      pop_want[list] = returning[list] ? (length[list] >= 11'd3) : (!popping[list] && length[list] >= 11'd2);
    end
  end

  always_comb begin
    pop_credit = 4'(POOL_DEPTH) - pool_count;
    for (int list = 0; list < LISTS; list++) begin
      pop_credit = pop_credit - 4'(popping[list]);
    end
  end

  always_comb begin
    pop_start = '0;
    ram_used = '0;
    starts = '0;
    last_start = pop_pointer;
    if (link_start) begin
      ram_used[link_ram] = 1'b1;
    end
    for (int offset = 0; offset < LISTS; offset++) begin
      if (!init_active && pop_want[2'(pop_pointer + 2'(offset))]
          && !cmd_valid[pop_ram[2'(pop_pointer + 2'(offset))]]
          && !ram_used[pop_ram[2'(pop_pointer + 2'(offset))]]
          && starts < 2'd2 && 4'(starts) < pop_credit) begin
        pop_start[2'(pop_pointer + 2'(offset))] = 1'b1;
        ram_used[pop_ram[2'(pop_pointer + 2'(offset))]] = 1'b1;
        starts = starts + 2'd1;
        last_start = 2'(pop_pointer + 2'(offset));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // List and command registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int list = 0; list < LISTS; list++) begin
        head[list] <= {2'(list), 8'h00};
        tail[list] <= {2'(list), 8'hFF};
        length[list] <= 11'd256;
        link_last[list] <= '0;
        link_length[list] <= '0;
      end
      popping <= '0;
      linking <= '0;
      cmd_valid <= '0;
      for (int ram = 0; ram < WAIT_RAMS; ram++) begin
        cmd[ram] <= '0;
        cmd_list[ram] <= '0;
        read_list[ram] <= '0;
      end
      pop_pointer <= '0;
      link_pointer <= '0;
      push_pointer <= '0;
    end else begin
      for (int list = 0; list < LISTS; list++) begin
        length[list] <= length_next[list];
        if (returning[list]) begin
          head[list] <= return_next[list];
        end
        if (linked[list]) begin
          tail[list] <= link_last[list];
        end
      end
      popping <= (popping & ~returning) | pop_start;
      linking <= linking & ~linked;

      // Taken commands leave; reads note their list for the return
      for (int ram = 0; ram < WAIT_RAMS; ram++) begin
        if (cmd_take[ram]) begin
          cmd_valid[ram] <= 1'b0;
          read_list[ram] <= cmd_list[ram];
        end
      end

      for (int list = 0; list < LISTS; list++) begin
        if (pop_start[list]) begin
          cmd_valid[pop_ram[list]] <= 1'b1;
          cmd[pop_ram[list]].write <= 1'b0;
          cmd[pop_ram[list]].address <= pop_slot[list][7:0];
          cmd[pop_ram[list]].data <= '0;
          cmd_list[pop_ram[list]] <= 2'(list);
        end
      end
      if (starts != 2'd0) begin
        pop_pointer <= last_start + 2'd1;
      end

      if (link_start) begin
        cmd_valid[link_ram] <= 1'b1;
        cmd[link_ram].write <= 1'b1;
        cmd[link_ram].address <= tail[link_index][7:0];
        cmd[link_ram].data <= '0;
        cmd[link_ram].data.next <= push_chain[push_index].first;
        cmd_list[link_ram] <= link_index;
        linking[link_index] <= 1'b1;
        link_last[link_index] <= push_chain[push_index].last;
        link_length[link_index] <= push_chain[push_index].length;
        link_pointer <= link_index + 2'd1;
        push_pointer <= (int'(push_index) == WALKERS - 1) ? '0 : push_index + WALK_BITS'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pool of popped slots and delivery to banks
  // ---------------------------------------------------------------------------

  logic [2:0]       pool_write;
  logic [2:0]       arrivals;
  logic [BANKS-1:0] deliver;
  logic [1:0]       delivered;
  logic [2:0]       last_bank;
  logic [3:0]       pool_count_next;

  assign pool_write = pool_read + pool_count[2:0];

  always_comb begin
    deliver = '0;
    delivered = '0;
    last_bank = bank_pointer;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_number[bank] = pool_slot[pool_read];
    end
    for (int offset = 0; offset < BANKS; offset++) begin
      if (slot_want[3'(bank_pointer + 3'(offset))] && delivered < 2'd2
          && 4'(delivered) < pool_count) begin
        deliver[3'(bank_pointer + 3'(offset))] = 1'b1;
        slot_number[3'(bank_pointer + 3'(offset))] = pool_slot[3'(pool_read + 3'(delivered))];
        delivered = delivered + 2'd1;
        last_bank = 3'(bank_pointer + 3'(offset));
      end
    end
  end

  assign slot_valid = deliver;

  always_comb begin
    arrivals = '0;
    for (int list = 0; list < LISTS; list++) begin
      arrivals = arrivals + 3'(returning[list]);
    end
  end

  assign pool_count_next = pool_count + 4'(arrivals) - 4'(delivered);

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_read <= '0;
      pool_count <= '0;
      bank_pointer <= '0;
    end else begin
      pool_read <= pool_read + 3'(delivered);
      pool_count <= pool_count_next;
      if (delivered != 2'd0) begin
        bank_pointer <= last_bank + 3'd1;
      end
    end
  end

  // The popped slot is the head that the return replaces
  logic [2:0] pool_position [LISTS];

  always_comb begin
    pool_position[0] = pool_write;
    for (int list = 1; list < LISTS; list++) begin
      pool_position[list] = pool_position[list-1] + 3'(returning[list-1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < LISTS; list++) begin
      if (returning[list]) begin
        pool_slot[pool_position[list]] <= head[list];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic lists_at_floor;

  always_comb begin
    lists_at_floor = 1'b1;
    for (int list = 0; list < LISTS; list++) begin
      if (length_next[list] != 11'd1) begin
        lists_at_floor = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_exhausted <= 1'b0;
    end else begin
      pool_exhausted <= lists_at_floor && ((popping & ~returning) | pop_start) == '0
                        && pool_count_next == 4'd0;
    end
  end

  // Slots popped but not yet handed to a bank still count as free
  always_comb begin
    free_count = 11'(pool_count);
    for (int list = 0; list < LISTS; list++) begin
      free_count = free_count + length[list];
    end
  end

  assign idle = !init_active && cmd_valid == '0 && popping == '0;

endmodule
