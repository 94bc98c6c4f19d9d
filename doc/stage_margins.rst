.. -----------------------------------------------------------------------------
.. stage_margins.rst    Setup margins of the layout stages
.. -----------------------------------------------------------------------------

==========================
Sigulda-LCU Stage Margins
==========================


1. Design
=========

Each layout stage repairs setup to a margin above zero slack. The margin
covers what the later stages will cost that the stage's own wire estimate
cannot see. The estimates use the wire table that is correlated to extraction
of this block (Wire RC Correlation, section 4), so the margins no longer hold
any allowance for a biased estimate. The layout check holds the routed WNS
after extraction to no more than 15 ps below and no more than 60 ps above the
post-CTS WNS less the clock tree stage's margin.


2. Margins
==========

The setup margin of each stage is listed below with its timing basis and its
reason. The values are set in the stage scripts.

=============  ===============  ==============================  ======  ==========================================
Stage          Script           Timing basis                    Margin  Reason
=============  ===============  ==============================  ======  ==========================================
Placement      flow/place.tcl   Placement estimate, ideal       0 ps    The clock tree stage repairs setup again
                                clocks                                  with propagated clocks and its own
                                                                        margin, so a margin here buys buffers
                                                                        against a skew that is not known yet.
Clock tree     flow/cts.tcl     Placement estimate, propagated  25 ps   Covers the 18.2 ps of WNS lost from the
                                clocks                                  post-CTS estimate to the extracted route
                                                                        (section 3), with 6.8 ps to spare. It is
                                                                        about 2% of the period.
Global route   flow/route.tcl   Global-route estimate,          12 ps   The wires have their layers, and the via
                                propagated clocks                       values of the estimate are those of the
                                                                        extraction, so half the clock tree
                                                                        stage's margin remains for detours,
                                                                        coupling and the detailed router.
Routed repair  flow/eco.tcl     Extraction                      5 ps    The wires are final, and only the
                                                                        repair's own cells remain to be routed.
=============  ===============  ==============================  ======  ==========================================


3. Clock Tree Margin
====================

The clock tree margin is derived from the layout check on the post-CTS and the
routed layout of the same run (routed layout sha256 ``1c015755dcb89552``), with
the correlated table. The figures at the slow corner are shown below.

==========================================  ================
Figure                                      Value
==========================================  ================
Post-CTS WNS, correlated estimate           84.0 ps
Routed WNS, extracted                       65.8 ps
Loss from post-CTS to routed                18.2 ps
Wire delay error on 95% of the worst paths  3.1 ps
Clock insertion, post-CTS estimate          229 to 296 ps
Clock insertion, routed and extracted       208 to 271 ps
Clock skew (clk), post-CTS and routed       67.0 and 63.8 ps
==========================================  ================

The estimated wire delay of a worst path lies within 3.1 ps of the extracted one
on 95% of the 1,000 worst paths, so most of the 18.2 ps comes from the clock
trees and from the cells that the route stage adds and resizes. With the 25 ps
margin the routed WNS lies 6.8 ps above the post-CTS WNS less the margin,
inside the allowed -15 to +60 ps. Any margin from 4 to 78 ps would pass on this
layout, and 25 ps keeps the CTS repair from spending area on the upper end of
that range.

With the kit's wire values the same layouts gave a post-CTS WNS of 45.5 ps and
a change of +45.3 ps (+65.7 ps on an earlier routed layout), because the
estimate priced wire delay 55% high and the margin was spent on paths that
extraction found fast.


4. Hold at the Clock Tree Stage
===============================

The correlated estimate takes about 24 ps off the post-CTS hold slack at the
fast corner (-11.1 ps against +12.5 ps after routing). The clock insertion
estimate at the fast corner runs 18 to 32 ps longer than after routing, and the
data wires are now priced at their extracted delay, so the short hold paths
lose their former cover. The 15 ps hold margin of the clock tree stage will
insert more hold buffers than before. The clock wire factor was taken from the
signal paths and has not been fitted on the clock trees.
