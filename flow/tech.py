#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tech.py    Technology set-up generated from the installed kit
# -----------------------------------------------------------------------------
"""Write the technology set-up of the block from the ASAP7 platform.

    tech.py generate OUT_DIR       tech.tcl and rc.tcl into OUT_DIR
    tech.py vt-share FILE          SLVT share of a netlist or DEF, fails above the limit
"""

import gzip
import os
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Choices of the block
# -----------------------------------------------------------------------------

SITE = "asap7sc7p5t"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MACROS = ["fakeram_256x64", "fakeram7_256x32"]

# Vt flavours: tag in the library file name, suffix of the cell name
VT_FLAVOURS = {"RVT": ("RVT", "R", "R"), "LVT": ("LVT", "L", "L"), "SLVT": ("SLVT", "SL", "SL")}
SYNTHESIS_VTS = ["RVT", "LVT"]
LAYOUT_VTS = ["RVT", "LVT", "SLVT"]
SLVT_MAX_SHARE = 0.25

SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
POWER_LAYERS = ["M8", "M9"]

TAP_DISTANCE_UM = 25

# Layer and wire RC fitted to this block's extraction (scripts/correlate_rc.py)
CORRELATED_RC = Path(__file__).resolve().parent / "rc_correlated.tcl"

# Layer RC of the global-route estimate, the placement table's layer values
# scaled to extraction (scripts/fit_global_route_rc.py)
GLOBAL_ROUTE_RC = Path(__file__).resolve().parent / "rc_global_route.tcl"

# Cells barred everywhere, by pattern over every flavour
DONT_USE = [
    # Q-output flop without a scan twin (the scan flops have QN only)
    "DFFHQx4_ASAP7_75t_*",
    # falling-edge flops and latches, which the RTL never asks for
    "DFFLQ*_ASAP7_75t_*",
    "DHLx*_ASAP7_75t_*",
    "DLLx*_ASAP7_75t_*",
    # asynchronous set and clear, no scan twin
    "DFFASRHQNx1_ASAP7_75t_*",
    # weak gates, slow at SS and crowding pin access in the macro channels
    "*xp*_ASAP7_75t_*",
    "*x1p*_ASAP7_75t_*",
]

# Barred in synthesis only: scan flops come in by swap after the floorplan
SYNTHESIS_DONT_USE = ["SDF*_ASAP7_75t_*"]

# Delay cells are freed for hold repair, though the weak-cell bar covers them
HOLD_CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]
CLOCK_BUFFERS = ["BUFx4", "BUFx8", "BUFx12"]
CLOCK_ROOT_BUFFER = "BUFx16f"
FILL_CELLS = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("tech.py: FLOW_HOME is not set")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        sys.exit(f"tech.py: no ASAP7 platform in {path}")
    return path


def cell_name(base, vt):
    return f"{base}_ASAP7_75t_{VT_FLAVOURS[vt][2]}"


# -----------------------------------------------------------------------------
# Reading the kit
# -----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def routing_layers(tech_lef):
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", read_text(tech_lef), re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
            pitch = float(re.search(r"PITCH ([\d.]+)", body).group(1))
            layers.append((match.group(1), direction, pitch))
    return layers


