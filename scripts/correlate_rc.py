#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlate_rc.py    Wire RC table fitted to extraction of layouts
# -----------------------------------------------------------------------------
"""Fit the wire RC of the estimates to extraction of routed layouts, or hold a
table to a layout that was not in the fit.

    correlate_rc.py --fit BUILD [--fit BUILD ...] --table TCL --work DIR [--reuse]
    correlate_rc.py --check BUILD [--check BUILD ...] --table TCL --work DIR [--reuse]
"""

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

from file_digest import sha256_file

ROOT = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT.parent / "flow"))
import tech  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M1", "M3", "M5", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
UPPER_LAYERS = ["M4", "M5", "M6", "M7"]

# Less routed wire than this on a layer leaves its values to the kit
MIN_ROUTED_UM = 1000.0

# Resistance of the one-direction trials, kilohm per um
BASIS_R = 0.02

# Clock trials, as factors on the clock wire and vias spread over the
# Steiner length. Each carries the signal resistance BASIS_R in both
# directions.
CLOCK_SCALES = [1.0, 0.6, 0.4, 0.25, 0.15, 0.1]

# Factors around the predicted signal scale for the trials of the whole table
SCALE_TRIALS = [0.92, 1.0, 1.08]

# Bins of the arc statistics, by lower edge
LENGTH_BINS = [0, 2, 5, 10, 20, 50, 100]
VIA_BINS = [0, 3, 6, 11, 21, 41]
MACRO_BINS = [0, 1, 5, 20, 50]
FANOUT_BINS = [1, 2, 3, 5, 9, 17]

# Paths with no more extracted wire delay than this are left out, as in the
# layout check
MIN_PATH_PS = 0.0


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


class Layout:
    """A routed layout, its work folder and what was measured on it."""

    def __init__(self, build, stage, work):
        self.build = Path(build)
        self.name = self.build.name
        self.def_file = self.build / f"{stage}.def"
        self.work = Path(work) / self.name
        self.work.mkdir(parents=True, exist_ok=True)
        if not self.def_file.exists():
            sys.exit(f"correlate_rc.py: {self.def_file} is missing")
        self.sha = sha256_file(self.def_file)[:16]
        self.routes = None

    def read_nets(self):
        self.routes = routed_lengths(self.def_file)
        self.parasitics = spef_parasitics(self.work / "extracted.spef")
        self.estimates = estimated_lengths(self.work / "estimated.txt")


# -----------------------------------------------------------------------------
# Net fits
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


def correlate(layouts):
    """Layer and estimate values fitted on the nets of every layout together."""
    table = {}
    for kind in ("SIGNAL", "CLOCK"):
        layer_rows, cut_rows, estimate_rows, capacitance, resistance = [], [], [], [], []
        for layout in layouts:
            routes, parasitics, estimates = layout.routes, layout.parasitics, layout.estimates
            nets = [name for name, record in routes.items()
                    if record["use"] == kind and name in parasitics and name in estimates
                    and parasitics[name][1] > 0]
            layer_rows += [[routes[name]["length"][layer] for layer in LAYERS] for name in nets]
            cut_rows += [[routes[name]["vias"][cut] for cut in CUTS] for name in nets]
            estimate_rows += [list(estimates[name]) for name in nets]
            capacitance += [parasitics[name][0] for name in nets]
            resistance += [parasitics[name][1] for name in nets]
        routed = numpy.asarray(layer_rows).sum(axis=0)
        steiner = numpy.asarray(estimate_rows).sum(axis=0)
        wire_rows = [a + b for a, b in zip(layer_rows, cut_rows)]
        table[kind] = {
            "nets": len(capacitance),
            "routed": dict(zip(LAYERS, routed)),
            "vias": dict(zip(CUTS, numpy.asarray(cut_rows).sum(axis=0))),
            "steiner": steiner,
            "layer_c": fit(layer_rows, capacitance),
            "layer_r": fit(wire_rows, resistance),
            "total_c": sum(capacitance),
            "total_r": sum(resistance),
        }
        entry = table[kind]
        entry["layer_c_error"] = spread(layer_rows, capacitance, entry["layer_c"])
        entry["layer_r_error"] = spread(wire_rows, resistance, entry["layer_r"])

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
# Tables
# -----------------------------------------------------------------------------


