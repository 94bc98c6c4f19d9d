#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_layout.py    Layout targets against a WNS drop and slow clocks
# -----------------------------------------------------------------------------

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_layout.py"
CASE = ROOT / "tests" / "cases" / "routed_wns_drop"
SLEW_CASE = ROOT / "tests" / "cases" / "clock_slew_figures"

# The case is a routed stage whose WNS fell 25 ps below the post-CTS WNS less
# its margin, and whose estimated wire delay is 8% short of the extracted one.
# Its global-route estimate reads 1.5% high.
ROUTED_WNS = "setup_wns_ps.slow                    -20.00"
REPAIRED_WNS = "setup_wns_ps.slow                    2.00"
GLOBAL_ROUTE_MEAN = "global_route_wire_delay_error_pct.mean 1.50"
GLOBAL_ROUTE_HIGH = "global_route_wire_delay_error_pct.mean 7.20"


# The older slew case holds the clock pin slews of both modes as measured on
# run 006's layout, without the pins that the walk missed or the ranked pins.
# The newer one was measured on trial layout E, whose worst is 76.22 ps at a
# tree buffer input (slow corner). Its copy has one clock gate pin at 82.2 ps.
RANKED_CASE = ROOT / "tests" / "cases" / "clock_slew_ranked"
OVER_CASE = ROOT / "tests" / "cases" / "clock_slew_gate_over"
WORST_SLEW = "worst 76.2 ps at clkbuf_leaf_1_clk/A (func, slow)"
GATE_OVER = "g_bank[1].u_bank.g_dirty[1].u_clock_gate.u_cell/CLK (func, slow) 82.2 ps"


# Constraints are always named, so that a limit in the project's own SDC
# does not enter the cases
def run_check(folder, sdc=(), slews=(), only=()):
    command = [sys.executable, str(CHECK),
               "--figures", str(folder / "6_final_figures.txt"),
               "--cts-figures", str(folder / "4_cts_figures.txt"),
               "--cts-report", str(folder / "4_cts_slack.rpt"),
               "--sdc", *map(str, sdc), "--pending", "/dev/null"]
    if slews:
        command += ["--slews", *map(str, slews)]
    if only:
        command += ["--only", *only]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout.splitlines()


def failures(lines):
    return [line for line in lines if line.startswith("FAIL")]


