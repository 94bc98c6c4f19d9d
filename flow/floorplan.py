#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py    Outline, macro places and pin order
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import tech  # noqa: E402

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

UTILIZATION    = 0.56      # scan-inserted cells and macros over core
CORE_MARGIN    = 2.16      # die edge to core edge, um, on rows and M4 tracks
HALO           = 2.16      # free of rows around each macro, um
BANK_CHANNEL   = 15.12     # least room between the pin edges of two bank macros, um
WAIT_CHANNEL   = 10.80     # between the pin edges of two wait macros, um
WEST_DENSITY   = 0.45      # placement density that sizes the west band
WEST_BAND_MIN  = 20.0      # least room for the ring and scan pins, um
PIN_STRIP      = 2.16      # kept for hold buffers beside each macro's pin edge, um

PIN_LENGTH     = 0.20
PIN_WIDTH      = 0.024
WEST_LAYER     = "M4"
EDGE_LAYER     = "M5"      # north and south edges
EDGE_PIN_PITCH = 0.192     # ring and scan pins, four M5 tracks

# M5 straps of the power grid, a VDD and VSS pair per pitch from the core's
# west edge, as flow/pdn.tcl lays them
STRAP_OFFSET = 0.3
STRAP_WIDTH  = 0.12
STRAP_SPACE  = 0.072
STRAP_PITCH  = 5.4
STRAP_SHIFT  = 60          # most sites a macro moves to keep straps off its pin strip

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PORTS      = 4

# Core outline, frozen at the second RTL freeze: 179.496 x 225.720 um, sized
# for 56% utilization of the scan-inserted cells and macros at aspect 1.26:1.
# It does not follow the netlist, so the die stays as planned when synthesis
# moves the cell area. A row count of 4 mod 8 puts the flipped north macros
# flush with the core top and their M4 pins on track.
CORE_SITES = 3324
CORE_ROWS  = 836

# M4 and M5 tracks as the platform's track script lays them
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}

BANK_MASTER, WAIT_MASTER = tech.MACROS

# Units that lie in the west band, next to their pins
WEST_UNITS = ("g_port", "u_switch", "u_grant_switch", "u_ring_node", "u_ring_bridge", "u_regs", "u_reset")

# Scan twin of each flop that synthesis may use; SDFH has QN only
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# -----------------------------------------------------------------------------
# Library and netlist
# -----------------------------------------------------------------------------


def read_lef_sizes(lef_dir):
    sizes = {}
    pattern = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
    for lef in sorted(Path(lef_dir).glob("*.lef")):
        for match in pattern.finditer(lef.read_text()):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_instances(netlist, sizes):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    found = []
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in sizes:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def scan_master(master):
    base, _, flavour = master.partition("_ASAP7_75t_")
    twin = SCAN_TWIN.get(base)
    return f"{twin}_ASAP7_75t_{flavour}" if twin else master


# -----------------------------------------------------------------------------
# Grid helpers
# -----------------------------------------------------------------------------


def snap_down(value, pitch, offset=0.0):
    return round(math.floor((value - offset) / pitch + 1e-6) * pitch + offset, 3)


def snap_up(value, pitch, offset=0.0):
    return round(math.ceil((value - offset) / pitch - 1e-6) * pitch + offset, 3)


def snap_near(value, pitch, offset=0.0):
    return round(round((value - offset) / pitch) * pitch + offset, 3)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return snap_near(value, pitch, offset)


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------


def outline():
    width = round(CORE_SITES * SITE_WIDTH, 3)
    height = round(CORE_ROWS * ROW_HEIGHT, 3)
    return width, height, CORE_ROWS


# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------


def strap_spans(core):
    core_x0, _, core_x1, _ = core
    spans = []
    x = core_x0 + STRAP_OFFSET
    while x < core_x1:
        spans.append((x, x + 2 * STRAP_WIDTH + STRAP_SPACE))
        x += STRAP_PITCH
    return spans


def clear_of_straps(columns, widths, core):
    """Moves the macros by whole sites until no strap pair crosses the pin
    strip in front of a pin edge. The strip has rows, and a strap's via stacks
    on every rail there block the M4 tracks that the pins leave on. Columns are
    placed from the west, each as near its derived place as the ones before
    allow, and the search backs up where a column finds no place."""
    spans = strap_spans(core)
    core_x0, _, core_x1, _ = core
    least = (None, BANK_CHANNEL, 2 * HALO, WAIT_CHANNEL, 2 * HALO, BANK_CHANNEL)
    steps = sorted(range(-STRAP_SHIFT, STRAP_SHIFT + 1), key=lambda step: (abs(step), step))

    def clear(edge):
        return all(edge + PIN_STRIP <= x0 or x1 <= edge for x0, x1 in spans)

    def place(index, moved):
        if index == len(columns):
            return moved
        width = widths[index]
        for step in steps:
            west = round(columns[index] + step * SITE_WIDTH, 3)
            if west + width > core_x1 + 1e-6:
                continue
            if index == 0 and west < core_x0 + WEST_BAND_MIN + HALO:
                continue
            if index and west - (moved[-1] + widths[index - 1]) < least[index] - 1e-6:
                continue
            edge = west + width + HALO if index % 2 == 0 else west - HALO - PIN_STRIP
            if clear(edge):
                found = place(index + 1, moved + [west])
                if found:
                    return found
        return None

    moved = place(0, [])
    if not moved:
        sys.exit("floorplan: no macro places keep the straps off the pin strips")
    return moved


