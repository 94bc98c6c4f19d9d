#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fit_global_route_rc.py    Layer RC of the global-route estimate
# -----------------------------------------------------------------------------
"""Fit the per-layer resistance and capacitance that the global-route estimate
reads to extraction of routed layouts, or hold a fitted table to layouts that
were not in the fit.

    fit_global_route_rc.py --fit BUILD [--fit BUILD ...] [--check BUILD ...]
                           --table TCL --work DIR [--reuse]
    fit_global_route_rc.py --check BUILD [--check BUILD ...] --table TCL --work DIR [--reuse]

The layer values of the placement table (flow/rc_correlated.tcl) are fitted
to each routed net's extracted resistance and capacitance against its routed
length. Global routes run longer than the detailed routes and connect pins
through the gcell centres, so the global-route estimate with those values
reads wire delay and wire capacitance high. This script scales them: one
factor on the capacitance of every layer, which gives the extracted wire
capacitance, and one resistance factor for M1 to M3 and one for M4 to M7,
whose ratio gives the least mean absolute error of the wire delay per path
and whose scale no mean error. Vias keep the kit's values, which extraction
reads too. Paths, net arcs and the worst-arc rule are those of the layout
check (scripts/correlate_rc.tcl).
"""

import math
import re
import sys
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
import correlate_rc as rc  # noqa: E402

LOWER = ["M1", "M2", "M3"]
UPPER = ["M4", "M5", "M6", "M7"]
GROUPS = {"lower": LOWER, "upper": UPPER}

# Resistance of a group left out of a trial, as a factor on its values
ABSENT = 1e-6

# Capacitance factors of the first trials; delay is close to linear in each
CAPACITANCE_TRIALS = [1.0, 0.5]

# Ratios of the lower to the upper resistance factor searched for the split
RATIOS = [math.exp(math.log(0.25) + step * math.log(16.0) / 80) for step in range(81)]

# Factors around the predicted scale for the trials of the whole table
SCALE_TRIALS = [0.92, 1.0, 1.08]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------


def base_values(path):
    """Layer and via values and the wire lines of the placement table."""
    layers, vias, wire_rc = rc.tech.platform_rc(Path(path))
    missing = [layer for layer in LOWER + UPPER if layer not in layers]
    if missing or set(wire_rc) != {"signal", "clock"}:
        sys.exit(f"fit_global_route_rc.py: {path} lacks the values of {' '.join(missing) or 'the wires'}")
    wires = [f"set_wire_rc -{kind} " + " ".join(f"{option} {value:.6g}" for option, value in wire_rc[kind].items())
             for kind in ("signal", "clock")]
    return layers, vias, wires


def layer_values(base, factors, capacitance):
    """Scaled layer values; M1 keeps the capacitance it has, which stands for none."""
    layers, _, _ = base
    values = {}
    for group, names in GROUPS.items():
        for layer in names:
            resistance, wire_c = layers[layer]
            values[layer] = (resistance * factors[group], wire_c if layer == "M1" else wire_c * capacitance)
    return values


def table_text(base, layers, via_factor=1.0):
    """A whole table to time: the given layer values, the vias and the
    placement lines."""
    _, vias, wires = base
    lines = [f"set_layer_rc -layer {layer} -resistance {r:.6g} -capacitance {c:.6g}"
             for layer, (r, c) in layers.items()]
    lines += [f"set_layer_rc -via {cut} -resistance {value * via_factor:.6g}" for cut, value in sorted(vias.items())]
    return "\n".join(lines + wires) + "\n"


def trial_text(base, factors, capacitance, via_factor=1.0):
    """A trial: the placement table's layers scaled."""
    return table_text(base, layer_values(base, factors, capacitance), via_factor)


def table_layers(path):
    """Layer values of a fitted table."""
    layers, _, _ = rc.tech.platform_rc(Path(path))
    missing = [layer for layer in LOWER + UPPER if layer not in layers]
    if missing:
        sys.exit(f"fit_global_route_rc.py: {path} has no values for {' '.join(missing)}")
    return layers


def write_table(path, base_path, layouts, base, factors, capacitance, notes):
    layers, _, _ = base
    lines = rc.table_header("rc_global_route.tcl", "Layer RC of the global-route estimate",
                            "fit_global_route_rc.py", layouts)
    lines += [
        f"# and the layer values of {Path(base_path).name}. Values per um, in kilohm and fF.",
        "",
    ]
    lines += [f"# {note}" for note in notes]
    lines.append(f"#{'':<60}{'placement table':>18}")
    for layer, (resistance, wire_c) in layer_values(base, factors, capacitance).items():
        r0, c0 = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6f} -capacitance {wire_c:.6g}"
                     f"  ;# {r0:.6f} {c0:.6g}")
    lines.append("")
    Path(path).write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------


def measure(layouts, args, trials, clocked=()):
    rc.measure(layouts, args, trials, list(clocked), estimate="global_route")


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------


def group_models(layout):
    """Each arc's delay per resistance group as a line in the capacitance factor."""
    models = {}
    low, high = CAPACITANCE_TRIALS[-1], CAPACITANCE_TRIALS[0]
    for group in list(GROUPS) + ["vias"]:
        at_high, _ = rc.read_trial(layout, f"gr_{group}_c{high:g}")
        at_low, _ = rc.read_trial(layout, f"gr_{group}_c{low:g}")
        slope = (at_high - at_low) / (high - low)
        models[group] = (slope, at_high - slope * high)
    return models


def path_parts(layout, capacitance):
    """Wire delay of each path from each group at a capacitance factor."""
    return {group: rc.path_sums(layout, slope * capacitance + offset)
            for group, (slope, offset) in layout.models.items()}


