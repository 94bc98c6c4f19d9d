.. -----------------------------------------------------------------------------
.. 029_second_outline_trials.rst    Trial layouts of the second outline
.. -----------------------------------------------------------------------------

============================================
Run 029: trial layouts of the second outline
============================================

The second RTL freeze keeps release 1.5's sources and derives the outline again
from their cell area at 56% starting utilization (Specification, section 11.1):
a core of 179.496 x 225.720 um and a die of 183.816 x 230.040 um (42,285.0 um2,
6.4% more than release 1.5's 39,747.4 um2). The floorplan was laid out anew for
it and reviewed before layout work (findings DR-20 to DR-26). Run 029 built
four trial layouts on it, each from synthesis to GDS with ``make final
THREADS=8`` in one build folder, to judge the floorplan, the scan order, the
timing of ``scan_en`` in the functional mode and the wire RC tables.

==========  ========  ==================================================
Trial       Commit    Change against the trial before
==========  ========  ==================================================
1           e0d469a   the new outline and floorplan, release 1.5's
                      constraints, scan order by leaf location
2           2eabcbc   ``scan_en`` timed against the shift period,
                      scan leaves in clock tree order
3           (1)       wire RC tables fitted on trial 2
4           (1)       wire RC tables fitted on trials 2 and 3
==========  ========  ==================================================

(1) Uncommitted tables, each written by the fit scripts into the checkout and
committed with the trial that was kept.


1. Floorplan at placement and global route
==========================================

The floorplan is judged against run 027, release 1.5's layout in the first
outline. Placement slack is at the slow corner with the scan flops, clock gates,
5% OCV and 35 ps uncertainty in. The clock tree stage's slack carries its 20 ps
setup margin. The overflow after the first routes is the global router's count
before its rounds of overflow removal, at the placement stage (its own
congestion estimate) and at the route stage, and the tightest gcell is the one
the router names in each.

.. table:: Placement and global route against run 027

   ==================================  ==============  ==============  ==============  ==============  ==============
   Figure                              Run 027         Trial 1         Trial 2         Trial 3         Trial 4
   ==================================  ==============  ==============  ==============  ==============  ==============
   Placement WNS                       +18.5 ps        +25.0 ps        +56.8 ps        +72.9 ps        +39.1 ps
   Placement, edges over at first      732             193             177             153             144
   routes
   Placement, tightest gcell           110% at         97% at          98% at          95% at          103% at
                                       (30.8, 5.7)     (52.4, 88.9)    (123.1, 140.2)  (112.9, 128.8)  (100.3, 125.4)
   Clock tree stage WNS                +74.9 ps        +48.7 ps        +59.8 ps        +70.1 ps        +44.8 ps
   Route stage, edges over at first    1,224 (684      609 (66         927 (213        486 (18         758 (77
   routes (short of tracks)            short)          short)          short)          short)          short)
   Route stage, edges over after the   52              51              97              55              70
   first round
   Route stage, tightest gcell         106%            97%             102%            94%             104%
   Global-route WNS                    +80.0 ps        +54.2 ps        +71.9 ps        +74.7 ps        +48.5 ps
   Routed WNS / hold WNS               +42.2 / +9.4    +47.7 / +8.6    +49.7 / +10.0   +29.4 / +9.8    +68.1 / +9.5
   Route stage hold buffers            2,085           1,370 (2)       833             1,182           1,076
   ==================================  ==============  ==============  ==============  ==============  ==============

(2) ``make scan-hold`` on the clock tree stage, which repeats the route stage's
repair on global routes.

Every stage routed to no overflow before detailed routing, with no DRC marker.
The overflow after the first routes falls to a third at placement and to half
or less at the route stage, and the tightest gcell moves from over bank 0 in
the south-west corner into the band between the macro rows. Trial 1's layout
was also judged by the sign-off command's layout and timing checks alone
(``--only``, placement to goals): every check passed but the goals, which need
the bench, with setup +52.5 ps, hold +9.2 ps, IR drop 0.66% (4.61 mV), 60.5 mW,
clock skew 24.6 ps, port skew 14.4 ps and a clock pin slew of 52.4 ps.

The placement by unit of trial 1 and its congestion map are shown below.

.. image:: images/029_place_units.png
   :width: 500

.. image:: images/029_place_congestion.png
   :width: 500


2. Scan leaf order
==================

Release 1.5 orders each chain by clock tree leaf, with the leaves in the order
of their locations. The tree order walks each clock tree depth first from its
port and lays the leaves of one parent buffer next to each other. Both orders
were run on trial 1's placement with the same clock tree stage, and
``make scan-hold`` repeated the route stage's hold repair on each. The tree
order is the default since commit 3dbf2d0.

.. table:: Scan leaf orders on trial 1's placement (make scan-hold)

   ==================================  ===============  ===============
   Figure                              Location order   Tree order
   ==================================  ===============  ===============
   Links across leaves                 1,560            1,560
   Links across parent buffers         not counted      418
   Scan link length                    74,165 um        76,680 um
   Scan link endpoints under 0 ps      8                0
   Hold buffers, scan links            491              71
   Hold buffers, SRAM write data       488              485
   Hold buffers, input ports           275              288
   Hold buffers, register to register  82               83
   Hold buffers, all classes (3)       1,382            969
   ==================================  ===============  ===============

(3) With the buffers that setup repair adds (12 and 16).

The same comparison on run 027's placement gave 1,196 and 56 scan-link hold
buffers (2,102 and 946 in all), with the routed setup WNS at +42.2 and
+35.0 ps. Whether that setup difference is the order's or the repair's was not
settled there. On the second outline the tree order's layouts met setup with
the margins above.


3. ``scan_en`` in the functional mode
=====================================

Release 1.5 timed ``scan_en`` at the core clock with a 530 ps input delay.
In the functional mode it is held low, and it changes only in test, where both
clocks run at the 10 ns shift period. Since commit ff55206 its paths get eight
core periods (9.408 ns) for setup with hold at the launch edge, and the
enables of chain 7 and the ring clock gates a bound of the same eight periods,
because the clock crossing's bound outranks a multicycle. The scan links stay
timed at one core period, so the route stage still repairs their hold. A bound
monitor asserts at least 8.878 ns from a change of ``scan_en`` to the next
rising clock edge in the scan flush and keeps ``scan_en`` low in the functional
benches. ``make scan-en-report`` gave the figures below.

.. table:: scan_en before and after (make scan-en-report)

   ====================================  =================  =================
   Figure                                Run 027            Trial 2
   ====================================  =================  =================
   Buffer tree, cells                    1,369              1,348
   Buffer tree, area                     176.35 um2         134.92 um2
   1,000 worst paths: scan_en / SRAM /   568 / 177 / 33 /   0 / 287 / 22 /
   port / register to register           222                691
   Worst scan_en path, setup to clk      +65.8 ps           +6,423.9 ps
   Worst scan_en path, hold to clk       +61.8 ps           +79.0 ps
   Scan links, setup / hold              +321.1 / +9.4 ps   +248.2 / +10.0 ps
   ====================================  =================  =================

On run 027's own layout the new constraints alone take the ``scan_en`` paths
out of the 1,000 worst and leave the worst slack at +42.2 ps. They also
moved the global-route estimate's mean wire delay error on that layout from
+1.2% to -5.7%, because the ``scan_en`` nets, which the estimate read high,
no longer fill the worst paths.


4. Wire RC tables
=================

With the worst paths no longer on ``scan_en``, trial 2's layout read both
estimates low against extraction (``make check-correlation``). The worst
paths run from the south wait macro's read data to the free-list manager's
command registers in the middle of the core, a 97 um net on M5 up the wait
channel, which extraction put at 31.2 ps and the placement estimate at
12.4 ps. Its resistance matches the fitted M5 value, but the placement
estimate's vertical resistance (0.0144 kohm/um) is the M7-weighted value of
the first outline's layouts, and the dense vertical run beside the straps
carries 0.2 fF/um against 0.14 estimated.

.. table:: Wire delay of the estimates against extraction (make check-correlation)

   ======================  =================  =================  ===============
   Layout                  Placement          Global route       Net capacitance
   ======================  =================  =================  ===============
   Run 027                 +1.5%              +1.2%              -0.1% / -0.7%
   Trial 2, first tables   -18.3%             -17.7%             -0.4% / -1.2%
   Trial 3, fitted on 2    +10.8%             +9.7%              +0.6% / +0.3%
   Trial 4, fitted on 2+3  -0.4%              +3.8%              +0.4% / +0.1%
   ======================  =================  =================  ===============

Fitted on trial 2 alone, the placement estimate's signal resistance moved from
0.0330 / 0.0144 kohm/um (horizontal / vertical) to 0.0246 / 0.0273, and the
global-route factors from 0.59 / 0.78 on M1 to M3 and M4 to M7 to 0.64 / 1.27.
Trial 3, built with those tables, buffered the long read nets, so its worst
paths moved to the banks' outbox lanes and the grant switch, which the new
values read high. Its routed WNS fell to +29.4 ps, 20.7 ps under the clock tree
stage's +70.1 ps less its margin, which the stage margin target does not allow.

Fitted on trials 2 and 3 together, as the first outline's tables were fitted
on six layouts, the placement estimate's signal resistance is 0.0153 /
0.0305 kohm/um and the global-route factors 0.64 / 1.11, with the
capacitance factor at 0.82. The fit put the in-fit layouts at -5.0% and
+4.9% on the global-route estimate. Trial 4, built with these tables and
held out of the fit, reads -0.4% and +3.8%, and its routed WNS of +68.1 ps
lies 43.3 ps above the clock tree stage's +44.8 ps less its 20 ps margin,
inside the stage margin target (-15 to +60 ps). Trial 4's sources are those
of the release, and its views were committed (commit 9dfdd77).

The worst setup paths of trial 4 run from bank 1's slot write queue in the
south to the north wait macros, across the band between the rows. Both
estimates still misjudge single paths by 30 to 40% (95th
percentile of the path error), because one resistance per um in each
direction, or one factor per layer group, cannot follow both the long
vertical runs beside the straps and the short nets on M2 and M3. The signed
mean over the 1,000 worst paths, which the specification bounds, depends on
how those two kinds mix in the worst paths, so it moved by 28 points between
trials 2 and 3 as the tables changed the repair.
