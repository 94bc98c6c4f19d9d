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

The setup and hold margins of each stage are listed below with their timing
basis. Both are over the constraints' clock uncertainty (35 ps for setup,
10 ps for hold). The values are set in the stage scripts, and sections 4 and 5
derive them.

=============  ===============  ======================================  =======  ======
Stage          Script           Timing basis                            Setup    Hold
=============  ===============  ======================================  =======  ======
Placement      flow/place.tcl   Placement estimate, ideal clocks        0 ps     none
Clock tree     flow/cts.tcl     Placement estimate, propagated clocks   25 ps    none
Global route   flow/route.tcl   Global-route estimate                   12 ps    10 ps
Routed repair  flow/eco.tcl     Extraction                              5 ps     10 ps
=============  ===============  ======================================  =======  ======


3. Stage Slack
==============

The table of this section is written by ``scripts/stage_margins.py`` from the
stage reports of a build folder and the sign-off report of its routed layout.
The script stops if sign-off read another layout. For run 006 it was run as::

   python3 scripts/stage_margins.py --build build/lcu \
     --signoff build/signoff/full3/report.json --run 006

.. stage table begins
.. Written by scripts/stage_margins.py from build/run008/reports and build/signoff/run008/report.json.
.. Edit the script and run it again, not this section.

The stage slack of run 008 is listed below in ps, setup at the slow
corner and hold at the fast one. It is read from the stage reports of
``build/run008/6_final.def`` (sha256 ``8e295f7d2ec3950c``) and from the sign-off
report of the same layout. Change is the setup WNS less that of the
stage above, left out at the clock tree, where the clocks become
propagated. TNS is over both corners, as the stage reports give it, and
sign-off gives none, so its TNS is shown only where the WNS is positive.

=============================  ================================  =========  =========  ======  ========  ========
Stage                          Timing basis                      Setup WNS  Setup TNS  Change  Hold WNS  Hold TNS
=============================  ================================  =========  =========  ======  ========  ========
Placement *                    Placement estimate, ideal clocks  +16.4      0.0                +0.8      n/a
Clock tree                     Placement estimate                +55.7      0.0                -17.2     -824.2
Global route, before repair *  Global-route estimate             +39.5      0.0        -16.2   -31.1     -709.1
Global route, after repair *   Global-route estimate             +59.5      0.0        +20.0   +10.1     0.0
Routed                         Extraction                        +77.3      0.0        +17.8   +0.9      0.0
Routed repair                  Extraction                        +77.3      0.0        0.0     +10.4     0.0
Sign-off                       Sign-off extraction               +96.0      0.0        +18.7   +10.2     0.0
=============================  ================================  =========  =========  ======  ========  ========

The stages marked * report no slack per corner, so their WNS is the
worst of both corners.

.. stage table ends

The stage reports and sign-off time the same routed layout apart. Sign-off
reads the setup WNS of run 008 18.7 ps above the routed repair's own report,
and the layout check reads the post-CTS WNS at 60.9 ps, 5.2 ps above the clock
tree stage's report. The cause of either difference was not looked into. The
margins below are derived from the stage reports, which are what each stage
repairs against, and sign-off is the final result.


4. Derivation
=============

4.1 Placement
-------------

Placement repairs with ideal clocks and no margin. The clock tree stage times
the same paths again with propagated clocks and repairs them to its own
margin, so a margin here would buy buffers against a skew that is not known
yet. In run 008 the clock tree stage ended 39.3 ps above placement.

4.2 Clock tree
--------------

The clock tree margin must cover the largest loss from the post-CTS WNS to any
later stage before that stage repairs, so that a path repaired just to the
margin still meets timing there. That loss lies at global route before its
repair in every run: 16.2 ps in run 008, 14.4 ps in run 006 and 16.6 ps in run
005, each from the stage table that the same script writes from the run's
build folder and sign-off report. The 25 ps margin covers it with 8.8 ps to
spare in run 008, and any margin of 17 ps or more would have covered all three.

After that point the layout gains. The global-route repair restores 20.0 ps,
the routed extraction reads 17.8 ps above the global-route estimate, and
sign-off 18.7 ps above the routed report. The layout check, which times the
clock tree stage and the routed layout itself, read the routed WNS 60.1 ps
above the post-CTS WNS less 25 ps in run 008. That is 0.1 ps beyond the +60 ps
that the Specification allows (section 13.5), so requirement 7 is not met on
the release layout. Run 006 read +48.6 ps, with 4,740 hold buffers of which
the clock tree stage's 1,712 cost setup later; with hold repaired on global
routes only, the routed layout keeps more of its slack.

The next layout should take a clock tree margin of 20 ps, which still covers
the largest loss seen (16.6 ps) with 3.4 ps to spare, and would bring the
check near +55 ps. It was not changed for release 1.0, because a new margin
needs a new layout and a new sign-off.

4.3 Global route
----------------

The global-route estimate has the routed layers and the extraction's via
values, so less is left to cover than after the clock tree. In run 008 the
routed extraction came out 17.8 ps above the WNS after the global-route
repair, so no loss occurred. The 12 ps margin is kept for detours and for the
detailed router, which an earlier layout showed to cost up to 7 ps.

4.4 Routed repair
-----------------

The routed repair runs as an ECO on the extracted layout and repairs any slack
under 5 ps. In run 008 the setup WNS lay far above that, so it changed no
setup path.


5. Hold
=======

Hold is repaired only from global routing on. The clock tree stage repairs no
hold, so its table shows the hold that the tree leaves (-17.2 ps at the fast
corner in run 008). The global-route repair brings every endpoint to 10 ps over
the 10 ps uncertainty on its estimate, and the routed extraction then read
0.9 ps on the worst endpoint, an input port path (``req1_data[11]`` to the
ingress). The routed repair lifted it to 10.4 ps with 214 buffers. Sign-off
read 10.2 ps at the fast corner.

The routing stage's margin rests on the measured loss from the global-route
estimate to extraction. On run 006's layout it was -1.2 ps at the 5th
percentile of the endpoints and -10.6 ps at the worst (SRAM write data), and in
run 008 the worst endpoint lost 9.2 ps. A margin of 10 ps therefore keeps
nearly every endpoint met after extraction, and the routed repair takes the
few that are not. The clock arrival that these estimates give has been within
2 ps of extraction on average since the RC table's clock factor was fitted
(Wire RC Correlation, section 7).
