.. -----------------------------------------------------------------------------
.. 013_release.rst    Release bars on run 012's layout, release 1.1
.. -----------------------------------------------------------------------------

=====================================================
Run 013: release bars on run 012's layout, release 1.1
=====================================================

Commits cba567d, 9918564 and 84bd9b4 after run 012's sources change
documents, records, the tool notes, ``runs/signoff.csv`` (run 012's figures)
and comments of the sign-off configuration, none of them an input of the
layout. ``signoff run signoff/lcu.toml -j 8 --release`` then judged run 012's
layout from commit 84bd9b4 (tag v1.1) in the clone of run 012, beside the
locked limits (37 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels

The record check compared the figures with those that run 012 wrote to
``runs/signoff.csv`` (21 of 21 equal within their bounds). A first start of
the same run from commit cba567d was stopped after 9 minutes, before any
check failed, when the documents were corrected (commit 84bd9b4); its
partial results are not used. The project's layout check was not run again:
the layout is run 012's, whose record gives its result (the placement
estimate's wire delay fails, every other target passes).
