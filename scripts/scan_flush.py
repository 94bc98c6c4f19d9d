#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py    Scan shift simulation through every chain
# -----------------------------------------------------------------------------

import argparse
import gzip
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow"))
import tech  # noqa: E402

CHAINS           = 8
RING_CHAIN       = 7
EXTRA_SHIFTS     = 200
CORE_HALF_NS     = 5
RING_HALF_NS     = 7
SCAN_EN_DELAY_NS = 0.5
MODELS           = ROOT / "tb" / "models"
SCAN_EN_MONITOR  = ROOT / "tb" / "lcu_scan_enable_monitor.sv"
OWN_MODELS       = {"ICGx1_ASAP7_75t_R", "fakeram_256x64", "fakeram7_256x32"}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced Liberty group")


def expression(function):
    """Liberty Boolean function as a Verilog expression."""
    verilog = function.replace("!", "~").replace("*", "&").replace("+", "|")
    verilog = re.sub(r"\b([01])\b", r"1'b\1", verilog)
    if "'" in verilog.replace("1'b", ""):
        raise ValueError(f"postfix negation in {function}")
    return verilog


def read_cells(wanted):
    """Pins, functions, flip-flop and clock gate of every wanted cell."""
    library_dir = tech.platform_dir() / "lib" / "NLDM"
    cells = {}
    for path in tech.liberty_files(library_dir, tech.LAYOUT_VTS, tech.CORNERS["slow"]):
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            flop = None
            ff = re.search(r"^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body, re.M)
            if ff:
                ff_body = group_body(body, ff.end())
                flop = {
                    "state": ff.group(1),
                    "inverse": ff.group(2),
                    "clock": re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff_body).group(1),
                    "next": re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1),
                }
                if re.search(r"\b(clear|preset)\s*:", ff_body):
                    raise ValueError(f"{name}: asynchronous clear or preset is not modelled")
            gate = None
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if kind and kind.group(1) == "latch_posedge_precontrol":
                gate = {}
                for role in ("clock", "enable", "test", "out"):
                    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M):
                        if re.search(rf"clock_gate_{role}_pin\s*:\s*true", group_body(body, pin.end())):
                            gate[role] = pin.group(1)
                if len(gate) != 4:
                    raise ValueError(f"{name}: clock gate pins {gate}")
            elif kind or re.search(r"^\s*(latch|statetable)\s*\(", body, re.M):
                raise ValueError(f"{name}: latch or state table without an own model")
            cells[name] = {"pins": pins, "flop": flop, "gate": gate}
    missing = wanted - set(cells)
    if missing:
        raise ValueError(f"no Liberty cell for {sorted(missing)[:5]}")
    return cells


def cell_model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        direction = pins[pin][0]
        lines.append(f"  {direction} {pin};")
    gate = cell["gate"]
    if gate:
        # Latch open while the clock is low, test enable ahead of the latch
        lines.append("  reg enable_latch;")
        lines.append(f"  always_latch if (!{gate['clock']}) enable_latch = {gate['enable']} | {gate['test']};")
        lines.append(f"  assign {gate['out']} = {gate['clock']} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"
    flop = cell["flop"]
    if flop:
        clock = flop["clock"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {flop['state']};")
        lines.append(f"  wire {flop['inverse']} = ~{flop['state']};")
        lines.append(f"  always @({edge}) {flop['state']} <= {expression(flop['next'])};")
    for pin, (direction, function) in pins.items():
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}.{pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path, top):
    text = read_text(path)
    module = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {top} in {path}")
    body = module.group(1)
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections) if net}
        instances[name.strip()] = (master, pins)
    return instances, read_aliases(body)


