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
capacitance, and a resistance factor for each of four groups, the lower
layers (M1 to M3) and the upper ones (M4 to M7) in each direction. The ratio
of lower to upper gives the least mean absolute error of the wire delay per
path, the ratio of horizontal to vertical the least mean error on the worst
of the layouts, and the scale no mean error over all of them. Vias keep the
kit's values, which extraction reads too. Paths, net arcs and the worst-arc rule are those of the layout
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
GROUPS = {"lower_h": ["M2"], "lower_v": ["M1", "M3"], "upper_h": ["M4", "M6"], "upper_v": ["M5", "M7"]}

# Resistance of a group left out of a trial, as a factor on its values
ABSENT = 1e-6

# Ratios of the lower to the upper and of the horizontal to the vertical
# resistance factor searched for the split
RATIOS = [math.exp(math.log(0.25) + step * math.log(16.0) / 80) for step in range(81)]
DIRECTION_RATIOS = [math.exp(math.log(0.5) + step * math.log(4.0) / 40) for step in range(41)]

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


def group_shares(layout):
    """Each arc's share of delay in each group, from the trials of each group
    alone. Timed alone, a group reads more delay than its part in the whole,
    because the driver sees less of the wire behind its resistance, so only
    the shares are taken and the whole comes from the reference trial."""
    alone = {group: rc.read_trial(layout, f"gr_{group}_alone")[0] for group in list(GROUPS) + ["vias"]}
    total = numpy.maximum(sum(alone.values()), 1e-12)
    return {group: delay / total for group, delay in alone.items()}


def path_parts(layout):
    """Wire delay of each path from each group in the reference trial."""
    return {group: rc.path_sums(layout, layout.reference * share) for group, share in layout.shares.items()}


def group_factors(lower, direction, scale):
    """Factors of the four groups from the two ratios and the scale."""
    return {"lower_h": scale * lower * direction, "lower_v": scale * lower,
            "upper_h": scale * direction, "upper_v": scale}


def fit_split(layouts):
    """Ratios of the resistance factors and the scale of no pooled mean error,
    on a model linear in each group's factor around the reference trial. For each ratio of horizontal to vertical, the ratio of
    lower to upper has the least mean absolute path error; of those, the one
    with the least mean error on the worst layout is taken. The mean of a
    layout follows the share of its paths' wire delay in each direction."""
    parts, extracted, owners = [], [], []
    for index, layout in enumerate(layouts):
        keep = layout.path_extracted > rc.MIN_PATH_PS
        part = path_parts(layout)
        parts.append({group: values[keep] for group, values in part.items()})
        extracted.append(layout.path_extracted[keep])
        owners.append(numpy.full(keep.sum(), index))
    part = {group: numpy.concatenate([entry[group] for entry in parts]) for group in parts[0]}
    extracted = numpy.concatenate(extracted)
    owners = numpy.concatenate(owners)
    vias = part["vias"] / extracted
    results = []
    for direction in DIRECTION_RATIOS:
        best = None
        for lower in RATIOS:
            factors = group_factors(lower, direction, 1.0)
            wire = sum(factors[group] * part[group] for group in GROUPS) / extracted
            scale = (1 - vias.mean()) / wire.mean()
            if scale <= 0:
                continue
            error = scale * wire + vias - 1
            spread = numpy.abs(error).mean()
            if best is None or spread < best[0]:
                best = (spread, lower, scale, error)
        if best is None:
            continue
        spread, lower, scale, error = best
        worst = max(abs(error[owners == index].mean()) for index in range(len(layouts)))
        results.append((round(worst, 4), spread, lower, direction, scale))
    if not results:
        sys.exit("fit_global_route_rc.py: no split gives a positive resistance")
    for worst, spread, lower, direction, _ in (results[0], results[10], results[20], results[30], results[-1]):
        print(f"split h/v {direction:.3f}, lower/upper {lower:.3f}: worst layout mean {100 * worst:.1f}%, "
              f"mean absolute path error {100 * spread:.1f}% on the model")
    return min(results)