def fit_split(layouts, capacitance):
    """Ratio of the lower to the upper factor of least mean absolute path error,
    with the scale of no pooled mean error, on the linear model."""
    extracted = numpy.concatenate([layout.path_extracted for layout in layouts])
    keep = extracted > rc.MIN_PATH_PS
    parts = [path_parts(layout, capacitance) for layout in layouts]
    lower = numpy.concatenate([part["lower"] for part in parts])[keep]
    upper = numpy.concatenate([part["upper"] for part in parts])[keep]
    vias = numpy.concatenate([part["vias"] for part in parts])[keep]
    extracted = extracted[keep]
    results = []
    for ratio in RATIOS:
        wire = (ratio * lower + upper) / extracted
        scale = (1 - (vias / extracted).mean()) / wire.mean()
        if scale <= 0:
            continue
        error = scale * wire + vias / extracted - 1
        results.append((numpy.abs(error).mean(), ratio, scale))
    if not results:
        sys.exit("fit_global_route_rc.py: no split gives a positive resistance")
    return min(results)


def fit(layouts, args, base):
    # First trials: each resistance group alone at two capacitance factors
    names = []
    for capacitance in CAPACITANCE_TRIALS:
        for group in list(GROUPS) + ["vias"]:
            factors = {name: (1.0 if name == group else ABSENT) for name in GROUPS}
            name = f"gr_{group}_c{capacitance:g}"
            text = trial_text(base, factors, capacitance, 1.0 if group == "vias" else ABSENT)
            for layout in layouts:
                (layout.work / f"{name}.tcl").write_text(text)
            names.append(name)
    measure(layouts, args, names)
    for layout in layouts:
        rc.read_layout_arcs(layout)
        layout.models = group_models(layout)

    # Capacitance: the extracted wire capacitance over the estimated, pooled
    extracted_wire = sum(layout.capacitance[0] for layout in layouts)
    estimated_wire = sum(rc.read_trial(layout, names[0])[1][0] for layout in layouts)
    capacitance = extracted_wire / estimated_wire
    print(f"capacitance factor {capacitance:.4f}: estimated wire {estimated_wire / 1000:.1f} pF "
          f"against {extracted_wire / 1000:.1f} pF extracted")

    spread, ratio, scale = fit_split(layouts, capacitance)
    print(f"resistance split lower/upper {ratio:.3f}, predicted scale {scale:.3f}, "
          f"mean absolute path error {100 * spread:.1f}% on the linear model")

    # Trials of the whole table around the predicted scale
    scales = []
    for factor in SCALE_TRIALS:
        name = f"gr_scale_{factor:g}"
        factors = {"lower": ratio * scale * factor, "upper": scale * factor}
        for layout in layouts:
            (layout.work / f"{name}.tcl").write_text(trial_text(base, factors, capacitance))
        scales.append((name, scale * factor))
    measure(layouts, args, [name for name, _ in scales])
    fitted_scale, points = rc.interpolate_scale(layouts, scales)
    for error, factor in points:
        print(f"upper factor {factor:.3f}: wire delay {100 * error:+.2f}% on average over the pooled paths")
    if fitted_scale is None:
        sys.exit("fit_global_route_rc.py: the scale trials do not bracket the extracted wire delay")
    factors = {"lower": ratio * fitted_scale, "upper": fitted_scale}
    print(f"resistance factors lower {factors['lower']:.4f} upper {factors['upper']:.4f}, "
          f"capacitance factor {capacitance:.4f}")
    notes = [
        "The global-route estimate reads these layer values, the placement",
        "estimate the wire values of the placement table. Each layer's value of",
        "that table (at the right of each line) is scaled: resistance by",
        f"{factors['lower']:.4f} on M1 to M3 and {factors['upper']:.4f} on M4 to M7, "
        f"capacitance by {capacitance:.4f}.",
        "The capacitance factor gives the extracted wire capacitance of these",
        "layouts together. The ratio of the resistance factors gives the least",
        "mean absolute error of the wire delay per path over the 1,000 worst",
        "routed paths of each, and their scale no mean error. Global routes run",
        "longer than the detailed ones and reach pins through the gcell centres,",
        "so the factors lie below one. Vias keep the kit's values.",
    ]
    return factors, capacitance, notes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = rc.layout_arguments(__doc__.splitlines()[0])
    parser.add_argument("--base", default="flow/rc_correlated.tcl", help="placement table with the layer values")
    args = parser.parse_args()
    if not args.fit and not args.check:
        sys.exit("fit_global_route_rc.py: give --fit or --check layouts")

    base = base_values(args.base)
    fitting = [rc.Layout(build, args.stage, args.work) for build in args.fit]
    held_out = [rc.Layout(build, args.stage, args.work) for build in args.check]
    rc.extract(fitting + held_out, args)

    if fitting:
        factors, capacitance, notes = fit(fitting, args, base)
        write_table(args.table, args.base, fitting, base, factors, capacitance, notes)
        print(f"wrote {args.table}")

    # The table timed on every layout, with the clock arrival at the registers
    text = table_text(base, table_layers(args.table))
    everything = fitting + held_out
    for layout in everything:
        (layout.work / "gr_table.tcl").write_text(text)
    measure(everything, args, ["gr_table"], ["gr_table"])
    fitted_on = re.findall(r"\(sha256 (\w+)\)", Path(args.table).read_text())
    print(f"table {args.table}")
    for layout in everything:
        rc.read_layout_arcs(layout)
        role = "in the fit" if layout.sha in fitted_on else "held out"
        print(f"{layout.name} ({layout.def_file}, sha256 {layout.sha}), {role}")
        rc.statistics_header("wire delay, global route")
        rc.report_table(layout, "gr_table", "table")


if __name__ == "__main__":
    main()