class RoutedWnsDrop(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        for path in CASE.iterdir():
            shutil.copy(path, self.folder)

    def edit(self, name, old, new):
        path = self.folder / name
        text = path.read_text()
        self.assertEqual(text.count(old), 1, old)
        path.write_text(text.replace(old, new))

    def test_drop_fails(self):
        code, lines = run_check(CASE)
        self.assertEqual(code, 1, lines)
        failed = failures(lines)
        self.assertEqual(len(failed), 2, lines)
        self.assertIn("wire delay", failed[0])
        self.assertIn("-8.0% on average", failed[0])
        self.assertIn("stage margin", failed[1])
        self.assertIn("-25.0 ps", failed[1])

    def test_repaired_passes(self):
        self.edit("6_final_figures.txt", ROUTED_WNS, REPAIRED_WNS)
        paths = self.folder / "6_final_figures.paths"
        rows = [line.split() for line in paths.read_text().splitlines()[1:]]
        paths.write_text("# path  arcs  extracted_ps  estimated_ps\n" +
                         "".join(f"{index} {arcs} {extracted} {float(extracted) * 1.03:.3f}\n"
                                 for index, arcs, extracted, _ in rows))
        code, lines = run_check(self.folder)
        self.assertEqual(code, 0, lines)
        self.assertEqual(lines[-1], "5 passed, 0 failed, 0 open")

    def test_global_route_estimate_high_fails(self):
        self.edit("6_final_figures.txt", GLOBAL_ROUTE_MEAN, GLOBAL_ROUTE_HIGH)
        code, lines = run_check(self.folder, only=["correlation"])
        self.assertEqual(code, 1, lines)
        self.assertTrue(any("wire delay GR" in line and "+7.2% on average" in line for line in failures(lines)), lines)

    def test_global_route_figures_missing_fails(self):
        self.edit("6_final_figures.txt", GLOBAL_ROUTE_MEAN + "\n", "")
        code, lines = run_check(self.folder, only=["correlation"])
        self.assertEqual(code, 1, lines)
        self.assertTrue(any("global_route_wire_delay_error_pct.mean is missing" in line
                            for line in failures(lines)), lines)

    def test_missing_margin_fails(self):
        (self.folder / "4_cts_slack.rpt").write_text("hold margin  15 ps at both corners\n")
        code, lines = run_check(self.folder)
        self.assertEqual(code, 1, lines)
        self.assertIn("no setup margin", failures(lines)[-1])

    def test_clock_slew_limit_fails_unmeasured(self):
        sdc = self.folder / "limit.sdc"
        sdc.write_text("set_max_transition -clock_path 60 [all_clocks]\n")
        code, lines = run_check(self.folder, [sdc])
        self.assertEqual(code, 1, lines)
        self.assertTrue(any("clock slew" in line and "no slew figures" in line for line in failures(lines)), lines)


class ClockSlewLimit(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        for path in CASE.iterdir():
            shutil.copy(path, self.folder)
        self.slews = sorted(RANKED_CASE.glob("*_slews_*.txt"))

    def limit(self, value):
        sdc = self.folder / "limit.sdc"
        sdc.write_text(f"set_max_transition -clock_path {value} [all_clocks]\n")
        return sdc

    def edited(self, name, old, new):
        path = self.folder / name
        text = (RANKED_CASE / name).read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new))
        return sorted({path, *self.slews} - {RANKED_CASE / name})

    def test_worst_slew_passes(self):
        code, lines = run_check(self.folder, [self.limit(80)], self.slews, ["slew"])
        self.assertEqual(code, 0, lines)
        self.assertTrue(any(line.startswith("PASS") and f"{WORST_SLEW}, limit 80 ps" in line
                            for line in lines), lines)

    def test_gate_over_limit_fails(self):
        slews = sorted(OVER_CASE.glob("*_slews_*.txt"))
        code, lines = run_check(self.folder, [self.limit(80)], slews, ["slew"])
        self.assertEqual(code, 1, lines)
        failed = failures(lines)
        self.assertEqual(len(failed), 1, lines)
        self.assertIn("clock slew", failed[0])
        self.assertIn(f"1 clock pin slews over 80 ps (limit.sdc), first {GATE_OVER}", failed[0])

    def test_tighter_limit_names_every_pin(self):
        code, lines = run_check(self.folder, [self.limit(75)], self.slews, ["slew"])
        self.assertEqual(code, 1, lines)
        over = [line for line in lines if line.lstrip().startswith("over ")]
        self.assertTrue(over and all("(func, slow)" in line or "(shift, slow)" in line for line in over), lines)
        self.assertIn(f"{len(over)} clock pin slews over 75 ps", failures(lines)[0])

    def test_missing_mode_fails(self):
        code, lines = run_check(self.folder, [self.limit(80)], self.slews[:1], ["slew"])
        self.assertEqual(code, 1, lines)
        self.assertIn("cannot run", failures(lines)[-1])

    def test_missing_corner_fails(self):
        name = "6_final_slews_shift.txt"
        text = (RANKED_CASE / name).read_text()
        kept = "".join(line for line in text.splitlines(True) if ".shift.typical." not in line)
        (self.folder / name).write_text(kept)
        slews = [RANKED_CASE / "6_final_slews_func.txt", self.folder / name]
        code, lines = run_check(self.folder, [self.limit(80)], slews, ["slew"])
        self.assertEqual(code, 1, lines)
        self.assertIn("cannot run", failures(lines)[-1])
        self.assertIn("shift.typical", failures(lines)[-1])

    def test_missed_pins_fail(self):
        slews = self.edited("6_final_slews_func.txt", "clock_pins.func.missed                       0",
                            "clock_pins.func.missed                       3")
        code, lines = run_check(self.folder, [self.limit(80)], slews, ["slew"])
        self.assertEqual(code, 1, lines)
        self.assertIn("miss 3 clock pins", failures(lines)[-1])

    def test_unmeasured_pins_fail(self):
        slews = self.edited("6_final_slews_shift.txt", "clock_pins.shift.fast.unmeasured             0",
                            "clock_pins.shift.fast.unmeasured             12")
        code, lines = run_check(self.folder, [self.limit(80)], slews, ["slew"])
        self.assertEqual(code, 1, lines)
        self.assertIn("12 clock pins have no slew in mode shift at the fast corner", failures(lines)[-1])

    def test_figures_without_ranks_fail(self):
        code, lines = run_check(self.folder, [self.limit(80)], sorted(SLEW_CASE.glob("*_slews_*.txt")), ["slew"])
        self.assertEqual(code, 1, lines)
        self.assertIn("cannot run", failures(lines)[-1])

    def test_unreadable_limit_fails(self):
        code, lines = run_check(self.folder, [self.limit("$clock_slew")], self.slews, ["slew"])
        self.assertEqual(code, 1, lines)
        self.assertIn("cannot read the limit", failures(lines)[-1])


if __name__ == "__main__":
    outcome = unittest.main(exit=False, verbosity=2).result
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"{outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