def platform_rc(set_rc):
    """Layer, via and wire values of a set-up in set_layer_rc and set_wire_rc lines."""
    layers, vias, wires = {}, {}, {}
    for line in read_text(set_rc).splitlines():
        words = line.split(";")[0].split()
        if not words or words[0].startswith("#"):
            continue
        kind = "clock" if "-clock" in words else "signal"
        words = [word for word in words if word not in ("-clock", "-signal")]
        values = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in values:
            layers[values["-layer"]] = (float(values["-resistance"]), float(values["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in values:
            vias[values["-via"]] = float(values["-resistance"])
        elif words[0] == "set_wire_rc":
            wires[kind] = {option: float(value) for option, value in values.items()}
    return layers, vias, wires


def extraction_resistance(rules, level):
    """Resistance per um of an isolated wire of the given metal level."""
    text = read_text(rules)
    block = re.search(rf"^Metal {level} RESOVER 0\s*\nDIST count \d+ width [\d.]+\s*\n(.*)$", text, re.M)
    if not block:
        sys.exit(f"tech.py: no resistance for metal {level} in {rules}")
    return float(block.group(1).split()[3])


def library_cells(path):
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", read_text(path), re.M))


def liberty_files(library_dir, vts, corner):
    files = []
    for vt in vts:
        tag = VT_FLAVOURS[vt][0]
        for group in LIBRARY_GROUPS:
            found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{tag}_{corner}_nldm_*.lib*"))
            if not found:
                sys.exit(f"tech.py: no {group} {tag} {corner} library in {library_dir}")
            # The oldest release is the one the cell LEFs and GDS were drawn for
            files.append(found[0])
    return files


# -----------------------------------------------------------------------------
# Writing the set-up
# -----------------------------------------------------------------------------

def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(str(item) for item in items) + "]"


def generate(out_dir):
    platform = platform_dir()
    library_dir = platform / "lib" / "NLDM"
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"

    layers = routing_layers(tech_lef)
    names = [name for name, _, _ in layers]
    for layer in [*SIGNAL_LAYERS, *CLOCK_LAYERS, *POWER_LAYERS]:
        if layer not in names:
            sys.exit(f"tech.py: layer {layer} is not in {tech_lef}")

    if not CORRELATED_RC.exists():
        sys.exit(f"tech.py: {CORRELATED_RC} is missing")
    layer_rc, via_rc, wire_rc = platform_rc(CORRELATED_RC)
    if set(wire_rc) != {"signal", "clock"}:
        sys.exit(f"tech.py: {CORRELATED_RC} lacks the signal or clock wire values")
    if not GLOBAL_ROUTE_RC.exists():
        sys.exit(f"tech.py: {GLOBAL_ROUTE_RC} is missing")
    global_route_rc, _, _ = platform_rc(GLOBAL_ROUTE_RC)
    if set(global_route_rc) != set(layer_rc):
        sys.exit(f"tech.py: {GLOBAL_ROUTE_RC} and {CORRELATED_RC} name different layers")
    layer_rc.update(global_route_rc)
    for layer in POWER_LAYERS:
        if layer not in layer_rc:
            level = int(layer[1:])
            layer_rc[layer] = (extraction_resistance(platform / "rcx_patterns.rules", level), None)

    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{VT_FLAVOURS[vt][1]}_1x_220121a.lef" for vt in LAYOUT_VTS]
    macro_lefs = [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    macro_libs = [library_dir / f"{macro}.lib" for macro in MACROS]
    gds_files = [platform / "gds" / f"asap7sc7p5t_28_{VT_FLAVOURS[vt][1]}_220121a.gds" for vt in LAYOUT_VTS]
    for path in [tech_lef, *cell_lefs, *macro_lefs, *macro_libs, *gds_files]:
        if not path.exists():
            sys.exit(f"tech.py: {path} is missing")

    libraries = {role: liberty_files(library_dir, LAYOUT_VTS, corner) for role, corner in CORNERS.items()}
    synthesis_libraries = liberty_files(library_dir, SYNTHESIS_VTS, CORNERS["slow"])

    cells = set()
    for path in libraries["slow"]:
        cells |= library_cells(path)
    physical_cells = set()
    for path in cell_lefs:
        physical_cells |= set(re.findall(r"^MACRO (\S+)", read_text(path), re.M))

    def existing(bases, vt):
        chosen = [cell_name(base, vt) for base in bases]
        for cell in chosen:
            if cell not in cells and cell not in physical_cells:
                sys.exit(f"tech.py: cell {cell} is not in the libraries")
        return chosen

    def matching(patterns):
        for pattern in patterns:
            expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            if not any(expression.match(cell) for cell in cells):
                sys.exit(f"tech.py: don't-use pattern {pattern} matches no cell")
        return patterns

    dont_use = matching(DONT_USE)
    synthesis_dont_use = matching(SYNTHESIS_DONT_USE)
    slvt_cells = matching(["*_ASAP7_75t_SL"])
    hold_cells = existing(HOLD_CELLS, "RVT")
    clock_buffers = existing(CLOCK_BUFFERS, "LVT")
    clock_root = existing([CLOCK_ROOT_BUFFER], "LVT")[0]
    fill_cells = existing(FILL_CELLS, "RVT")
    tap_cell = existing(["TAPCELL"], "RVT")[0]
    tie_high = existing(["TIEHIx1"], "RVT")[0]
    tie_low = existing(["TIELOx1"], "RVT")[0]

    out_dir.mkdir(parents=True, exist_ok=True)

    lines = [
        "# -----------------------------------------------------------------------------",
        "# tech.tcl    Technology set-up of the block (generated)",
        "# -----------------------------------------------------------------------------",
        f"# Written by flow/tech.py from {platform}",
        "",
        "# Kit files",
        f"set ::tech(platform)          {platform}",
        f"set ::tech(tech_lef)          {tech_lef}",
        f"set ::tech(cell_lefs)         {tcl_list(cell_lefs)}",
        f"set ::tech(macro_lefs)        {tcl_list(macro_lefs)}",
        f"set ::tech(gds)               {tcl_list(gds_files)}",
        f"set ::tech(site)              {SITE}",
        "",
        "# Liberty by corner, macros last (typical view only)",
    ]
    for role in CORNERS:
        lines.append(f"set ::tech(libs,{role}) {tcl_list([*libraries[role], *macro_libs])}")
    lines += [
        f"set ::tech(libs,synthesis) {tcl_list([*synthesis_libraries, *macro_libs])}",
        f"set ::tech(macros)            [list {' '.join(MACROS)}]",
        "",
        "# Routing layers",
        f"set ::tech(signal_layers)     {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set ::tech(clock_layers)      {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        f"set ::tech(min_layer)         {SIGNAL_LAYERS[0]}",
        f"set ::tech(max_layer)         {SIGNAL_LAYERS[1]}",
        f"set ::tech(power_layers)      [list {' '.join(POWER_LAYERS)}]",
        "",
        "# Cell lists",
        f"set ::tech(dont_use)          {tcl_list(dont_use)}",
        f"set ::tech(dont_use,synthesis) {tcl_list(synthesis_dont_use)}",
        f"set ::tech(slvt_cells)        [list {' '.join(slvt_cells)}]",
        f"set ::tech(slvt_max_share)    {SLVT_MAX_SHARE}",
        f"set ::tech(hold_cells)        {tcl_list(hold_cells)}",
        f"set ::tech(clock_buffers)     {tcl_list(clock_buffers)}",
        f"set ::tech(clock_root_buffer) {clock_root}",
        f"set ::tech(fill_cells)        {tcl_list(fill_cells)}",
        f"set ::tech(tap_cell)          {tap_cell}",
        f"set ::tech(tap_distance)      {TAP_DISTANCE_UM}",
        f"set ::tech(tie_high)          [list {tie_high} H]",
        f"set ::tech(tie_low)           [list {tie_low} L]",
        "",
    ]
    (out_dir / "tech.tcl").write_text("\n".join(lines))

    rc = [
        "# -----------------------------------------------------------------------------",
        "# rc.tcl    Wire and via RC for estimates (generated)",
        "# -----------------------------------------------------------------------------",
        f"# Written by flow/tech.py from {CORRELATED_RC.name} and {GLOBAL_ROUTE_RC.name},",
        "# per um in kilohm and fF. The layer values are those of the global-route",
        "# estimate, the wire values those of the placement estimate.",
        "# M8 and M9 carry no signal wire and take the extraction rules' resistance.",
        "",
    ]
    for name, _, _ in layers:
        if name not in layer_rc:
            continue
        resistance, capacitance = layer_rc[name]
        words = f"-resistance {resistance:.6g}"
        if capacitance is not None:
            words += f" -capacitance {capacitance:.6g}"
        rc.append(f"set_layer_rc -layer {name:<3} {words}")
    rc.append("")
    for name in sorted(via_rc):
        rc.append(f"set_layer_rc -via {name} -resistance {via_rc[name]:.6g}")
    rc.append("")
    for kind in ("signal", "clock"):
        words = " ".join(f"{option} {value:.6g}" for option, value in wire_rc[kind].items())
        rc.append(f"set_wire_rc -{kind:<6} {words}")
    rc.append("")
    (out_dir / "rc.tcl").write_text("\n".join(rc))


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

def vt_share(path):
    text = read_text(Path(path))
    masters = re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b", text)
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    logic = [master for master in masters if not physical.match(master)]
    if not logic:
        sys.exit(f"tech.py: no standard cell in {path}")
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / len(logic)
    print(f"cells {len(logic)}  slvt {slvt}  share {100 * share:.1f}%  limit {100 * SLVT_MAX_SHARE:.0f}%")
    if share > SLVT_MAX_SHARE:
        sys.exit("tech.py: SLVT share over the limit")


def main(argv):
    if len(argv) == 3 and argv[1] == "generate":
        generate(Path(argv[2]))
    elif len(argv) == 3 and argv[1] == "vt-share":
        vt_share(argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
