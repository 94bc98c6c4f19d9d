#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_reset_unknowns.py    Reset check against a ready flag without reset
# -----------------------------------------------------------------------------

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "reset_unknowns.py"
CASE = ROOT / "tests" / "cases" / "ready_without_reset" / "edit.txt"

# The case names an RTL file, a block of it and the block that replaces it.
# The edit takes the reset off the ingress ready flag.


def simulator():
    """Simulator command line of the tool include."""
    rule = "print-simulator: ; @echo $(SIM_RUN)"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "--eval", rule,
                             "print-simulator", "THREADS=4"],
                            capture_output=True, text=True, check=True, cwd=ROOT)
    return result.stdout.strip()


def run_check(work, replacements=()):
    command = [sys.executable, str(CHECK), "--simulator", simulator(), "--work", str(work)]
    for design_file, replacement in replacements:
        command += ["--replace", f"{design_file}={replacement}"]
    result = subprocess.run(command, capture_output=True, text=True, check=False, cwd=ROOT)
    return result.returncode, result.stdout.splitlines()


class ReadyWithoutReset(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.work = Path(self.folder.name)

    def test_unreset_ready_fails(self):
        design_file, _, blocks = CASE.read_text().partition("\n")
        old, new = blocks.split("----\n")
        text = (ROOT / design_file).read_text()
        self.assertEqual(text.count(old), 1, "the case no longer matches the RTL")
        edited = self.work / Path(design_file).name
        edited.write_text(text.replace(old, new))

        code, lines = run_check(self.work / "edited", [(design_file, edited)])
        self.assertEqual(code, 1, lines)
        self.assertTrue(any(line.startswith("unknown req0_ready") for line in lines), lines)
        self.assertEqual(lines[-1], "0 passed, 1 failed")

    def test_design_passes(self):
        code, lines = run_check(self.work / "design")
        self.assertEqual(code, 0, lines)
        self.assertEqual(lines[-1], "1 passed, 0 failed")


if __name__ == "__main__":
    outcome = unittest.main(exit=False, verbosity=2).result
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"{outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
