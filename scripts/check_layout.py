#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_layout.py    Layout targets that sign-off does not measure
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT.parent / "flow"))
import check_floorplan  # noqa: E402
import tech             # noqa: E402

WIRE_DELAY_TOLERANCE = 0.05
NET_CAP_TOLERANCE    = 0.10
ROUTED_WORSE_PS      = 15.0
ROUTED_BETTER_PS     = 60.0
CLOCKS               = ["clk", "ring_clk"]
CORNERS              = ["slow", "typical", "fast"]
MODES                = ["func", "shift"]
PIN_KINDS            = ["register", "gate", "sram", "buffer", "other"]
SLEW_RANKS           = 20
CHECKS               = ["outline", "slvt", "slew", "correlation", "capacitance", "margin"]
DEFAULT_SDC          = sorted((ROOT.parent / "constraints").glob("*.sdc"))

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and not line.startswith("#"):
            figures[words[0]] = words[1].strip()
    return figures


def number(figures, name):
    if name not in figures:
        raise KeyError(f"figure {name} is missing")
    return float(figures[name])


def read_paths(path):
    paths = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        _, arcs, extracted, estimated = line.split()
        paths.append((int(arcs), float(extracted), float(estimated)))
    return paths


def setup_margin(report):
    match = re.search(r"^setup margin\s+(-?[\d.]+) ps", Path(report).read_text(), re.M)
    if not match:
        raise KeyError(f"no setup margin in {report}")
    return float(match.group(1))


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_outline(report, floorplan_def, stage_def):
    library = check_floorplan.read_library()
    check_floorplan.check_utilization(report, check_floorplan.Design(floorplan_def), library)
    check_floorplan.check_aspect(report, check_floorplan.Design(stage_def))


def check_slvt(report, stage_def):
    try:
        tech.vt_share(stage_def)
        report.check("slvt share", True, f"at most {100 * tech.SLVT_MAX_SHARE:.0f}% of the cells")
    except SystemExit as stop:
        report.check("slvt share", False, str(stop))


def clock_slew_limits(sdc_files):
    """Clock-path transition limits in ps, with the file that sets each."""
    limits = []
    for path in sdc_files:
        for line in Path(path).read_text().splitlines():
            line = line.split("#", 1)[0]
            if not (re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line):
                continue
            values = [word for word in line.split()[1:] if not word.startswith(("-", "["))]
            try:
                limits.append((float(values[0]), Path(path).name))
            except (IndexError, ValueError):
                raise ValueError(f"cannot read the limit of '{line.strip()}' in {Path(path).name}")
    return limits


def slow_clock_pins(slews, mode, corner, limit):
    """Ranked pins of one mode and corner over the limit, and whether the ranking may go on past them."""
    ranked = []
    for rank in range(1, SLEW_RANKS + 1):
        slew, pin = slews.get(f"clock_slew_rank.{mode}.{corner}.{rank}", "").partition(" ")[::2]
        if not pin:
            break
        ranked.append((float(slew), pin))
    if not ranked:
        raise KeyError(f"figures clock_slew_rank.{mode}.{corner} are missing")
    over = [(slew, pin) for slew, pin in ranked if slew > limit]
    return over, len(over) == SLEW_RANKS


