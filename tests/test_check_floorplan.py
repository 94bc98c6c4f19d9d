#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_floorplan.py    Floorplan check against a moved pin
# -----------------------------------------------------------------------------

import gzip
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
CASE = ROOT / "tests" / "cases" / "pin_off_side" / "floorplan.def.gz"

# The case is the floorplan DEF without its nets, with req0_valid moved from
# the west edge to the north edge.
MOVED = "+ FIXED ( 60000 206180 ) N ;"
PLACED = "+ FIXED ( 100 203100 ) N ;"


def run_check(def_file):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout.splitlines()


class PinOffSide(unittest.TestCase):

    def test_moved_pin_fails(self):
        code, lines = run_check(CASE)
        failed = [line for line in lines if line.startswith("FAIL")]
        self.assertEqual(code, 1)
        self.assertEqual(len(failed), 1, lines)
        self.assertIn("req0_valid is on the north edge, expected west", failed[0])

    def test_pin_put_back_passes(self):
        text = gzip.open(CASE, "rt").read()
        self.assertEqual(text.count(MOVED), 1)
        with tempfile.TemporaryDirectory() as folder:
            repaired = Path(folder) / "floorplan.def"
            repaired.write_text(text.replace(MOVED, PLACED))
            code, lines = run_check(repaired)
        self.assertEqual(code, 0, lines)
        self.assertFalse([line for line in lines if line.startswith("FAIL")])


if __name__ == "__main__":
    outcome = unittest.main(exit=False, verbosity=2).result
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"{outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
