.. -----------------------------------------------------------------------------
.. 014_trial_layouts.rst    Trial layouts of the new RC tables and tree
.. -----------------------------------------------------------------------------

=========================================================
Run 014: trial layouts of the RC tables and the tree bound
=========================================================

Six trial layouts (A to F) were built to GDS with ``make final THREADS=4``
from copies of the working tree, each in a build folder of its own, and
judged with ``make check-layout``. The sign-off command was not run on them.
They decided three changes: the placement table's direction split (commit
e34cc66), the return to the global-route table of runs 005 and 006 (commit
9941f41) and the bound on clock skew (commit b4202f9). Every trial reads the
routed stages on OpenRCX extraction (commit 17065fb).

1. Inputs
=========

The trials differ in three inputs, listed below. The placement table is
either the one fitted on runs 005 and 006 (old), the fit on six layouts of
commit e34cc66 (new), or, for A, a first version of it with the old
capacitances and clock factor and a split of 0.032870 and 0.014310 kohm/um.
The global-route table is either the one fitted on runs 005 and 006 (old) or
the four-group fit of commit 61958e5. The bound is ``-max_skew 15`` on the
tree builder.

.. table:: Inputs of the trial layouts

   =====  =================  ====================  =======  ===================
   Trial  Placement table    Global-route table    Bound    Sources
   =====  =================  ====================  =======  ===================
   A      first version      old                   15 ps    2778f5b and changes
   B      old                old                   15 ps    2778f5b and changes
   C      new                four groups           none     61958e5
   D      new                four groups           15 ps    61958e5 and bound
   E      new                old                   15 ps    b4202f9
   F      new                old                   none     9941f41
   =====  =================  ====================  =======  ===================

2. Results
==========

The figures below come from each trial's stage logs (tree builder's skew,
hold buffers) and from its layout check (the rest). Setup is at SS and hold
at FF, timed by OpenROAD on the OpenRCX extraction, as in the layout check.

.. table:: Trial layouts, stage logs and layout check

   ===========================  =======  =======  =======  =======  =======  =======
   Figure                       A        B        C        D        E        F
   ===========================  =======  =======  =======  =======  =======  =======
   Tree builder's skew (ps)     10.9     7.2      18.0     13.9     15.0     13.6
   Setup WNS, routed (ps)       +43.8    +77.2    +54.2    +69.1    +70.1    +57.9
   Hold WNS, routed (ps)        +9.0     +8.6     +8.3     +9.0     +7.7     +7.4
   Hold buffers, route stage    1,944    1,687    1,504    1,743    2,219    1,265
   Placed cells                 94,925   93,123   92,894   93,449   94,073   92,843
   Worst clock pin slew (ps)    82.2     59.6     76.0     61.5     76.2     64.7
   Wire delay, placement est.   -0.9%    +3.8%    -1.3%    -1.8%    -3.2%    -6.0%
   Mean absolute error          7.4%     18.1%    18.2%    9.5%     10.3%    17.5%
   Wire delay, global-route     +4.5%    +1.1%    -8.8%    -5.3%    -0.7%    -6.3%
   Stage margin (ps)            +22.4    +33.6    +13.3    +43.0    +34.5    +30.8
   ===========================  =======  =======  =======  =======  =======  =======

Every trial kept the net capacitance of both estimates within 0.3% and
routed with no overflow and no DRC marker.

3. Decisions
============

The new placement table held its mean within 5% on the five trials built
with it or its first version except F, and read -0.9% to -6.0% there, against
-2.5% to +2.4% on the six layouts of its fit. Its layouts thus read about
2.6 points lower than the layouts it was fitted on, which were built with
the old table. The placement and clock tree stages repair on this estimate,
which likely leaves the paths that it prices low among the worst ones; this
was not measured path by path. The table was kept (commit e34cc66), and a
refit that takes in layouts built with it is the next step.

The four-group global-route table read -8.8% and -5.3% on the two layouts
built with it (C and D), although it held its six fit layouts within 2.4%. It
was taken back (commit 9941f41). With the old table the estimate read +4.5%,
+1.1%, -0.7% and -6.3% (A, B, E and F).

The bound on skew was kept (commit b4202f9). Trial E, the sources of that
commit, passed every target of the layout check. F, the same sources without
the bound, failed both wire delay targets. The bound did not lower the
builder's skew in every trial (F reached 13.6 ps without it), and it added
hold buffers in E. In A it left four clock gate pins of ``g_bank[1]`` at
82.2 ps, over the 80 ps limit of the constraints: their clock net, a BUFx12
branch with 14 loads and 33.6 fF of wire, reaches them 42 um from its
driver. The layout check reports the clock pin slew as information only, so
it did not fail there; the routed repair, which counted them as limit
violations, added 590 hold buffers while it could not mend them.

The layouts that decided are not all kept. E is rebuilt as run 015, whose
sources equal trial E's.
