.. -----------------------------------------------------------------------------
.. 039_crossing_exclusion.rst    Stopped sign-off, crossing exclusion unmatched
.. -----------------------------------------------------------------------------

===========================================================
Run 039: sign-off stopped on the crossing's hold exclusion
===========================================================

Run 039 was the clean sign-off of commit 713abe9, the sources of run 037's
fifth layout, started as one command with the build folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It rebuilt the fifth layout (final DEF sha256 ``94c339bbfe62fae6``), and its
first twenty checks passed:

::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        16 of 16 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  electrical   13 of 13 items passed, 861 s
   PASS  slack        36 of 36 items passed, 872 s
   PASS  power        4 of 4 items passed, 1242 s

Meanwhile CI (``.ci/run`` in a clean clone of the same commit, with an empty
HOME) failed its early sign-off on the placed design:

::

   FAIL  exceptions   2 of 3 items passed, 345 s
           fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/lcu_common.sdc:82, set_false_path at constraints/lcu_common.sdc:83

Those two lines were the crossing's hold exclusion written with ``-through``
the bridge registers' outputs. The router's timer applied them (no
register-to-register hold check was left between the clocks), but the
sign-off command's check matched no path to them, so the final run would
have failed the same check, and it was stopped. The false paths now start
``-from`` the bridge registers that launch the crossing, the sources that
the ``[[crossing]]`` entries list, to the other clock (commit 1032c3e). An
early sign-off on the fifth layout's placement with them passed the
exceptions check (3 of 3), and the layout built from them, run 037's sixth,
has the same final DEF. Only the SDC views changed (commit de831de).
