.. -----------------------------------------------------------------------------
.. rc_correlation.rst    Wire RC correlated to extraction
.. -----------------------------------------------------------------------------

===============================
Sigulda-LCU Wire RC Correlation
===============================


1. Design
=========

Every estimate before routing (synthesis, placement, clock tree and the
global-route repair) prices wire with the values of ``flow/rc_correlated.tcl``.
The table is written by ``scripts/correlate_rc.py`` from an extraction of a
routed layout of this block with the kit's rules (``rcx_patterns.rules``), and
``flow/tech.py`` copies it into ``rc.tcl`` of the build. It replaces the
platform's ``setRC.tcl``, which was correlated on other designs. The table is
part of the hand-off, and later blocks in this kit and metal stack can start
from it until they have a routed layout of their own.

The table in force was fitted on ``build/lcu/6_final.def`` (sha256
``1c015755dcb89552``), the routed layout of the WALKERS = 2 netlist at 850 MHz.
It is written again with::

   python3 scripts/correlate_rc.py --build build/lcu --layout build/lcu/6_final.def \
     --table flow/rc_correlated.tcl

The run takes about ten minutes on 4 threads and leaves its extraction and
path figures in ``build/lcu/correlation``.


2. Method
=========

The layout is extracted with the kit's rules and written as SPEF. The rules
hold wire resistance and capacitance only, so extraction takes each via's
resistance from the technology, where the set-up puts it. The table keeps the
kit's via values for that reason. They are an input of every extraction in the
flow, the layout check's included, and are not fitted.

Every routed net then gives two equations. Its extracted capacitance is fitted
by least squares to its routed length on each layer, read from the DEF, and
its extracted resistance to the same lengths and its via count on each cut
layer. The placement estimate is run on the same layout with 1 fF/um in one
direction and next to nothing in the other, so each net's estimated wire
capacitance gives its Steiner length in that direction.

The estimate prices horizontal and vertical wire apart (``set_wire_rc -h_*``
and ``-v_*``). Its capacitance per um spreads the fitted capacitance of each
direction's layers (M2, M4 and M6 horizontal, M3, M5 and M7 vertical) over that
direction's Steiner length, and shares out what the layers leave over, which is
mostly the pin shapes. Its resistance is spread the same way, vias included,
and then scaled so that the estimated wire delay on the 1,000 worst routed
paths equals the extracted one. The paths, net arcs and delay rule are the
layout check's. The estimate is timed at five factors, and the factor that
gives no mean error is interpolated between the two that bracket it.

Clock nets are fitted apart from signal nets and take the same factor, since
the clock paths carry no wire arcs in the check.


3. Layers and Vias
==================

The per-layer values are listed below, per um, with the routed length of
the signal nets that they were fitted on. Resistance comes out equal to the
rules' value on every layer, within 0.1% in sum.

=======  ============  ============  ==============  =============
Layer    R (kohm/um)   C (fF/um)     Signal wire     Kit R / C
                                     (um)
=======  ============  ============  ==============  =============
M2       0.029786      0.179318      97,129          0.0462 / 0.185
M3       0.031303      0.140072      164,481         0.0363 / 0.154
M4       0.018023      0.176993      148,931         0.0203 / 0.189
M5       0.018991      0.144094      111,377         0.0193 / 0.172
M6       0.011880      0.162895      95,946          0.0119 / 0.176
M7       0.012512      0.145384      51,792          0.0125 / 0.147
=======  ============  ============  ==============  =============

M1 carries no routed wire and keeps the rules' resistance (0.031287 kohm/um)
with the kit's capacitance. M8 and M9 carry only the power grid and take the
rules' resistance. The via values are the kit's, as shown below. Fitted
against the routes, each via comes out 0.3 to 0.6 ohm above its value, which
is the wire end past the cut.

=====  ==============  ===========  =============
Cut    R (ohm)         Signal vias  Fitted (ohm)
=====  ==============  ===========  =============
V1     17.2            359,300      17.57
V2     17.2            425,068      17.74
V3     17.2            132,688      17.73
V4     11.8            55,867       12.24
V5     11.8            25,311       12.17
V6     8.2             11,540       8.56
=====  ==============  ===========  =============