def check_clock_slew(report, sdc_files, figures, slews):
    limits = clock_slew_limits(sdc_files)
    if not limits:
        print(f"N/A   {'clock slew':<14} the constraints set no clock-path slew limit")
        return
    limit, source = min(limits)
    if figures.get("parasitics") != "extracted":
        print(f"N/A   {'clock slew':<14} needs a routed and extracted layout")
        return
    if not slews:
        report.check("clock slew", False, f"limit {limit:g} ps set in {source}, but no slew figures given")
        return

    worst = None
    over = []
    print(f"      {'mode':<6} {'corner':<8} " + " ".join(f"{kind:>9}" for kind in PIN_KINDS) + f" {'pins':>7}")
    for mode in MODES:
        pins = sum(int(number(slews, f"clock_pins.{mode}.{kind}")) for kind in PIN_KINDS)
        if not int(number(slews, f"clock_pins.{mode}.register")):
            raise ValueError(f"the slew figures of mode {mode} reach no register")
        missed = int(number(slews, f"clock_pins.{mode}.missed"))
        if missed:
            raise ValueError(f"the slew figures of mode {mode} miss {missed} clock pins, "
                             f"{slews.get(f'clock_pin_missed.{mode}.1', '?')} first")
        for corner in CORNERS:
            prefix = f"clock_slew_ps.{mode}.{corner}"
            cells = [f"{number(slews, f'{prefix}.{kind}.max'):6.1f} ps" if f"{prefix}.{kind}.max" in slews
                     else f"{'-':>9}" for kind in PIN_KINDS]
            print(f"      {mode:<6} {corner:<8} " + " ".join(cells) + f" {pins:7d}")
            unmeasured = int(number(slews, f"clock_pins.{mode}.{corner}.unmeasured"))
            if unmeasured:
                raise ValueError(f"{unmeasured} clock pins have no slew in mode {mode} at the {corner} corner")
            slew = number(slews, f"{prefix}.all.max")
            if worst is None or slew > worst[0]:
                worst = (slew, slews.get(f"clock_slew_pin.{mode}.{corner}.all", "?"), mode, corner)
            pins_over, more = slow_clock_pins(slews, mode, corner, limit)
            if slew > limit and not pins_over:
                raise ValueError(f"the ranked pins of mode {mode} at the {corner} corner "
                                 f"leave out its worst, {slew:.1f} ps")
            over += [(pin, mode, corner, pin_slew, more) for pin_slew, pin in pins_over]

    if over:
        for pin, mode, corner, slew, _ in over:
            print(f"      over   {pin} ({mode}, {corner}) {slew:.1f} ps")
        pin, mode, corner, slew, _ = over[0]
        count = f"{len(over)}{' or more' if any(more for *_, more in over) else ''}"
        report.check("clock slew", False, f"{count} clock pin slews over {limit:g} ps ({source}), "
                                          f"first {pin} ({mode}, {corner}) {slew:.1f} ps")
        return
    slew, pin, mode, corner = worst
    report.check("clock slew", True, f"worst {slew:.1f} ps at {pin} ({mode}, {corner}), "
                                     f"limit {limit:g} ps in {source}")


def print_clocks(figures):
    if "skew_ps.clk.slow" not in figures:
        print(f"N/A   {'clock trees':<14} no clock tree in this layout")
        return
    print(f"      {'clock':<10} {'corner':<8} {'insertion min':>14} {'insertion max':>14} {'skew':>8}")
    for clock in CLOCKS:
        for corner in CORNERS:
            early = number(figures, f"insertion_min_ps.{clock}.{corner}")
            late = number(figures, f"insertion_max_ps.{clock}.{corner}")
            skew = number(figures, f"skew_ps.{clock}.{corner}")
            print(f"      {clock:<10} {corner:<8} {early:11.1f} ps {late:11.1f} ps {skew:5.1f} ps")


def check_wire_delay(report, figures, paths):
    timed = [(extracted, estimated) for _, extracted, estimated in paths if extracted > 0]
    if len(timed) < number(figures, "correlation_paths") * 0.9 or not timed:
        report.check("wire delay", False, f"only {len(timed)} of {len(paths)} paths carry wire delay")
    else:
        errors = [(estimated - extracted) / extracted for extracted, estimated in timed]
        mean = sum(errors) / len(errors)
        spread = sum(abs(error) for error in errors) / len(errors)
        total = sum(estimated for _, estimated in timed) / sum(extracted for extracted, _ in timed) - 1
        detail = f"mean deviation {100 * spread:.1f}%, sum {100 * total:+.1f}%"
        if "wire_delay_error_pct.abs_p95" in figures:
            detail += (f", 95th percentile {number(figures, 'wire_delay_error_pct.abs_p95'):.1f}%"
                       f" ({number(figures, 'wire_delay_error_ps.abs_p95'):.1f} ps)")
        report.check("wire delay", abs(mean) <= WIRE_DELAY_TOLERANCE,
                     f"estimate {100 * mean:+.1f}% on average over {len(timed)} worst routed paths, "
                     f"limit {100 * WIRE_DELAY_TOLERANCE:.0f}% ({detail})")
        if "clock_arrival_error_ps.fast.mean" in figures:
            print(f"INFO  {'clock arrival':<14} estimate against extraction at the fast corner "
                  f"{number(figures, 'clock_arrival_error_ps.fast.mean'):+.1f} ps on average, "
                  f"95th percentile {number(figures, 'clock_arrival_error_ps.fast.abs_p95'):.1f} ps")


# The global-route estimate, on which the route stage repairs, is judged
# from the figures of the same paths, as the placement estimate is from its
# path file
def check_global_route_wire_delay(report, figures):
    mean = number(figures, "global_route_wire_delay_error_pct.mean")
    report.check("wire delay GR", abs(mean) <= 100 * WIRE_DELAY_TOLERANCE,
                 f"global-route estimate {mean:+.1f}% on average over the same paths, "
                 f"limit {100 * WIRE_DELAY_TOLERANCE:.0f}% (mean deviation "
                 f"{number(figures, 'global_route_wire_delay_error_pct.abs_mean'):.1f}%, 95th percentile "
                 f"{number(figures, 'global_route_wire_delay_error_pct.abs_p95'):.1f}% "
                 f"({number(figures, 'global_route_wire_delay_error_ps.abs_p95'):.1f} ps))")


