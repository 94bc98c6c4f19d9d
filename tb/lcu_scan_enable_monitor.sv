// -----------------------------------------------------------------------------
// lcu_scan_enable_monitor.sv    Scan enable changes against clock edges
// -----------------------------------------------------------------------------

// The functional constraints give every path from scan_en eight core periods
// from its launch edge, and the port may change 530 ps after that edge. A
// change must therefore come at least 8.878 ns before the next rising edge of
// clk and of ring_clk. With FUNCTIONAL set, scan_en must also be low at every
// edge of clk out of reset.
module lcu_scan_enable_monitor #(
  parameter bit FUNCTIONAL = 1'b1
) (
  input logic clk,
  input logic ring_clk,
  input logic core_reset,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SETTLE = 8.878ns;

  logic    level;
  bit      known        = 1'b0;
  bit      core_pending = 1'b0;
  bit      ring_pending = 1'b0;
  realtime changed = 0.0;

  longint edges      = 0;
  longint changes    = 0;
  longint violations = 0;
  string  first_violation = "";

  function automatic void violation(string text);
    $display("scan enable monitor: %s", text);
    if (violations == 0) first_violation = text;
    violations++;
  endfunction

  // A settle from an unknown level at power-up is no change
  always @(scan_en) begin
    if (!$isunknown(scan_en)) begin
      if (known && scan_en != level) begin
        changed = $realtime;
        core_pending = 1'b1;
        ring_pending = 1'b1;
        changes++;
      end
      level = scan_en;
      known = 1'b1;
    end
  end

  function automatic void settle_check(string clock, bit pending);
    if (pending && $realtime - changed < SETTLE) begin
      violation($sformatf("scan_en went to %b at %0.3f ns, %s rose %0.3f ns later", level, changed / 1ns,
                          clock, ($realtime - changed) / 1ns));
    end
  endfunction

  always @(posedge ring_clk) begin
    edges++;
    settle_check("ring_clk", ring_pending);
    ring_pending = 1'b0;
  end

  always @(posedge clk) begin
    edges++;
    settle_check("clk", core_pending);
    core_pending = 1'b0;
    if (!known && !$isunknown(scan_en)) begin
      level = scan_en;
      known = 1'b1;
    end
    if (FUNCTIONAL && !core_reset && scan_en !== 1'b0) begin
      violation($sformatf("scan_en is %b out of reset at %0.3f ns", scan_en, $realtime / 1ns));
    end
  end

  final begin
    $display("scan enable monitor: %0d changes and %0d clock edges checked, %0d violations", changes, edges,
             violations);
    if (violations != 0) begin
      $display("BENCH FAIL scan enable monitor: %0d violations, first: %s", violations, first_violation);
      $error("scan enable monitor: %0d violations", violations);
    end
  end

endmodule