# A port that the netlist writer joins to another net by an assign. Only a
# plain net on each side can be traced, so any other assign stops the check.
def read_aliases(body):
    aliases = defaultdict(list)
    for statement in re.findall(r"^\s*assign\b([^;]*);", body, re.M):
        match = re.fullmatch(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*=\s*"
                             r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*", statement)
        if not match:
            raise ValueError(f"assign statement not traced: assign{statement};")
        aliases[match.group(2)].append(match.group(1))
    return aliases


def physical_masters(instances):
    """Masters without a single signal connection, such as decap cells."""
    connected = {master for master, pins in instances.values() if pins}
    return {master for master, _ in instances.values()} - connected


class Chains:
    """Scan chains traced from scan_in[i] to scan_out[i]."""

    def __init__(self, instances, cells, aliases=None):
        self.instances = instances
        self.cells = cells
        self.aliases = aliases or {}
        self.readers = defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = self._directions(master)
            for pin, net in pins.items():
                if directions.get(pin) == "input":
                    self.readers[net].append((name, pin))

    def _directions(self, master):
        if master in self.cells:
            return {pin: direction for pin, (direction, _) in self.cells[master]["pins"].items()}
        if master.startswith("ICG"):
            return {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        return {}

    def _repeater(self, master):
        """Output pin and inversion of a buffer or inverter, else None."""
        cell = self.cells.get(master)
        if not cell or cell["flop"]:
            return None
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        pin, function = outputs[0]
        if function.replace(" ", "").strip("()") == inputs[0]:
            return pin, 0
        if function.replace(" ", "").strip("()") in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return pin, 1
        return None

    def _next_stops(self, net, chain):
        """Scan inputs and scan_out reached from a net, with inversions.

        The walk passes assigns, buffers and inverters. A net reached twice
        lies on a loop of them, which a chain cannot pass, so it fails."""
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                raise ValueError(f"chain {chain} loops through net {current} after its assigns "
                                 f"and repeaters")
            visited.add(current)
            if current == f"scan_out[{chain}]":
                stops.append(("PORT", None, inversions))
            for alias in self.aliases.get(current, []):
                pending.append((alias, inversions))
            for name, pin in self.readers.get(current, []):
                master = self.instances[name][0]
                cell = self.cells.get(master)
                if cell and cell["flop"] and pin == "SI":
                    stops.append((name, master, inversions))
                    continue
                repeater = self._repeater(master)
                if repeater:
                    output = self.instances[name][1].get(repeater[0])
                    if output:
                        pending.append((output, inversions + repeater[1]))
        return stops

    def trace(self, chain):
        """Flops of a chain and its total inversion count; raises on a break."""
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        seen = set()
        while True:
            stops = self._next_stops(net, chain)
            if len(stops) != 1:
                raise ValueError(f"chain {chain} reaches {len(stops)} scan inputs or outputs "
                                 f"after {len(members)} flops")
            name, master, count = stops[0]
            inversions += count
            if name == "PORT":
                return members, inversions
            if name in seen:
                raise ValueError(f"chain {chain} loops at {name}")
            seen.add(name)
            members.append(name)
            pins = self.cells[master]["pins"]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            if outputs != ["QN"] and outputs != ["Q"]:
                raise ValueError(f"{master} has outputs {outputs}")
            inversions += 1 if outputs == ["QN"] else 0
            net = self.instances[name][1].get(outputs[0])
            if net is None:
                raise ValueError(f"chain {chain} stops at the open output of {name}")


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def testbench(top, shifts, scan_en_delay):
    return f"""\
`timescale 1ns/1ps
module scan_flush_tb;
  logic       clk = 0;
  logic       ring_clk = 0;
  logic       scan_en = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;
  logic [31:0] lfsr [8];

  {top} dut (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .rst_n(1'b0), .ring_rst_n(1'b0), .req0_valid(1'b0), .req1_valid(1'b0), .req2_valid(1'b0), .req3_valid(1'b0),
    .req0_data('0), .req1_data('0), .req2_data('0), .req3_data('0),
    .gnt0_ready(1'b0), .gnt1_ready(1'b0), .gnt2_ready(1'b0), .gnt3_ready(1'b0),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_ready(1'b0),
    .req0_ready(), .req1_ready(), .req2_ready(), .req3_ready(),
    .gnt0_valid(), .gnt1_valid(), .gnt2_valid(), .gnt3_valid(),
    .gnt0_data(), .gnt1_data(), .gnt2_data(), .gnt3_data(),
    .ring_in_ready(), .ring_out_valid(), .ring_out_data());

  lcu_scan_enable_monitor #(.FUNCTIONAL(1'b0)) scan_enable_monitor (.clk(clk), .ring_clk(ring_clk),
    .core_reset(1'b0), .scan_en(scan_en));

  function automatic logic [31:0] step(logic [31:0] value);
    return {{value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]}};
  endfunction

  // Chains 0 to 6 shift on clk and chain 7 on ring_clk, at periods of no
  // common small multiple, so a flop of the other clock in a chain shows.
  // Inputs change at the falling edge and outputs are sampled just before
  // the rising one.
  initial begin
    for (int chain = 0; chain < 8; chain++) lfsr[chain] = 32'h1234_5677 + 32'h0101_3579 * chain;

    // One capture edge, then scan_en is raised just after it. The constraints
    // give scan_en eight core periods, so it must not change at the falling
    // edge as the scan inputs do.
    #{CORE_HALF_NS} clk = 1;
    #{scan_en_delay} scan_en = 1;
    #{CORE_HALF_NS - scan_en_delay} clk = 0;

    fork
      for (int cycle = 0; cycle < {shifts}; cycle++) begin
        for (int chain = 0; chain < 7; chain++) begin
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = step(lfsr[chain]);
        end
        #{CORE_HALF_NS - 1};
        $display("clk %0d %b %b", cycle, scan_in[6:0], scan_out[6:0]);
        #1 clk = 1;
        #{CORE_HALF_NS} clk = 0;
      end
      for (int cycle = 0; cycle < {shifts}; cycle++) begin
        scan_in[7] = lfsr[7][0];
        lfsr[7] = step(lfsr[7]);
        #{RING_HALF_NS - 1};
        $display("ring_clk %0d %b %b", cycle, scan_in[7], scan_out[7]);
        #1 ring_clk = 1;
        #{RING_HALF_NS} ring_clk = 0;
      end
    join
    $finish;
  end
endmodule
"""


def build_and_run(args, instances, cells, shifts):
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    used = {master for master, _ in instances.values()}
    physical = physical_masters(instances)
    library = "".join(cell_model(name, cells[name]) for name in sorted(used - OWN_MODELS - physical))
    library += "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical))
    (work / "cells.v").write_text(library)
    (work / "scan_flush_tb.sv").write_text(testbench(args.top, shifts, args.scan_en_delay))
    own = [MODELS / f"{name}.sv" for name in sorted(used & OWN_MODELS)]

    command = [args.verilator, "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_flush_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "-O1", "-CFLAGS", "-O1",
               "--Mdir", str(work / "obj"), "-o", "scan_flush",
               str(work / "cells.v"), *map(str, own), str(Path(args.netlist).resolve()), str(SCAN_EN_MONITOR),
               str(work / "scan_flush_tb.sv")]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False).returncode:
            raise RuntimeError(f"the netlist does not build, see {work / 'build.log'}")
    result = subprocess.run([str(work / "obj" / "scan_flush"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                            capture_output=True, text=True, check=False)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode and "BENCH FAIL scan enable monitor" not in result.stdout:
        raise RuntimeError(f"the simulation stopped, see {work / 'run.log'}")
    return result.stdout


def judge(output, chains):
    """Compare each chain's output with its input delayed by the chain."""
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for line in output.splitlines():
        words = line.split()
        if len(words) != 4 or words[0] not in ("clk", "ring_clk"):
            continue
        bits_in, bits_out = words[2][::-1], words[3][::-1]
        for bit, (value_in, value_out) in enumerate(zip(bits_in, bits_out)):
            chain = RING_CHAIN if words[0] == "ring_clk" else bit
            inputs[chain].append(value_in)
            outputs[chain].append(value_out)

    results = []
    for chain, (length, inversions) in chains.items():
        shifted = inputs[chain][:len(inputs[chain]) - length]
        seen = outputs[chain][length:]
        expected = [str(int(bit) ^ (inversions & 1)) for bit in shifted]
        checked = min(len(seen), len(expected))
        mismatches = sum(1 for a, b in zip(seen, expected) if a != b)
        results.append((chain, length, inversions, checked, mismatches))
    return results


def judge_scan_enable(output):
    """Verdict and result line of the scan enable monitor."""
    summary = re.search(r"^scan enable monitor: (\d+) changes and (\d+) clock edges checked, (\d+) violations",
                        output, re.M)
    if not summary:
        return False, "FAIL  scan enable  the monitor printed no summary"
    changes, edges, violations = map(int, summary.groups())
    first = re.search(r"^BENCH FAIL scan enable monitor: .*?first: (.*)$", output, re.M)
    ok = violations == 0 and changes > 0
    text = f"{changes} changes, {edges} clock edges, {violations} violations"
    if first:
        text += f", first: {first.group(1)}"
    return ok, f"{'PASS' if ok else 'FAIL'}  scan enable  {text}"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", help="layout netlist with the chains stitched")
    parser.add_argument("--top", default="lcu_top")
    parser.add_argument("--work", default="build/checks/scan_flush", help="build folder of the simulation")
    parser.add_argument("--report", help="figures file to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scan-en-delay", type=float, default=SCAN_EN_DELAY_NS,
                        help="ns from the capture edge of clk to the rise of scan_en")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    lines = []
    passed = failed = 0
    try:
        instances, aliases = read_netlist(args.netlist, args.top)
        cells = read_cells({master for master, _ in instances.values()} - OWN_MODELS - physical_masters(instances))
        tracer = Chains(instances, cells, aliases)
        chains = {}
        for chain in range(CHAINS):
            try:
                members, inversions = tracer.trace(chain)
                chains[chain] = (len(members), inversions)
            except ValueError as error:
                lines.append(f"FAIL  chain {chain}  {error}")
                failed += 1
                # Simulate the rest anyway, with the structure unknown
        shifts = max((length for length, _ in chains.values()), default=0) + EXTRA_SHIFTS
        output = build_and_run(args, instances, cells, shifts)
        for chain, length, inversions, checked, mismatches in judge(output, chains):
            ok = mismatches == 0 and checked >= EXTRA_SHIFTS
            passed += 1 if ok else 0
            failed += 0 if ok else 1
            clock = "ring_clk" if chain == RING_CHAIN else "clk"
            lines.append(f"{'PASS' if ok else 'FAIL'}  chain {chain}  {clock:<8} {length:5d} flops  "
                         f"{inversions:5d} inversions  {checked} bits checked, {mismatches} wrong")
        ok, line = judge_scan_enable(output)
        passed += 1 if ok else 0
        failed += 0 if ok else 1
        lines.append(line)
    except (ValueError, RuntimeError, OSError) as error:
        lines.append(f"FAIL  scan flush cannot run: {error}")
        failed += 1

    lines.append(f"netlist {args.netlist}")
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