def check_net_cap(report, label, estimated, estimated_wire, figures):
    extracted = number(figures, "net_cap_ff.extracted")
    error = estimated / extracted - 1
    wire_error = estimated_wire / number(figures, "wire_cap_ff.extracted") - 1
    report.check(label, abs(error) <= NET_CAP_TOLERANCE,
                 f"estimate {estimated / 1000:.1f} pF against {extracted / 1000:.1f} pF extracted, "
                 f"{100 * error:+.1f}%, limit {100 * NET_CAP_TOLERANCE:.0f}% (wire alone {100 * wire_error:+.1f}%)")


def check_correlation(report, figures, paths, wire_delay=True):
    if wire_delay:
        check_wire_delay(report, figures, paths)
        check_global_route_wire_delay(report, figures)
    check_net_cap(report, "net cap", number(figures, "net_cap_ff.estimated"),
                  number(figures, "wire_cap_ff.estimated"), figures)
    check_net_cap(report, "net cap GR", number(figures, "global_route_net_cap_ff.estimated"),
                  number(figures, "global_route_wire_cap_ff.estimated"), figures)


def check_margins(report, figures, cts_figures, margin):
    routed = number(figures, "setup_wns_ps.slow")
    cts = number(cts_figures, "setup_wns_ps.slow")
    expected = cts - margin
    change = routed - expected
    ok = -ROUTED_WORSE_PS <= change <= ROUTED_BETTER_PS
    report.check("stage margin", ok,
                 f"routed WNS {routed:.1f} ps against post-CTS {cts:.1f} ps less its {margin:.0f} ps margin, "
                 f"{change:+.1f} ps, allowed -{ROUTED_WORSE_PS:.0f} to +{ROUTED_BETTER_PS:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Hold a layout stage to the targets that sign-off leaves out")
    parser.add_argument("--figures", required=True, help="figures of the stage from layout_figures.tcl")
    parser.add_argument("--def", dest="stage_def", help="DEF of the stage, for aspect and SLVT share")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--cts-figures", help="figures of the clock tree stage, for the stage margin")
    parser.add_argument("--cts-report", help="slack report of the clock tree stage, which gives its margin")
    parser.add_argument("--sdc", nargs="*", default=DEFAULT_SDC, help="constraints searched for a clock slew limit")
    parser.add_argument("--slews", nargs="*", default=[], help="clock slew figures of each mode from clock_slew.tcl")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS, metavar="CHECK",
                        help=f"checks to run, of: {', '.join(CHECKS)}")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--pending", default=str(ROOT.parent / "signoff" / "pending"),
                        help="pending list whose rows without a colon name open checks")
    args = parser.parse_args()

    report = check_floorplan.Report(args.pending)
    lines = []
    original = sys.stdout

    class Tee:
        def write(self, text):
            lines.append(text)
            original.write(text)

        def flush(self):
            original.flush()

    sys.stdout = Tee()
    try:
        figures = read_figures(args.figures)
        print(f"layout {figures.get('layout', args.figures)}, parasitics {figures.get('parasitics')}")
        if "outline" in args.only and args.floorplan and args.stage_def:
            check_outline(report, args.floorplan, args.stage_def)
        if "slvt" in args.only and args.stage_def:
            check_slvt(report, args.stage_def)
        if "slew" in args.only:
            slews = {}
            for path in args.slews:
                slews.update(read_figures(path))
            check_clock_slew(report, args.sdc, figures, slews)
        print_clocks(figures)
        extracted = figures.get("parasitics") == "extracted"
        # capacitance alone leaves out the wire delay half of the correlation
        correlation = "correlation" in args.only or "capacitance" in args.only
        if correlation and extracted:
            check_correlation(report, figures, read_paths(Path(args.figures).with_suffix(".paths")),
                              wire_delay="correlation" in args.only)
        elif correlation:
            print(f"N/A   {'correlation':<14} needs a routed and extracted layout")
        if "margin" in args.only and extracted:
            if not (args.cts_figures and args.cts_report):
                raise KeyError("the stage margin needs --cts-figures and --cts-report")
            check_margins(report, figures, read_figures(args.cts_figures), setup_margin(args.cts_report))
        elif "margin" in args.only:
            print(f"N/A   {'stage margin':<14} needs a routed and extracted layout")
    except (KeyError, OSError, ValueError) as error:
        report.check("figures", False, f"cannot run: {error}")
    status = report.finish()
    sys.stdout = original

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