def layer_lines(table, kit_layers, rules):
    signal, clock = table["SIGNAL"], table["CLOCK"]
    lines = []
    for index, layer in enumerate(LAYERS):
        resistance = signal["layer_r"][index]
        capacitance = signal["layer_c"][index]
        if signal["routed"][layer] < MIN_ROUTED_UM:
            resistance = tech.extraction_resistance(rules, int(layer[1:]))
            capacitance = kit_layers[layer][1]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6f} -capacitance {capacitance:.6g}"
                     f"  ;# {signal['routed'][layer]:9.0f} {clock['routed'][layer]:9.0f}")
    return lines


def wire_line(kind, resistance, capacitance):
    return (f"set_wire_rc -{kind:<6} -h_resistance {resistance[0]:.6f} -v_resistance {resistance[1]:.6f} "
            f"-h_capacitance {capacitance[0]:.6f} -v_capacitance {capacitance[1]:.6f}")


def write_trial(path, table, kit_layers, kit_vias, rules, signal_r, clock_r):
    lines = layer_lines(table, kit_layers, rules)
    lines += [f"set_layer_rc -via {cut} -resistance {kit_vias[cut]:.6g}" for cut in sorted(kit_vias)]
    lines.append(wire_line("signal", signal_r, table["SIGNAL"]["estimate_c"]))
    lines.append(wire_line("clock", clock_r, table["CLOCK"]["estimate_c"]))
    Path(path).write_text("\n".join(lines) + "\n")


def table_header(path, title, script, layouts):
    """Banner of a generated table with the layouts that it was fitted on."""
    lines = [
        "# -----------------------------------------------------------------------------",
        f"# {Path(path).name}    {title} (generated)",
        "# -----------------------------------------------------------------------------",
        f"# Written by scripts/{script} from the routed layouts",
    ]
    return lines + [f"#   {layout.def_file} (sha256 {layout.sha})" for layout in layouts]


def write_table(path, table, layouts, kit_layers, kit_vias, rules, signal_r, clock_r, notes):
    signal, clock = table["SIGNAL"], table["CLOCK"]
    lines = table_header("rc_correlated.tcl", "Wire RC fitted to the block's extraction", "correlate_rc.py", layouts)
    lines += [
        f"# extracted with the kit's {Path(rules).name}. Values per um, in kilohm and fF.",
        "",
        "# Layers, fitted to each routed net's extracted resistance and capacitance",
        "# against its routed length on each layer. M1 carries no routed wire and",
        "# keeps the rules' resistance and the kit's capacitance.",
        f"#{'':<54}{'signal um':>10} {'clock um':>9}",
    ]
    lines += layer_lines(table, kit_layers, rules)
    lines += [
        "",
        "# Vias, the kit's values. Extraction takes them from here, as the rules",
        "# hold none, so they are not fitted.",
        f"#{'':<43}{'signal':>10} {'clock':>9}",
    ]
    for cut in sorted(kit_vias):
        counts = (f"  ;# {signal['vias'][cut]:9.0f} {clock['vias'][cut]:9.0f}" if cut in CUTS else "")
        lines.append(f"set_layer_rc -via {cut} -resistance {kit_vias[cut]:.6g}{counts}")
    lines += [
        "",
        "# Placement estimate, per um of its Steiner length in each direction.",
        "# Capacitance spreads each direction's fitted wire over that length, with",
        "# the pin shapes' share.",
    ]
    lines += [f"# {note}" for note in notes]
    lines.append(wire_line("signal", signal_r, signal["estimate_c"]))
    lines.append(wire_line("clock", clock_r, clock["estimate_c"]))
    lines.append("")
    Path(path).write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Runs of the timer
