#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlate_rc.py    Wire RC table fitted to extraction of a layout
# -----------------------------------------------------------------------------
"""Fit the wire RC of the estimates to extraction of a routed layout.

    correlate_rc.py --build DIR --layout DEF --table TCL [--work DIR] [--reuse]
"""

import argparse
import gzip
import hashlib
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT.parent / "flow"))
import tech  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M1", "M3", "M5", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Factors on the fitted estimate resistance tried against the path delay;
# the first is the fit itself
TRIAL_SCALES = [1.0, 0.45, 0.40, 0.35, 0.30]

# Less routed wire than this on a layer leaves its values to the kit
MIN_ROUTED_UM = 1000.0


# -----------------------------------------------------------------------------
# Layout and extraction
# -----------------------------------------------------------------------------


def plain(name):
    return name.replace("\\", "")


def routed_lengths(path):
    """Routed length per layer (um), via count per cut layer and use of each net."""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    word = re.compile(r"\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)|RECT\s*\([^)]*\)|[A-Za-z]\w*")
    nets = {}
    scale = 1000.0
    inside = False
    name = None
    record = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                record = {"use": "SIGNAL", "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
                nets[name] = record
            if record is None:
                continue
            if "+ USE " in text:
                record["use"] = text.split("+ USE ")[1].split()[0]
            start = re.search(r"(?:\+ ROUTED|\bNEW)\s+(M\d)\b(.*)", text)
            if not start:
                continue
            layer = start.group(1)
            last = None
            for token in word.findall(start.group(2)):
                if token.startswith("("):
                    x, y = point.match(token).groups()
                    if last is None:
                        last = (float(x), float(y))
                        continue
                    current = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    if layer in record["length"]:
                        record["length"][layer] += (abs(current[0] - last[0]) + abs(current[1] - last[1])) / scale
                    last = current
                elif token.startswith("RECT"):
                    continue
                else:
                    via = re.match(r"VIA(\d)(\d)", token)
                    if via:
                        lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                        cut = f"V{via.group(1)}"
                        if cut in record["vias"]:
                            record["vias"][cut] += 1
                        layer = upper if layer == lower else lower
    return nets


def spef_parasitics(path):
    """Total capacitance (fF) and total resistance (kohm) of each extracted net."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        section = None
        net = None
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    nets[net][1] += float(words[3]) * r_scale
    return nets


def estimated_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        name, horizontal, vertical = line.rsplit(None, 2)
        lengths[plain(name)] = (float(horizontal), float(vertical))
    return lengths


# -----------------------------------------------------------------------------
# Fits
# -----------------------------------------------------------------------------


def fit(rows, values):
    """Non-negative least squares by dropping negative terms one at a time."""
    rows = numpy.asarray(rows, dtype=float)
    values = numpy.asarray(values, dtype=float)
    free = list(range(rows.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, free], values, rcond=None)
        if (solution >= 0).all():
            result = numpy.zeros(rows.shape[1])
            result[free] = solution
            return result
        free.pop(int(numpy.argmin(solution)))


def spread(rows, values, solution):
    rows = numpy.asarray(rows, dtype=float)
    values = numpy.asarray(values, dtype=float)
    predicted = rows @ solution
    return predicted.sum() / values.sum() - 1, numpy.mean(numpy.abs(predicted - values) / values)


def correlate(layout, spef, estimate):
    routes = routed_lengths(layout)
    parasitics = spef_parasitics(spef)
    estimates = estimated_lengths(estimate)

    table = {}
    for kind in ("SIGNAL", "CLOCK"):
        nets = [name for name, record in routes.items()
                if record["use"] == kind and name in parasitics and name in estimates
                and parasitics[name][1] > 0]
        layer_rows = [[routes[name]["length"][layer] for layer in LAYERS] for name in nets]
        cut_rows = [[routes[name]["vias"][cut] for cut in CUTS] for name in nets]
        estimate_rows = [list(estimates[name]) for name in nets]
        capacitance = [parasitics[name][0] for name in nets]
        resistance = [parasitics[name][1] for name in nets]
        routed = numpy.asarray(layer_rows).sum(axis=0)
        steiner = numpy.asarray(estimate_rows).sum(axis=0)
        table[kind] = {
            "nets": len(nets),
            "routed": dict(zip(LAYERS, routed)),
            "vias": dict(zip(CUTS, numpy.asarray(cut_rows).sum(axis=0))),
            "steiner": steiner,
            "layer_c": fit(layer_rows, capacitance),
            "layer_r": fit([a + b for a, b in zip(layer_rows, cut_rows)], resistance),
            "total_c": sum(capacitance),
            "total_r": sum(resistance),
        }
        entry = table[kind]
        entry["layer_c_error"] = spread(layer_rows, capacitance, entry["layer_c"])
        entry["layer_r_error"] = spread([a + b for a, b in zip(layer_rows, cut_rows)], resistance, entry["layer_r"])

        # The estimate's direction values spread each direction's fitted wire
        # over its estimated length. What the layers leave over (vias for
        # resistance, pin shapes for capacitance) is shared out in proportion.
        layer_r = dict(zip(LAYERS, entry["layer_r"]))
        layer_c = dict(zip(LAYERS, entry["layer_c"]))
        for label, per_layer, total in (("estimate_r", layer_r, entry["total_r"]),
                                        ("estimate_c", layer_c, entry["total_c"])):
            wire = [sum(per_layer[layer] * entry["routed"][layer] for layer in group)
                    for group in (HORIZONTAL, VERTICAL)]
            scale = total / sum(wire)
            entry[label] = [scale * wire[0] / steiner[0], scale * wire[1] / steiner[1]]
        entry["estimate_c_error"] = spread(estimate_rows, capacitance, numpy.asarray(entry["estimate_c"]))
        entry["estimate_r_error"] = spread(estimate_rows, resistance, numpy.asarray(entry["estimate_r"]))
    return table


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_table(path, table, layout, kit_layers, kit_vias, rules, delay_scale=1.0, error=0.0, paths=0):
    signal, clock = table["SIGNAL"], table["CLOCK"]
    lines = [
        "# -----------------------------------------------------------------------------",
        "# rc_correlated.tcl    Wire RC fitted to the block's extraction (generated)",
        "# -----------------------------------------------------------------------------",
        f"# Written by scripts/correlate_rc.py from {layout}",
        f"# (sha256 {digest(layout)[:16]}), extracted with the kit's {Path(rules).name}.",
        "# Values per um, in kilohm and fF.",
        "",
        "# Layers, fitted to each routed net's extracted resistance and capacitance",
        "# against its routed length on each layer. M1 carries no routed wire and",
        "# keeps the rules' resistance and the kit's capacitance.",
        f"#{'':<54}{'signal um':>10} {'clock um':>9}",
    ]
    for index, layer in enumerate(LAYERS):
        resistance = signal["layer_r"][index]
        capacitance = signal["layer_c"][index]
        if signal["routed"][layer] < MIN_ROUTED_UM:
            resistance = tech.extraction_resistance(rules, int(layer[1:]))
            capacitance = kit_layers[layer][1]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6f} -capacitance {capacitance:.6g}"
                     f"  ;# {signal['routed'][layer]:9.0f} {clock['routed'][layer]:9.0f}")
    lines += [
        "",
        "# Vias, the kit's values. Extraction takes them from here, as the rules",
        "# hold none, so they are not fitted. Each extracted via comes out within",
        "# 1 ohm of its value, the wire end past the cut.",
        f"#{'':<43}{'signal':>10} {'clock':>9}",
    ]
    for cut in sorted(kit_vias):
        counts = (f"  ;# {signal['vias'][cut]:9.0f} {clock['vias'][cut]:9.0f}" if cut in CUTS else "")
        lines.append(f"set_layer_rc -via {cut} -resistance {kit_vias[cut]:.6g}{counts}")
    lines += [
        "",
        "# Placement estimate, per um of its Steiner length in each direction.",
        "# Capacitance spreads each direction's fitted wire over that length, with",
        "# the pin shapes' share. Resistance is the fitted wire and vias so spread,",
        f"# times {delay_scale:.3f}, which brings the estimated wire delay of the {paths}",
        f"# worst routed paths to the extracted one (before {100 * error:+.1f}%). The via",
        "# stacks at the load pins hold much of the extracted resistance but little",
        "# of the delay, since each carries only its own pin's load.",
    ]
    for kind, entry in (("signal", signal), ("clock", clock)):
        scale = delay_scale
        rh, rv = (scale * value for value in entry["estimate_r"])
        ch, cv = entry["estimate_c"]
        lines.append(f"set_wire_rc -{kind:<6} -h_resistance {rh:.6f} -v_resistance {rv:.6f} "
                     f"-h_capacitance {ch:.6f} -v_capacitance {cv:.6f}")
    lines.append("")
    Path(path).write_text("\n".join(lines))


def print_summary(table):
    for kind, entry in table.items():
        print(f"{kind.lower()} nets {entry['nets']}, extracted {entry['total_c'] / 1000:.1f} pF, "
              f"{entry['total_r']:.0f} kohm")
        print(f"  {'layer':<6} {'routed um':>11} {'R kohm/um':>10} {'C fF/um':>9}")
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:<6} {entry['routed'][layer]:11.0f} {entry['layer_r'][index]:10.6f} "
                  f"{entry['layer_c'][index]:9.6f}")
        print("  vias " + " ".join(f"{cut} {int(entry['vias'][cut])}" for cut in CUTS))
        print(f"  estimate length h {entry['steiner'][0]:.0f} um, v {entry['steiner'][1]:.0f} um, "
              f"routed {sum(entry['routed'].values()):.0f} um")
        print(f"  estimate R h {entry['estimate_r'][0]:.6f} v {entry['estimate_r'][1]:.6f}, "
              f"C h {entry['estimate_c'][0]:.6f} v {entry['estimate_c'][1]:.6f}")
        for label in ("layer_c", "layer_r", "estimate_c", "estimate_r"):
            total, deviation = entry[f"{label}_error"]
            print(f"  fit {label:<11} sum {100 * total:+.2f}%, mean deviation {100 * deviation:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder holding tech/tech.tcl")
    parser.add_argument("--layout", required=True, help="routed DEF")
    parser.add_argument("--table", required=True, help="table to write")
    parser.add_argument("--work", help="folder for the extraction, default BUILD/correlation")
    parser.add_argument("--sdc", default="constraints/lcu_func.sdc")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--paths", type=int, default=1000, help="worst routed paths for the wire delay")
    parser.add_argument("--reuse", action="store_true", help="fit an earlier extraction of the work folder")
    args = parser.parse_args()

    platform = tech.platform_dir()
    rules = platform / "rcx_patterns.rules"
    kit_layers, kit_vias, _ = tech.platform_rc(platform / "setRC.tcl")
    work = Path(args.work or Path(args.build) / "correlation")
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, BUILD=args.build, LAYOUT=args.layout, WORK=str(work),
                       THREADS=str(args.threads), SDC=args.sdc, RCX_RULES=str(rules),
                       KIT_RC=str(platform / "setRC.tcl"), PATH_COUNT=str(args.paths))

    def openroad(mode, **extra):
        with open(work / f"correlate_rc_{mode}.log", "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "correlate_rc.tcl")],
                                    env=dict(environment, MODE=mode, **extra),
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status:
            sys.exit(f"correlate_rc.py: openroad failed, see {work / f'correlate_rc_{mode}.log'}")

    # Extraction and lengths, then the fit
    if not args.reuse:
        openroad("extract")
    table = correlate(args.layout, work / "extracted.spef", work / "estimated.txt")
    print_summary(table)

    # Wire delay of the worst paths for several factors on the fitted
    # resistance. Delay grows a little slower than resistance, since the
    # drivers see less of the far capacitance, so the factor that zeroes the
    # mean error is interpolated on a log scale between the trials.
    trials = [work / f"trial_rc_{index}.tcl" for index in range(len(TRIAL_SCALES))]
    for trial, scale in zip(trials, TRIAL_SCALES):
        write_table(trial, table, args.layout, kit_layers, kit_vias, rules, scale)
    openroad("delay", TRIAL_RCS=" ".join(str(trial) for trial in trials))
    errors = []
    for trial, scale in zip(trials, TRIAL_SCALES):
        timed = [(extracted, estimated) for extracted, estimated in read_paths(trial.with_suffix(".paths"))
                 if extracted > 0]
        errors.append(sum(estimated / extracted - 1 for extracted, estimated in timed) / len(timed))
        print(f"wire delay at factor {scale:.3f}: {100 * errors[-1]:+.1f}% on average over {len(timed)} paths")
    points = sorted(zip(errors, TRIAL_SCALES))
    if not points[0][0] < 0 < points[-1][0]:
        sys.exit("correlate_rc.py: the trial factors do not bracket the extracted wire delay")
    logs = [(math.log(1 + error), math.log(scale)) for error, scale in points]
    for (low_error, low_scale), (high_error, high_scale) in zip(logs, logs[1:]):
        if low_error <= 0 <= high_error:
            scale = math.exp(low_scale + (high_scale - low_scale) * (0 - low_error) / (high_error - low_error))
    print(f"factor {scale:.3f}")
    write_table(args.table, table, args.layout, kit_layers, kit_vias, rules, scale, errors[0], len(timed))

def read_paths(path):
    paths = []
    for line in Path(path).read_text().splitlines():
        if not line.startswith("#") and line.strip():
            _, extracted, estimated = line.split()
            paths.append((float(extracted), float(estimated)))
    return paths

if __name__ == "__main__":
    main()
