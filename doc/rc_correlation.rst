.. -----------------------------------------------------------------------------
.. rc_correlation.rst    Wire RC correlated to extraction
.. -----------------------------------------------------------------------------

===============================
Sigulda-LCU Wire RC Correlation
===============================


1. Design
=========

Every estimate before routing prices wire with two generated tables, which
``flow/tech.py`` joins into ``rc.tcl`` of the build. ``flow/rc_correlated.tcl``
holds the wire values of the placement estimate (synthesis, placement and the
clock tree stage), the via values, and the per-layer values fitted to each
routed net. It is written by ``scripts/correlate_rc.py`` from extraction of
routed layouts of this block with the kit's rules (``rcx_patterns.rules``).
``flow/rc_global_route.tcl`` holds the per-layer values that the global-route
estimate of the route stage reads: the layer values of the first table as
fitted on runs 005 and 006, scaled to the extraction by
``scripts/fit_global_route_rc.py`` (section 9). The layer values of the two
fits differ by at most 2% (section 3). Both replace the platform's ``setRC.tcl``, which was correlated
on other designs. The tables are part of the hand-off, and later blocks in
this kit and metal stack can start from them until they have routed layouts
of their own.

The tables in force since the second outline were fitted on two trial
layouts of that outline (section 10). Sections 2 to 9 describe the first
outline's tables and the method, which is unchanged. The first outline's table
was fitted on the six routed layouts listed below
together. All are the WALKERS = 2 netlist at 850 MHz. The build folder names
the copy of each run's build folder that the table's header lists.

==========  ================  ==============  ====================  ==========================
Layout      Build folder      Built from      sha256 of the DEF     Built with the table
==========  ================  ==============  ====================  ==========================
Run 005     ``lcu_full2``     commit 6c4f8b8  ``d05a0f9acbe93fe7``  fitted on run 004
Run 006     ``run006``        commit 2395ca2  ``66d680d0d2a49f35``  fitted on run 005
Run 007     ``run007``        commit 2b65cbf  ``1b32e8e95d1303b0``  fitted on runs 005 and 006
Run 008     ``run008``        commit 941a0be  ``8e295f7d2ec3950c``  fitted on runs 005 and 006
Run 011     ``cts20``         commit 82259cf  ``7ffa4a09a7872b53``  fitted on runs 005 and 006
Run 012     ``gr1``           commit 6b14e01  ``b98682b56312ff6a``  fitted on runs 005 and 006
==========  ================  ==============  ====================  ==========================

It is written again with the command below, which took about 65 minutes with
three layouts timed side by side on 3 threads each and the extractions of an
earlier run of the script reused::

   python3 scripts/correlate_rc.py --fit build/lcu_full2 --fit build/run006 \
     --fit build/run007 --fit build/run008 --fit build/cts20 --fit build/gr1 \
     --table flow/rc_correlated.tcl --work build/rcpl --reuse --threads 3 --jobs 3

A layout that was not in the fit is checked against the table with
``--check BUILD`` in place of ``--fit``, which prints the statistics of
section 5 and their bins without writing the table. The script names a layout
as held out unless its DEF hash is in the table's header.


2. Method
=========

Each layout is extracted with the kit's rules and written as SPEF. The rules
hold wire resistance and capacitance only, so extraction takes each via's
resistance from the technology, where the set-up puts it. The table keeps the
kit's via values for that reason. They are an input of every extraction in the
flow, the layout check's included, and are not fitted.

Every routed net of both layouts then gives two equations. Its extracted
capacitance is fitted by least squares to its routed length on each layer,
read from the DEF, and its extracted resistance to the same lengths and its
via count on each cut layer. The placement estimate is run on the same layout
with 1 fF/um in one direction and next to nothing in the other, so each net's
estimated wire capacitance gives its Steiner length in that direction.

The estimate prices horizontal and vertical wire apart (``set_wire_rc -h_*``
and ``-v_*``). Its capacitance per um spreads the fitted capacitance of each
direction's layers (M2, M4 and M6 horizontal, M3, M5 and M7 vertical) over that
direction's Steiner length, and shares out what the layers leave over, which is
mostly the pin shapes.

