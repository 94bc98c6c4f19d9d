// -----------------------------------------------------------------------------
// lcu_walk_monitor.sv    Walker operations against the jobs they run
// -----------------------------------------------------------------------------

// Bound into lcu_top. Each walker's job is taken from the job switch and from
// the end results that hand it a new one, never from the walker itself.
module lcu_walk_monitor
  import lcu_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input logic               clk,
  input logic               core_reset,
  input logic [WALKERS-1:0] walker_job_valid,
  input job_t               walker_job,
  input logic [WALKERS-1:0] walker_op_valid,
  input walker_op_t         walker_op [WALKERS],
  input logic [BANKS-1:0]   result_valid,
  input walker_result_t     result [BANKS]
);

  job_t   job [WALKERS];
  bit     running [WALKERS];

  longint jobs       = 0;
  longint grants     = 0;
  longint writers    = 0;
  longint ends       = 0;
  longint violations = 0;
  string  first_violation = "";

  initial begin
    for (int w = 0; w < WALKERS; w++)
      running[w] = 1'b0;
  end

  function automatic void violation(int walker, string message);
    string text = $sformatf("walker %0d, frame 0x%03h of bank %0d: %s", walker, job[walker].frame,
                            job[walker].bank, message);
    violations++;
    if (first_violation == "")
      first_violation = text;
    $display("walk monitor: %s", text);
  endfunction

  // Walk protocol, Specification sections 5.5 and 6.3: a writer is granted
  // only as the first slot of a walk on a free frame, and a writer found there
  // is granted rather than left waiting.
  function automatic void check_operation(int walker, walker_op_t op);
    if (!running[walker]) begin
      violation(walker, "operation sent without a job");
      return;
    end
    if (op.bank != job[walker].bank || op.frame != job[walker].frame)
      violation(walker, $sformatf("operation for frame 0x%03h of bank %0d", op.frame, op.bank));
    if (!op.finish) begin
      grants++;
      if (op.waiter.exclusive) begin
        writers++;
        if (!job[walker].writer_ok)
          violation(walker, $sformatf("writer of slot %0d granted on a walk whose frame was not free", op.slot));
        if (!op.first || op.slot != job[walker].head)
          violation(walker, $sformatf("writer of slot %0d granted past the first slot", op.slot));
      end
    end else begin
      ends++;
      if (op.reason == END_WRITER_WAITS && op.slot == job[walker].head && job[walker].writer_ok)
        violation(walker, $sformatf("writer of slot %0d left waiting at the head of a walk on a free frame", op.slot));
    end
  endfunction

  always @(posedge clk) begin
    if (core_reset) begin
      for (int w = 0; w < WALKERS; w++)
        running[w] = 1'b0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        if (walker_op_valid[w])
          check_operation(w, walker_op[w]);

        // End results close the walk or hand the walker its next job
        if (running[w] && result_valid[job[w].bank] && result[job[w].bank].walker == 2'(w) &&
            result[job[w].bank].finish) begin
          if (result[job[w].bank].new_job) begin
            job[w] = result[job[w].bank].job;
            jobs++;
          end else begin
            running[w] = 1'b0;
          end
        end

        if (walker_job_valid[w]) begin
          if (running[w])
            violation(w, "job taken during a walk");
          job[w]     = walker_job;
          running[w] = 1'b1;
          jobs++;
        end
      end
    end
  end

  final begin
    $display("walk monitor: %0d jobs, %0d grants (%0d writers) and %0d ends checked, %0d violations",
             jobs, grants, writers, ends, violations);
    if (violations != 0) begin
      $display("BENCH FAIL walk monitor: %0d violations, first: %s", violations, first_violation);
      $error("walk monitor: %0d walk protocol violations", violations);
    end
  end

endmodule
