#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_prepare.py    eqcheck inputs: netlist copy and job file
# -----------------------------------------------------------------------------
"""equiv_prepare.py NETLIST WORK THREADS BUDGET_S PORT,.. LIBERTY..

Copies NETLIST to WORK/in/net.v without the named output ports, which become
plain wires, and writes WORK/job.yaml for a run from WORK.
"""

import re
import sys
from pathlib import Path


def strip_ports(text, ports):
    head = re.search(r"\bmodule\s+lcu_top\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit("equiv_prepare.py: no module lcu_top in the netlist")
    names = [name.strip() for name in head.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_prepare.py: no port {' '.join(missing)} on lcu_top")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"equiv_prepare.py: no output declaration of {port}")
    return text


def job(threads, budget, libraries):
    quoted = ", ".join(f"'{library}'" for library in libraries)
    return "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'lcu_top'",
        "verilog_design2_top: 'lcu_top'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "",
    ])


def main(argv):
    if len(argv) < 7:
        sys.exit(__doc__)
    netlist, work, threads, budget, ports = argv[1:6]
    libraries = argv[6:]
    work = Path(work)
    text = Path(netlist).read_text()
    (work / "in").mkdir(parents=True, exist_ok=True)
    (work / "in" / "net.v").write_text(strip_ports(text, ports.split(",")))
    (work / "job.yaml").write_text(job(threads, budget, libraries))


if __name__ == "__main__":
    main(sys.argv)