Signal resistance is fitted on the net arcs of the 1,000 worst routed paths of
each layout, picked and timed exactly as the layout check does. The estimate
is timed once with horizontal resistance alone and once with vertical
resistance alone, which gives each arc's share of delay in each direction.
Each split between the directions is scaled to no mean error over the pooled
paths of all layouts, and the split with the least mean path error on the
worst single layout is kept (section 6 gives the reason). The estimate is then
timed at three scales of that split, and the scale of no mean error is
interpolated between the two that bracket it.

Clock resistance is fitted on the clock trees of all layouts. The clock
arrival at every timed register and SRAM pin is taken from extraction and from
the estimate at six factors on the clock wire and vias spread over the Steiner
length. The factor of no mean arrival error at the fast corner, where hold is
repaired, is interpolated between the two trials that bracket it.


3. Layers and Vias
==================

The per-layer values are listed below, per um, with the routed length of the
signal nets of the six layouts that they were fitted on. Resistance comes out
within 0.3% of the rules' value on every layer.

=======  ============  ============  ==============  ===============
Layer    R (kohm/um)   C (fF/um)     Signal wire     Kit R / C
                                     (um)
=======  ============  ============  ==============  ===============
M2       0.029791      0.175468      603,715         0.0462 / 0.185
M3       0.031302      0.141264      987,308         0.0363 / 0.154
M4       0.018019      0.176981      878,131         0.0203 / 0.189
M5       0.018988      0.139966      683,995         0.0193 / 0.172
M6       0.011878      0.166106      564,364         0.0119 / 0.176
M7       0.012510      0.148868      294,844         0.0125 / 0.147
=======  ============  ============  ==============  ===============

M1 carries no routed wire and keeps the rules' resistance (0.031287 kohm/um)
with the kit's capacitance. M8 and M9 carry only the power grid and take the
rules' resistance. The via values are the kit's, as shown below. Fitted
against the routes, each via comes out 0.4 to 0.6 ohm above its value, which
is the wire end past the cut.

=====  ==============  ===========  =============
Cut    R (ohm)         Signal vias  Fitted (ohm)
=====  ==============  ===========  =============
V1     17.2            2,113,171    17.57
V2     17.2            2,530,882    17.75
V3     17.2            774,113      17.71
V4     11.8            297,873      12.25
V5     11.8            133,126      12.17
V6     8.2             61,233       8.58
=====  ==============  ===========  =============


4. Estimate Values
==================

The set_wire_rc values of the placement estimate are listed below, per um of
Steiner length, next to the table they replace (fitted on runs 005 and 006)
and the kit's single value for both directions.

==============  ===========  ===========  ===========  ===========  ================
Nets            R h          R v          C h          C v          Kit R / C
                (kohm/um)    (kohm/um)    (fF/um)      (fF/um)
==============  ===========  ===========  ===========  ===========  ================
Signal          0.033003     0.014365     0.174193     0.138558     0.0323 / 0.173
Signal, before  0.022853     0.021322     0.173164     0.139545
Clock           0.011565     0.011034     0.175848     0.114673     0.0514 / 0.145
Clock, before   0.011157     0.011208     0.172873     0.114401
==============  ===========  ===========  ===========  ===========  ================

The routed signal nets of the six layouts hold 4,012,358 um of wire against
3,992,868 um of Steiner length, so routes run 0.5% longer than the estimate.
Their extracted wire capacitance is 624.8 pF and their resistance 189,513
kohm. Spread over the Steiner length, wire and vias give 0.0434 and 0.0516
kohm/um, more than the fitted values, because the via stacks at the load
pins carry only their own pin's load and add little delay.

The fitted split puts 2.30 times as much resistance per um on horizontal as
on vertical wire. The direction trials gave the figures below, each split
scaled to no mean error over the pooled paths of the six layouts.

