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
Routed repair  flow/eco.tcl     Extraction                              5 ps     5 ps
=============  ===============  ======================================  =======  ======


3. Stage Slack
==============

The table of this section is written by ``scripts/stage_margins.py`` from the
stage reports of a build folder and the sign-off report of its routed layout.
The script stops if sign-off read another layout. For run 031 it was run as::

   python3 scripts/stage_margins.py --build build/run031 \
     --signoff build/signoff/run031/report.json --run 031

where ``build/run031`` is a link to the run's build folder and the report is a
copy of the run's sign-off report.

.. stage table begins
.. Written by scripts/stage_margins.py from build/run031/reports and build/signoff/run031/report.json.
.. Edit the script and run it again, not this section.

The stage slack of run 031 is listed below in ps, setup at the slow
corner and hold at the fast one. It is read from the stage reports of
``build/run031/6_final.def`` (sha256 ``dd9b176148721503``) and from the sign-off
report of the same layout. Change is the setup WNS less that of the
stage above, left out at the clock tree, where the clocks become
propagated. TNS is over both corners, as the stage reports give it, and
sign-off gives none, so its TNS is shown only where the WNS is positive.

=============================  ================================  =========  =========  ======  ========  ========
Stage                          Timing basis                      Setup WNS  Setup TNS  Change  Hold WNS  Hold TNS
=============================  ================================  =========  =========  ======  ========  ========
Placement *                    Placement estimate, ideal clocks  +39.1      0.0                -4.0      n/a
Clock tree                     Placement estimate                +44.8      0.0                -14.4     -636.9
Global route, before repair *  Global-route estimate             +48.5      0.0        +3.7    -19.0     -901.6
Global route, after repair *   Global-route estimate             +83.7      0.0        +35.2   +10.6     0.0
Routed                         Extraction                        +68.1      0.0        -15.6   +9.5      0.0
Routed repair                  Extraction                        +68.1      0.0        0.0     +9.5      0.0
Sign-off                       Sign-off extraction               +68.6      0.0        +0.5    +9.5      0.0
=============================  ================================  =========  =========  ======  ========  ========

The stages marked * report no slack per corner, so their WNS is the
worst of both corners.

.. stage table ends

The routed rows and sign-off time the same routed layout on the same OpenRCX
extraction, since the routed stages read an extraction of their DEF by
OpenRCX from run 014 on. In run 015 the routed repair's report and sign-off
differ by 0.6 ps, where run 012, on the place-and-route tool's own
extraction, read 24.9 ps below sign-off. The layout check, which times the
clock tree stage in OpenROAD, read the post-CTS WNS 1.0 ps above the stage's
report in run 015 and 0.5 ps above in run 019, but 16.3 ps below it in run
022 (+38.0 against +54.3 ps) and 26.5 ps below it in run 027 (+48.4 against
+74.9 ps). In run 022 its worst path is not a register
path of ``clk`` but the ``scan_en`` input's maximum delay to the scan enable
pins of ring clock registers (group "path delay"). A session with the slow
corner alone reads that group at +42.6 ps and ``clk`` at +61.0 ps, where the
stage's report reads +64.6 and +54.3 ps. Why the two timers differ by 22 ps
on the ``scan_en`` paths was not traced. With ``scan_en`` timed against the
shift period from release 2.0 on, no ``scan_en`` path is among the worst, and
in run 031 the layout check read the post-CTS WNS 8.5 ps above the stage's
report (+53.3 against +44.8 ps), where the two timers differ on register
paths alone. The margins below
are derived from the stage reports, which are what each stage repairs
against, and sign-off is the final result.


4. Derivation
=============

4.1 Placement
-------------

Placement repairs with ideal clocks and no margin. The clock tree stage times
the same paths again with propagated clocks and repairs them to its own
margin, so a margin here would buy buffers against a skew that is not known
yet.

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
losses with 2 ps to spare.

Since the global-route estimate reads layer values fitted to extraction (run
012), it reads higher than the placement estimate: global routing before its
repair gained 14.4 ps on the clock tree stage in run 012 and 15.9 ps in run
015, and the routed layout lay 14.9 ps above the post-CTS WNS in run 015. The
layout check, which times the clock tree stage and the routed layout itself,
read +41.3 ps (run 012), +34.5 ps (run 015), +23.5 ps (run 019), +41.1 ps
(run 022) and +21.1 ps (run 027) against
the -15 to +60 ps that requirement 7 allows. The six trial layouts of run 014
read +13.3 to +43.0 ps.

