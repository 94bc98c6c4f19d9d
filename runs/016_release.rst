.. -----------------------------------------------------------------------------
.. 016_release.rst    Release bars on run 015's layout, release 1.2
.. -----------------------------------------------------------------------------

=====================================================
Run 016: release bars on run 015's layout, release 1.2
=====================================================

Commit 9eda9f9 after run 015's sources changes documents, records, pictures
and ``runs/signoff.csv`` (run 015's figures), and removes the empty pending
list, none of them an input of the layout. ``signoff run signoff/lcu.toml -j 8
--release`` then judged run 015's layout from commit 9eda9f9 (tag v1.2) in the
clone of run 015, beside the locked limits (36 minutes):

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

The record check compared the figures with those that run 015 wrote to
``runs/signoff.csv`` (21 of 21 equal within their bounds). A first start of
the same run was made by mistake on commit b2477b4, after a checkout of the
release commit had failed in the clone; it was stopped after 15 seconds,
with only the lock and rebuilt checks done, and its results are not used.
The project's own checks were not run again: the layout is run 015's, whose
record gives their result (every target met).