==============  =====================  ======================
Split h/v       Worst layout, mean     Pooled, mean absolute
==============  =====================  ======================
0.50            15.1%                  20.9%
1.15            8.3%                   15.4%
1.74            4.6%                   15.1%
2.30 (fitted)   2.4%                   15.9%
4.00            4.0%                   21.6%
==============  =====================  ======================

The scale trials of the fitted split gave the wire delays below, as mean
errors over the 6,000 paths of the six layouts.

=============  ===========  ===========  ============================
Trial          R h          R v          Wire delay against extracted
               (kohm/um)    (kohm/um)
=============  ===========  ===========  ============================
Scale 0.640    0.0294       0.0128       -8.84%
Scale 0.696    0.0320       0.0139       -2.53%
Scale 0.752    0.0346       0.0150       +3.74%
=============  ===========  ===========  ============================


5. Error Statistics
===================

Three statistics are taken of each path's relative error, that is its
estimated wire delay over the extracted one, less one. The signed mean is the
bias of the estimate. The mean absolute error and the 95th percentile of the
absolute error (nearest rank) give the spread. The same figures are taken in
ps, and over each distinct net arc of the paths. The layout check writes all
of them into its figures file (``wire_delay_error_*`` and
``arc_delay_error_*``).

The statistics of the table before (fitted on runs 005 and 006) and of the
table in force are listed below for each layout, from the fit's own timing of
both tables in the run that wrote the table (the command of section 1).
Runs 007 to 012 were held out of the table before.

==========  ==============  ==============  ==============  ===========  ===========
Layout      Mean            Mean absolute   95th pct.       Net cap.     Clock at FF
            before / after  before / after  before / after  after        after (ps)
==========  ==============  ==============  ==============  ===========  ===========
Run 005     -0.5% / +2.4%   13.5% / 18.2%   33.7% / 39.8%   -0.1%        +0.9
Run 006     +0.4% / -2.5%   15.0% / 15.6%   26.3% / 34.4%   +0.3%        +1.1
Run 007     -4.2% / +0.6%   14.2% / 18.1%   33.0% / 40.7%   +0.1%        +0.5
Run 008     +9.1% / +2.0%   18.7% / 13.0%   29.0% / 46.1%   -0.1%        -0.6
Run 011     +4.3% / -0.3%   17.7% / 12.8%   34.2% / 38.9%   +0.0%        -1.1
Run 012     -7.8% / -2.2%   15.5% / 20.0%   37.2% / 43.2%   +0.2%        -0.6
==========  ==============  ==============  ==============  ===========  ===========

The paths carry 5 to 58 ps of extracted wire delay each, about 19 ps on
average, over about 22 net arcs.

The wire delay target of the Specification (section 13.5) is held to the
signed mean of the per-path error, within 5%, for the following reasons. The
signed mean is the bias that the stage margins and the placement repair see
on the paths that set the WNS, and it is the figure that the table can set.
The spread comes from the form of the estimate (section 6) and no table
reaches a mean absolute error near 5% on these layouts. In time the spread is
small, at most 9.6 ps on 95% of the paths of any of the six layouts after the
fit, against a 20 ps clock tree margin. The mean absolute error and its 95th
percentile are recorded beside the mean so that a change in spread on a later
layout shows. The split of the table in force trades some of that spread on
four of the layouts for a mean that holds from layout to layout.


6. Sources of the Spread
========================

The error of the distinct net arcs of run 006's worst paths, after the fit, is
listed below by the routed length of the net. Bias is the estimated over the
extracted sum of the bin, less one, and share is the bin's part of the summed
absolute arc error. Upper is the part of the bin's routed wire on M4 to M7.
Run 005's layout gives the same pattern.

