.. -----------------------------------------------------------------------------
.. 040_clean_signoff_superseded.rst    Clean sign-off of layout 6, superseded
.. -----------------------------------------------------------------------------

===================================================
Run 040: clean sign-off of layout 6, superseded
===================================================

Run 040 was one command in a clean checkout of commit de831de, with the
build folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It rebuilt run 037's sixth layout (final DEF sha256 ``94c339bbfe62fae6``)
and the views, and the sign-off command passed:

::

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  equiv        6 of 6 items passed, ...
   PASS  slack        36 of 36 items passed, 559 s
   PASS  bench        16 of 16 items passed, 725 s
   PASS  exceptions   3 of 3 items passed, 2358 s
   PASS  mutants      2 of 2 items passed, 2391 s
   PASS  faults       11 of 11 items passed, 1165 s
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

Setup at SS, TT and FF read +38.1, +238.5 and +330.9 ps, hold +32.5, +17.9
and +8.8 ps, shift setup +5290.7 ps; clock skew 19.2 ps, port skew 9.9 ps;
static drop 0.66% (4.64 mV), 59.50 mW at TT; coverage 99.7% of lines and
99.6% of branches; mutants 100% of all and 85.0% of control logic by the
design's own bench. The project's checks were stopped in the scan flush.

Its sources were not released. The mutant check's survivor in wait
controller 3 (its urgent writes in fixed order) led to a bench of two full
slot write queues on one wait SRAM, and a probe beside it found an
uncontended acquire at edge 9 (run 037, section 2). Commit 8d3a878 mends
that, so these sources were superseded, and run 041 judges the layout of
the mended sources.
