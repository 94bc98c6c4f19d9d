#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# area_breakdown.py    Cell area by unit, structure and type
# -----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402
import floorplan        # noqa: E402
import tech             # noqa: E402

BANK_SAMPLE = "g_bank[0].u_bank"
TOP_GLUE    = "top glue"
PORTS       = "top ports"

# Register names of each structure, matched on the name inside the unit with
# its indices taken off (g_dirty.data, lane_store, g_bank.read_pointer)
BANK_STRUCTURES = [
    ("dirty entries",    r"g_dirty\.|dirty_(word|valid)$|update_hit|writeback_choice$"),
    ("outbox lanes",     r"lane_(store|read|write|count)$|g_lane\."),
    ("walker queue",     r"walk_|g_walk_entry\.|wop_room$"),
    ("slot write queue", r"write_(slot_store|data_store|read|tail|count)$|g_write_entry\."),
    ("slot buffer",      r"slot_(store|read|write|count|want)$|g_slot_entry\."),
    ("job buffer",       r"job_(store|pending|read|write|count)$|g_job_entry\."),
    ("admission",        r"occupancy$|dirty_(hold|reserve)$|(lane|write|job)_used$|slot_spare$"),
    ("pipeline",         r"issued(_op)?$|memory_(op|valid)$|update_(op|valid|select)$|read_word$|u_read_clock_gate\.|result(_valid)?$"),
]
SWITCH_STRUCTURES = [
    ("port queue",       r"queue$|count$|g_bank\.read_pointer$|g_bank\.g_entry\.|room$"),
]
STRUCTURES = {"g_bank": BANK_STRUCTURES, "u_switch": SWITCH_STRUCTURES}
SRAM_PORT  = "SRAM port"
SHARED     = "shared"
OTHER      = "other"
UNLOADED   = "unloaded"

CENSUS = ["scan flops", "plain flops", "clock gates", "hold muxes", "buffers, inverters", "other logic", "macros"]

# Twins as flow/scan_swap.tcl picks them
SCAN_SWAP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")
NO_TWIN   = re.compile(r"^DFFHQx4_")

CONE_RULE = (
    "A combinational cell belongs to the structure of more than half of the flops, clock gates and "
    "macro pins of its own unit that its output reaches through combinational cells, else to "
    "'shared'. A cell that reaches none of its own unit's endpoints takes the same vote over the "
    "flops of its unit that reach its inputs, and 'unloaded' if there are none either. Top glue "
    "cells take the same vote over the units of all their endpoints, with the instances of a "
    "generate loop taken together.")

HOLD_RULE = (
    "A hold mux is a cell other than a flop, buffer or inverter that drives the D pin of a flop, "
    "directly or through exactly one inverter, and has an input on that flop's QN or Q net, "
    "directly or through exactly one inverter.")


class BreakdownError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


