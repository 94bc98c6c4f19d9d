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


# The project's own pending list is left out unless a case names one
def run_check(def_file, pending=None):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file), "--pending", str(pending or "/dev/null")],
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


def run_with_pending(rows):
    with tempfile.TemporaryDirectory() as folder:
        pending = Path(folder) / "pending"
        pending.write_text(rows)
        return run_check(CASE, pending)


class PendingRows(unittest.TestCase):

    def test_listed_miss_is_open(self):
        code, lines = run_with_pending("pin-sides    moved pin, listed\nlcu:slack    a sign-off row, not read here\n")
        self.assertEqual(code, 0, lines)
        self.assertFalse([line for line in lines if line.startswith("FAIL")], lines)
        opened = [line for line in lines if line.startswith("OPEN")]
        self.assertEqual(len(opened), 1, lines)
        self.assertIn("(pending: moved pin, listed)", opened[0])

    def test_listed_pass_fails(self):
        code, lines = run_with_pending("pin-sides    moved pin, listed\naspect    not a miss\n")
        self.assertEqual(code, 1, lines)
        self.assertIn("the row 'aspect' is listed but its check passes", "\n".join(lines))


if __name__ == "__main__":
    outcome = unittest.main(exit=False, verbosity=2).result
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"{outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
