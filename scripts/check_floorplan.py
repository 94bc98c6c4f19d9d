#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets on a DEF
# -----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402
import tech       # noqa: E402

UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE          = (1.0, 1.5)
MACRO_ORIENTS         = {"N", "FN", "S", "FS"}
PINS_EAST             = {"FN", "S"}
SIGNAL_TOP_LAYER      = 7
CLK_CHAINS            = 7
PHYSICAL_CELLS        = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SINGLE_INPUT_CELLS    = re.compile(r"^(BUF|INV|HB|CKINV)")

# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_library():
    """Size and pin directions of every master in the kit's LEFs."""
    masters = {}
    for lef in sorted((tech.platform_dir() / "lef").glob("*.lef")):
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read_text(lef), re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body))
            masters[match.group(1)] = {"size": tuple(map(float, size.groups())), "pins": pins}
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------


class Design:
    def __init__(self, path):
        text = read_text(path)
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = tuple(int(value) / self.dbu for value in die)
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets, self.wire_layers = self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def _rows(self, text):
        rows = []
        pattern = r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)"
        for site, x, y, count_x, count_y, step_x, _ in re.findall(pattern, text, re.M):
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            rows.append((x0, y0, x0 + int(count_x) * int(step_x) / self.dbu, site))
        return rows

    def _components(self, section):
        components = {}
        for record in section.split(";"):
            words = record.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", record)
            components[words[1]] = {
                "master": words[2],
                "place": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) / self.dbu for value in halo.groups()) if halo else None,
            }
        return components

    def _pins(self, section):
        pins = {}
        for record in section.split(";"):
            name = re.match(r"\s*- (\S+)", record)
            if not name or "USE POWER" in record or "USE GROUND" in record:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", record)
            layer = re.search(r"\+ LAYER (\S+)", record)
            direction = re.search(r"\+ DIRECTION (\w+)", record)
            pins[name.group(1)] = {
                "place": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "layer": layer.group(1) if layer else None,
                "direction": direction.group(1) if direction else "INPUT",
            }
        return pins

    @staticmethod
    def _nets(section):
        nets = {}
        layers = set()
        for record in section.split(";"):
            name = re.match(r"\s*- (\S+)", record)
            if not name:
                continue
            head, _, routing = record.partition("+")
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
            layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", routing))
        return nets, layers

    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + floorplan.ROW_HEIGHT
        return x0, y0, x1, y1


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


# Rows of the pending list whose key has no colon belong to the project's own
# checks, keyed by the check's name with dashes for spaces
def read_pending(path):
    rows = {}
    if path is None or not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


class Report:
    def __init__(self, pending=None):
        self.failed = 0
        self.passed = 0
        self.open = 0
        self.pending = read_pending(pending)
        self.stale = []

    # A listed miss is still run and printed, as OPEN with its reason, and
    # does not fail the run. A listed check that passes fails it, so that the
    # list is kept current.
    def check(self, name, ok, detail):
        key = name.replace(" ", "-")
        if not ok and key in self.pending:
            print(f"OPEN  {name:<14} {detail} (pending: {self.pending[key]})")
            self.open += 1
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if ok:
            self.passed += 1
            if key in self.pending:
                self.stale.append(key)
        else:
            self.failed += 1

    def finish(self):
        for key in self.stale:
            print(f"FAIL  {'pending':<14} the row '{key}' is listed but its check passes: remove it")
            self.failed += 1
        print(f"{self.passed} passed, {self.failed} failed, {self.open} open")
        return 1 if self.failed else 0