def slow_libraries(tech_tcl):
    text = Path(tech_tcl).read_text()
    match = re.search(r"set ::tech\(libs,slow\)\s+\[list(.*?)\]", text, re.S)
    if not match:
        raise BreakdownError(f"{tech_tcl}: no ::tech(libs,slow)")
    return re.findall(r"(/\S+\.lib(?:\.gz)?)", match.group(1))


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
    attribute = re.compile(r"^\s*(area|direction|clock_gating_integrated_cell)\s*:\s*\"?([\w.]+)")
    sequential = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = header.match(line)
                if found:
                    if found.group(1) == "cell":
                        cell = cells.setdefault(found.group(2), {"area": None, "pins": {}, "sequential": False, "gate": False})
                        pin = None
                    else:
                        pin = found.group(2)
                    continue
                if cell is None:
                    continue
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if key == "area" and cell["area"] is None:
                        cell["area"] = float(value)
                    elif key == "direction" and pin is not None:
                        cell["pins"][pin] = value
                    elif key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                elif sequential.match(line):
                    cell["sequential"] = True
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def split_items(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = {}
        text = strip_comments(Path(path).read_text())
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
        if len(modules) != 1:
            raise BreakdownError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            self._statement(statement)

    # Statements end at a semicolon outside an escaped name
    @staticmethod
    def _statements(body):
        start = 0
        for match in re.finditer(r"\\\S+|;", body):
            if match.group(0) == ";":
                yield body[start:match.start()].strip()
                start = match.end()

    def _statement(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[len(keyword):]
            width = 1
            bus = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", rest)
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                rest = rest[bus.end():]
                width = (high, low)
            for name in split_items(rest):
                name = identifier(name)
                self.widths[name] = width
                bits = self._bits(name)
                if keyword == "input":
                    self.inputs.extend(bits)
                elif keyword == "output":
                    self.outputs.extend(bits)
            return
        if keyword == "assign":
            left, _, right = statement[len(keyword):].partition("=")
            for target, source in zip(self.expand(left), self.expand(right)):
                if target and source:
                    self.aliases[target] = source
            return
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise BreakdownError(f"{self.path}: cannot read statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for item in split_items(connections):
            pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", item, re.S)
            if not pin:
                raise BreakdownError(f"{self.path}: {identifier(name)} has a connection by order")
            nets = [net for net in self.expand(pin.group(2)) if net]
            if nets:
                pins[pin.group(1)] = nets
        self.instances.append((master, identifier(name), pins))

    def _bits(self, name):
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # Nets of an expression, MSB first; constants give None
    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            nets = []
            for item in split_items(expression[1:-1]):
                nets.extend(self.expand(item))
            return nets
        if re.match(r"^\d*'[bBhHdD]", expression):
            return [None] * max(1, int(expression.split("'")[0] or 1))
        if expression.startswith("\\"):
            return [identifier(expression.split()[0])]
        part = re.match(r"^([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        bit = re.match(r"^([\w$]+)\s*\[\s*(\d+)\s*\]$", expression)
        if bit:
            return [f"{bit.group(1)}[{bit.group(2)}]"]
        return self._bits(expression)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


# -----------------------------------------------------------------------------
# Design model
# -----------------------------------------------------------------------------


def unit_of(name):
    match = re.match(r"^(g_\w+\[\d+\]\.\w+|u_\w+)\.", name)
    return match.group(1) if match else TOP_GLUE


def unit_kind(unit):
    match = re.match(r"^(g_\w+|u_\w+)", unit)
    return match.group(1) if match else unit


def register_name(unit, name):
    inner = name[len(unit) + 1:] if name.startswith(unit + ".") else name
    inner = inner.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", inner).strip()


def structure_of(unit, name):
    table = STRUCTURES.get(unit_kind(unit))
    if table is None:
        return OTHER
    register = register_name(unit, name)
    for structure, pattern in table:
        if re.match(pattern, register):
            return structure
    return OTHER


class Design:
    def __init__(self, netlist_path, library, scan_swap):
        self.netlist = Netlist(netlist_path)
        self.library = library
        self.cells = []
        missing = Counter()
        swapped = 0
        for master, name, pins in self.netlist.instances:
            if NO_TWIN.match(master) and scan_swap:
                raise BreakdownError(f"{name} is {master}, which has no scan twin with Q")
            twin = SCAN_SWAP.match(master) if scan_swap else None
            counted = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}" if twin else master
            swapped += bool(twin)
            entry = library.get(counted)
            if entry is None or entry["area"] is None:
                missing[counted] += 1
                continue
            self.cells.append({
                "master": master, "counted": counted, "name": name, "pins": pins,
                "area": entry["area"], "unit": unit_of(name),
                "kind": self._kind(counted, entry),
            })
        if missing:
            listed = ", ".join(f"{master} ({count})" for master, count in sorted(missing.items()))
            raise BreakdownError(f"{netlist_path}: no Liberty area for {listed}")
        self.swapped = swapped
        self._connect()

    @staticmethod
    def _kind(master, entry):
        if master in tech.MACROS:
            return "macro"
        if entry["gate"] or master.startswith("ICG"):
            return "gate"
        if entry["sequential"]:
            return "flop"
        return "logic"

    def _direction(self, cell, pin):
        pins = self.library[cell["counted"]]["pins"]
        direction = pins.get(pin)
        if direction is None:
            # Scan twins keep D, CLK and QN, so the swap adds no pin to look up
            direction = self.library[cell["master"]]["pins"].get(pin)
        if direction is None:
            raise BreakdownError(f"{cell['name']}: {cell['master']} has no pin {pin} in the Liberty files")
        return direction

    def _connect(self):
        resolve = self.netlist.resolve
        self.drivers = {}
        self.sinks = defaultdict(list)
        for index, cell in enumerate(self.cells):
            cell["in"], cell["out"] = {}, {}
            for pin, nets in cell["pins"].items():
                direction = self._direction(cell, pin)
                nets = [resolve(net) for net in nets]
                if direction == "output":
                    cell["out"][pin] = nets
                    for net in nets:
                        self.drivers[net] = index
                else:
                    cell["in"][pin] = nets
                    for net in nets:
                        self.sinks[net].append(index)
        self.port_nets = {resolve(net) for net in self.netlist.outputs}

    # -------------------------------------------------------------------------
    # Structures
    # -------------------------------------------------------------------------

    def endpoint_structure(self, index):
        cell = self.cells[index]
        if cell["kind"] == "macro":
            return SRAM_PORT
        return structure_of(cell["unit"], cell["name"])

    def _cones(self, forward):
        cones = {}
        port = -1
        for start, cell in enumerate(self.cells):
            if cell["kind"] != "logic" or start in cones:
                continue
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if index in cones and not done:
                    continue
                neighbours = self._neighbours(index, forward)
                if not done:
                    cones[index] = None
                    stack.append((index, True))
                    for item in neighbours:
                        if item >= 0 and self.cells[item]["kind"] == "logic" and item not in cones:
                            stack.append((item, False))
                    continue
                parts = []
                for item in neighbours:
                    if item < 0:
                        parts.append({port})
                    elif self.cells[item]["kind"] != "logic":
                        parts.append({item})
                    elif cones.get(item):
                        parts.append(cones[item])
                if len(parts) == 1:
                    cones[index] = parts[0]
                elif parts:
                    cones[index] = set().union(*parts)
                else:
                    cones[index] = set()
        return cones

    def _neighbours(self, index, forward):
        cell = self.cells[index]
        found = []
        if forward:
            for nets in cell["out"].values():
                for net in nets:
                    found.extend(self.sinks.get(net, ()))
                    if net in self.port_nets:
                        found.append(-1)
        else:
            for nets in cell["in"].values():
                for net in nets:
                    if net in self.drivers:
                        found.append(self.drivers[net])
        return found

    # The rule of CONE_RULE
    def assign_structures(self):
        fanout = self._cones(forward=True)
        fanin = None
        for index, cell in enumerate(self.cells):
            if cell["kind"] != "logic":
                cell["structure"] = TOP_GLUE if cell["unit"] == TOP_GLUE else self.endpoint_structure(index)
                continue
            if cell["unit"] == TOP_GLUE:
                votes = Counter(re.sub(r"\[\d+\]", "[*]", self.cells[item]["unit"]) if item >= 0 else PORTS
                                for item in fanout[index])
                cell["structure"] = majority(votes)
                continue
            own = [item for item in fanout[index] if item >= 0 and self.cells[item]["unit"] == cell["unit"]]
            if not own:
                if fanin is None:
                    fanin = self._cones(forward=False)
                own = [item for item in fanin[index]
                       if item >= 0 and self.cells[item]["unit"] == cell["unit"] and self.cells[item]["kind"] == "flop"]
            if not own:
                cell["structure"] = UNLOADED
                continue
            cell["structure"] = majority(Counter(self.endpoint_structure(item) for item in own))

    # -------------------------------------------------------------------------
    # Census
    # -------------------------------------------------------------------------

    def _inverter_input(self, net):
        index = self.drivers.get(net)
        if index is None or not is_inverter(self.cells[index]["counted"]):
            return None
        nets = [net for nets in self.cells[index]["in"].values() for net in nets]
        return nets[0] if len(nets) == 1 else None

    def hold_muxes(self):
        muxes = set()
        for cell in self.cells:
            if cell["kind"] != "flop" or "D" not in cell["in"]:
                continue
            state = {net for nets in cell["out"].values() for net in nets}
            data = cell["in"]["D"][0]
            candidates = [self.drivers.get(data)]
            through = self._inverter_input(data)
            if through is not None:
                candidates.append(self.drivers.get(through))
            for candidate in candidates:
                if candidate is None:
                    continue
                mux = self.cells[candidate]
                if mux["kind"] != "logic" or is_inverter(mux["counted"]) or is_buffer(mux["counted"]):
                    continue
                for nets in mux["in"].values():
                    net = nets[0]
                    if net in state or self._inverter_input(net) in state:
                        muxes.add(candidate)
                        break
        return muxes

    def census(self):
        muxes = self.hold_muxes()
        for index, cell in enumerate(self.cells):
            master = cell["counted"]
            if cell["kind"] == "macro":
                group = "macros"
            elif master.startswith("SDF"):
                group = "scan flops"
            elif master.startswith("DFF"):
                group = "plain flops"
            elif master.startswith("ICG") or cell["kind"] == "gate":
                group = "clock gates"
            elif index in muxes:
                group = "hold muxes"
            elif is_inverter(master) or is_buffer(master):
                group = "buffers, inverters"
            else:
                group = "other logic"
            cell["group"] = group


def majority(votes):
    if not votes:
        return UNLOADED
    choice, count = votes.most_common(1)[0]
    return choice if 2 * count > sum(votes.values()) else SHARED


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_buffer(master):
    return master.startswith(("BUF", "HB", "CKBUF"))


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------


def tally(cells, key):
    totals = defaultdict(lambda: [0, 0, 0.0])
    for cell in cells:
        row = totals[key(cell)]
        row[0] += 1
        row[1] += cell["kind"] == "flop"
        row[2] += cell["area"]
    return totals


def utilization(design, sizes):
    width, height, _ = floorplan.outline()
    cells = macros = 0.0
    for cell in design.cells:
        if check_floorplan.PHYSICAL_CELLS.match(cell["counted"]):
            continue
        if cell["counted"] not in sizes:
            raise BreakdownError(f"{cell['name']}: no LEF size for {cell['counted']}")
        x, y = sizes[cell["counted"]]
        if cell["kind"] == "macro":
            macros += x * y
        else:
            cells += x * y
    core = width * height
    return {"cells": cells, "macros": macros, "core": core, "width": width, "height": height,
            "check": (cells + macros) / core, "rows": cells / (core - macros)}


def figures(path, args, library, sizes):
    scan_swap = not args.no_scan_swap
    design = Design(path, library, scan_swap)
    design.assign_structures()
    cells = design.cells
    design.census()
    census = tally(cells, lambda cell: cell["group"])
    for group in CENSUS:
        census.setdefault(group, [0, 0, 0.0])
    standard = [cell for cell in cells if cell["kind"] != "macro"]
    banks = [cell for cell in standard if unit_kind(cell["unit"]) == "g_bank"]
    return {
        "path": path,
        "digest": hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12],
        "swapped": design.swapped,
        "units": tally(standard, lambda cell: cell["unit"]),
        "macros": tally([cell for cell in cells if cell["kind"] == "macro"], lambda cell: cell["name"]),
        "bank": tally([cell for cell in banks if cell["unit"] == BANK_SAMPLE], lambda cell: cell["structure"]),
        "banks": tally(banks, lambda cell: cell["structure"]),
        "glue": tally([cell for cell in standard if cell["unit"] == TOP_GLUE], lambda cell: cell["structure"]),
        "switch": tally([cell for cell in standard if cell["unit"] == "u_switch"], lambda cell: cell["structure"]),
        "census": census,
        "utilization": utilization(design, sizes),
        "bank_count": len({cell["unit"] for cell in banks}),
    }


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def unit_order(name):
    kinds = ["g_bank", "u_switch", "g_walker", "g_port", "u_grant_switch", "u_job_switch", "u_free_list",
             "g_wait", "u_regs", "u_ring_bridge", "u_ring_node", "u_reset_core", "u_reset_ring", TOP_GLUE]
    kind = unit_kind(name)
    index = re.search(r"\[(\d+)\]", name)
    return (kinds.index(kind) if kind in kinds else len(kinds), kind, int(index.group(1)) if index else 0)


def number(value, area=False, signed=False):
    if value is None:
        return "-"
    if area:
        return f"{value:+,.1f}" if signed else f"{value:,.1f}"
    return f"{value:+,d}" if signed else f"{value:,d}"


def table(title, rows, totals, base, fields, order=None, total_label="total"):
    keys = list(rows) + [key for key in (base or {}) if key not in rows]
    keys.sort(key=order or (lambda key: key))
    header = [""] + [name for name, _ in fields]
    if base is not None:
        header += [f"base {name}" for name, _ in fields] + ["diff cells", "diff um2"]
    lines = []
    for key in keys + ([total_label] if totals else []):
        if key == total_label and totals:
            current = [sum(row[i] for row in rows.values()) for i in range(3)]
            other = [sum(row[i] for row in base.values()) for i in range(3)] if base is not None else None
        else:
            current = rows.get(key)
            other = base.get(key) if base is not None else None
        line = [key]
        for _, position in fields:
            line.append(number(current[position], position == 2) if current else "-")
        if base is not None:
            for _, position in fields:
                line.append(number(other[position], position == 2) if other else "-")
            now = current or [0, 0, 0.0]
            then = other or [0, 0, 0.0]
            line.append(number(now[0] - then[0], signed=True))
            line.append(number(now[2] - then[2], area=True, signed=True))
        lines.append(line)
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]

    def render(row):
        return "  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i])
                         for i, cell in enumerate(row)).rstrip()

    rule = "-" * len(render(header))
    out = [title, rule, render(header), rule]
    for line in lines:
        if totals and line[0] == total_label:
            out.append(rule)
        out.append(render(line))
    out.append(rule)
    return "\n".join(out)


