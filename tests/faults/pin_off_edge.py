#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_off_edge.py    Deliberate test bug: a ring pin moved east
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Move one north edge pin to the middle of the east edge")
    parser.add_argument("defs", nargs="+", help="DEF files, edited in place")
    parser.add_argument("--pin", default="ring_in_valid")
    args = parser.parse_args()

    for name in args.defs:
        path = Path(name)
        text = path.read_text()
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        x1, y0, y1 = int(die.group(3)), int(die.group(2)), int(die.group(4))

        # East edge pins run on a horizontal layer, as the west ones do
        record = re.compile(rf"(^\s*- {re.escape(args.pin)} \+ NET .*?\+ LAYER )\S+ \( \S+ \S+ \) \( \S+ \S+ \)"
                            r"(\s*\+ (?:FIXED|PLACED) )\( -?\d+ -?\d+ \) \w+ ;", re.S | re.M)
        place = f"( {x1 - 100} {(y0 + y1) // 2} ) N ;"
        text, count = record.subn(rf"\g<1>M4 ( -100 -12 ) ( 100 12 )\g<2>{place}", text, count=1)
        if count != 1:
            sys.exit(f"pin_off_edge: no placed pin {args.pin} in {name}")
        path.write_text(text)
        print(f"{name}: {args.pin} moved to {place[:-2].strip()}")


if __name__ == "__main__":
    main()
