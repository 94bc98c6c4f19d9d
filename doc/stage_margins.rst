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
Clock tree     flow/cts.tcl     Placement estimate, propagated clocks   20 ps    none
Global route   flow/route.tcl   Global-route estimate                   12 ps    10 ps
Routed repair  flow/eco.tcl     Extraction                              5 ps     10 ps
=============  ===============  ======================================  =======  ======


3. Stage Slack
==============

The table of this section is written by ``scripts/stage_margins.py`` from the
stage reports of a build folder and the sign-off report of its routed layout.
The script stops if sign-off read another layout. For run 012 it was run as::

   python3 scripts/stage_margins.py --build build/run012 \
     --signoff build/signoff/run012/report.json --run 012

where ``build/run012`` is a copy of the run's build folder.

.. stage table begins
.. Written by scripts/stage_margins.py from build/run012/reports and build/signoff/run012/report.json.
.. Edit the script and run it again, not this section.

The stage slack of run 012 is listed below in ps, setup at the slow
corner and hold at the fast one. It is read from the stage reports of
``build/run012/6_final.def`` (sha256 ``b98682b56312ff6a``) and from the sign-off
report of the same layout. Change is the setup WNS less that of the
stage above, left out at the clock tree, where the clocks become
propagated. TNS is over both corners, as the stage reports give it, and
sign-off gives none, so its TNS is shown only where the WNS is positive.

=============================  ================================  =========  =========  ======  ========  ========
Stage                          Timing basis                      Setup WNS  Setup TNS  Change  Hold WNS  Hold TNS
=============================  ================================  =========  =========  ======  ========  ========
Placement *                    Placement estimate, ideal clocks  +22.8      0.0                +1.3      n/a
Clock tree                     Placement estimate                +47.6      0.0                -16.5     -686.5
Global route, before repair *  Global-route estimate             +62.0      0.0        +14.4   -28.2     -1009.4
Global route, after repair *   Global-route estimate             +76.4      0.0        +14.4   +10.2     0.0
Routed                         Extraction                        +47.3      0.0        -29.1   +9.9      0.0
Routed repair                  Extraction                        +47.3      0.0        0.0     +9.9      0.0
Sign-off                       Sign-off extraction               +72.2      0.0        +24.9   +9.4      0.0
=============================  ================================  =========  =========  ======  ========  ========

The stages marked * report no slack per corner, so their WNS is the
worst of both corners.

.. stage table ends

The stage reports and sign-off time the same routed layout apart. Sign-off
reads the setup WNS of run 012 24.9 ps above the routed repair's own report,
because the place-and-route tool's own extraction reads wire capacitance about
10% above OpenRCX (section 4.3). The layout check reads the post-CTS WNS at
50.9 ps, 3.3 ps above the clock tree stage's report; the cause of that
difference was not looked into. The margins below are derived from the stage
reports, which are what each stage repairs against, and sign-off is the final
result.


4. Derivation
=============

4.1 Placement
-------------

Placement repairs with ideal clocks and no margin. The clock tree stage times
the same paths again with propagated clocks and repairs them to its own
margin, so a margin here would buy buffers against a skew that is not known
yet. In run 012 the clock tree stage ended 24.8 ps above placement.

4.2 Clock tree
--------------

The clock tree margin must cover the largest loss from the post-CTS WNS to any
later stage before that stage repairs, so that a path repaired just to the
margin still meets timing there. Until run 011 that loss lay at global route
before its repair: 16.6 ps in run 005, 14.4 ps in run 006, 16.2 ps in run 008
and 18.0 ps in run 011, each from the stage tables that the same script writes
from the run's build folder and sign-off report. With the old 25 ps margin the
layout check read the routed WNS 60.1 ps above the post-CTS WNS less its
margin in run 008, 0.1 ps beyond the +60 ps that the Specification allows
(section 13.5). The margin is now 20 ps, which covers the largest of those
losses with 2 ps to spare; run 011 read +23.0 ps on that check.

Since the global-route estimate reads layer values fitted to extraction (run
012), it no longer reads lower than the placement estimate: run 012 gained
14.4 ps from the clock tree stage to global routing before its repair, and its
routed extraction lay 0.3 ps below the post-CTS WNS. The layout check, which
times the clock tree stage and the routed layout itself, read +41.3 ps, inside
the -15 to +60 ps that requirement 7 allows.

4.3 Global route
----------------

The global-route estimate has the routed layers and, since run 012, layer
values scaled to the extraction (Wire RC Correlation, section 9). Before that
it read wire delay 30 to 50% high. In run 012 the route stage read +76.4 ps on
it after its repair, and the routed stage's own report read +47.3 ps, 29.1 ps
lower, while sign-off read +72.2 ps on the same netlist.

The routed and routed-repair rows come from the place-and-route tool's own
extraction, which is not the OpenRCX extraction that the RC tables are fitted
to and that the layout check and sign-off use. The layout figures script, run
once in that tool on run 012's layout in place of OpenROAD, read the setup
WNS at SS at +47.33 ps and the wire capacitance at 118.7 pF, where OpenROAD
reads +72.21 ps and 107.4 pF on the same layout (+10.5%). The 29.1 ps drop in
the table is therefore the tool's extraction reading low, not a loss of the
global-route estimate: against sign-off, the estimate after the repair read
4.2 ps high on the worst path, which the 12 ps margin covers. The same offset
explains the 24.9 ps from the routed repair's report to sign-off, and the
18.7 ps of run 008. The routed repair's decisions therefore rest on a
pessimistic extraction; a repair on OpenRCX parasitics (a SPEF from OpenROAD)
would see the slack that sign-off sees. It was not changed for this release.

4.4 Routed repair
-----------------

The routed repair runs as an ECO on the extracted layout and repairs any slack
under 5 ps. In run 012 the setup WNS (+47.3 ps) and the hold WNS (+9.9 ps)
lay above its margins, so it changed nothing.


5. Hold
=======

Hold is repaired only from global routing on. The clock tree stage repairs no
hold, so its table shows the hold that the tree leaves (-16.5 ps at the fast
corner in run 012). The global-route repair brings every endpoint to 10 ps over
the 10 ps uncertainty on its estimate, with 1,526 buffers in run 012, and the
routed extraction then read +9.9 ps on the worst endpoint. Sign-off read
+9.4 ps at the fast corner.

The routing stage's margin rests on the measured loss from the global-route
estimate to extraction. On run 006's layout it was -1.2 ps at the 5th
percentile of the endpoints and -10.6 ps at the worst (SRAM write data); in
run 008 the worst endpoint lost 9.2 ps, which the routed repair took back with
214 buffers, and in run 012 it lost 0.3 ps. A margin of 10 ps therefore keeps
nearly every endpoint met after extraction, and the routed repair takes the
few that are not. The clock arrival of the placement estimate has been within
2 ps of extraction on average since the RC table's clock factor was fitted
(Wire RC Correlation, section 7); the global-route estimate puts it 6 to 8 ps
late at FF at the registers, alike for launch and capture (Wire RC
Correlation, section 9).