def macro_boxes(design, library):
    boxes = {}
    for name, component in design.components.items():
        if component["master"] not in tech.MACROS:
            continue
        width, height = library[component["master"]]["size"]
        x, y = component["place"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_utilization(report, design, library):
    x0, y0, x1, y1 = design.core()
    area = 0.0
    for component in design.components.values():
        if PHYSICAL_CELLS.match(component["master"]):
            continue
        width, height = library[component["master"]]["size"]
        area += width * height
    utilization = area / ((x1 - x0) * (y1 - y0))
    ok = abs(utilization - floorplan.UTILIZATION) <= UTILIZATION_TOLERANCE
    report.check("utilization", ok, f"{100 * utilization:.2f}% at the start, target "
                 f"{100 * floorplan.UTILIZATION:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_aspect(report, design):
    x0, y0, x1, y1 = design.core()
    ratio = max(x1 - x0, y1 - y0) / min(x1 - x0, y1 - y0)
    ok = ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1]
    report.check("aspect", ok, f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.3f}:1")


def check_macros(report, design, library):
    boxes = macro_boxes(design, library)
    x0, y0, x1, y1 = design.core()
    problems = []
    if len(boxes) != 12:
        problems.append(f"{len(boxes)} macros, expected 12")

    for name, box in boxes.items():
        component = design.components[name]
        if component["orient"] not in MACRO_ORIENTS:
            problems.append(f"{name} is {component['orient']}")

    # Rows flush with the south and north core edges, six macros each
    south = sorted((box[0], name) for name, box in boxes.items() if abs(box[1] - y0) < 1e-3)
    north = sorted((box[0], name) for name, box in boxes.items() if abs(box[3] - y1) < 1e-3)
    if len(south) != 6 or len(north) != 6:
        problems.append(f"{len(south)} macros flush south and {len(north)} flush north, expected 6 and 6")

    # Pairs: bank, wait, bank from the west, pin edges facing the channel
    expected = [tech.MACROS[0], tech.MACROS[0], tech.MACROS[1], tech.MACROS[1], tech.MACROS[0], tech.MACROS[0]]
    for row in (south, north):
        masters = [design.components[name]["master"] for _, name in row]
        if len(row) == 6 and masters != expected:
            problems.append(f"row order {masters}")
        for index, (_, name) in enumerate(row):
            faces_east = design.components[name]["orient"] in PINS_EAST
            if faces_east != (index % 2 == 0):
                problems.append(f"{name} has its pins away from its channel")
    report.check("macro rows", not problems, "; ".join(problems[:4]) or
                 "12 macros in two flush rows of bank, wait and bank pairs, N/FN/S/FS, pins facing channels")


def check_halos(report, design, library):
    boxes = macro_boxes(design, library)
    problems = []
    for name, (mx0, my0, mx1, my1) in boxes.items():
        halo = design.components[name]["halo"]
        if halo is None or min(halo) < floorplan.HALO - 1e-3:
            problems.append(f"{name} has halo {halo}")
        keep_out = (mx0 - floorplan.HALO, my0 - floorplan.HALO, mx1 + floorplan.HALO, my1 + floorplan.HALO)
        for rx0, ry, rx1, _ in design.rows:
            ry1 = ry + floorplan.ROW_HEIGHT
            if rx0 < keep_out[2] - 1e-3 and rx1 > keep_out[0] + 1e-3 and ry < keep_out[3] - 1e-3 and ry1 > keep_out[1] + 1e-3:
                problems.append(f"a row at y {ry} enters the keep-out of {name}")
                break
    report.check("halos", not problems, "; ".join(problems[:4]) or
                 f"every macro has a halo of {floorplan.HALO} um and no row inside it")


def pin_side(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    wanted = {}
    for name in floorplan.west_pin_order():
        wanted[name] = "west"
    for name in floorplan.ring_pin_order():
        wanted[name] = "north"
    for name in floorplan.scan_pin_order():
        wanted[name] = "south"

    problems = []
    for name, side in wanted.items():
        pin = design.pins.get(name)
        if pin is None or pin["place"] is None:
            problems.append(f"{name} is not placed")
            continue
        found = pin_side(pin["place"], design.die)
        if found != side:
            problems.append(f"{name} is on the {found} edge, expected {side}")

    # West edge pins run north to south in the team's order
    placed = [(design.pins[key]["place"][1], key) for key in design.pins
              if design.pins[key]["place"] and pin_side(design.pins[key]["place"], design.die) == "west"]
    order = [key for _, key in sorted(placed, reverse=True)]
    if not problems and order != floorplan.west_pin_order():
        problems.append("west edge pins are out of order")
    report.check("pin sides", not problems, "; ".join(problems[:4]) or
                 "request and grant pins west in order, ring pins north, scan pins south")


def trace_clock(design, library, drivers, component, pin):
    """Port that clocks a pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = design.pin_net.get((component, pin))
        if net is None:
            return None
        source = drivers.get(net)
        if source is None:
            return None
        kind, name, out_pin = source
        if kind == "PIN":
            return name
        master = design.components[name]["master"]
        if master.startswith("ICG"):
            component, pin = name, "CLK"
        elif SINGLE_INPUT_CELLS.match(master):
            inputs = [p for p, d in library[master]["pins"].items() if d == "INPUT"]
            component, pin = name, inputs[0]
        else:
            return None
    return None


def check_scan(report, design, library):
    # Driver and readers of every net
    drivers = {}
    readers = defaultdict(list)
    design.pin_net = {}
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            design.pin_net[(component, pin)] = net
            if component == "PIN":
                if design.pins[pin]["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin, None)
                else:
                    readers[net].append(("PIN", pin))
                continue
            master = design.components[component]["master"]
            direction = library[master]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = ("CELL", component, pin)
            else:
                readers[net].append((component, pin))

    flops = [name for name, component in design.components.items() if component["master"].startswith("SDFH")]
    stitched = [name for name in flops if (name, "SI") in design.pin_net]
    if not stitched:
        report.check("scan chains", True, f"not stitched yet ({len(flops)} scan flops)")
        return

    def next_stop(net):
        """SI pins and scan outputs that a net reaches through buffers."""
        stops = []
        pending = [net]
        while pending:
            current = pending.pop()
            for component, pin in readers.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                    continue
                master = design.components[component]["master"]
                if pin == "SI":
                    stops.append((component, pin))
                elif SINGLE_INPUT_CELLS.match(master):
                    output = [p for p, d in library[master]["pins"].items() if d == "OUTPUT"][0]
                    follow = design.pin_net.get((component, output))
                    if follow:
                        pending.append(follow)
        return stops

    problems = []
    lengths = []
    seen = set()
    for chain in range(8):
        net = design.pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        end = None
        while net is not None:
            stops = next_stop(net)
            if len(stops) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops")
                break
            component, pin = stops[0]
            if component == "PIN":
                end = pin
                break
            if component in seen:
                problems.append(f"chain {chain} loops at {component}")
                break
            seen.add(component)
            members.append(component)
            net = design.pin_net.get((component, "QN"))
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        domains = {trace_clock(design, library, drivers, name, "CLK") for name in members}
        expected = {"ring_clk"} if chain == CLK_CHAINS else {"clk"}
        if members and domains != expected:
            problems.append(f"chain {chain} holds flops of {sorted(map(str, domains))}")
        lengths.append(len(members))

    if len(seen) != len(flops):
        problems.append(f"{len(flops) - len(seen)} scan flops are on no chain")
    clk_lengths = lengths[:CLK_CHAINS]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        problems.append(f"clk chains unbalanced: {clk_lengths}")
    report.check("scan chains", not problems, "; ".join(problems[:4]) or
                 f"8 chains of {lengths} flops, scan_in[i] to scan_out[i]")


def check_layers(report, design):
    problems = []
    top = int(tech.SIGNAL_LAYERS[1].lstrip("M"))
    if top > SIGNAL_TOP_LAYER:
        problems.append(f"the flow routes signals up to {tech.SIGNAL_LAYERS[1]}")
    for name, pin in design.pins.items():
        if pin["layer"] and int(pin["layer"].lstrip("M")) > SIGNAL_TOP_LAYER:
            problems.append(f"pin {name} on {pin['layer']}")
    for layer in sorted(design.wire_layers):
        if int(layer.lstrip("M")) > SIGNAL_TOP_LAYER:
            problems.append(f"signal wires on {layer}")
    report.check("signal layers", not problems, "; ".join(problems[:4]) or
                 f"signal pins and wires on M1 to M{SIGNAL_TOP_LAYER}, flow set to "
                 f"{tech.SIGNAL_LAYERS[0]}-{tech.SIGNAL_LAYERS[1]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a DEF to the floorplan and scan targets")
    parser.add_argument("def_file", help="placed or floorplan DEF, may be gzipped")
    parser.add_argument("--start", help="floorplan DEF for the starting utilization (default: the DEF itself)")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="pending list whose rows without a colon name open checks")
    args = parser.parse_args()

    library = read_library()
    design = Design(args.def_file)
    start = Design(args.start) if args.start else design

    report = Report(args.pending)
    check_utilization(report, start, library)
    check_aspect(report, design)
    check_macros(report, design, library)
    check_halos(report, design, library)
    check_pins(report, design)
    check_scan(report, design, library)
    check_layers(report, design)
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
