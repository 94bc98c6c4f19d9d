.. -----------------------------------------------------------------------------
.. 028_release.rst    Release bars on the release 1.5 layout
.. -----------------------------------------------------------------------------

===============================================
Run 028: release bars on the release 1.5 layout
===============================================

Run 028 judged run 027's layout (final DEF sha256 ``5c6c40d1036d3543``) from
the release commit a9fe35b, in run 027's checkout and build folder:

::

   signoff run signoff/lcu.toml -j 8 --release

The release commit differs from run 027's sources (7545693) in the documents,
the records, a script that writes the integration tables and
``runs/signoff.csv``, none of them an input of the layout. The checkout's
``runs/signoff.csv``, which run 027's ``--record`` had written, was restored
before the release commit was checked out. The command ended as follows
after 48 minutes.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  bench        16 of 16 items passed, 423 s
   PASS  slack        36 of 36 items passed, 630 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1495 s
   PASS  rtl          7 of 7 items passed, 1522 s
   PASS  faults       9 of 9 items passed, 1054 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels

The mutant check caught 30 of 30 drawn mutants (100%) and 17 of 20 in control
logic (85%, bar 70%). At a release only the design's own bench counts, so the
dirty entry half held loading (survivor 107), which the directed dirty halves
bench catches in run 027, stays a survivor here, beside a walker's end-result
match held at 1 (caught only by the walk monitor in the simulator, finding
DR-16) and the Memory stage's reset held off in bank 5. The record check found
run 027's figures again (setup +49.6 ps, hold +9.4 ps, 2.649 requests a
cycle).

CI passed on the release commit (``.ci/run`` with HOME empty, 10 minutes,
the placed netlist proved equivalent to the RTL). The project's own checks
were not repeated in this run; they ran in run 027 on the same layout.
