#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py    Timing models against the block's port timing
# -----------------------------------------------------------------------------
"""Compare each Liberty model with the block's own timing at its corner.

    compare_views.py --layout ODB --out RST
                     --corner NAME LIB PORTS UNDERATED [--corner ...]

PORTS and UNDERATED are the port reports that flow/views.tcl writes in a
session of the corner alone, from the constraints of the model.
"""

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

from file_digest import sha256_file

GROUPS = [
    ("req*_valid", "input"),
    ("req*_data", "input"),
    ("gnt*_valid", "output"),
    ("gnt*_data", "output"),
]

CHECKS = {
    "input":  [("setup", "Setup"), ("hold", "Hold")],
    "output": [("late", "Clock to output, late"), ("early", "Clock to output, early")],
}

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ";"
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attrs[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs[token] = args
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            index += 1
    libraries = root.children("library")
    if len(libraries) != 1:
        sys.exit(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}") if template else None
            if variable is None:
                break
            axis = group.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        self.values = numbers(group.attrs["values"])

    def lookup(self, point):
        if not self.variables:
            return self.values[0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        columns = len(self.axes[1])
        rows = [interpolate(self.axes[1], self.values[row * columns:(row + 1) * columns],
                            coordinates[1]) for row in range(len(self.axes[0]))]
        return interpolate(self.axes[0], rows, coordinates[0])


class Model:
    def __init__(self, path):
        library = read_liberty(path)
        if library.attrs.get("time_unit") != "1ps" or \
                library.attrs.get("capacitive_load_unit") != ["1", "fF"]:
            sys.exit(f"{path}: expected times in ps and capacitance in fF")
        templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            sys.exit(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}
        for pin in cells[0].children("pin") + \
                [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
            arcs = []
            for timing in pin.children("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups
                          if "values" in table.attrs}
                arcs.append((timing.attrs.get("related_pin"), timing.attrs.get("timing_type"),
                             "sdf_cond" in timing.attrs, tables))
            self.pins[pin.args[0]] = arcs

    def arcs(self, pin, check, clock):
        for related, kind, conditioned, tables in self.pins.get(pin, []):
            if clock is not None and related != clock:
                continue
            if check in ("setup", "hold") and kind == f"{check}_rising":
                yield tables, ("rise_constraint", "fall_constraint")
            elif check in ("late", "early") and kind == "rising_edge" \
                    and conditioned == (check == "early"):
                # The models give the early delays in a second arc marked by sdf_cond
                yield tables, ("cell_rise", "cell_fall")

    def figure(self, pin, check, clock, clock_slew, data_slew, load):
        point = {
            "related_pin_transition": clock_slew,
            "constrained_pin_transition": data_slew,
            "input_net_transition": clock_slew,
            "total_output_net_capacitance": load,
        }
        found = [tables[name].lookup(point) for tables, names in self.arcs(pin, check, clock)
                 for name in names if name in tables]
        if not found:
            return None
        return min(found) if check == "early" else max(found)

# -----------------------------------------------------------------------------
# Port reports
# -----------------------------------------------------------------------------

COLUMNS = ("Time", "Delay", "Slew", "Cap")
ROW     = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(.*)$")


# Wide numbers push the columns out of line, so the figures of a row are
# named from the right: time, delay, slew and capacitance.
def report_rows(lines):
    rows = []
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        row = dict(zip(COLUMNS, reversed([float(value) for value in match.group(1).split()])))
        text = match.group(2).strip()
        row["edge"] = text[:1] if text[:2] in ("^ ", "v ") else ""
        row["text"] = text[2:] if row["edge"] else text
        rows.append(row)
    return rows


def path_figures(block):
    start = re.search(r"^Startpoint: (\S+) \((.*)\)", block, re.M)
    end = re.search(r"^Endpoint: (\S+) \((.*)\)", block, re.M)
    delay = re.search(r"^Path Type: (max|min)", block, re.M)
    if not (start and end and delay):
        return None
    rows = report_rows(block.splitlines())
    split = next((index for index, row in enumerate(rows) if row["text"] == "data arrival time"), None)
    if split is None:
        return None
    launch, capture = rows[:split + 1], rows[split + 1:]
    arrival = launch[-1]["Time"]
    clock_port = next((row for row in launch if row["text"].endswith("(in)")), None)
    clocked_by = re.search(r"clocked by (\S+)", start.group(2) + " " + end.group(2))
    if clock_port is None or clocked_by is None:
        return None
    figures = {"clock": clocked_by.group(1), "clock_slew": clock_port.get("Slew", 0.0)}

    if "input port" in start.group(2):
        port = start.group(1)
        entry = next(row for row in launch if row["text"] == f"{port} (in)")
        edge = next((row for row in capture if row["text"].startswith("clock ")
                     and row["text"].endswith("edge)")), None)
        margin_row = next((row for row in capture if row["text"].startswith("library ")), None)
        if edge is None or margin_row is None:
            return None
        clock_pin = [row for row in capture[:capture.index(margin_row)] if row["edge"]][-1]
        latency = clock_pin["Time"] - edge["Time"]
        data = arrival - entry["Time"]
        if delay.group(1) == "max":
            check, value = "setup", data - latency - margin_row["Delay"]
        else:
            check, value = "hold", latency + margin_row["Delay"] - data
        figures.update(port=port, check=check, value=value, data_slew=entry.get("Slew", 0.0))
        return figures

    if "output port" in end.group(2):
        port = end.group(1)
        exit_row = next(row for row in launch if row["text"] == f"{port} (out)")
        edge = launch[0]
        load = [row["Cap"] for row in launch[:launch.index(exit_row)] if "Cap" in row][-1]
        check = "late" if delay.group(1) == "max" else "early"
        figures.update(port=port, check=check, value=exit_row["Time"] - edge["Time"], load=load)
        return figures
    return None


def read_ports(path):
    text = Path(path).read_text()
    found = {}
    for block in re.split(r"(?=^Startpoint: )", text, flags=re.M):
        if not block.startswith("Startpoint: "):
            continue
        figures = path_figures(block)
        if figures:
            found[(figures["port"], figures["check"])] = figures
    if not found:
        sys.exit(f"{path}: no port paths")
    return found

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def bit_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(model, ports, pattern, check):
    worst = max if check != "early" else min
    block_pins = {port for port, kind in ports
                  if kind == check and fnmatch.fnmatchcase(bit_group(port), pattern)}
    model_pins = {pin for pin in model.pins if fnmatch.fnmatchcase(bit_group(pin), pattern)
                  and any(model.arcs(pin, check, None))}
    if block_pins != model_pins:
        sys.exit(f"{pattern} {check}: only the block has {sorted(block_pins - model_pins)}, "
                 f"only the model has {sorted(model_pins - block_pins)}")
    if not block_pins:
        sys.exit(f"{pattern}: no {check} paths in the block")
    pairs = []
    for port in sorted(block_pins):
        figures = ports[(port, check)]
        liberty = model.figure(port, check, figures["clock"], figures["clock_slew"],
                               figures.get("data_slew", 0.0), figures.get("load", 0.0))
        if liberty is None:
            sys.exit(f"{port}: the model has no {check} arc from {figures['clock']}")
        pairs.append((port, liberty, figures["value"]))
    liberty = worst(pair[1] for pair in pairs)
    block = worst(pair[2] for pair in pairs)
    spread = max(abs(pair[1] - pair[2]) for pair in pairs)
    return len(pairs), liberty, block, spread


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width)
                                       for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "LIB", "PORTS", "UNDERATED"))
    args = parser.parse_args()

    digest = sha256_file(args.layout)[:12]
    main_rows = []
    derate_rows = []
    for name, liberty_path, ports_path, underated_path in args.corner:
        model = Model(liberty_path)
        ports = read_ports(ports_path)
        underated = read_ports(underated_path)
        for pattern, direction in GROUPS:
            for check, label in CHECKS[direction]:
                count, liberty, block, spread = compare(model, ports, pattern, check)
                main_rows.append([name, label, f"``{pattern}``", str(count), f"{liberty:.1f}",
                                  f"{block:.1f}", signed(liberty - block), f"{spread:.1f}"])
                if direction == "output":
                    _, _, nominal, nominal_spread = compare(model, underated, pattern, check)
                    derate_rows.append([name, label, f"``{pattern}``", f"{liberty:.1f}",
                                        f"{nominal:.1f}", signed(liberty - nominal),
                                        f"{nominal_spread:.1f}", f"{block / liberty:.3f}"])

    title = "Timing Models against the Block"
    lines = [title, "=" * len(title), "",
             f"The figures were made from the layout ``{args.layout}`` (sha256 {digest}...)",
             "by ``make views-compare``, each corner in a session of its own, from the",
             "constraints of the models. Times are in ps.",
             "",
             "The table below gives the worst figure over the pins of each group, once from",
             "the model and once from the block's own worst path of each pin. Setup and hold",
             "are taken from the capture clock arrival, the library check and the data delay,",
             "so that clock uncertainty and the reconvergence credit against the reference",
             "register stay out, as in the model. The difference is the model less the",
             "block, and the last column gives the largest difference on any single pin.",
             ""]
    lines += table("Model and block timing",
                   ["Corner", "Check", "Ports", "Pins", "Liberty", "Block", "Difference",
                    "Largest pin difference"], main_rows)
    lines += ["The table below gives clock to output again, with the block timed without its",
              "on-chip derates. The last column is the ratio of the derated block to the model.",
              ""]
    lines += table("Clock to output without derates",
                   ["Corner", "Check", "Ports", "Liberty", "Block", "Difference",
                    "Largest pin difference", "Derated ratio"], derate_rows)
    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
