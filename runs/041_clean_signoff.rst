.. -----------------------------------------------------------------------------
.. 041_clean_signoff.rst    Clean sign-off of the release 2.1 layout
.. -----------------------------------------------------------------------------

=================================================
Run 041: clean sign-off of the release 2.1 layout
=================================================

Run 041 was one command in a fresh clone of commit bd48963, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It built run 037's ninth layout again (final DEF sha256
``c9e13837fd27a41f``), the final netlist and the views, ran the sign-off
command and then the project's checks. It took 85 minutes: the layout and the views about 13, the sign-off
command 51 and the project's checks 21.

1. Sign-off
===========

The command's lines, with its notes left out:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  structure    7 of 7 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 91 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  crossings    5 of 5 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 490 s
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 776 s
   PASS  electrical   13 of 13 items passed, 842 s
   PASS  parasitics   3 of 3 items passed, 847 s
   PASS  corners      11 of 11 items passed, 849 s
   PASS  slack        36 of 36 items passed, 853 s
   PASS  power        4 of 4 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  gatesim      24 of 24 items passed, 1788 s
   PASS  routing      6 of 6 items passed, 1867 s
   PASS  macros       11 of 11 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 2123 s
   PASS  rtl          7 of 7 items passed, 2302 s
   PASS  mutants      2 of 2 items passed, 2345 s
   PASS  exceptions   3 of 3 items passed, 2498 s
   PASS  constrained  19 of 19 items passed, 2499 s
   PASS  clocks       16 of 16 items passed, 2499 s
   PASS  sdc          21 of 21 items passed, 2499 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s

This is the sign-off of release 2.1. Setup at SS, TT and FF read
+60.9, +250.4 and +344.9 ps and hold +28.5, +17.5 and +9.5 ps, after the
clock uncertainties; shift setup +5230.0 ps and hold +9.5 ps. Clock skew read
39.8 ps, port skew 24.3 ps and the mean insertion 326 ps at SS. The static
drop read 0.66% (4.64 mV) and the power 59.8 mW at TT. The bench read
2.668 requests a cycle in the workload and walker grants every 2 cycles at
most; coverage 99.7% of lines and 99.6% of branches. The mutant check
caught 100% of all drawn mutants and 95.0% of those in control logic
(29 of 30 and 19 of 20 by the design's own bench alone); the one survivor is the Memory stage's reset held
off in bank 5, seen only under a reset shorter than allowed (release 1.5's
survivor). The rtl check proved all but 13 of 84,048 compare points, whose
bits of the banks' occupancy rest on 20,000 random cycles. The record it
wrote is committed as ``runs/signoff.csv``.

2. The project's checks
=======================

::

   scan flush     9 passed, 0 failed (chains 0 to 6 of 3,874 or 3,875 flops
                  on clk, chain 7 of 579 on ring_clk, scan enable spacing)
   reset check    1 passed, 0 failed (5,542 samples over 600 clk cycles)
   workload seeds 0-45: lowest 2.185 requests a cycle (seed 9),
                  median 2.646, highest 2.680 (seed 39): PASS
   layout check   9 passed, 0 failed, 0 open
   scan_en hold   590 endpoints with setup, 590 with hold, 0 without,
                  0 shifted: PASS

The layout check read a starting utilization of 56.00%, a core of 179.496 x
225.720 um (1.258:1), no SLVT cell, a worst clock pin slew of 67.3 ps (func,
SS), a wire delay estimate of -3.4% at placement and +1.6% at global route
against extraction over the 1,000 worst routed paths, net capacitance within
+0.3% and -0.0%, and a stage margin of +24.2 ps (routed WNS 60.9 ps against
post-CTS 56.7 ps less 20).

3. Outcome
==========

Release 2.1's layout is signed off by this clean run of its sources. No
separate run with the release bars was made for it.