def report(current, base):
    full = [("cells", 0), ("flops", 1), ("um2", 2)]
    lean = [("cells", 0), ("um2", 2)]
    out = [f"Generated by scripts/area_breakdown.py from {current['path']} (sha256 {current['digest']})"]
    if base:
        out.append(f"Base netlist {base['path']} (sha256 {base['digest']})")
    out.append("")
    out.append("Areas are the Liberty areas of the slow corner in um2. Flops count the cells with a flop")
    out.append("group in the Liberty files, so clock gates are cells but not flops.")
    for figures_, label in ((current, "netlist"), (base, "base netlist")):
        if figures_ and figures_["swapped"]:
            out.append(f"The {label} is from before the scan swap: its {figures_['swapped']:,} DFFHQNx* flops are")
            out.append("counted as the SDFHx* of the same drive and flavour, as the floorplan stage swaps them.")
    out.append("")
    out.extend(wrap(CONE_RULE))
    out.append("")
    base_of = (lambda key: base[key]) if base else (lambda key: None)

    out.append(table("1. Standard cells by unit", current["units"], True, base_of("units"), full, unit_order))
    out.append("")
    out.append(table("   Macros", current["macros"], True, base_of("macros"), lean))
    out.append("")
    out.append(table(f"2. Structures of one bank ({BANK_SAMPLE})", current["bank"], True, base_of("bank"), full,
                     structure_order))
    out.append("")
    out.append(table(f"   Structures of the {current['bank_count']} banks", current["banks"], True, base_of("banks"), full,
                     structure_order))
    out.append("")
    out.append(table("   Structures of the request switch (u_switch)", current["switch"], True, base_of("switch"),
                     full, structure_order))
    out.append("")
    out.append(table("   Top glue by the unit that its fan-out reaches", current["glue"], True, base_of("glue"), lean,
                     unit_order))
    out.append("")
    out.append(table("3. Cell types of the block", current["census"], True, base_of("census"), lean,
                     lambda key: CENSUS.index(key)))
    out.extend(wrap(HOLD_RULE))
    out.append("")
    out.append("4. Starting utilization")
    out.extend(wrap(
        "As the layout checks compute it: LEF area of every cell but taps, fillers and decaps, "
        "macros included, over the core outline of the floorplan settings. The second figure "
        "takes the macros off both sides."))
    for figures_, label in ((current, "netlist"), (base, "base")):
        if not figures_:
            continue
        figure = figures_["utilization"]
        out.append(f"   {label:<8} cells {figure['cells']:>10,.1f}  macros {figure['macros']:>8,.1f}  "
                   f"core {figure['width']:.3f} x {figure['height']:.3f} = {figure['core']:,.1f}  "
                   f"utilization {100 * figure['check']:.2f}%  cells over free core {100 * figure['rows']:.2f}%")
    target = floorplan.UTILIZATION
    out.append(f"   target {100 * target:.0f}% +/- {100 * check_floorplan.UTILIZATION_TOLERANCE:.0f}")
    return "\n".join(out) + "\n"


