#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_merge.py    Final DEF streamed to GDS with the kit's cells
# -----------------------------------------------------------------------------
"""Stream a routed DEF to GDS with the cell layouts of the kit.

    gds_merge.py TECH_TCL DEF GDS

TECH_TCL is the generated technology set-up, which names the platform, the
LEF files and the cell GDS files. Runs in KLayout's Python.
"""

import re
import sys
from pathlib import Path

import klayout.db as db


def tech_lists(path):
    """The ::tech(...) entries of the set-up, each as a list of words."""
    text = Path(path).read_text()
    entries = {}
    for match in re.finditer(r"^set ::tech\(([\w,]+)\)\s+(.*?)(?=^set |^#|^\s*$|\Z)", text, re.M | re.S):
        value = match.group(2).replace("\\\n", " ")
        value = re.sub(r"[\[\]]", " ", value).split()
        if value and value[0] == "list":
            value = value[1:]
        entries[match.group(1)] = value
    return entries


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    tech_tcl, def_file, gds_file = argv[1:]
    tech = tech_lists(tech_tcl)
    platform = Path(tech["platform"][0])

    # Reader set-up of the platform: its layer map, with every LEF named by
    # its full path, since the technology file counts them from the DEF
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = tech["tech_lef"] + tech["cell_lefs"] + tech["macro_lefs"]
    lefdef.read_lef_with_def = False
    # LEF views for every cell, so that a kit cell left without a GDS is seen
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    macros = set(tech["macros"])

    # Cells whose layout the kit ships lose their LEF view and take the GDS.
    # The SRAM macros have no GDS and go out as empty cells, so that sign-off
    # takes them as black boxes drawn from their LEF pins. Drawn as layout,
    # their abstracts break M4.S.2, since some signal pins end 24 nm short of
    # a supply pin on the same track.
    replaced = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in macros:
            cell.clear()
        elif re.match(r"^\w+_ASAP7_75t_(R|L|SL)$", cell.name):
            cell.clear()
            replaced.add(cell.name)
    for gds in tech["gds"]:
        layout.read(gds)

    # Only the design's own tree goes out, the rest of the libraries stays
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top.name)
    output_top.copy_tree(top)

    used = [name for name in replaced if output.has_cell(name)]
    empty = sorted(name for name in used if output.cell(name).bbox().empty())
    if empty:
        sys.exit(f"gds_merge.py: no layout for {', '.join(empty[:10])}")
    missing = sorted(name for name in macros if not output.has_cell(name))
    if missing:
        sys.exit(f"gds_merge.py: macros {', '.join(missing)} are not in the DEF")

    # Without the time stamps the stream is the same on every rebuild, so its
    # checksum can stand in the release notes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(gds_file, options)
    instances = sum(1 for _ in output_top.each_inst())
    print(f"{gds_file}: top {top.name}, {instances} instances, "
          f"{len(replaced)} kit cells, {output.cells()} cells")


if __name__ == "__main__":
    main(sys.argv)
