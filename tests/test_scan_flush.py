#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_scan_flush.py    Scan flush against broken chains and a late scan enable
# -----------------------------------------------------------------------------

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "scan_flush.py"
CASE = ROOT / "tests" / "cases" / "gated_chain_stopped" / "netlist.v"

# The case holds eight short chains. The clock gate of chain 5 has its test
# enable tied low, so that chain holds its state during shift.
STOPPED = ".SE(zero), .GCLK(clk_gated)"
RUNNING = ".SE(scan_en), .GCLK(clk_gated)"
THIRD_FLOP_INPUT = ".SI(chain2_q1)"
FIRST_FLOP_OUTPUT = ".SI(chain2_q0)"
RING_FLOP = "chain7_flop1 (.CLK(ring_clk)"
CORE_FLOP = "chain7_flop1 (.CLK(clk_leaf)"
OUTPUT_BUFFER = " BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q1), .Y(scan_out[0]));"
OUTPUT_ASSIGN = " assign scan_out[0] = chain0_q1;"
OUTPUT_GATED = " assign scan_out[0] = chain0_q1 & scan_en;"
OUTPUT_LOOP = " assign scan_out[0] = chain0_q1;\n assign chain0_q1 = scan_out[0];"


def run_check(netlist, work, *options):
    result = subprocess.run([sys.executable, str(CHECK), str(netlist), "--work", str(work), *options],
                            capture_output=True, text=True, check=False, cwd=ROOT,
                            timeout=600)
    return result.returncode, result.stdout.splitlines()


def failures(lines):
    return [line for line in lines if line.startswith("FAIL")]


class ScanFlush(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.work = Path(self.folder.name)
        self.text = CASE.read_text()

    def edited(self, *pairs):
        text = self.text
        for old, new in pairs:
            self.assertEqual(text.count(old), 1, old)
            text = text.replace(old, new)
        path = self.work / "netlist.v"
        path.write_text(text)
        return path

    def test_stopped_chain_fails(self):
        code, lines = run_check(CASE, self.work / "stopped")
        self.assertEqual(code, 1, lines)
        self.assertEqual(len(failures(lines)), 1, lines)
        self.assertIn("chain 5", failures(lines)[0])
        self.assertIn("1 failed", lines[-1])

    def test_running_chain_passes(self):
        code, lines = run_check(self.edited((STOPPED, RUNNING)), self.work / "running")
        self.assertEqual(code, 0, lines)
        self.assertFalse(failures(lines))
        self.assertEqual(lines[-1], "9 passed, 0 failed")

    def test_assigned_output_passes(self):
        # The netlist writer may join a chain's last net to its port by an assign
        code, lines = run_check(self.edited((STOPPED, RUNNING), (OUTPUT_BUFFER, OUTPUT_ASSIGN)),
                                self.work / "assigned")
        self.assertEqual(code, 0, lines)
        self.assertEqual(lines[-1], "9 passed, 0 failed")

    def test_untraced_assign_fails(self):
        code, lines = run_check(self.edited((STOPPED, RUNNING), (OUTPUT_BUFFER, OUTPUT_GATED)),
                                self.work / "gated")
        self.assertEqual(code, 1, lines)
        self.assertIn("assign statement not traced", failures(lines)[0])

    def test_assign_loop_fails(self):
        # Two assigns that join the same nets both ways would send the walk round for ever
        code, lines = run_check(self.edited((STOPPED, RUNNING), (OUTPUT_BUFFER, OUTPUT_LOOP)),
                                self.work / "loop", "--verilator", "false")
        self.assertEqual(code, 1, lines)
        self.assertIn("chain 0 loops through net", failures(lines)[0])

    def test_late_scan_enable_fails(self):
        # scan_en rises at the falling edge of clk, 5 ns ahead of the next rising edge
        code, lines = run_check(self.edited((STOPPED, RUNNING)), self.work / "late", "--scan-en-delay", "5")
        self.assertEqual(code, 1, lines)
        self.assertEqual(len(failures(lines)), 1, lines)
        self.assertIn("scan enable", failures(lines)[0])
        self.assertIn("clk rose 5.000 ns later", failures(lines)[0])

    def test_forked_chain_fails(self):
        # The third flop of chain 2 takes the first one's output, so the chain forks
        netlist = self.edited((STOPPED, RUNNING), (THIRD_FLOP_INPUT, FIRST_FLOP_OUTPUT))
        code, lines = run_check(netlist, self.work / "skipped")
        self.assertEqual(code, 1, lines)
        self.assertTrue(any("chain 2" in line for line in failures(lines)), lines)

    def test_mixed_clock_chain_fails(self):
        # A clk flop in chain 7 shifts at the other clock's rate
        netlist = self.edited((STOPPED, RUNNING), (RING_FLOP, CORE_FLOP))
        code, lines = run_check(netlist, self.work / "mixed")
        self.assertEqual(code, 1, lines)
        self.assertEqual(len(failures(lines)), 1, lines)
        self.assertIn("chain 7", failures(lines)[0])


if __name__ == "__main__":
    outcome = unittest.main(exit=False, verbosity=2).result
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"{outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
