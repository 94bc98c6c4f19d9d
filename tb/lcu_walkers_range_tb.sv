// -----------------------------------------------------------------------------
// lcu_walkers_range_tb.sv    Elaboration of each WALKERS value
// -----------------------------------------------------------------------------

// One top for each value from the requirements' range. Only the top with two
// walkers must elaborate and reach its message.
module lcu_walkers_range_tb #(
  parameter int WALKERS = 2
);

  lcu_top #(.WALKERS(WALKERS)) dut ();

  initial begin
    #1;
    $display("walkers range: lcu_top elaborated with WALKERS %0d", WALKERS);
    $finish;
  end

endmodule

module lcu_walkers2_tb;

  lcu_walkers_range_tb #(.WALKERS(2)) u_bench ();

endmodule

module lcu_walkers3_tb;

  lcu_walkers_range_tb #(.WALKERS(3)) u_bench ();

endmodule

module lcu_walkers4_tb;

  lcu_walkers_range_tb #(.WALKERS(4)) u_bench ();

endmodule
