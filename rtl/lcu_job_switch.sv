// -----------------------------------------------------------------------------
// lcu_job_switch.sv    Walk job dispatch from banks to walkers
// -----------------------------------------------------------------------------

module lcu_job_switch
  import lcu_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [BANKS-1:0]   bank_valid,
  input  job_t               bank_job [BANKS],
  output logic [BANKS-1:0]   bank_take,

  input  logic [WALKERS-1:0] walker_ready,
  output logic [WALKERS-1:0] walker_valid,
  output job_t               walker_job
);

  logic [2:0]         pointer;
  logic               bank_found;
  logic [2:0]         bank_index;
  logic               walker_found;
  logic [WALKERS-1:0] walker_pick;

  // Bank in turn, starting at the pointer
  always_comb begin
    bank_found = 1'b0;
    bank_index = pointer;
    for (int offset = 0; offset < BANKS; offset++) begin
      if (!bank_found && bank_valid[3'(pointer + 3'(offset))]) begin
        bank_found = 1'b1;
        bank_index = 3'(pointer + 3'(offset));
      end
    end
  end

  // Lowest-numbered ready walker
  always_comb begin
    walker_found = 1'b0;
    walker_pick = '0;
    for (int index = 0; index < WALKERS; index++) begin
      if (!walker_found && walker_ready[index]) begin
        walker_found = 1'b1;
        walker_pick[index] = 1'b1;
      end
    end
  end

  assign walker_job = bank_job[bank_index];
  assign walker_valid = bank_found ? walker_pick : '0;

  always_comb begin
    bank_take = '0;
    bank_take[bank_index] = bank_found && walker_found;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (bank_found && walker_found) begin
      pointer <= bank_index + 3'd1;
    end
  end

endmodule
