#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chain_cut.py    Deliberate test bug: a scan chain cut mid-way
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_flush  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of the middle flop of a chain low")
    parser.add_argument("netlist", help="layout netlist, edited in place")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    path = Path(args.netlist)
    instances, aliases = scan_flush.read_netlist(path, "lcu_top")
    wanted = {master for master, _ in instances.values()}
    wanted -= scan_flush.OWN_MODELS | scan_flush.physical_masters(instances)
    chains = scan_flush.Chains(instances, scan_flush.read_cells(wanted), aliases)
    members, _ = chains.trace(args.chain)
    victim = members[len(members) // 2]
    net = instances[victim][1]["SI"]

    text = path.read_text()
    pattern = re.compile(rf"(\s{re.escape(victim)}\s*\([^;]*?\.SI\()\s*{re.escape(net)}\s*\)", re.S)
    edited, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"scan_chain_cut: no SI connection of {victim} found")
    path.write_text(edited)
    print(f"chain {args.chain}: SI of {victim} (flop {len(members) // 2 + 1} of {len(members)}) tied low, was {net}")


if __name__ == "__main__":
    main()
