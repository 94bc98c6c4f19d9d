#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_units.py    eqcheck of each unit against an earlier release
# -----------------------------------------------------------------------------
"""equiv_units.py --base COMMIT --work DIR [--threads N] [--equal U,..] [--tied U:PORT=V;..] [--changed U,..] LIBERTY..

Each unit of the base commit's RTL is the reference, and the unit synthesized
from the working tree's RTL is proved against it by eqcheck. Units named under
--equal must be equivalent, those under --tied with the named input held, and
those under --changed are only reported. Exits 1 unless every unit that must
be equivalent is.
"""

import argparse
import json
import re
import subprocess
import sys
import tarfile
from io import BytesIO
from pathlib import Path

EQUAL = ["lcu_switch", "lcu_grant_switch", "lcu_walker", "lcu_wait_ctrl", "lcu_free_list",
         "lcu_job_switch", "lcu_regs", "lcu_ring_bridge", "lcu_ring_node", "lcu_sync",
         "lcu_reset_sync", "lcu_clock_gate", "lcu_sram_256x64", "lcu_sram_256x32"]
TIED = ["lcu_ingress:admit=1"]
CHANGED = ["lcu_bank", "lcu_top"]
MACROS = ["fakeram_256x64", "fakeram7_256x32"]


def design_files(root):
    return json.loads((root / "design.json").read_text())["files"]


def base_sources(base, folder):
    archive = subprocess.run(["git", "archive", base, "rtl", "design.json"], check=True,
                             capture_output=True).stdout
    with tarfile.open(fileobj=BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")
    return [str(folder / name) for name in design_files(folder)]


def unit_clocks(source):
    return re.findall(r"input\s+logic\s+(\w*clk)\b", source.read_text()) or ["clk"]


# An input that only the new unit has is held inside the netlist, as a wire
# with its value, so that both sides have the same ports
def hold_inputs(netlist, unit, tied):
    text = netlist.read_text()
    head = re.search(rf"\bmodule\s+{unit}\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in head.group(1).split(",")]
    text = text[:head.start(1)] + ", ".join(name for name in names if name not in dict(tied)) + text[head.end(1):]
    for port, value in tied:
        declaration = re.compile(rf"^(\s*)input(\s+(?:wire\s+)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port} = 1'b{value};", text, count=1)
        if count != 1:
            raise ValueError(f"no input declaration of {port} in {netlist}")
    netlist.write_text(text)


def job(unit, clocks, threads, libraries):
    quoted = ", ".join(f"'{library}'" for library in libraries)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{unit}'",
        f"verilog_design2_top: '{unit}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in clocks)}]",
        "hints: ['in/stages']",
        f"threads: {threads}",
        "budget_wall_s: 900",
        "report_json: report.json",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    return "\n".join(lines) + "\n"


def check_unit(unit, tied, old, new, work, threads, libraries):
    folder = work / unit
    (folder / "in").mkdir(parents=True, exist_ok=True)
    lib_flags = [flag for library in libraries for flag in ("--lib", library)]
    boxes = [flag for macro in MACROS for flag in ("--blackbox", macro)]
    steps = [
        (["gatesyn", "ref", "--top", unit, *lib_flags, *boxes, "-o", str(folder / "in" / "ref.v"),
          "--findings", str(folder / "in" / "ref.findings"), *old], folder / "ref.log"),
        (["gatesyn", "--top", unit, *lib_flags, "--threads", str(threads), "--same-polarity",
          "--stages", str(folder / "in" / "stages"), "-o", str(folder / "in" / "net.v"), *new],
         folder / "synth.log"),
    ]
    for command, log in steps:
        with open(log, "w") as out:
            if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode:
                return f"could not run {command[0]} {command[1]} (see {log})"
    if tied:
        hold_inputs(folder / "in" / "net.v", unit, tied)
    source = next(Path(name) for name in new if Path(name).stem == unit)
    (folder / "job.yaml").write_text(job(unit, unit_clocks(source), threads, libraries))
    with open(folder / "equiv.log", "w") as out:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder.resolve(),
                                stdout=out, stderr=subprocess.STDOUT).returncode
    verdict = [line for line in (folder / "equiv.log").read_text().splitlines() if "Verdict:" in line]
    if status == 0 and verdict and "EQUIVALENT (exit 0)" in verdict[-1]:
        return "EQUIVALENT"
    return verdict[-1].split("Verdict:", 1)[1].strip()[:60] if verdict else f"no verdict, exit {status}"


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--equal", default=",".join(EQUAL))
    parser.add_argument("--tied", default=";".join(TIED))
    parser.add_argument("--changed", default=",".join(CHANGED))
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    old = base_sources(args.base, work / "base")
    new = [str(Path(name).resolve()) for name in design_files(Path("."))]

    units = [(unit, [], "equal") for unit in filter(None, args.equal.split(","))]
    for entry in filter(None, args.tied.split(";")):
        unit, held = entry.split(":", 1)
        units.append((unit, [tuple(pair.split("=")) for pair in held.split(",")], "equal, " + held + " held"))
    units += [(unit, [], "changed") for unit in filter(None, args.changed.split(","))]

    failed = 0
    print(f"{'unit':<20} {'expected':<22} verdict against {args.base}")
    for unit, tied, expected in units:
        verdict = check_unit(unit, tied, old, new, work, args.threads, args.libraries)
        must = not expected.startswith("changed")
        if must and verdict != "EQUIVALENT":
            failed += 1
        print(f"{unit:<20} {expected:<22} {verdict}")
    print(f"{'FAIL' if failed else 'PASS'}  {failed} of the units that must be equivalent are not")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