def macro_rows(instances, sizes, core, west_area):
    core_x0, core_y0, core_x1, core_y1 = core
    bank_width, macro_height = sizes[BANK_MASTER]
    wait_width, _ = sizes[WAIT_MASTER]

    banks = {}
    waits = {}
    for master, name in instances:
        if master == BANK_MASTER:
            banks[int(re.search(r"g_bank\W*(\d+)", name).group(1))] = name
        elif master == WAIT_MASTER:
            waits[int(re.search(r"g_wait\W*(\d+)", name).group(1))] = name
    if sorted(banks) != list(range(8)) or sorted(waits) != list(range(4)):
        sys.exit(f"floorplan: expected banks 0..7 and waits 0..3, found {sorted(banks)} {sorted(waits)}")

    # The west band holds its units at a lower density than the core, since
    # every port and the switch's fan-out start there. The two gaps between
    # pairs face the macros' unpinned edges and keep only the halos, so the
    # width left over goes to the two bank channels.
    west_band = max(WEST_BAND_MIN, west_area / (WEST_DENSITY * (core_y1 - core_y0)))
    fixed = 4 * bank_width + 2 * wait_width + 2 * BANK_CHANNEL + WAIT_CHANNEL + 2 * 2 * HALO + HALO
    spare = (core_x1 - core_x0) - west_band - fixed
    if spare < 0:
        sys.exit(f"floorplan: macro rows need {fixed + west_band:.1f} um, core is {core_x1 - core_x0} um wide")
    bank_channel = BANK_CHANNEL + spare / 2
    gap = 2 * HALO

    columns = []
    x = core_x0 + west_band + HALO
    for width, channel in ((bank_width, bank_channel), (wait_width, WAIT_CHANNEL), (bank_width, bank_channel)):
        west = snap_down(x, SITE_WIDTH, core_x0) if not columns else snap_up(x, SITE_WIDTH, core_x0)
        east = snap_down(west + width + channel, SITE_WIDTH, core_x0)
        columns += [west, east]
        x = east + width + gap
    columns[-1] = snap_down(core_x1 - bank_width, SITE_WIDTH, core_x0)
    columns = clear_of_straps(columns, (bank_width, bank_width, wait_width, wait_width, bank_width, bank_width),
                              core)
    west_band = round(columns[0] - HALO - core_x0, 3)

    # South row N/FN, north row FS/S: left macro of a pair has its pins east
    south_y = core_y0
    north_y = round(core_y1 - macro_height, 3)
    order = [("bank", 0, 1), ("wait", 0, 1), ("bank", 2, 3)]
    places = []
    for row, y, orients in (("south", south_y, ("MY", "R0")), ("north", north_y, ("R180", "MX"))):
        for pair, (kind, first, second) in enumerate(order):
            offset = 0 if row == "south" else (4 if kind == "bank" else 2)
            table = banks if kind == "bank" else waits
            master = BANK_MASTER if kind == "bank" else WAIT_MASTER
            for side, index in enumerate((first, second)):
                x = columns[2 * pair + side]
                places.append((table[index + offset], master, x, y, orients[side]))
    return places, west_band, columns


def pin_strips(macros, sizes):
    """Strips in front of the macro pins, outside the halos."""
    strips = []
    for left, right in zip(macros[0::2], macros[1::2]):
        _, master, left_x, y, _ = left
        width, height = sizes[master]
        channel_x0 = left_x + width + HALO
        channel_x1 = right[2] - HALO
        strip = min(PIN_STRIP, (channel_x1 - channel_x0) / 2)
        for x0 in (channel_x0, channel_x1 - strip):
            strips.append((round(x0, 3), y, round(x0 + strip, 3), round(y + height, 3)))
    return strips


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def west_pin_order():
    groups = []
    for port in range(PORTS):
        groups.append([f"req{port}_valid", *bus(f"req{port}_data", 48), f"req{port}_ready",
                       f"gnt{port}_valid", *bus(f"gnt{port}_data", 32), f"gnt{port}_ready"])
    # Clock and reset sit in the middle of the edge, between ports 1 and 2
    return groups[0] + groups[1] + ["clk", "rst_n"] + groups[2] + groups[3]


def ring_pin_order():
    return (["ring_clk", "ring_rst_n", "ring_in_valid", *bus("ring_in_data", 44), "ring_in_ready",
             "ring_out_valid", *bus("ring_out_data", 44), "ring_out_ready"])


