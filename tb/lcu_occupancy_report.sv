// -----------------------------------------------------------------------------
// lcu_occupancy_report.sv    High-water marks of the bank queues
// -----------------------------------------------------------------------------

module lcu_bank_occupancy
  import lcu_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic       clk,
  input logic       reset,
  input logic [3:0] walk_count,
  input logic [2:0] lane_used [PORTS],
  input logic [3:0] write_used,
  input logic [2:0] job_used,
  input logic [4:0] slot_count,
  input logic [DIRTY_ENTRIES-1:0] dirty_valid,
  input logic [3:0] switch_count
);

  int walk_high;
  int lane_high;
  int write_high;
  int job_high;
  int slot_low;
  int dirty_high;
  int switch_high;
  bit slot_filled;

  initial begin
    walk_high   = 0;
    lane_high   = 0;
    write_high  = 0;
    job_high    = 0;
    slot_low    = SLOT_BUFFER;
    dirty_high  = 0;
    switch_high = 0;
    slot_filled = 1'b0;
  end

  // Sampled after reset only, on the falling edge, so nothing driven moves
  always @(negedge clk) begin
    if (reset === 1'b0) begin
      walk_high   = walk_count > walk_high ? int'(walk_count) : walk_high;
      write_high  = write_used > write_high ? int'(write_used) : write_high;
      job_high    = job_used > job_high ? int'(job_used) : job_high;
      dirty_high  = $countones(dirty_valid) > dirty_high ? $countones(dirty_valid) : dirty_high;
      switch_high = switch_count > switch_high ? int'(switch_count) : switch_high;
      slot_filled = slot_filled || slot_count == (SLOT_BUFFER);
      slot_low    = slot_filled && slot_count < slot_low ? int'(slot_count) : slot_low;
      for (int p = 0; p < PORTS; p++) begin
        lane_high = lane_used[p] > lane_high ? int'(lane_used[p]) : lane_high;
      end
    end
  end

  final begin
    $display("occupancy bank %0d: walker queue %0d of %0d, lane %0d of %0d, slot write queue %0d of %0d, job buffer %0d of %0d, dirty %0d of %0d, port queue %0d of %0d, slot buffer low %0d of %0d",
             BANK, walk_high, WALK_QUEUE, lane_high, LANE_DEPTH, write_high, WRITE_QUEUE,
             job_high, JOB_DEPTH, dirty_high, DIRTY_ENTRIES, switch_high, PORT_QUEUE,
             slot_low, SLOT_BUFFER);
  end

endmodule

bind lcu_bank lcu_bank_occupancy #(
  .BANK (BANK)
) u_occupancy (
  .clk          (clk),
  .reset        (reset),
  .walk_count   (walk_count),
  .lane_used    (lane_used),
  .write_used   (write_used),
  .job_used     (job_used),
  .slot_count   (slot_count),
  .dirty_valid  (dirty_valid),
  .switch_count (queued_count)
);