4.3 Global route
----------------

The global-route estimate has the routed layers and layer values scaled to
the extraction (Wire RC Correlation, section 9). The route stage repairs
setup to 12 ps on it, half the clock tree stage's first margin. The loss from
the repaired global-route WNS to the routed WNS on OpenRCX is listed below.

==========  ====================  =============  ======
Layout      Global route, after   Routed         Loss
            repair (ps)           (ps)           (ps)
==========  ====================  =============  ======
Run 012     +76.4                 +70.3 (1)      6.1
Run 014 A   +61.6                 +42.9          18.7
Run 014 B   +93.2                 +75.9          17.3
Run 014 C   +68.4                 +53.4          15.0
Run 014 D   +81.3                 +67.2          14.1
Run 014 F   +85.4                 +57.3          28.1
Run 015     +80.9                 +69.5          11.4
Run 019     +66.1                 +51.6          14.5
Run 022     +81.6                 +64.4          17.2
Run 027     +58.6                 +42.2          16.4
==========  ====================  =============  ======

(1) Run 012's layout timed by the place-and-route tool on its OpenRCX SPEF;
its stage report read +47.3 ps on the tool's own extraction.

The margin therefore does not cover the largest loss seen, 28.1 ps. It has not
been used. Global routing has read the WNS at +54 ps or more before its repair
on every layout from run 012 to run 015, +60.9 ps in run 019, +67.3 ps in
run 022 and +80.0 ps in run 027, so the stage repairs no setup and the loss only
moves a slack that is far above the limit. In run 027 its hold repair took the
setup WNS down by 21.4 ps to +58.6 ps, still far above the margin. The margin
was left at 12 ps in releases 1.2 to 1.5. A layout that needs setup repair at this stage would need about
30 ps, and the loss of each run is in its stage table.

4.4 Routed repair
-----------------

The routed repair runs as an ECO on the extracted layout and repairs any slack
under 5 ps or any broken limit. In run 027 the setup WNS (+42.2 ps) and the
hold WNS (+9.4 ps) lay above its margins and no limit was broken, so it
changed nothing, as in run 022. In trial A of run 014 four clock gate pins over the clock
transition limit started it; it could not mend them and added 590 hold
buffers on narrow hold slacks, which the place-and-route tool pads by itself.
Clock pin slews no longer start it; the clock tree stage mends any pin over
68 ps at its driver (none in runs 019, 022 and 027).


5. Hold
=======

Hold is repaired only from global routing on. The clock tree stage repairs no
hold, so its table shows the hold that the tree leaves (-23.2 ps at the fast
corner in run 027, -32.7 ps in run 022, -28.5 ps in run 019, -33.2 ps in run 015, -16.5 ps in run
012, where the tree had no bound on its skew). The global-route repair brings
every endpoint to 10 ps over the 10 ps uncertainty on its estimate, with
2,085 buffers in run 027 (2,561 in run 022, 2,106 in run 019, 2,219 in run
015, 1,526 in run 012), and the routed extraction then read +9.4 ps on the
worst endpoint, sign-off +9.4 ps. The scan chains ordered by clock tree leaf
cut the buffers on scan links from 1,935 (run 022) to 1,197 (run 027).

The routing stage's margin rests on the measured loss from the global-route
estimate to extraction. On run 006's layout it was -1.2 ps at the 5th
percentile of the endpoints and -10.6 ps at the worst (SRAM write data); in
run 008 the worst endpoint lost 9.2 ps, which the routed repair took back with
214 buffers, in run 012 it lost 0.3 ps, in run 015 1.3 ps, in run 022 2.9 ps and in run
027 1.3 ps. A margin of 10
ps therefore keeps nearly every endpoint met after extraction, and the routed
repair takes the few that are not. The clock arrival of the placement
estimate has been within 2 ps of extraction on average since the RC table's
clock factor was fitted (Wire RC Correlation, section 7); the global-route
estimate puts it 6 to 8 ps late at FF at the registers, alike for launch and
capture (Wire RC Correlation, section 9).
