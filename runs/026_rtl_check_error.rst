.. -----------------------------------------------------------------------------
.. 026_rtl_check_error.rst    Clean sign-off stopped by the RTL comparison
.. -----------------------------------------------------------------------------

================================================
Run 026: clean sign-off with an RTL check error
================================================

Run 026 was one command in a clean checkout of commit 9d02d32, the first
sources of release 1.5, with the build folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8

It built the layout (final DEF sha256 ``37cf613c2d618b74``, the same as the
trial from which the views of commit e27378a were written), the netlist and
the views, and the sign-off command ended with one error:

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  faults       8 of 8 items passed, 1009 s
   ERROR rtl          0 of 1 items passed, 101 s
   SIGNOFF FAIL lcu (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record

1. Cause and fix
================

The comparison of RTL and netlist reads the RTL and maps its arrays to
registers before it compares. Each dirty entry held its two halves as an
unpacked array of two words, each loaded on the clock of its own gate, and an
array whose words load on two clocks stayed a memory that the mapping could
not turn into registers (``$mem_v2``, read log of the check). The mutant
check met the same memory: it could not try its survivors for equivalence,
so five mutants of control logic counted as survivors (15 of 20 caught, 75%,
against 18 of 20 in release 1.4), among them two that change no signal
(finding DR-19).

Commit 2603ebf holds the two halves in one packed register. Synthesis gives
the same netlist but for the names of those flops (``half[32 + i]`` for
``half[1][i]``), and the reading of the RTL then leaves no memory. The names
moved the placement, so the release layout is a new one (run 027).

2. Figures of this layout
=========================

The layout met timing and every other check. Setup at SS was +22.2 ps, set by
``scan_en``'s maximum-delay paths to the scan enables of the ring clock's
registers, hold at FF +10.0 ps, the power at TT 59.6 mW (78.7 mW in release
1.4) and the IR drop 0.81%. The scan flush, the reset check and the workload
over seeds 0 to 45 passed. The layout check of its trial build read the
starting utilization as in run 025 (59.65%, open) and failed the global-route
estimate's wire delay at +9.0% (limit 5%, placement estimate +3.8%), which was
listed as open for this run.

A run of the layout figures with the path ends written out put 581 of the
1,000 worst paths on those ``scan_en`` paths, on which the global-route
estimate read +18.7% and the placement estimate +6.4%, and 196 on register
paths (-11.1% and +6.2%). On the nets of that buffer tree, most with 15 to 65
loads, the global-route estimate read two to three times the extracted delay
of the short arcs. ``scripts/fit_global_route_rc.py`` was run on this layout
alone and pooled with run 022's. Their first trials gave resistance splits
of 0.319 and 0.683 between the lower and upper layers, and their scale trials
read -17.8% to -9.5% and -16.6% to -8.1%, so neither bracketed a zero mean and
neither wrote a table. The trial layout of commit 2603ebf's sources, whose
``scan_en`` paths have +59.2 ps, reads the global-route estimate at +1.2% with
the table in force, so the row was taken out of ``signoff/pending`` again.

The route stage's hold buffers of this layout are listed below by the
endpoint each serves (``make hold-census``), against release 1.4's layout.

========================  =====================  =====================
Class                     Run 022 (cts, route)   Run 026 (cts, route)
========================  =====================  =====================
Scan chain links          1,935 (1, 1,934)       595 (3, 592)
SRAM write data           216 (0, 216)           565 (0, 565)
Input ports               323 (1, 322)           343 (35, 308)
Register to register      73 (0, 73)             157 (0, 157)
SRAM address              20 (0, 20)             12 (0, 12)
Scan input ports          6 (0, 6)               6 (0, 6)
SRAM write enable         5 (1, 4)               3 (0, 3)
All                       2,578                  1,681
========================  =====================  =====================

The worst paths, pictures and congestion rounds of this layout were taken
but are not kept, since the release layout replaces it.