================  ======  ==========  ========  =====  ======  =============
Routed length     Arcs    Extracted   Bias      Share  Upper   Bias, run 005
================  ======  ==========  ========  =====  ======  =============
Below 2 um        1,768   109 ps      -30.1%    1.6%   2%      -30.9%
2 to 5 um         334     82 ps       -29.9%    1.3%   11%     -31.8%
5 to 10 um        230     132 ps      -35.8%    2.2%   25%     -31.5%
10 to 20 um       275     419 ps      -25.7%    5.2%   47%     -23.4%
20 to 50 um       557     2,518 ps    +18.0%    33.9%  82%     +3.8%
50 to 100 um      376     3,251 ps    +36.1%    55.7%  92%     +25.7%
100 um and over   1       13 ps       +42.1%    0.3%   100%    +49.9%
================  ======  ==========  ========  =====  ======  =============

Short nets are estimated about 30% low and long nets 18 to 50% high. The
estimate has one resistance per um in each direction, but the router puts the
short nets on M2 and M3 (0.030 kohm/um) behind via stacks, and the long nets
on M4 to M7 (0.012 to 0.019 kohm/um). A single value that is right on average
over the paths is therefore too low for the one and too high for the other,
and a path's error follows its mix of short and long nets. The nets of 20 um
and over carry 90% of the absolute error.

The other bins follow from the same cause. Nets with 3 to 10 vias are
estimated 13 to 23% low and those with 21 or more 22 to 28% high. Nets within
1 to 20 um of an SRAM are estimated 27 to 50% high. They average 19 to 33 um,
against 14 um and less further out, with 80 to 94% of their wire on M4 to M7.
The nets of 5 to 8 loads are estimated 30% high and hold 66% of the absolute
error. They average 41 um, with 87% of their wire on M4 to M7.

OpenROAD's placement estimate (``estimate_parasitics -placement``) has no term
that could follow this. ``set_wire_rc`` takes one resistance and one
capacitance per um for each direction, for signal and clock nets apart and
optionally for each corner. ``set_layer_rc`` values are read by the
global-route estimate only, and there is no per-net, per-length or per-pin
offset.

