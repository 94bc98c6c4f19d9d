#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_unknowns.py    Four-state check of control outputs after reset
# -----------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORE_HALF_PS  = 588
RING_HALF_PS  = 5000
RESET_PS      = 80000
CORE_CYCLES   = 600
CONTROLS      = {
    "clk":      ["req0_ready", "req1_ready", "req2_ready", "req3_ready",
                 "gnt0_valid", "gnt1_valid", "gnt2_valid", "gnt3_valid", "scan_out"],
    "ring_clk": ["ring_in_ready", "ring_out_valid"],
}

TESTBENCH = """\
`timescale 1ps/1ps
module reset_unknowns_tb;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int   samples = 0;
  int   unknowns = 0;

  logic        req0_ready, req1_ready, req2_ready, req3_ready;
  logic        gnt0_valid, gnt1_valid, gnt2_valid, gnt3_valid;
  logic [31:0] gnt0_data, gnt1_data, gnt2_data, gnt3_data;
  logic        ring_in_ready, ring_out_valid;
  logic [43:0] ring_out_data;
  logic [7:0]  scan_out;

  // Idle ports, with every data input unknown
  lcu_top dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .req0_valid(1'b0), .req1_valid(1'b0), .req2_valid(1'b0), .req3_valid(1'b0),
    .req0_data('x), .req1_data('x), .req2_data('x), .req3_data('x),
    .req0_ready(req0_ready), .req1_ready(req1_ready), .req2_ready(req2_ready), .req3_ready(req3_ready),
    .gnt0_valid(gnt0_valid), .gnt1_valid(gnt1_valid), .gnt2_valid(gnt2_valid), .gnt3_valid(gnt3_valid),
    .gnt0_data(gnt0_data), .gnt1_data(gnt1_data), .gnt2_data(gnt2_data), .gnt3_data(gnt3_data),
    .gnt0_ready(1'b1), .gnt1_ready(1'b1), .gnt2_ready(1'b1), .gnt3_ready(1'b1),
    .ring_in_valid(1'b0), .ring_in_data('x), .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data), .ring_out_ready(1'b1),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out));

  always #CORE_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // Both resets last the minimum length with both clocks running, and the
  // outputs are checked from its end on.
  initial begin
    #RESET;
    checking = 1'b1;
    #(CORE_HALF / 3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(2 * CORE_HALF * CORE_CYCLES);
    $display("reset_unknowns: %0d samples, %0d unknown", samples, unknowns);
    if (unknowns != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

CHECKS
endmodule
"""

CHECK = """\
  always @(negedge CLOCK) begin
    if (checking) begin
      samples++;
      if ($isunknown(SIGNAL)) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("unknown SIGNAL = %b at %0t ps", SIGNAL, $time);
        end
      end
    end
  end
"""


def testbench():
    checks = []
    for clock, signals in CONTROLS.items():
        for signal in signals:
            checks.append(CHECK.replace("CLOCK", clock).replace("SIGNAL", signal))
    text = TESTBENCH.replace("CHECKS", "\n".join(checks))
    text = text.replace("CORE_HALF", str(CORE_HALF_PS)).replace("RING_HALF", str(RING_HALF_PS))
    return text.replace("#RESET", f"#{RESET_PS}").replace("CORE_CYCLES", str(CORE_CYCLES))


def sources(replacements):
    design = json.loads((ROOT / "design.json").read_text())
    models = [name for name in design["bench"]["files"] if name.startswith("tb/models/")]
    files = []
    for name in design["files"] + models:
        files.append(replacements.get(name, str(ROOT / name)))
    return files


def main():
    parser = argparse.ArgumentParser(description="Reset the RTL and look for unknown control outputs")
    parser.add_argument("--simulator", required=True, help="simulator command line, sources follow")
    parser.add_argument("--work", default="build/checks/reset_unknowns")
    parser.add_argument("--report", help="figures file to write")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    args = parser.parse_args()

    replacements = dict(item.split("=", 1) for item in args.replace)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    bench = (work / "reset_unknowns_tb.sv").resolve()
    bench.write_text(testbench())

    command = [*shlex.split(args.simulator), *sources(replacements), str(bench), "--top", "reset_unknowns_tb"]
    result = subprocess.run(command, capture_output=True, text=True, check=False, cwd=work)
    log = result.stdout + result.stderr
    (work / "run.log").write_text(log)

    summary = re.search(r"reset_unknowns: (\d+) samples, (\d+) unknown", log)
    unknown_lines = [line.strip() for line in log.splitlines() if line.strip().startswith("unknown ")]
    lines = unknown_lines[:20]
    if summary and result.returncode == 0 and int(summary.group(2)) == 0 and int(summary.group(1)) > 0:
        lines.append(f"PASS  control outputs known from the end of reset: {summary.group(1)} samples over "
                     f"{CORE_CYCLES} clk cycles")
        failed = 0
    elif summary:
        lines.append(f"FAIL  {summary.group(2)} unknown of {summary.group(1)} samples of control outputs")
        failed = 1
    else:
        lines.append(f"FAIL  the simulation did not finish (exit {result.returncode}), see {work / 'run.log'}")
        failed = 1
    lines.append(f"{1 - failed} passed, {failed} failed")

    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    sys.exit(failed)


if __name__ == "__main__":
    main()