def scan_pin_order():
    return ["scan_en"] + [name for chain in range(8) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]


def pins(die, core, west_band, macro_height):
    _, die_y1 = die
    core_x0, core_y0, _, core_y1 = core
    places = []

    # West edge, north to south along the band between the macro rows, so
    # that no port's logic sits in the pockets beside the macros
    names = west_pin_order()
    north = core_y1 - macro_height - HALO
    south = core_y0 + macro_height + HALO
    pitch = (north - south) / (len(names) - 1)
    if pitch < 2 * TRACKS[WEST_LAYER][1]:
        sys.exit(f"floorplan: west pins {pitch:.3f} um apart, too close")
    for index, name in enumerate(names):
        y = on_track(north - index * pitch, WEST_LAYER)
        places.append((name, WEST_LAYER, PIN_LENGTH / 2, y, PIN_LENGTH, PIN_WIDTH))

    # North and south edges over the west band, from the west corner, on the
    # M5 tracks that no strap takes
    spans = strap_spans(core)
    for names, y in ((ring_pin_order(), die_y1 - PIN_LENGTH / 2), (scan_pin_order(), PIN_LENGTH / 2)):
        x = on_track(core_x0 + 1.0, EDGE_LAYER)
        for name in names:
            while any(x0 - EDGE_PIN_PITCH / 2 < x < x1 + EDGE_PIN_PITCH / 2 for x0, x1 in spans):
                x = round(x + TRACKS[EDGE_LAYER][1], 3)
            if x > core_x0 + west_band:
                sys.exit(f"floorplan: {len(names)} pins do not fit over the west band")
            places.append((name, EDGE_LAYER, x, y, PIN_WIDTH, PIN_LENGTH))
            x = round(x + EDGE_PIN_PITCH, 3)
    return places


# -----------------------------------------------------------------------------
# Parameter file
# -----------------------------------------------------------------------------


def write_parameters(path, figures, die, core, macros, strips, pin_places):
    lines = ["# floorplan parameters, written by flow/floorplan.py", ""]
    for key, value in figures.items():
        lines.append(f"set floorplan_{key:<14} {value}")
    lines += ["", f"set die_area  {{0 0 {die[0]} {die[1]}}}",
              f"set core_area {{{' '.join(str(v) for v in core)}}}",
              f"set macro_halo {HALO}", "", "set macro_places {"]
    lines += [f"  {{{{{name}}} {master} {x} {y} {orient}}}" for name, master, x, y, orient in macros]
    lines += ["}", "", "set pin_strips {"]
    lines += [f"  {{{x0} {y0} {x1} {y1}}}" for x0, y0, x1, y1 in strips]
    lines += ["}", "", "set pin_places {"]
    lines += [f"  {{{name} {layer} {x} {y} {w} {h}}}" for name, layer, x, y, w, h in pin_places]
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan from the synthesized netlist")
    build = os.environ.get("BUILD", "build/lcu")
    parser.add_argument("--netlist", default=f"{build}/1_synth.v")
    parser.add_argument("--output", default=f"{build}/floorplan_parameters.tcl")
    args = parser.parse_args()

    sizes = read_lef_sizes(tech.platform_dir() / "lef")
    instances = read_instances(args.netlist, sizes)
    macro_area = 0.0
    cell_area = 0.0
    scan_area = 0.0
    west_area = 0.0
    for master, name in instances:
        width, height = sizes[master]
        if master in (BANK_MASTER, WAIT_MASTER):
            macro_area += width * height
            continue
        twin_width, twin_height = sizes[scan_master(master)]
        cell_area += width * height
        scan_area += twin_width * twin_height
        if name.startswith(WEST_UNITS):
            west_area += twin_width * twin_height

    width, height, rows = outline()
    die = (round(width + 2 * CORE_MARGIN, 3), round(height + 2 * CORE_MARGIN, 3))
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + width, 3), round(CORE_MARGIN + height, 3))
    macros, west_band, columns = macro_rows(instances, sizes, core, west_area)
    pin_places = pins(die, core, west_band, sizes[BANK_MASTER][1])

    figures = {
        "cells": len(instances) - 12,
        "cell_area": round(cell_area, 1),
        "scan_area": round(scan_area, 1),
        "macro_area": round(macro_area, 1),
        "core_width": width,
        "core_height": height,
        "core_rows": rows,
        "utilization": round((scan_area + macro_area) / (width * height), 4),
        "aspect": round(height / width, 3),
        "west_area": round(west_area, 1),
        "west_band": west_band,
        "bank_channel": round(columns[1] - columns[0] - sizes[BANK_MASTER][0], 3),
        "pair_gap": round(columns[2] - columns[1] - sizes[BANK_MASTER][0], 3),
    }
    write_parameters(args.output, figures, die, core, macros, pin_strips(macros, sizes), pin_places)
    for key, value in figures.items():
        print(f"{key:<12} {value}")


if __name__ == "__main__":
    main()