The mean of a layout, in contrast, follows the direction of its worst paths'
wire. The table below gives, for each layout, the share of the paths'
estimated wire delay on horizontal wire (from the fit's trials with one
direction's resistance alone) and the signed mean of the table fitted on runs
005 and 006, which priced both directions nearly alike (1.07 to 1).

==========  ================  =====================
Layout      Horizontal share  Mean, table before
==========  ================  =====================
Run 008     28.9%             +9.1%
Run 011     28.9%             +4.3%
Run 006     37.3%             +0.4%
Run 005     45.1%             -0.5%
Run 007     46.7%             -4.2%
Run 012     49.6%             -7.8%
==========  ================  =====================

Layouts whose worst paths run more horizontally read low, and those that run
more vertically read high, so a um of horizontal Steiner length carries more
delay than a um of vertical. The split that holds every layout's mean within
2.4% prices horizontal wire 2.30 times as high. Why the directions differ so
much on the routes was not traced net by net. The extracted resistance per um
of the horizontal and vertical layers differs by 5% at most (section 3), so
the cause must lie in how the router maps each direction's Steiner length
onto layers and via stacks. The table before was fitted on runs 005 and 006,
whose shares lie close together, and chose its split by the mean absolute
error, on which the split is a weak lever (section 4). It therefore could not
see this, and its mean moved from -7.8% to +9.1% on the layouts held out of
it (section 8).


7. Clock Wires
==============

The table before gave the clock nets the signal factor on their own wire and
vias. Timed against extraction on the same layouts, that estimate put the
clock arrival at the registers late, as listed below for the table before,
the six trials and the fitted factor. Each figure is the estimated less the
extracted arrival, in ps, over the 21,174 register and SRAM clock pins of
each layout.

=====================  ================  ================  ================
Clock factor           Fast, mean        Fast, 95th pct.   Slow, mean
                       (005 / 006)       (005 / 006)       (005 / 006)
=====================  ================  ================  ================
Before (0.461 signal)  +30.8 / +28.8     41.4 / 44.0       +24.2 / +23.3
1.0                    +85.9 / +80.0     113.4 / 115.8     +72.3 / +68.2
0.4                    +23.0 / +21.5     31.2 / 33.4       +17.2 / +16.8
0.25                   +7.2 / +6.9       10.3 / 11.8       +4.0 / +4.5
0.178 (fitted)         -0.2 / +0.1       2.2 / 4.3         -2.5 / -1.2
=====================  ================  ================  ================

The signal factor does not hold on the clock trees. The fitted factor gives
0.0112 kohm/um, below the wire of any clock layer, although 61% of the routed
clock wire lies on M2 and M3. That wire is likely the short connections to
the register pins, which carry little load, while the trunks run on M4 to M7.
This was not measured net by net. With the fitted factor the 95th percentile
of the arrival error is 4.3 ps at the fast corner and 5.2 ps at the slow one
on run 006's layout. The layout check writes these figures too
(``clock_arrival_error_ps.*``).

The table above comes from the first clock fit, on runs 005 and 006. The
table in force was fitted on the six layouts of section 1, with the trials
reading +92.5 ps (factor 1.0), +25.0 ps (0.4), +8.0 ps (0.25), -3.3 ps (0.15)
and -8.7 ps (0.1) at the fast corner on average over the pooled pins. The
factor came out at 0.179, and the mean arrival error at the fast corner lies
within 1.1 ps on each layout (section 5).


8. Results
==========

The table before, fitted on runs 005 and 006, was held out of four later
layouts, built with it. Its signed mean lay at -4.2% (run 007), +9.1% (run
008), +4.3% (run 011) and -7.8% (run 012), each from the run's layout check,
and missed the target on runs 008 and 012. The runs' records and earlier
versions of this document give their other figures. Section 6 gives the
cause, the direction of the worst paths' wire.

The table in force was fitted on those layouts and on runs 005 and 006.
Layouts built with it are held out of its fit. The trial layouts of run 014
and the layout of run 015 read as follows in their layout checks.

==========  =========================  ===========  ==============  ============
Layout      Other inputs               Mean         Mean absolute   Net cap.
==========  =========================  ===========  ==============  ============
Run 014 C   four-group GR table        -1.3%        18.2%           +0.1%
Run 014 D   four-group GR table, skew  -1.8%        9.5%            +0.1%
            bound
Run 014 E   skew bound                 -3.2%        10.3%           +0.1%
Run 014 F   none                       -6.0%        17.5%           +0.2%
Run 015     skew bound (sources of     -3.2%        10.3%           +0.1%
            run 014 E)
Run 017     release 1.3 netlist, ten   +1.8%        9.6%            -0.7%
            dirty entries (trial)
Run 017     release 1.3 netlist        -7.8%        11.8%           -1.2%
            (trial, as run 019)
Run 021     release 1.4 netlist        -1.4%        10.0%           -1.4%
            (trial, as run 022)
Run 021     release 1.4 netlist,       -0.7%        10.2%           -1.4%
            resistance x 1.025
Run 021     release 1.4 netlist,       +3.6%        14.0%           -1.4%
            resistance x 1.050
Run 021     release 1.4 netlist,       +10.6%       19.1%           -1.8%
            resistance x 1.1073
==========  =========================  ===========  ==============  ============

Run 014's trial A, built with a first version of the table (the same split
with the old capacitances), read -0.9%. On its own layouts the table reads
about 2.6 points below its fit layouts, whose means centre on zero. The
placement and clock tree stages repair on this estimate, which likely leaves
the paths that it prices low among the worst routed ones; this was not
measured path by path. Trial F missed the target at -6.0%, so the table holds
the mean within 5% on most, not all, of its own layouts. The netlist of
release 1.3, a quarter larger in the same outline, read +1.8% in its first
trial and -7.8% with its final sizes, which misses the target (a pending
item of release 1.3). Over the seven layouts built with the table or its
first version (trials A, C, D, E and F and the two trials of run 017) the
means average -2.7% with a standard deviation of 3.3 points.

