#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_margins.py    Stage slack table of a layout run
# -----------------------------------------------------------------------------
"""Write the slack of each layout stage of a run into the Stage Margins document.

    stage_margins.py --build DIR --signoff REPORT.json --run NAME [--doc RST | --print]
"""

import argparse
import json
import re
import sys
from pathlib import Path

from file_digest import sha256_file

ROOT = Path(__file__).resolve().parent.parent
DOC = ROOT / "doc" / "stage_margins.rst"
BEGIN = ".. stage table begins"
END = ".. stage table ends"

# Stage reports in flow order. The global-route report holds the slack before
# and after its repair, one block each.
STAGES = [
    ("Placement", "3_place_slack.rpt", 0, "Placement estimate, ideal clocks"),
    ("Clock tree", "4_cts_slack.rpt", 0, "Placement estimate"),
    ("Global route, before repair", "5_route_global_slack.rpt", 0, "Global-route estimate"),
    ("Global route, after repair", "5_route_global_slack.rpt", 1, "Global-route estimate"),
    ("Routed", "5_route_slack.rpt", 0, "Extraction"),
    ("Routed repair", "6_final_slack.rpt", 0, "Extraction"),
]

# Order of the per-corner group blocks in a stage report
CORNER_BLOCKS = [("max", "slow"), ("max", "fast"), ("min", "slow"), ("min", "fast")]


# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------


def summary_blocks(text):
    """Worst slack and TNS of each summary block, in the order written."""
    blocks = []
    current = None
    for line in text.splitlines():
        match = re.match(r"^(worst slack|tns) (max|min) (-?[\d.]+)$", line.strip())
        if not match:
            continue
        kind, check, value = match.groups()
        key = ("wns" if kind == "worst slack" else "tns", check)
        if current is None or key in current:
            current = {}
            blocks.append(current)
        current[key] = float(value)
    return blocks


def group_blocks(text):
    """Worst group slack of each per-corner block, keyed by check and corner."""
    worst = []
    for block in re.findall(r"^Group\s+Slack\s*\n-+\n(.*?)(?:\n\s*\n|\Z)", text, re.M | re.S):
        values = [float(line.split()[-1]) for line in block.splitlines() if line.strip()]
        worst.append(min(values))
    if not worst:
        return {}
    if len(worst) != len(CORNER_BLOCKS):
        sys.exit(f"stage_margins.py: {len(worst)} group blocks, expected {len(CORNER_BLOCKS)}")
    return dict(zip(CORNER_BLOCKS, worst))


def stage_row(reports, name, file, index, basis):
    path = reports / file
    if not path.exists():
        sys.exit(f"stage_margins.py: {path} is missing")
    text = path.read_text()
    blocks = summary_blocks(text)
    if index >= len(blocks):
        sys.exit(f"stage_margins.py: {path} has no summary block {index + 1}")
    summary = blocks[index]
    corners = group_blocks(text) if index == 0 else {}

    # Without a block per corner the summary gives the worst of both corners
    row = {"stage": name, "basis": basis}
    row["setup_wns"] = corners.get(("max", "slow"), summary.get(("wns", "max")))
    row["hold_wns"] = corners.get(("min", "fast"), summary.get(("wns", "min")))
    row["setup_tns"] = summary.get(("tns", "max"))
    row["hold_tns"] = summary.get(("tns", "min"))
    row["per_corner"] = bool(corners)
    return row


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------


def signoff_row(report, mode):
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}

    def worst(checks, corner):
        values = []
        for check in checks:
            item = items.get(f"{check}/{mode}/{corner}")
            if item is None:
                sys.exit(f"stage_margins.py: the sign-off report has no item {check}/{mode}/{corner}")
            values.append(1000 * float(item["text"].split()[0]))
        return min(values)

    # The report gives no TNS. With no negative slack it is zero.
    setup = worst(["setup", "output_setup"], "SS")
    hold = worst(["hold", "output_hold"], "FF")
    return {"stage": "Sign-off", "basis": "Sign-off extraction", "setup_wns": setup, "hold_wns": hold,
            "setup_tns": 0.0 if setup >= 0 else None, "hold_tns": 0.0 if hold >= 0 else None,
            "per_corner": True}


def signoff_layout(report):
    for path, digest in report["inputs"].items():
        if path.endswith(".def"):
            return path, digest
    sys.exit("stage_margins.py: the sign-off report names no DEF")


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------


def number(value):
    if value is None:
        return "n/a"
    return "0.0" if round(value, 1) == 0 else f"{value:+.1f}"


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def section(rows, run, build, layout, digest, signoff):
    previous = None
    body = []
    for row in rows:
        change = "" if previous is None or row["stage"] == "Clock tree" else number(row["setup_wns"] - previous)
        body.append([row["stage"] + ("" if row["per_corner"] else " *"), row["basis"], number(row["setup_wns"]),
                     number(row["setup_tns"]), change, number(row["hold_wns"]), number(row["hold_tns"])])
        previous = row["setup_wns"]
    header = ["Stage", "Timing basis", "Setup WNS", "Setup TNS", "Change", "Hold WNS", "Hold TNS"]
    lines = [
        BEGIN,
        f".. Written by scripts/stage_margins.py from {build}/reports and {signoff}.",
        ".. Edit the script and run it again, not this section.",
        "",
        f"The stage slack of run {run} is listed below in ps, setup at the slow",
        "corner and hold at the fast one. It is read from the stage reports of",
        f"``{layout}`` (sha256 ``{digest[:16]}``) and from the sign-off",
        "report of the same layout. Change is the setup WNS less that of the",
        "stage above, left out at the clock tree, where the clocks become",
        "propagated. TNS is over both corners, as the stage reports give it, and",
        "sign-off gives none, so its TNS is shown only where the WNS is positive.",
        "",
        *rst_table(header, body),
        "",
    ]
    if any(not row["per_corner"] for row in rows):
        lines += [
            "The stages marked * report no slack per corner, so their WNS is the",
            "worst of both corners.",
            "",
        ]
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--signoff", required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--run", required=True, help="run number, such as 006")
    parser.add_argument("--stage", default="6_final", help="routed stage that sign-off read")
    parser.add_argument("--mode", default="func", help="sign-off mode of the table")
    parser.add_argument("--doc", default=str(DOC), help="document whose stage table is replaced")
    parser.add_argument("--print", action="store_true", help="print the section instead")
    args = parser.parse_args()

    build = Path(args.build)
    layout = build / f"{args.stage}.def"
    digest = sha256_file(layout)
    report = json.loads(Path(args.signoff).read_text())
    signed, signed_digest = signoff_layout(report)
    if signed_digest != digest:
        sys.exit(f"stage_margins.py: sign-off read {signed} (sha256 {signed_digest[:16]}), "
                 f"not {layout} (sha256 {digest[:16]})")

    rows = [stage_row(build / "reports", *stage) for stage in STAGES]
    rows.append(signoff_row(report, args.mode))
    lines = section(rows, args.run, args.build, layout, digest, args.signoff)
    if args.print:
        print("\n".join(lines))
        return

    doc = Path(args.doc)
    text = doc.read_text()
    pattern = re.compile(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", re.M | re.S)
    if not pattern.search(text):
        sys.exit(f"stage_margins.py: {doc} has no stage table section")
    doc.write_text(pattern.sub(lambda _: "\n".join(lines), text, count=1))
    print(f"wrote the stage table of run {args.run} into {doc}")


if __name__ == "__main__":
    main()