def fit(layouts, args, base):
    # First trials: each resistance group alone
    names = []
    for group in list(GROUPS) + ["vias"]:
        factors = {name: (1.0 if name == group else ABSENT) for name in GROUPS}
        name = f"gr_{group}_alone"
        text = trial_text(base, factors, 1.0, 1.0 if group == "vias" else ABSENT)
        for layout in layouts:
            (layout.work / f"{name}.tcl").write_text(text)
        names.append(name)
    measure(layouts, args, names)

    # Capacitance: the extracted wire capacitance over the estimated, pooled
    for layout in layouts:
        rc.read_layout_arcs(layout)
    extracted_wire = sum(layout.capacitance[0] for layout in layouts)
    estimated_wire = sum(rc.read_trial(layout, names[0])[1][0] for layout in layouts)
    capacitance = extracted_wire / estimated_wire
    print(f"capacitance factor {capacitance:.4f}: estimated wire {estimated_wire / 1000:.1f} pF "
          f"against {extracted_wire / 1000:.1f} pF extracted")

    # Reference: every layer at its value, with the capacitance factor
    text = trial_text(base, {group: 1.0 for group in GROUPS}, capacitance)
    for layout in layouts:
        (layout.work / "gr_reference.tcl").write_text(text)
    measure(layouts, args, ["gr_reference"])
    for layout in layouts:
        layout.reference = rc.read_trial(layout, "gr_reference")[0]
        layout.shares = group_shares(layout)

    worst, spread, lower, direction, scale = fit_split(layouts)
    print(f"resistance split lower/upper {lower:.3f}, h/v {direction:.3f}, predicted scale {scale:.3f}, "
          f"worst layout mean {100 * worst:.1f}%, mean absolute path error {100 * spread:.1f}% "
          f"on the model")

    # Trials of the whole table around the predicted scale
    scales = []
    for factor in SCALE_TRIALS:
        name = f"gr_scale_{factor:g}"
        factors = group_factors(lower, direction, scale * factor)
        for layout in layouts:
            (layout.work / f"{name}.tcl").write_text(trial_text(base, factors, capacitance))
        scales.append((name, scale * factor))
    measure(layouts, args, [name for name, _ in scales])
    fitted_scale, points = rc.interpolate_scale(layouts, scales)
    for error, factor in points:
        print(f"upper vertical factor {factor:.3f}: wire delay {100 * error:+.2f}% on average over the pooled paths")
    if fitted_scale is None:
        sys.exit("fit_global_route_rc.py: the scale trials do not bracket the extracted wire delay")
    factors = group_factors(lower, direction, fitted_scale)
    print("resistance factors " + " ".join(f"{group} {value:.4f}" for group, value in factors.items())
          + f", capacitance factor {capacitance:.4f}")
    notes = [
        "The global-route estimate reads these layer values, the placement",
        "estimate the wire values of the placement table. Each layer's value of",
        "that table (at the right of each line) is scaled: resistance by",
        f"{factors['lower_h']:.4f} on M2, {factors['lower_v']:.4f} on M1 and M3, "
        f"{factors['upper_h']:.4f} on M4 and M6 and",
        f"{factors['upper_v']:.4f} on M5 and M7, capacitance by {capacitance:.4f}.",
        "The capacitance factor gives the extracted wire capacitance of these",
        "layouts together. The ratio of lower to upper resistance gives the",
        "least mean absolute error of the wire delay per path over the 1,000",
        "worst routed paths of each, the ratio of horizontal to vertical the",
        "least mean error on the worst layout, and the scale no mean error over",
        "all of them. Global routes run longer than the detailed ones and reach",
        "pins through the gcell centres, which the factors of the lower layers",
        "take back. Vias keep the kit's values.",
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