# -----------------------------------------------------------------------------


def openroad(layout, mode, args, **extra):
    platform = tech.platform_dir()
    environment = dict(os.environ, BUILD=str(layout.build), LAYOUT=str(layout.def_file), WORK=str(layout.work),
                       THREADS=str(args.threads), SDC=args.sdc, MODE=mode,
                       RCX_RULES=str(platform / "rcx_patterns.rules"), KIT_RC=str(platform / "setRC.tcl"),
                       PATH_COUNT=str(args.paths), TRIAL_RCS="", CLOCK_RCS="", ESTIMATE="placement")
    environment.update(extra)
    log = layout.work / f"correlate_rc_{mode}.log"
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "correlate_rc.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"correlate_rc.py: openroad failed on {layout.name}, see {log}")


def each_layout(layouts, job, jobs):
    """Runs a job on every layout, at most JOBS at once."""
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for _ in pool.map(job, layouts):
            pass


def extract(layouts, args):
    """Extraction and estimate lengths, unless --reuse finds those of the same DEF.
    A new extraction drops every trial timed on the one before."""
    def job(layout):
        stamp = layout.work / "layout.sha256"
        done = ((layout.work / "extracted.spef").exists() and (layout.work / "estimated.txt").exists()
                and stamp.exists() and stamp.read_text().strip() == layout.sha)
        if not (args.reuse and done):
            for old in layout.work.glob("*.timed"):
                old.unlink()
            openroad(layout, "extract", args)
            stamp.write_text(layout.sha + "\n")
    each_layout(layouts, job, args.jobs)


def measure(layouts, args, trials, clocked, estimate="placement"):
    """Arcs, clock arrivals and each trial's estimate on every layout. Clock
    arrivals are timed only for the trials named in CLOCKED. ESTIMATE is the
    estimate that the trials are timed on, placement or global_route."""
    def commands(path):
        return [line.split(";")[0].strip() for line in path.read_text().splitlines()
                if line.strip() and not line.startswith("#")]

    def timed(layout, trial):
        # A trial's results stand while its table's commands are those they were timed with
        done = layout.work / f"{trial}.timed"
        return (done.exists() and commands(done) == commands(layout.work / f"{trial}.tcl")
                and (layout.work / f"{trial}.arcs").exists()
                and (trial not in clocked or (layout.work / f"{trial}.clock").exists()))

    def job(layout):
        wanted = [trial for trial in trials if not (args.reuse and timed(layout, trial))]
        if wanted or not (layout.work / "arcs.txt").exists():
            files = " ".join(str(layout.work / f"{trial}.tcl") for trial in wanted)
            clocks = " ".join(str(layout.work / f"{trial}.tcl") for trial in clocked if trial in wanted)
            openroad(layout, "measure", args, TRIAL_RCS=files, CLOCK_RCS=clocks, ESTIMATE=estimate)
            for trial in wanted:
                (layout.work / f"{trial}.timed").write_text((layout.work / f"{trial}.tcl").read_text())
    each_layout(layouts, job, args.jobs)


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------