4. Estimate Values
==================

The set_wire_rc values of the placement estimate are listed below, per um of
Steiner length, next to the kit's single value for both directions.

==========  ===========  ===========  ===========  ===========  =============
Nets        R h          R v          C h          C v          Kit R / C
            (kohm/um)    (kohm/um)    (fF/um)      (fF/um)
==========  ===========  ===========  ===========  ===========  =============
Signal      0.017850     0.021396     0.173848     0.138834     0.0323 / 0.173
Clock       0.023765     0.028109     0.159522     0.120553     M5 layer
==========  ===========  ===========  ===========  ===========  =============

The 98,804 routed signal nets hold 669,656 um of wire against 666,070 um of
Steiner length, so routes run 0.5% longer than the estimate. Their extracted
wire capacitance is 104.2 pF and their resistance 31,902 kohm, of which 54%
lies in vias. The resistance of fitted wire and vias spread over the Steiner
length (0.0436 and 0.0523 kohm/um) puts the estimated wire delay of the worst
paths 109.8% above extraction. The trials below give the factor 0.409.

======  ============================
Factor  Wire delay against extracted
======  ============================
1.00    +109.8%
0.45    +7.8%
0.40    -1.8%
0.35    -11.5%
0.30    -21.3%
======  ============================

The scaled values lie 17% below the routed wire alone (0.0214 and 0.0256
kohm/um). The long nets that carry the delay have fewer vias per um than the
average net (1.0 against 6.6 below 1 um of length), and nets over 30 um run 77%
of their wire on M4 to M7, against 16% for nets under 10 um.


5. Cause of the Former Error
============================

With the kit's values the estimate ran about 55% high in wire delay and 11% high
in wire capacitance. Each has a cause of its own.

* Capacitance per um varies little between layers (0.14 to 0.18 fF/um), and the
  routes follow the Steiner length closely. The kit's 0.173 fF/um lies near
  M2, M4 and M6, while half of this block's wire runs on M3, M5 and M7 at 0.14
  to 0.15 fF/um.
* The kit's 0.0323 kohm/um lies near M2 and M3. The long nets that carry the
  delay of the worst paths run on M4 to M7 at 0.012 to 0.019 kohm/um. Half the
  extracted resistance lies in via stacks at the pins, and a stack at a load
  carries only that pin's capacitance, so it adds little delay. Spread per um,
  that resistance would double the estimated delay. The per-net resistance
  averaged over all nets is therefore the wrong figure for delay, and the
  factor is fitted on the paths.
* Resistance in the extraction of the route stage and of the layout check comes
  from the rules for wire and from the set-up for vias, so the via values of
  the table decide a large part of the extracted resistance. A kit release with
  via resistance in its rules or LEF needs a new fit.


6. Results
==========

The layout check was run on the same routed layout (sha256
``1c015755dcb89552``) and the same post-CTS layout, once with the kit's values
and once with the table. The extraction is the same in both runs, since the
via values did not change. The figures are shown below.

======================  ===============  ===============  ============
Figure                  Kit values       Correlated       Limit
======================  ===============  ===============  ============
Wire delay, mean        +55.5%           -0.0%            5%
Wire delay, sum         +61.4%           +4.8%
Wire delay, deviation   55.5%            13.6%
Net capacitance         +4.0%            +0.1%            10%
Wire capacitance        +11.2%           +0.3%
Post-CTS WNS (slow)     45.5 ps          84.0 ps
Routed WNS (slow)       65.8 ps          65.8 ps
Stage margin change     +45.3 ps         +6.8 ps          -15 to +60
======================  ===============  ===============  ============

Deviation is the mean of each path's absolute error. On 95% of the 1,000
paths the estimate lies no more than 3.1 ps below the extracted wire delay.

The factor was fitted on the same paths that the check measures, so the mean
wire delay error is zero by construction on this layout. The sum and the
deviation are not fitted, and the table must be held to the check again on the
next routed layout, which will have been placed and repaired with it.

An earlier routed layout of the same flow gave +59.3% on wire delay and
+65.7 ps on the stage margin with the kit's values. The stage margins are
derived in the Stage Margins document.
