#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# integration_tables.py    Generated tables of the integration notes
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import sys
import tomllib
from pathlib import Path

from file_digest import sha256_file

ROOT   = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "lcu.toml"

FINAL_STAGE  = "6_final"
SCAN_REPORT  = f"reports/checks/{FINAL_STAGE}_scan.txt"
STITCH_LOG   = "logs/4_cts.log"
SCAN_EN_TREE = "reports/3_place_scan.rpt"
CORNER_ORDER = ["SS", "TT", "FF"]
EDGE_MARGIN  = 1.0      # um from the die edge for a pin to count as on it
SHORT_HASH   = 12

PORTS = 4
INTERFACES = (
    [(f"Request {port}", [f"req{port}_valid", f"req{port}_data", f"req{port}_ready"]) for port in range(PORTS)]
    + [(f"Grant {port}", [f"gnt{port}_valid", f"gnt{port}_data", f"gnt{port}_ready"]) for port in range(PORTS)]
    + [("Ring in",  ["ring_in_valid", "ring_in_data", "ring_in_ready"]),
       ("Ring out", ["ring_out_valid", "ring_out_data", "ring_out_ready"]),
       ("Clocks",   ["clk", "ring_clk"]),
       ("Resets",   ["rst_n", "ring_rst_n"]),
       ("Scan",     ["scan_en", "scan_in", "scan_out"])]
)

# DEF orientations as maps of a shape offset
ORIENTS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"integration_tables: {message}")


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------


