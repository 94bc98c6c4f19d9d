.. -----------------------------------------------------------------------------
.. 023_release.rst    Release bars on the release 1.4 layout
.. -----------------------------------------------------------------------------

===============================================
Run 023: release bars on the release 1.4 layout
===============================================

Run 023 judged run 022's layout (final DEF sha256 ``8f65463928ae319d``) from
the release commit 2a3fb2f, in run 022's checkout and build folder:

::

   signoff run signoff/lcu.toml -j 8 --release

The release commit differs from run 022's sources (2c36df9) in the documents,
the records, the pending row's text and ``runs/signoff.csv``, none of them an
input of the layout. The command ended as follows after 55 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 621 s
   PASS  slack        36 of 36 items passed, 649 s
   PASS  rtl          7 of 7 items passed, 1705 s
   PASS  drc          3 of 3 items passed, 1778 s
   PASS  mutants      2 of 2 items passed, 1946 s
   PASS  faults       6 of 6 items passed, 1179 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels

The mutant check caught 30 of 30 drawn mutants (100%) and 18 of 20 in control
logic (90%), with the survivors of run 022: a walker's end-result match held
at 1 and the Memory stage's reset held off (bank 5). The record check found
run 022's figures again (setup +64.1 ps, hold +7.1 ps, 2.649 requests a
cycle).

A first start of this run was stopped within a minute, because the checkout
of the release commit had failed on the ``runs/signoff.csv`` that run 022's
``--record`` had written, so that it ran on run 022's own sources. CI passed
on the release commit (``.ci/run`` with HOME empty, 14 minutes).

The project's own checks were not repeated in this run; they ran in run 022
on the same layout.