def structure_order(key):
    names = [name for name, _ in BANK_STRUCTURES + SWITCH_STRUCTURES] + [SRAM_PORT, SHARED, OTHER, UNLOADED]
    return names.index(key) if key in names else len(names)


def wrap(text, width=96):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + ([line] if line else [])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    build = os.environ.get("BUILD", "build/lcu")
    parser = argparse.ArgumentParser(description="Standard-cell area of a gate-level netlist by unit, structure and type")
    parser.add_argument("netlist", help="flat netlist, e.g. build/lcu/2_floorplan.v or build/lcu/1_synth.v")
    parser.add_argument("--base", help="netlist to compare with")
    parser.add_argument("--tech", default=f"{build}/tech/tech.tcl", help="technology set-up with the slow Liberty files")
    parser.add_argument("--no-scan-swap", action="store_true", help="count DFFHQNx* as they are")
    parser.add_argument("--output", help="write the report here as well")
    args = parser.parse_args()

    try:
        libraries = slow_libraries(args.tech)
        for path in libraries:
            if not Path(path).exists():
                raise BreakdownError(f"Liberty file {path} is missing")
        library = read_liberty(libraries)
        sizes = floorplan.read_lef_sizes(tech.platform_dir() / "lef")
        current = figures(args.netlist, args, library, sizes)
        base = figures(args.base, args, library, sizes) if args.base else None
    except (BreakdownError, OSError) as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1

    text = report(current, base)
    sys.stdout.write(text)
    if args.output:
        Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