def read_arcs(layout):
    arcs = []
    for line in (layout.work / "arcs.txt").read_text().splitlines():
        if line.startswith("# capacitance_ff"):
            layout.capacitance = [float(word) for word in line.split()[2:]]
        elif line.strip() and not line.startswith("#"):
            path, net, load, fanout, dx, dy, lx, ly, extracted = line.split()
            arcs.append({"path": int(path), "net": plain(net), "load": plain(load), "fanout": int(fanout),
                         "driver": (float(dx), float(dy)), "at": (float(lx), float(ly)),
                         "extracted": float(extracted)})
    layout.arcs = arcs
    layout.macros = []
    for line in (layout.work / "macros.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            layout.macros.append([float(word) for word in line.split()[1:]])


def read_layout_arcs(layout):
    """Arcs of a layout and each path's extracted wire delay."""
    read_arcs(layout)
    layout.path_extracted = path_sums(layout, numpy.asarray([arc["extracted"] for arc in layout.arcs]))


def read_trial(layout, trial):
    values = []
    capacitance = None
    for line in (layout.work / f"{trial}.arcs").read_text().splitlines():
        if line.startswith("# capacitance_ff"):
            capacitance = [float(word) for word in line.split()[2:]]
        elif line.strip():
            values.append(float(line))
    if len(values) != len(layout.arcs):
        sys.exit(f"correlate_rc.py: {trial} of {layout.name} has {len(values)} arcs, not {len(layout.arcs)}")
    return numpy.asarray(values), capacitance


def path_sums(layout, delays):
    paths = numpy.asarray([arc["path"] for arc in layout.arcs])
    return numpy.bincount(paths, weights=delays, minlength=paths.max() + 1)


def percentile(values, share):
    """Nearest rank, as the layout figures give it."""
    ordered = numpy.sort(numpy.asarray(values))
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def statistics(extracted, estimated):
    """Signed mean, mean absolute and 95th percentile of the relative error per path."""
    keep = extracted > MIN_PATH_PS
    extracted, estimated = extracted[keep], estimated[keep]
    error = estimated / extracted - 1
    return {
        "paths": int(keep.sum()),
        "mean": error.mean(),
        "abs_mean": numpy.abs(error).mean(),
        "p95": percentile(numpy.abs(error), 0.95),
        "sum": estimated.sum() / extracted.sum() - 1,
        "abs_ps": numpy.abs(estimated - extracted).mean(),
        "p95_ps": percentile(numpy.abs(estimated - extracted), 0.95),
        "extracted_ps": extracted.mean(),
    }


def arc_statistics(layout, estimated):
    """The same figures over each distinct net arc of the paths."""
    seen = {}
    for index, arc in enumerate(layout.arcs):
        seen.setdefault((arc["net"], arc["load"]), index)
    chosen = numpy.asarray(sorted(seen.values()))
    extracted = numpy.asarray([layout.arcs[index]["extracted"] for index in chosen])
    return statistics(extracted, estimated[chosen]), chosen


def print_statistics(label, figures):
    print(f"  {label:<28} {figures['paths']:5d} {100 * figures['mean']:+8.1f}% {100 * figures['abs_mean']:8.1f}% "
          f"{100 * figures['p95']:8.1f}% {100 * figures['sum']:+8.1f}% {figures['abs_ps']:8.2f} {figures['p95_ps']:8.2f}")


def statistics_header(title):
    print(f"  {title:<28} {'count':>5} {'mean':>9} {'|mean|':>9} {'|p95|':>9} {'sum':>9} "
          f"{'|ps|':>8} {'p95 ps':>8}")


def macro_distance(layout, arc):
    best = math.inf
    for x_min, y_min, x_max, y_max in layout.macros:
        for x, y in (arc["driver"], arc["at"]):
            dx = max(x_min - x, 0.0, x - x_max)
            dy = max(y_min - y, 0.0, y - y_max)
            best = min(best, dx + dy)
    return best


def bin_of(value, edges):
    index = 0
    for number, edge in enumerate(edges):
        if value >= edge:
            index = number
    return index


def bin_label(edges, index, unit=""):
    if index + 1 < len(edges):
        return f"{edges[index]:g} to {edges[index + 1]:g}{unit}"
    return f"{edges[index]:g}{unit} and over"


def print_bins(layout, estimated):
    """Error of distinct arcs by net length, vias, distance to the SRAMs and fanout."""
    _, chosen = arc_statistics(layout, estimated)
    groups = {
        "routed length (um)": (LENGTH_BINS, lambda arc: sum(layout.routes[arc["net"]]["length"].values())),
        "vias on the net": (VIA_BINS, lambda arc: sum(layout.routes[arc["net"]]["vias"].values())),
        "distance to an SRAM (um)": (MACRO_BINS, lambda arc: macro_distance(layout, arc)),
        "fanout": (FANOUT_BINS, lambda arc: arc["fanout"]),
    }
    total_error = sum(abs(estimated[index] - layout.arcs[index]["extracted"]) for index in chosen)
    for title, (edges, measure_of) in groups.items():
        print(f"  {title:<26} {'arcs':>6} {'extracted':>10} {'estimated':>10} {'bias':>8} "
              f"{'|ps| arc':>9} {'share':>6} {'net um':>7} {'M4-M7':>6}")
        sums = {}
        for index in chosen:
            arc = layout.arcs[index]
            if arc["net"] not in layout.routes:
                continue
            lengths = layout.routes[arc["net"]]["length"]
            entry = sums.setdefault(bin_of(measure_of(arc), edges), [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += arc["extracted"]
            entry[2] += estimated[index]
            entry[3] += abs(estimated[index] - arc["extracted"])
            entry[4] += sum(lengths.values())
            entry[5] += sum(lengths[layer] for layer in UPPER_LAYERS)
        for key in sorted(sums):
            count, extracted, estimate, absolute, routed, upper = sums[key]
            bias = estimate / extracted - 1 if extracted > 0 else 0.0
            print(f"    {bin_label(edges, key):<24} {count:6d} {extracted:8.0f} ps {estimate:8.0f} ps "
                  f"{100 * bias:+7.1f}% {absolute / count:9.2f} {100 * absolute / total_error:5.1f}% "
                  f"{routed / count:7.1f} {100 * upper / max(routed, 1e-9):5.0f}%")


def clock_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            corner, check, pin, arrival = line.split()
            arrivals[(corner, check, pin)] = float(arrival)
    return arrivals


def clock_errors(layout, trial):
    """Estimated less extracted clock arrival at the capturing pins, by corner."""
    extracted = clock_arrivals(layout.work / "clock_extracted.txt")
    estimated = clock_arrivals(layout.work / f"{trial}.clock")
    errors = {}
    for key, value in extracted.items():
        if key in estimated:
            errors.setdefault(key[0], []).append(estimated[key] - value)
    return {corner: numpy.asarray(values) for corner, values in errors.items()}


# -----------------------------------------------------------------------------
# Resistance fits
# -----------------------------------------------------------------------------

# A net arc's estimated delay grows a little slower than the resistance per
# um, since the driver sees less of the far capacitance, so the horizontal
# and vertical trials do not add up to the trial with both. Their ratio still
# gives each arc's share of delay in each direction, which is used for the
# split between the directions only. The overall scale is then found on
# trials of the whole table.


def direction_shares(layout):
    horizontal, _ = read_trial(layout, "basis_h")
    vertical, _ = read_trial(layout, "basis_v")
    both, _ = read_trial(layout, f"clock_{CLOCK_SCALES[0]:g}")
    share = horizontal / numpy.maximum(horizontal + vertical, 1e-12)
    return both, share


def local_paths(layout, horizontal, vertical):
    """Path delays near the basis trial for resistance factors on each direction."""
    both, share = layout.shares
    return path_sums(layout, both * (horizontal * share + vertical * (1 - share)))


def pooled(layouts, estimate):
    extracted = numpy.concatenate([layout.path_extracted for layout in layouts])
    estimated = numpy.concatenate([estimate(layout) for layout in layouts])
    return statistics(extracted, estimated)


def zero_mean_scale(measure_at):
    low, high = 0.05, 20.0
    for _ in range(60):
        middle = math.sqrt(low * high)
        if measure_at(middle)["mean"] > 0:
            high = middle
        else:
            low = middle
    return math.sqrt(low * high)


def fit_split(layouts):
    """Ratio of horizontal to vertical resistance with the least mean path
    error on the worst of the layouts, each ratio scaled to no mean error over
    the pooled paths. The mean of a layout follows the share of its paths'
    wire delay in each direction, which the split can follow, while the spread
    within a layout comes from net length, which it cannot (RC document,
    section 6)."""
    results = []
    for ratio in numpy.exp(numpy.linspace(math.log(0.5), math.log(4.0), 61)):
        def measure_at(scale):
            return pooled(layouts, lambda layout: local_paths(layout, scale * ratio, scale))
        scale = zero_mean_scale(measure_at)
        worst = max(abs(statistics(layout.path_extracted, local_paths(layout, scale * ratio, scale))["mean"])
                    for layout in layouts)
        results.append((round(worst, 4), measure_at(scale)["abs_mean"], ratio, scale))
    for worst, spread_of, ratio, _ in (results[0], results[12], results[24], results[36], results[-1]):
        print(f"direction split h/v {ratio:.3f}: worst layout mean {100 * worst:.1f}%, "
              f"mean absolute path error {100 * spread_of:.1f}%")
    return min(results)


def interpolate_scale(layouts, trials):
    """Scale of no pooled mean error, on a log scale between measured trials."""
    points = sorted((pooled(layouts, lambda layout: path_sums(layout, read_trial(layout, name)[0]))["mean"], scale)
                    for name, scale in trials)
    if not points[0][0] < 0 < points[-1][0]:
        return None, points
    logs = [(math.log(1 + error), math.log(scale)) for error, scale in points]
    for (low_error, low_scale), (high_error, high_scale) in zip(logs, logs[1:]):
        if low_error <= 0 <= high_error:
            return math.exp(low_scale + (high_scale - low_scale) * (0 - low_error) / (high_error - low_error)), points
    return None, points


def fit_clock(layouts):
    """Clock resistance factor that gives no mean arrival error at the fast corner."""
    errors = []
    for scale in CLOCK_SCALES:
        values = numpy.concatenate([clock_errors(layout, f"clock_{scale:g}")["fast"] for layout in layouts])
        errors.append((values.mean(), scale))
    points = sorted(errors)
    if not points[0][0] < 0 < points[-1][0]:
        return None, errors
    for (low_error, low_scale), (high_error, high_scale) in zip(points, points[1:]):
        if low_error <= 0 <= high_error:
            return low_scale + (high_scale - low_scale) * (0 - low_error) / (high_error - low_error), errors
    return None, errors


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------


def print_nets(table):
    for kind, entry in table.items():
        print(f"{kind.lower()} nets {entry['nets']}, extracted {entry['total_c'] / 1000:.1f} pF, "
              f"{entry['total_r']:.0f} kohm")
        print(f"  {'layer':<6} {'routed um':>11} {'R kohm/um':>10} {'C fF/um':>9}")
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:<6} {entry['routed'][layer]:11.0f} {entry['layer_r'][index]:10.6f} "
                  f"{entry['layer_c'][index]:9.6f}")
        print("  vias " + " ".join(f"{cut} {int(entry['vias'][cut])}" for cut in CUTS))
        print("  fitted via ohm " + " ".join(f"{cut} {1000 * value:.2f}"
                                            for cut, value in zip(CUTS, entry["layer_r"][len(LAYERS):])))
        print(f"  estimate length h {entry['steiner'][0]:.0f} um, v {entry['steiner'][1]:.0f} um, "
              f"routed {sum(entry['routed'].values()):.0f} um")
        print(f"  estimate R h {entry['estimate_r'][0]:.6f} v {entry['estimate_r'][1]:.6f}, "
              f"C h {entry['estimate_c'][0]:.6f} v {entry['estimate_c'][1]:.6f}")
        for label in ("layer_c", "layer_r", "estimate_c", "estimate_r"):
            total, deviation = entry[f"{label}_error"]
            print(f"  fit {label:<11} sum {100 * total:+.2f}%, mean deviation {100 * deviation:.1f}%")


def report_table(layout, trial, label):
    """Measured statistics of one trial table on one layout."""
    estimated, capacitance = read_trial(layout, trial)
    paths = statistics(layout.path_extracted, path_sums(layout, estimated))
    arcs, _ = arc_statistics(layout, estimated)
    print_statistics(f"{label}, paths", paths)
    print_statistics(f"{label}, arcs", arcs)
    wire = capacitance[0] / layout.capacitance[0] - 1
    total = capacitance[1] / layout.capacitance[1] - 1
    print(f"  {label}, net capacitance {capacitance[1] / 1000:.1f} pF against "
          f"{layout.capacitance[1] / 1000:.1f} pF extracted, {100 * total:+.1f}% (wire {100 * wire:+.1f}%)")
    clock = clock_errors(layout, trial)
    for corner in ("fast", "slow"):
        values = clock[corner]
        print(f"  {label}, clock arrival at {corner}: mean {values.mean():+.1f} ps, "
              f"|p95| {percentile(numpy.abs(values), 0.95):.1f} ps over {len(values)} pins")
    return estimated


def layout_arguments(description):
    """Options of the layouts, the table and the timer runs, shared with the
    fit of the global-route estimate."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--fit", action="append", default=[], metavar="BUILD", help="layout to fit on")
    parser.add_argument("--check", action="append", default=[], metavar="BUILD", help="held-out layout to check")
    parser.add_argument("--table", required=True, help="table to write, or to check")
    parser.add_argument("--work", required=True, help="work folder, one subfolder a layout")
    parser.add_argument("--stage", default="6_final", help="routed stage of each build folder")
    parser.add_argument("--sdc", default="constraints/lcu_func.sdc")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--jobs", type=int, default=2, help="layouts timed at once")
    parser.add_argument("--paths", type=int, default=1000, help="worst routed paths for the wire delay")
    parser.add_argument("--reuse", action="store_true", help="reuse extractions and timing of the work folder")
    return parser


def main():
    args = layout_arguments(__doc__.splitlines()[0]).parse_args()
    if bool(args.fit) == bool(args.check):
        sys.exit("correlate_rc.py: give either --fit or --check layouts")

    platform = tech.platform_dir()
    rules = platform / "rcx_patterns.rules"
    kit_layers, kit_vias, _ = tech.platform_rc(platform / "setRC.tcl")
    layouts = [Layout(build, args.stage, args.work) for build in args.fit + args.check]
    extract(layouts, args)
    for layout in layouts:
        layout.read_nets()

    # Held-out check of a given table
    if args.check:
        for layout in layouts:
            (layout.work / "check.tcl").write_text(Path(args.table).read_text())
        measure(layouts, args, ["check"], ["check"])
        print(f"table {args.table}")
        fitted_on = re.findall(r"\(sha256 (\w+)\)", Path(args.table).read_text())
        for layout in layouts:
            read_layout_arcs(layout)
            role = "in the fit" if layout.sha in fitted_on else "held out"
            print(f"{layout.name} ({layout.def_file}, sha256 {layout.sha}), {role}")
            statistics_header("wire delay")
            estimated = report_table(layout, "check", "table")
            print_bins(layout, estimated)
        return

    # Capacitance and layer values over all layouts
    table = correlate(layouts)
    print_nets(table)
    signal, clock = table["SIGNAL"], table["CLOCK"]

    # First trials: each direction alone, both, the clock factors and the
    # table in force
    previous = Path(args.table).exists()
    trials = {
        "basis_h": ([BASIS_R, 1e-6], clock["estimate_r"]),
        "basis_v": ([1e-6, BASIS_R], clock["estimate_r"]),
    }
    for scale in CLOCK_SCALES:
        trials[f"clock_{scale:g}"] = ([BASIS_R, BASIS_R], [scale * value for value in clock["estimate_r"]])
    for layout in layouts:
        for name, (signal_r, clock_r) in trials.items():
            write_trial(layout.work / f"{name}.tcl", table, kit_layers, kit_vias, rules, signal_r, clock_r)
        if previous:
            (layout.work / "previous.tcl").write_text(Path(args.table).read_text())
    names = list(trials) + (["previous"] if previous else [])
    clocked = [name for name in names if name.startswith("clock_")] + (["previous"] if previous else [])
    measure(layouts, args, names, clocked)
    for layout in layouts:
        read_layout_arcs(layout)
        layout.shares = direction_shares(layout)
        both, share = layout.shares
        print(f"{layout.name}: {100 * (both * share).sum() / both.sum():.1f}% of the paths' estimated "
              f"wire delay on horizontal wire")

    # Split between the directions, and the clock factor
    worst, spread_best, ratio, scale = fit_split(layouts)
    print(f"direction split h/v {ratio:.3f}, predicted scale {scale:.3f} on {BASIS_R} kohm/um, "
          f"worst layout mean {100 * worst:.1f}%, mean absolute path error {100 * spread_best:.1f}%")
    clock_scale, clock_trials = fit_clock(layouts)
    for error, factor in sorted(clock_trials, key=lambda entry: -entry[1]):
        print(f"clock factor {factor:.3f}: arrival at fast {error:+.2f} ps on average")
    if clock_scale is None:
        sys.exit("correlate_rc.py: the clock trials do not bracket the extracted clock arrival")
    clock_r = [clock_scale * value for value in clock["estimate_r"]]
    print(f"clock factor {clock_scale:.3f}, resistance h {clock_r[0]:.6f} v {clock_r[1]:.6f} kohm/um")

    # Trials of the whole table around the predicted scale
    scales = []
    for factor in SCALE_TRIALS:
        name = f"scale_{factor:g}"
        resistance = [BASIS_R * scale * factor * ratio, BASIS_R * scale * factor]
        for layout in layouts:
            write_trial(layout.work / f"{name}.tcl", table, kit_layers, kit_vias, rules, resistance, clock_r)
        scales.append((name, scale * factor))
    measure(layouts, args, [name for name, _ in scales], [])
    fitted_scale, points = interpolate_scale(layouts, scales)
    for error, factor in points:
        print(f"signal scale {factor:.3f}: wire delay {100 * error:+.2f}% on average over the pooled paths")
    if fitted_scale is None:
        sys.exit("correlate_rc.py: the scale trials do not bracket the extracted wire delay")
    resistance = [BASIS_R * fitted_scale * ratio, BASIS_R * fitted_scale]
    print(f"signal resistance h {resistance[0]:.6f} v {resistance[1]:.6f} kohm/um")

    notes = [
        "Resistance is fitted on the net arcs of the worst routed paths of these",
        "layouts together. Its split between the directions gives the least mean",
        "error of the estimated wire delay per path on the worst of the layouts,",
        "and its scale no mean error over all of them. Wire and vias spread over",
        "the Steiner length would give about twice these values, but the via",
        "stacks at the pins hold much of the extracted resistance and little of",
        "the delay.",
        "Clock resistance is the fitted clock wire and vias spread the same way,",
        f"times {clock_scale:.3f}, which gives no mean error in clock arrival at the",
        "registers at the fast corner.",
    ]
    write_table(args.table, table, layouts, kit_layers, kit_vias, rules, resistance, clock_r, notes)
    print(f"wrote {args.table}")

    # The written table timed on each layout, against the one it replaces
    for layout in layouts:
        (layout.work / "fitted.tcl").write_text(Path(args.table).read_text())
    measure(layouts, args, ["fitted"], ["fitted"])
    for layout in layouts:
        print(f"{layout.name} ({layout.def_file}, sha256 {layout.sha})")
        statistics_header("wire delay")
        if previous:
            report_table(layout, "previous", "previous")
        estimated = report_table(layout, "fitted", "fitted")
        print_bins(layout, estimated)


if __name__ == "__main__":
    main()
