.. -----------------------------------------------------------------------------
.. 010_release_head.rst    Release bars again after the overflow-check merge
.. -----------------------------------------------------------------------------

==================================================
Run 010: release bars on run 008's layout, cc7e34d
==================================================

Commit be9a752 merged the route and ECO stages' overflow checks into one
procedure of the set-up, and commit cc7e34d listed the two targets that the
layout check misses in ``signoff/pending`` as the project's own rows. Rebuilt
from the floorplan on run 008's netlist, the flow of be9a752 gave a final DEF
byte-equal to run 008's (sha256 ``8e295f7d2ec3950c``), so the layout was not
built again. ``signoff run signoff/lcu.toml -j 8 --release`` then judged run
008's layout from commit cc7e34d (38 minutes):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS lcu: 30 passed; not applicable: lock, frozen, antenna, levels

The pending rows name no check of the sign-off command, which counts them as
the project's own. CI (``.ci/run`` with an empty HOME) passed on the same
commit in 9.7 minutes.