Run 021 rescaled the signal resistance on run 019's layout, the split and
all other values kept, which asked for a factor of 1.1073 to bring that
layout to no mean error. The layout built with the rescaled table read
+10.6%, and the same table as committed +2.1% on it. A rescale fitted on one
layout follows that layout's worst paths, and the layout built with it has
other ones, so it overshot. Trial layouts of the same sources at 1.000, 1.025
and 1.050 times the fit read -1.4%, -0.7% and +3.6%. The rescale was
withdrawn, and the table fitted on the six layouts of section 1 stays in
force. On the netlist of release 1.4, which reads the outbox lanes by compare
and is otherwise that of release 1.3, it reads -1.4%. Run 019's -7.8% on
nearly the same netlist lies within the spread between layouts given above.


9. Global-Route Estimate
========================

The route stage repairs setup and hold on the global-route estimate
(``estimate_parasitics -global_routing``), which reads each net's global
routes with the resistance and capacitance of their layers and the vias
between them. With the layer values fitted to the routed nets (section 3) it
read wire delay far too high: +46.9% on average over the 1,000 worst paths of
run 011's layout, with the wire capacitance 22.1% high (the layout check of
run 011). Global routes run about 30% longer than the detailed ones, since
they join pins through the centres of their gcells, and they put more of a
net on M2 and M3.

``scripts/fit_global_route_rc.py`` therefore scales the fitted layer values.
It times the same paths and net arcs as the layout check on the global-route
estimate of each layout, which it routes globally again with the route stage's
layer adjustments after dropping the routed wires in memory. One factor on
the capacitance of every layer gives the extracted wire capacitance of the
fit layouts together. One resistance factor for M1 to M3 and one for M4 to M7
are fitted as the placement estimate's directions are (section 2): the ratio
of least mean absolute path error on a model that is linear in each group's
resistance, then the scale of no mean error, interpolated between three
trials of the whole table. Vias keep the kit's values, which extraction reads
as well. The table was written by::

   python3 scripts/fit_global_route_rc.py --fit build/lcu_full2 --fit build/run006 \
     --check build/run007 --check build/run008 --check build/cts20 \
     --table flow/rc_global_route.tcl --work build/rcgr --threads 3 --jobs 3

on the layouts of runs 005 and 006, the placement table's own, where
``build/cts20`` held run 011's layout (DEF sha256 ``7ffa4a09a7872b53``). It took about
40 minutes with the extractions of runs 005 to 008 reused. The script reads
the layer values from ``flow/rc_correlated.tcl``, so the same command run on
the table in force, whose layer values differ by up to 2%, would not write
this table again byte for byte. The factors are
0.5918 on the resistance of M1 to M3, 0.7808 on M4 to M7 and 0.8152 on the
capacitance. The script's figures for each layout are listed below.

==========  ========  ===========  =============  ===========  ============  ============
Layout      Role      Path error,  Mean absolute  95th pct.    Wire          Clock at FF,
                      mean                                     capacitance   mean
==========  ========  ===========  =============  ===========  ============  ============
Run 005     fit       +0.5%        7.3%           21.2%        -0.6%         +7.2 ps
Run 006     fit       -0.6%        7.1%           16.2%        +0.6%         +8.2 ps
Run 007     held out  -0.4%        8.5%           21.8%        -0.1%         +6.7 ps
Run 008     held out  +4.3%        11.7%          19.2%        -0.7%         +5.9 ps
Run 011     held out  +1.8%        11.7%          23.5%        -0.5%         +5.5 ps
==========  ========  ===========  =============  ===========  ============  ============

On every layout the global-route estimate keeps the signed mean within 5% with
about half the mean absolute error of the placement estimate, because it
follows the layer of each net. The arcs of run 008's worst paths, binned by
their extracted delay, lie within 8% of the extraction in each bin, where the
placement estimate reads short nets 30% low and long ones up to 50% high
(section 6). The estimate puts the clock arrival at the registers 6 to 8 ps
late at FF. Clock nets have no values of their own in this estimate, and the
late arrival moves launch and capture alike, so it was left.

The layout check judges both estimates from run 012 on (Specification, section
13.5). Run 012's layout, the first built with this table, reads as follows in
its layout check:

==========================  ====================  =====================  ==========
Figure                      Placement estimate    Global-route estimate  Limit
==========================  ====================  =====================  ==========
Path error, signed mean     -7.8%                 -4.8%                  within 5%
Path error, mean absolute   15.5%                 11.9%                  recorded
Path error, 95th pct.       37.2% (6.9 ps)        32.6% (7.8 ps)         recorded
Net capacitance             +0.2%                 +0.0%                  within 10%
==========================  ====================  =====================  ==========

The global-route estimate meets the target, with 0.2 points to spare. The
placement estimate misses it, and requirement 6 is therefore not met on run
012's layout. Over the four layouts that were held out of its fit, the
placement estimate's signed mean lay at -4.2%, +9.1%, +4.3% and -7.8%: one
resistance per um in each direction can't follow the mix of short nets on M2
and M3 and long ones on M4 to M7 on each layout's worst paths (section 6).
OpenROAD's placement estimate offers no term per layer or per net length.

The global-route estimate read -0.4% to +4.3% on the layouts built without
its table and -4.8% on run 012's, which was built with it. Repair on an
estimate leaves the paths that it prices low among the worst ones, which is
the likely cause; it was not measured path by path. A second fit with run
012's layout added (``--fit build/gr1``, where ``build/gr1`` held that
layout) gave factors 0.6067, 0.8006 and 0.8148. On the held-out layouts it
read +1.1% (run 007), +6.0% (run 008) and +3.4% (run 011), and a trial layout
built with it read -5.2% on the global-route estimate and -4.9% on the
placement estimate in its layout check. It moved the figures by about
1.6 points and held no layout better, so it was not adopted.

The layout means of this estimate also follow the direction of the worst
paths' wire, as those of the placement estimate do (section 6). A fit with a
resistance factor for each of four groups (M2, M1 and M3, M4 and M6, M5 and
M7) took the ratio of horizontal to vertical for the least mean error on the
worst of the six layouts of section 1 (commit 61958e5). Each group timed
alone reads 5 to 25% more delay than its part in the whole, because the
driver then sees less of the wire behind the resistance, so the split was
taken on each arc's group shares around a trial of the whole table. The fit
gave factors of 0.7172 on M2, 0.4731 on M1 and M3, 1.0142 on M4 and M6 and
0.6691 on M5 and M7 (capacitance 0.8161), and held the six layouts between
-2.4% and +1.5%. The two trial layouts built with it (run 014, C and D) read
-8.8% and -5.3%, so it was taken back. Since the route stage repairs on this
estimate, a table is judged only on layouts built with it. With the table in
force, the trial layouts of run 014 read +4.5% (A), +1.1% (B), -0.7% (E) and
-6.3% (F), and run 015 reads -0.7%. The release 1.3 netlist's trials of run
017 read +4.9% (ten dirty entries) and +0.9% (final sizes).

Release 1.5's netlist gives one layout outside the target. On run 026's
layout the estimate read +9.0%, with the placement estimate at +3.8%. A run of
the layout figures with the path ends written out put 581 of the 1,000 worst
paths on ``scan_en``'s maximum-delay paths to the scan enables of the ring
clock's registers, which the per-entry clock gates had slowed to +20.9 ps. The
estimate read those paths +18.7% and the register paths -11.1%. On the short
arcs of the ``scan_en`` buffer nets, most with 15 to 65 loads, it read two to
three times the extracted delay, which no layer value can single out. The fit
of this section, on that layout alone and pooled with run 022's, found splits
of 0.319 and 0.683 between the lower and upper layers, and its three scale
trials read -17.8% to -9.5% and -16.6% to -8.1% of mean error, so it bracketed
no zero mean and wrote no table. The release layout (run 027), whose placement
moved with the renamed flops of one register, has its ``scan_en`` paths at
+61.0 ps and reads +1.2% on the global-route estimate and +1.5% on the
placement estimate with the same tables.