def read_def_pins(path):
    """Die box and the pins of a DEF, with their shapes in um."""
    units = die = None
    section = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            section.append(line)
    if units is None or die is None or len(die) != 4 or not section:
        fail(f"{path} has no units, die area or PINS section")
    die = tuple(value / units for value in die)

    pins = {}
    for record in "".join(section).split(";"):
        tokens = re.findall(r"[()]|[^\s()]+", record)
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "place": None})
            if word == "LAYER":
                start = tokens.index("(", index)
                box = [int(tokens[start + offset]) for offset in (1, 2, 5, 6)]
                ports[-1]["shapes"].append((tokens[index + 1], box))
            elif word in ("POLYGON", "VIA"):
                fail(f"pin {tokens[1]} has a {word.lower()} shape, which is not read")
            elif word in ("FIXED", "PLACED", "COVER"):
                if not ports:
                    fail(f"pin {tokens[1]} is placed with no shape")
                ports[-1]["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 1
        for port in ports:
            if port["place"] is None:
                fail(f"pin {tokens[1]} is not placed")
            x, y, orient = port["place"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [ORIENTS[orient](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
                xs = sorted(x + cx for cx, _ in corners)
                ys = sorted(y + cy for _, cy in corners)
                pin["shapes"].append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
        pins[tokens[1]] = pin
    return die, pins


def pin_edge(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_MARGIN else "inside"


def along_edge(shape, edge):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 5e-4 else f"{low:.3f} to {high:.3f}"


# -----------------------------------------------------------------------------
# Pin tables
# -----------------------------------------------------------------------------


def signal_rows(die, pins):
    ports = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, {})[bit] = pin

    rows = []
    for interface, names in INTERFACES:
        for base in names:
            bits = ports.pop(base, None)
            if bits is None:
                fail(f"the layout has no port {base}")
            if None not in bits and sorted(bits) != list(range(len(bits))):
                fail(f"port {base} has bits {sorted(bits)}, not 0 to {len(bits) - 1}")
            directions = {pin["direction"] for pin in bits.values()}
            if len(directions) != 1:
                fail(f"port {base} mixes directions {sorted(directions)}")
            shapes = [pin["shapes"][0] for pin in bits.values() if pin["shapes"]]
            if len(shapes) != len(bits):
                fail(f"port {base} has bits without a pin shape")
            edges = sorted({pin_edge(shape, die) for shape in shapes})
            layers = sorted({shape[0] for shape in shapes})
            positions = [along_edge(shape, edges[0]) for shape in shapes] if len(edges) == 1 else []
            width = len(bits)
            rows.append([interface, base if None in bits else f"{base}[{width - 1}:0]",
                         {"INPUT": "in", "OUTPUT": "out"}.get(directions.pop(), "inout"), str(width),
                         ", ".join(layers), ", ".join(edges), span(positions) if positions else "several edges"])
    if ports:
        fail(f"ports in no interface: {', '.join(sorted(ports))}")
    return rows


def supply_rows(pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
        if vertical:
            widths = [x1 - x0 for _, x0, _, x1, _ in shapes]
            centres = sorted((x0 + x1) / 2 for _, x0, _, x1, _ in shapes)
            extent = span([y for _, _, y0, _, y1 in shapes for y in (y0, y1)])
        else:
            widths = [y1 - y0 for _, _, y0, _, y1 in shapes]
            centres = sorted((y0 + y1) / 2 for _, _, y0, _, y1 in shapes)
            extent = span([x for _, x0, _, x1, _ in shapes for x in (x0, x1)])
        pitches = [high - low for low, high in zip(centres, centres[1:])]
        rows.append([name, pin["use"].lower(), ", ".join(layers), "vertical" if vertical else "horizontal",
                     str(len(shapes)), span(widths), span(pitches) if pitches else "-",
                     span(centres), extent])
    if not rows:
        fail("the layout has no supply pins")
    return rows


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        fail(f"the report has no figure {name}")
    return value


def check_item(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail(f"the report's check {check} has no item {name}")


def parse(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        fail(f"cannot read {what} from '{text}'")
    return match


def layout_hash(report, build):
    """SHA-256 of the build's final DEF, which must be the report's."""
    config = tomllib.loads(CONFIG.read_text())
    signed = config["files"]["def"]
    layout = Path(build) / Path(signed).name
    if not layout.is_file():
        fail(f"no layout {layout}")
    digest = sha256_file(layout)
    if report["inputs"].get(signed) != digest:
        fail(f"{layout} is not the layout that the report signed off ({signed})")
    return layout, digest


def corners_of(names):
    known = [corner for corner in CORNER_ORDER if corner in names]
    return known + sorted(set(names) - set(known))


def clock_rows(report, modes):
    pattern = re.compile(rf"^clock_arrival_(\w+?)_({'|'.join(map(re.escape, modes))})_([A-Z]+)_ns$")
    arrivals = {}
    for name, value in report["figures"].items():
        match = pattern.match(name)
        if match:
            arrivals[match.groups()] = value
    if not arrivals:
        fail("the report has no clock_arrival figures")
    clocks = sorted({clock for clock, _, _ in arrivals})
    corners = corners_of({corner for _, _, corner in arrivals})

    insertion, skew = [], []
    for clock in clocks:
        for mode in modes:
            insertion_row, skew_row = [f"``{clock}``", mode], [f"``{clock}``", mode]
            for corner in corners:
                value = arrivals.get((clock, mode, corner))
                if value is None:
                    fail(f"the report has no clock_arrival_{clock}_{mode}_{corner}_ns")
                insertion_row.append(f"{value * 1000:.1f}")
                text = check_item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}")
                spread = float(parse(r"^([\d.eE+-]+) ns", text, "a port skew").group(1))
                skew_row.append(f"{spread * 1000:.1f}")
            insertion.append(insertion_row)
            skew.append(skew_row)
    return corners, insertion, skew


def power_rows(report):
    total = check_item(report, "power", "total")
    run = parse(r"on the run (\S+), mode (\w+), corner (\w+)", total, "the power run")
    groups = [("Clock tree", "clock_power_mw"), ("Registers", "sequential_power_mw"),
              ("Logic", "combinational_power_mw"), ("SRAM macros", "macro_power_mw"), ("Total", "power_mw")]
    power = [[label, f"{figure(report, name):.2f}"] for label, name in groups]
    power.append(["Leakage, part of the total", f"{figure(report, 'leakage_power_mw'):.2f}"])

    drops = []
    for item in report["checks"].get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = parse(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                      item["text"], "an IR drop")
        percent, limit, millivolts, instance, x, y = match.groups()
        drops.append([item["name"].split("/", 1)[1], f"{float(percent):.2f}", f"{float(millivolts):.2f}", limit,
                      f"``{instance}``", f"{float(x):.1f}, {float(y):.1f}"])
    if not drops:
        fail("the report has no IR drop items")
    supply = figure(report, "ir_drop_mv") / figure(report, "ir_drop_pct") / 10
    workload = (figure(report, "workload_ns") / 1000, figure(report, "workload_energy_nj"))
    return run.groups(), power, drops, supply, workload


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------


def scan_rows(build, scan_width):
    build = Path(build)
    for name in (SCAN_REPORT, STITCH_LOG, SCAN_EN_TREE):
        if not (build / name).is_file():
            fail(f"no {build / name}; the layout and its scan check must have run")

    stitched = {int(chain): int(count) for chain, count in
                re.findall(r"^scan order: chain (\d+) holds (\d+) flops", (build / STITCH_LOG).read_text(), re.M)}
    flushed = re.findall(r"^(PASS|FAIL)\s+chain (\d+)\s+(\S+)\s+(\d+) flops\s+(\d+) inversions"
                         r"\s+(\d+) bits checked, (\d+) wrong",
                         (build / SCAN_REPORT).read_text(), re.M)
    tree = parse(r"scan_en tree: (\d+) buffers, largest fanout (\d+)", (build / SCAN_EN_TREE).read_text(),
                 "the scan_en tree")

    rows = []
    for verdict, chain, clock, flops, inversions, checked, wrong in flushed:
        chain = int(chain)
        if stitched.get(chain) != int(flops):
            fail(f"chain {chain} was stitched with {stitched.get(chain)} flops, the scan check traced {flops}")
        rows.append([str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"``{clock}``",
                     f"{int(flops):,}", "inverted" if int(inversions) % 2 else "true",
                     f"{verdict.lower()}, {int(checked):,} bits, {wrong} wrong"])
    chains = sorted(int(row[0]) for row in rows)
    if chains != list(range(scan_width)) or sorted(stitched) != chains:
        fail(f"scan_in is {scan_width} bits wide, the scan check traced chains {chains}, "
             f"the stitch log shows {sorted(stitched)}")
    return rows, [int(value) for value in tree.groups()]


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------


def simple_table(caption, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, line(headers), rule, *map(line, rows), rule]


def block(name, lines):
    return [f".. {name} begin", "", *lines, "", f".. {name} end", ""]


def main():
    parser = argparse.ArgumentParser(description="Write the generated tables of the integration notes")
    parser.add_argument("--build", required=True, help="build folder of the routed layout")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run on that layout")
    parser.add_argument("--run", required=True, help='run that made the layout, such as "run 006"')
    parser.add_argument("--output", required=True, help="RST file to write")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    layout, digest = layout_hash(report, args.build)
    die, pins = read_def_pins(layout)
    modes = [mode["name"] for mode in tomllib.loads(CONFIG.read_text())["mode"]]
    label = f"{args.run}, layout {digest[:SHORT_HASH]}"

    signals = signal_rows(die, pins)
    scan_width = next(int(row[3]) for row in signals if row[1].startswith("scan_in"))
    supplies = supply_rows(pins)
    corners, insertion, skew = clock_rows(report, modes)
    chains, (tree_buffers, tree_fanout) = scan_rows(args.build, scan_width)
    (power_run, power_mode, power_corner), power, drops, supply, (workload_us, energy_nj) = power_rows(report)

    command = shlex.join(["python3", "scripts/integration_tables.py", "--build", args.build,
                          "--report", args.report, "--run", args.run, "--output", args.output])
    lines = [
        ".. -----------------------------------------------------------------------------",
        ".. integration_tables.rst    Generated by scripts/integration_tables.py",
        ".. -----------------------------------------------------------------------------",
        ".. Generated file, do not edit. Written by",
        f"..   {command}",
        f".. Layout {layout.name} SHA-256 {digest}",
        f".. Sign-off report verdict {report.get('verdict', 'unknown')}",
        "",
    ]

    outline = [["Die", f"{figure(report, 'die_width_um'):.3f}", f"{figure(report, 'die_height_um'):.3f}",
                f"{figure(report, 'die_area_um2'):,.1f}"],
               ["Core", f"{figure(report, 'core_width_um'):.3f}", f"{figure(report, 'core_height_um'):.3f}",
                f"{figure(report, 'core_area_um2'):,.1f}"]]
    lines += block("outline", simple_table(
        f"Outline ({label})", ["Box", "Width (um)", "Height (um)", "Area (um2)"], outline))

    lines += block("pins", simple_table(
        f"Signal pins ({label})",
        ["Interface", "Port", "Direction", "Width", "Layer", "Edge", "Position (um)"], signals))

    lines += block("supply", simple_table(
        f"Supply pins ({label})",
        ["Net", "Use", "Layer", "Stripes", "Count", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"],
        supplies))

    lines += block("insertion", simple_table(
        f"Mean clock arrival at the registers in ps ({label})", ["Clock", "Mode", *corners], insertion))

    lines += block("skew", simple_table(
        f"Largest offset of a port register from the mean arrival in ps ({label})", ["Clock", "Mode", *corners], skew))

    lines += block("scan", simple_table(
        f"Scan chains ({label})", ["Chain", "Input", "Output", "Clock", "Flops", "Output data", "Flush"], chains)
        + ["", f"The ``scan_en`` tree of {args.run} holds {tree_buffers:,} buffers with a largest fanout of "
               f"{tree_fanout}."])

    lines += block("power", simple_table(
        f"Power in mW, {power_run}, mode {power_mode}, corner {power_corner} ({label})",
        ["Group", "Power (mW)"], power)
        + ["", f"The run lasts {workload_us:.2f} us and takes {energy_nj:,.1f} nJ in {args.run}."])

    lines += block("drop", simple_table(
        f"Static IR drop at {supply:.2f} V from the M9 pins ({label})",
        ["Net", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst instance", "At x, y (um)"], drops))

    output = Path(args.output)
    partial = output.with_name(output.name + ".partial")
    partial.write_text("\n".join(lines))
    os.replace(partial, output)
    print(f"wrote {output} from {layout} ({digest[:SHORT_HASH]}) and {args.report}")


if __name__ == "__main__":
    main()
