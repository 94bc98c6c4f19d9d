.. -----------------------------------------------------------------------------
.. 034_clean_signoff.rst    Clean sign-off of the release 2.0 layout, passed
.. -----------------------------------------------------------------------------

=========================================================
Run 034: clean sign-off of the release 2.0 layout, passed
=========================================================

Run 034 was one command in a fresh clone of commit c3beca1, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

Commit c3beca1 holds the mends of the planted faults' scripts (commits
9734bf3 and 900cee9) that runs 030 and 031 lacked. It built the layout, the
final netlist and the views, ran the sign-off command and then the project's
checks, in 79 minutes: the layout to GDS and the views took 5, the sign-off
command 50 and the project's checks 24. The final DEF is the one of runs 029
(trial 4), 030 and 031 (sha256 ``dd9b176148721503``), and the sign-off
command's rebuilt check found the committed views equal to the ones built.

1. Sign-off
===========

The command's lines, with its notes left out:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  crossings    5 of 5 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  macros       11 of 11 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 367 s
   PASS  electrical   13 of 13 items passed, 470 s
   PASS  parasitics   3 of 3 items passed, 470 s
   PASS  slack        36 of 36 items passed, 474 s
   PASS  corners      11 of 11 items passed, 474 s
   PASS  power        4 of 4 items passed, 1105 s
   PASS  gatesim      24 of 24 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1311 s
   PASS  routing      6 of 6 items passed, 1562 s
   PASS  rtl          7 of 7 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 1678 s
   PASS  mutants      2 of 2 items passed, 1804 s
   PASS  exceptions   3 of 3 items passed, 1934 s
   PASS  constrained  19 of 19 items passed, 1935 s
   PASS  clocks       16 of 16 items passed, 1935 s
   PASS  sdc          21 of 21 items passed, 1935 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1046 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

This is the first whole run of the sign-off command that passed on the
release 2.0 layout. Each of the eleven planted faults, the scan chain cut and
the two on ``scan_en`` among them, was caught. The record it wrote into
``runs/signoff.csv`` is the one already committed from run 031, byte for
byte, so the checkout had no change after the run.

The figures equal run 031's: setup at SS, TT and FF +68.6, +258.4 and +328.4
ps, hold at SS, TT and FF +33.3, +20.2 and +9.5 ps; 2.649 requests a cycle in
the workload, walker grants every 2 cycles at most; static drop 0.66% (4.64
mV at a wait macro) on VDD and 0.62% on VSS; 59.49 mW at TT; coverage 99.7%
of lines and 99.5% of branches. The mutant check caught 30 of 30 drawn
mutants and 18 of 20 in control logic (17 of 20, 85.0%, by the design's own
bench alone, which binds at a release); the survivors are release 1.5's, a
walker's end-result match held at 1 (survivor 92, finding DR-16) and the
Memory stage's reset held off in bank 5 (survivor 108). The rtl check proved
all but 7 of 84,021 compare points, whose bits of the banks' occupancy rest
on 20,000 random cycles. The exceptions check listed the two ``scan_en``
exceptions of ``constraints/lcu_func.sdc`` as in need of the project's
proof or assertion, which the scan flush and the scan enable monitor give
(Specification, section 12).

2. The project's checks
=======================

::

   scan flush     9 passed, 0 failed (chains 0 to 6 of 3,872 or 3,873 flops
                  on clk, chain 7 of 579 on ring_clk, scan enable spacing)
   reset check    1 passed, 0 failed (5,542 samples over 600 clk cycles)
   workload seeds 0-45: lowest 2.144 requests a cycle (seed 24),
                  median 2.657, highest 2.677 (seed 36): PASS
   layout check   9 passed, 0 failed, 0 open

The layout check read a starting utilization of 56.03%, a core of 179.496 x
225.720 um (1.258:1), no SLVT cell, a worst clock pin slew of 61.0 ps (func,
SS), a wire delay estimate of -0.4% at placement and +3.8% at global route
against extraction over the 1,000 worst routed paths, net capacitance within
+0.4% and +0.1%, and a stage margin of +35.4 ps (routed WNS 68.7 ps against
post-CTS 53.3 ps less 20). These are run 031's figures.

3. Outcome
==========

Release 2.0's layout is signed off by a clean run of its sources. The
release bars are run next from the release commit on this run's layout
(run 035).
