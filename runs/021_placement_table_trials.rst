.. -----------------------------------------------------------------------------
.. 021_placement_table_trials.rst    Placement table rescale and trial layouts
.. -----------------------------------------------------------------------------

==================================================
Run 021: placement table rescale and trial layouts
==================================================

Release 1.3 missed requirement 6 on its layout (run 019): the placement
estimate read the wire delay of the 1,000 worst routed paths -7.8% against
extraction on average, limit 5%. Run 021 first rescaled the placement table
on that layout and built a layout with it, then built three trial layouts of
the same sources at other scales. The sources carried the outbox lane read by
compare (commit e8ffc27), which changes the netlist slightly (114,120
synthesized cells against 114,849).

1. Rescale on the release 1.3 layout
====================================

``scripts/correlate_rc.py --rescale build/run019`` (commit b444c7e) kept every
value of the table and the split between the directions, and timed the
estimate on run 019's layout with the signal resistance scaled as listed
below.

=======  ==========================
Factor   Mean wire delay error
=======  ==========================
0.96     -10.68%
1.04     -4.86%
1.12     +0.91%
1.20     +6.65%
=======  ==========================

The interpolated factor of no mean error was 1.1073 (R h 0.036544, v
0.015906 kohm/um), and the rescaled table read -0.0% on that layout. A clean
``make signoff`` of commit b444c7e built its layout (final DEF sha256
``74958d56a0ac07d0``). Timed on the layout's own extraction by
``correlate_rc.py --check``, the rescaled table read +10.6% (mean absolute
19.1%), over the limit the other way, and the six-layout table +2.1% on the
same layout. The sign-off command was stopped after its slack and macros
checks, since the layout would not be kept. Its rebuilt check had failed,
because the committed views were still those of release 1.3.

2. Trial layouts
================

Three copies of the same sources were built with ``make final THREADS=4``,
side by side, with the signal resistance of the six-layout fit times 1.000,
1.025 and 1.050, and each was checked with ``correlate_rc.py --check``. The
results are listed below with the rescaled layout. Setup slack is the clock
``clk`` at SS in the final stage's report (OpenRCX).

=============  ===================  ==========  =============  ==========  =============
Factor         Final DEF sha256     Mean        Mean absolute  Setup clk   Hold buffers
=============  ===================  ==========  =============  ==========  =============
1.000          8f65463928ae319d     -1.4%       10.0%          +70.3 ps    2,561
1.025          b99cefd00800d7ec     -0.7%       10.2%          +35.6 ps    2,475
1.050          28fb2208ce2baae0     +3.6%       14.0%          +37.4 ps    1,852
1.1073         74958d56a0ac07d0     +10.6%      19.1%          +60.7 ps    2,433
=============  ===================  ==========  =============  ==========  =============

Every trial meets the target but the rescaled one, and the six-layout table
as committed (factor 1.000) reads -1.4%. The rescale was therefore reverted
(commit b293336) and the ``wire-delay`` row left ``signoff/pending``. Net
capacitance read -1.4% on the three trials and the clock arrival at FF +1.2
ps on the first.

3. Cause
========

The same table read -7.8% on run 019's layout and -1.4% on the trial at
1.000, whose netlist differs only in the lane read. A rescale fitted on one
layout follows that layout's worst paths. The layout built with it has other
worst paths, with fewer and longer nets (2,606 net arcs against 2,993 on the
trial at 1.000), on which the estimate reads high: nets of 50 to 100 um +20.1%
there against +4.3% on the trial. Building with the higher resistance thus
added about 3.5 points on top of its direct effect (+8.5 points on the same
layout).

The message of commit b293336 puts most of run 019's -7.8% down to worst paths
set by the lanes' indexed read. That was not shown: 39 of run 019's 1,000
worst paths hold a lane net, and 19 of the trial's. The difference of 6.4
points between two layouts of nearly the same netlist lies within the spread
seen before among layouts built with the table (standard deviation 3.3
points, Wire RC Correlation, section 8).

4. Not checked
==============

The trials were judged by the RC script alone. Their full layout check ran
only on the trial at 1.000, whose sources run 022 built again from a clean
checkout. The sign-off command was not run on any trial.