All figures of this document are OpenROAD's estimates against OpenRCX
extraction, as requirement 6 asks. The flow's stages run in the
place-and-route tool, which reads the same tables but has its own
estimators. Its own extraction, which the routed stages used up to run 013,
read the wire capacitance of run 012's layout 10.5% above OpenRCX (118.7
against 107.4 pF) and the setup WNS at SS 24.9 ps lower (+47.3 against
+72.2 ps, which sign-off confirms), in one run of the layout figures script
in that tool. The same run read the tool's estimates against its own
extraction at +97.5% (placement) and +13.5% (global route) in wire delay.
From run 014 on, the routed stages read an OpenRCX extraction of their DEF
instead. The clock tree stage's WNS in the tool lies within 3.3 ps of
OpenROAD's timing of the same layout, so the tool's placement estimate times
paths much as OpenROAD's does, but how far its wire delays follow OpenROAD's
with the same tables was not measured further. The correlation therefore
holds for OpenROAD with these tables; a block that runs its stages in the
tool inherits them with that caveat.


10. Second Outline
==================

The second outline (Specification, section 11.1) is 30 um taller and 15 um
narrower than the first, and its ``scan_en`` paths are timed against the
shift period, so they no longer fill the worst paths. With the first
outline's tables, trial 2 of run 029 read both estimates 18% low. Its worst
paths ran from the read data of the south wait macro to the free-list
manager's command registers, through 97 um nets on M5 up the wait channel.
Their extracted resistance matches the M5 layer value, but the placement
estimate's vertical resistance (0.0144 kohm/um) is weighted by the first
outline's mix of layers, and the dense vertical run beside the straps carries
about 0.2 fF/um against 0.14 fF/um estimated.

Both tables were fitted again with the commands of sections 1 and 9, first on
trial 2 alone and then on trials 2 and 3 together, with the extractions of
the earlier fit reused::

   python3 scripts/correlate_rc.py --fit build/trial2 --fit build/trial3 \
     --table flow/rc_correlated.tcl --work build/rcfit --reuse --threads 7 --jobs 2
   python3 scripts/fit_global_route_rc.py --fit build/trial2 --fit build/trial3 \
     --table flow/rc_global_route.tcl --work build/rcfit --reuse --threads 7 --jobs 2

Each took 20 to 25 minutes. The layer values moved by less than 1%, since
they follow the same rules and layers. The estimate values moved as below.

==========================  ===================  ===================  ===================
Value                       First outline        Fitted on trial 2    Fitted on 2 and 3
==========================  ===================  ===================  ===================
Signal R, h / v (kohm/um)   0.0330 / 0.0144      0.0246 / 0.0273      0.0153 / 0.0305
Clock R factor              0.179                0.258                0.267
Global route R, M1-M3       0.5918               0.6368               0.6361
Global route R, M4-M7       0.7808               1.2735               1.1075
Global route C              0.8152               0.8182               0.8205
==========================  ===================  ===================  ===================

The table fitted on trial 2 alone overshot on trial 3, which was built with
it: the repair had buffered the long read nets, and the worst paths moved to
shorter ones that the higher vertical resistance reads high. The wire delay of
each layout against each table is listed below (layout check of each trial,
``make check-correlation``).

==================  ====================  ============  ============  ============
Layout              Tables                Placement     Global route  Net cap.
==================  ====================  ============  ============  ============
Run 027             first outline         +1.5%         +1.2%         -0.1%
Trial 2             first outline         -18.3%        -17.7%        -0.4%
Trial 3             fitted on trial 2     +10.8%        +9.7%         +0.6%
Trial 4             fitted on 2 and 3     -0.4%         +3.8%         +0.4%
==================  ====================  ============  ============  ============

Trial 4 was held out of the fit and carries the release's sources. Over the
three trials of the second outline the signed mean spread over 29 points
(placement) and 27 points (global route), and the mean absolute path error
lay between 14% and 26%. One resistance per um in each direction, or one
factor for each of two layer groups, cannot follow both the long vertical
runs beside the straps and the short nets on M2 and M3, so the signed mean
depends on how the two kinds mix in a layout's worst paths, and the repair
changes that mix with the table. The release layout's own figures are those
of its run record.
