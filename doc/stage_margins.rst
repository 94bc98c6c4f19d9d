.. -----------------------------------------------------------------------------
.. stage_margins.rst    Setup margins of the layout stages
.. -----------------------------------------------------------------------------

==========================
Sigulda-LCU Stage Margins
==========================


1. Design
=========

Each layout stage repairs setup to a margin above zero slack. The margin
covers what the later stages will cost that the stage's own timing cannot
see. The estimates use the wire table that is correlated to extraction of this
block (Wire RC Correlation, section 1), so the margins hold no allowance for a
biased estimate. The layout check holds the routed WNS after extraction to no
more than 15 ps below and no more than 60 ps above the post-CTS WNS less the
clock tree stage's margin.


2. Margins
==========

The setup margin of each stage is listed below with its timing basis. The
values are set in the stage scripts, and section 4 derives them.

=============  ===============  ======================================  ======
Stage          Script           Timing basis                            Margin
=============  ===============  ======================================  ======
Placement      flow/place.tcl   Placement estimate, ideal clocks        0 ps
Clock tree     flow/cts.tcl     Placement estimate, propagated clocks   25 ps
Global route   flow/route.tcl   Global-route estimate                   12 ps
Routed repair  flow/eco.tcl     Extraction                              5 ps
=============  ===============  ======================================  ======


3. Stage Slack
==============

The table of this section is written by ``scripts/stage_margins.py`` from the
stage reports of a build folder and the sign-off report of its routed layout.
The script stops if sign-off read another layout. For run 006 it was run as::

   python3 scripts/stage_margins.py --build build/lcu \
     --signoff build/signoff/full3/report.json --run 006

.. stage table begins
.. Written by scripts/stage_margins.py from build/lcu/reports and build/signoff/full3/report.json.
.. Edit the script and run it again, not this section.

The stage slack of run 006 is listed below in ps, setup at the slow
corner and hold at the fast one. It is read from the stage reports of
``build/lcu/6_final.def`` (sha256 ``66d680d0d2a49f35``) and from the sign-off
report of the same layout. Change is the setup WNS less that of the
stage above, left out at the clock tree, where the clocks become
propagated. TNS is over both corners, as the stage reports give it, and
sign-off gives none, so its TNS is shown only where the WNS is positive.

=============================  ================================  =========  =========  ======  ========  ========
Stage                          Timing basis                      Setup WNS  Setup TNS  Change  Hold WNS  Hold TNS
=============================  ================================  =========  =========  ======  ========  ========
Placement *                    Placement estimate, ideal clocks  +18.4      0.0                +2.9      n/a
Clock tree                     Placement estimate                +52.7      0.0                +14.2     0.0
Global route, before repair *  Global-route estimate             +38.3      0.0        -14.4   +0.1      0.0
Global route, after repair *   Global-route estimate             +38.3      0.0        0.0     +20.0     0.0
Routed                         Extraction                        +44.7      0.0        +6.4    +13.1     0.0
Routed repair                  Extraction                        +44.7      0.0        0.0     +13.1     0.0
Sign-off                       Sign-off extraction               +60.6      0.0        +15.9   +15.1     0.0
=============================  ================================  =========  =========  ======  ========  ========

The stages marked * report no slack per corner, so their WNS is the
worst of both corners.

.. stage table ends

The stage reports and sign-off time the same routed layout apart. Sign-off
reads the setup WNS of run 006 15.9 ps above the routed repair's own report,
and the layout check reads the post-CTS WNS at 37.0 ps, 15.7 ps below the
clock tree stage's report. The cause of either difference was not looked
into. The margins below are derived from the stage reports, which are what
each stage repairs against, and sign-off is the final result.


4. Derivation
=============

4.1 Placement
-------------

Placement repairs with ideal clocks and no margin. The clock tree stage times
the same paths again with propagated clocks and repairs them to its own
margin, so a margin here would buy buffers against a skew that is not known
yet. In run 006 the clock tree stage ended 34.3 ps above placement.

4.2 Clock tree
--------------

The clock tree margin must cover the largest loss from the post-CTS WNS to any
later stage before that stage repairs, so that a path repaired just to the
margin still meets timing there. In run 006 this loss is 14.4 ps, at global
route before its repair. The routed extraction lies 8.0 ps below the post-CTS
WNS, and sign-off 7.9 ps above it. The stage table of run 005, written by the
same script from its build folder and sign-off report, gives a loss of 16.6 ps
at the same point. The 25 ps margin covers the loss with 10.6 ps to spare in
run 006 and 8.4 ps in run 005, and any margin of 17 ps or more would have
covered both. The spare is close to the 7.7 ps by which the placement
estimate misses the wire delay of 95% of the worst paths (Wire RC Correlation,
section 5), so a path that the estimate reads optimistically is still
covered.

By the stage reports, the routed WNS lies 17.0 ps above the post-CTS WNS less
25 ps. The layout check, which times both layouts itself, read +48.6 ps in
run 006. Both lie inside the allowed -15 to +60 ps.

4.3 Global route
----------------

The global-route estimate has the routed layers and the extraction's via
values, so less is left to cover than after the clock tree. In run 006 the
routed extraction came out 6.4 ps above the WNS after the global-route repair,
so no loss occurred. The 12 ps margin is kept for detours and for the
detailed router, which an earlier layout showed to cost up to 7 ps.

4.4 Routed repair
-----------------

The routed repair times the extracted layout, and only its own cells remain
to be routed. In run 006 the routed WNS already lay above the 5 ps margin, so
the repair changed no setup path.


5. Hold
=======

Hold is repaired to its own margins at both corners. In run 006 the hold WNS
at the fast corner fell 14.1 ps from the clock tree stage to global route
before repair, and 6.9 ps from global route after repair to the routed
extraction. Sign-off read 2.0 ps above the routed repair.

The placement estimate prices clock wire with its own factor since the table
was fitted on the layouts of runs 005 and 006 (Wire RC Correlation, section
7). Before that, the estimate put the clock arrival at the registers of run
006's layout 28.8 ps late on average at the fast corner, and hold at the clock
tree stage rested on that bias. Run 007 is the first layout built with the fitted clock factor,
and its stage table will show how the hold losses change.
