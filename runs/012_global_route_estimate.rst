.. -----------------------------------------------------------------------------
.. 012_global_route_estimate.rst    Clean-checkout sign-off of release 1.1
.. -----------------------------------------------------------------------------

=====================================================================
Run 012: one-command sign-off with the fitted global-route estimate
=====================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`` ran as one
command in a fresh clone of commit 6b14e01, placed beside the locked limits,
with an empty build folder. It built the layout and the views, ran the whole
sign-off command with ``--record`` and then the project's own checks. The
sign-off command passed. The project's layout check failed on one target,
the placement estimate's wire delay (requirement 6), so the command as a
whole ended with an error. This is the layout of release 1.1; run 013 judged
it again with the release bars.

1. Changes and Their Causes
===========================

Against run 008 the layout has two new inputs. The clock tree stage repairs
setup to 20 ps in place of 25 ps (run 011), and the route stage's
global-route estimate reads layer values fitted to extraction
(``flow/rc_global_route.tcl``, Wire RC Correlation, section 9). With the
layer values fitted to the routed nets, that estimate had read wire delay
47% and wire capacitance 22% high on run 011's layout. The layout check now
judges both pre-route estimates.

.. table:: Runs 008, 011 and 012 (sign-off figures unless noted)

   ==============================  ==================  ==================  ==================
   Figure                          Run 008             Run 011             Run 012
   ==============================  ==================  ==================  ==================
   Setup, func, SS / TT / FF (ps)  +96.0 / +250.9 /    +86.0 / +245.7 /    +72.2 / +249.0 /
                                   +326.7              +327.7              +327.7
   Hold, func, SS / TT / FF (ps)   +31.1 / +19.0 /     +27.4 / +15.0 /     +27.4 / +17.5 /
                                   +10.2               +5.3                +9.4
   Hold buffers, route stage       1,497 (+214 ECO)    1,473               1,526
   Placed cells                    92,962              92,775              93,024
   Static IR drop                  0.75%               0.75%               0.73%
   Clock skew, port skew (ps)      16.2, 8.1           16.5, 8.6           36.1, 20.4
   Wire delay, placement estimate  +9.1%               +4.3%               -7.8%
   Wire delay, global-route est.   not measured        +46.9%              -4.8%
   Stage margin (layout check)     +60.1 ps            +23.0 ps            +41.3 ps
   ==============================  ==================  ==================  ==================

The placement of run 012 differs from run 011's, although the placement
estimate's values are the same, so the global placer reads the layer values
too; the clock trees then differ as well. Sign-off's clock skew at the port
registers rose from 16.5 to 36.1 ps and the port skew from 8.6 to 20.4 ps
(limit 58.8 ps). The layout check's spread of the ``clk`` insertion at SS is
74.5 ps (run 008: 59.2 ps). The cause in the tree was not looked into.

2. Sign-off
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       6 of 6 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup path at SS runs from ``g_bank[0].u_bank.write_read[1]`` to
the write data of the wait SRAM ``g_wait[0]`` (+72.2 ps); the worst hold path
at FF is +9.4 ps. Shift mode reads +5112.5 ps setup and +9.4 ps hold. Static
IR drop is 0.73% (5.10 mV on VSS), power 72.29 mW at TT.

The project's checks of the same layout:

.. code-block:: text

   PASS  chain 0..7     scan flush, 0 bits wrong
   PASS  control outputs known from the end of reset
   PASS  utilization    56.01% at the start, target 56% +/- 1
   PASS  aspect         core 194.616 x 195.480 um, 1.004:1
   PASS  slvt share     at most 25% of the cells
   INFO  clock slew     worst 65.6 ps at clkbuf_leaf_32_clk/A (func, slow), limit 80 ps
   FAIL  wire delay     estimate -7.8% on average over 1000 worst routed paths, limit 5%
                        (mean deviation 15.5%, sum -5.9%, 95th percentile 37.2% (6.9 ps))
   INFO  clock arrival  estimate against extraction at the fast corner -1.8 ps on average
   PASS  wire delay GR  global-route estimate -4.8% on average over the same paths, limit 5%
                        (mean deviation 11.9%, 95th percentile 32.6% (7.8 ps))
   PASS  net cap        estimate 303.7 pF against 303.2 pF extracted, +0.2%, limit 10%
   PASS  net cap GR     estimate 303.3 pF against 303.2 pF extracted, +0.0%, limit 10%
   PASS  stage margin   routed WNS 72.2 ps against post-CTS 50.9 ps less its 20 ps margin,
                        +41.3 ps, allowed -15 to +60

Requirement 7 holds. Requirement 6 holds for the global-route estimate and
not for the placement estimate, whose signed mean has lain between -7.8% and
+9.1% on the four layouts held out of its fit (Wire RC Correlation,
sections 8 and 9). The miss stands in ``signoff/pending``.

3. Stage Slack
==============

The stage table (Stage Margins, section 3) reads the clock tree stage at
+47.6 ps, global routing at +62.0 ps before its repair and +76.4 ps after it,
the routed layout at +47.3 ps and sign-off at +72.2 ps. The global-route
estimate no longer reads lower than the placement estimate. The routed rows
come from the place-and-route tool's own extraction, which reads wire
capacitance 10.5% above OpenRCX on this layout; against sign-off the repaired
global-route figure reads 4.2 ps high (Stage Margins, section 4.3).

4. Global Routing
=================

The route stage's log reads ``global route overflow: 0 gcell edges`` after
both global routes. ``make congestion-rounds`` on the clock tree stage left 26
gcell edges over the held-back capacity after the main phase and 3 after the
first round of overflow removal, none at the end
(``images/012_route_overflow.png``).

5. Worst Paths
==============

``make worst-paths`` times the final layout with its extraction, one corner a
session. The worst setup path of each group at SS in mode ``func`` is listed
below in ps; the flow's own extraction reads the worst 24.9 ps below
sign-off.

.. table:: Worst setup path of each group, SS, func (run 012)

   ====================  ====================================================  ===========================================  =====
   Group                 Startpoint                                            Endpoint                                     Slack
   ====================  ====================================================  ===========================================  =====
   Register to SRAM      ``g_bank[2].u_bank.write_read[0]``                    ``g_wait[0]`` SRAM ``wd_in[22]``, 20 stages  47.3
   Register to register  ``u_grant_switch.g_port[2].pointer[0]``               ``u_grant_switch.gnt_data[41]``, 23 stages   57.3
   Input to register     ``req1_valid``                                        ``g_port[1].u_ingress.entry[1][12]``         70.7
   SRAM to register      ``g_wait[1]`` SRAM ``rd_out[31]``                     ``u_free_list.cmd[73]``, 24 stages           94.8
   Register to output    ``g_bank[1].u_bank.read_word[4]``                     ``scan_out[3]``                              201.4
   clk to ring_clk       ``u_ring_bridge.refresh_data_hold[3]``                ``u_ring_bridge.refresh_data[3]``            814.4
   ring_clk to clk       ``u_ring_bridge.write_data_hold[24]``                 ``u_ring_bridge.reg_write_data[24]``         968.9
   Bounded inputs        ``scan_en``                                           ``u_ring_bridge.refresh_address[4]`` SE      119.0
   ====================  ====================================================  ===========================================  =====

The ten worst hold paths at FF lie between 9.9 and 10.5 ps. All are scan
chain links (an SI pin on a neighbour flop's output), most in the ring node's
shadow registers, held at the 10 ps uncertainty by the repair's buffers.

Setup margin would come next from the bank's slot-write read into the wait
SRAM's write data (20 stages, 50 ps SRAM setup) and from the grant switch's
port pointer (23 stages). Hold is set by scan links; stitching the chains by
clock leaf would take most of their buffers away.

6. Hold Buffers
===============

``make hold-census`` classes the route stage's 1,531 hold buffers by the
endpoint they serve: 941 scan chain links, 325 input ports, 161 SRAM write
data, 55 SRAM address, 40 register to register, 5 scan inputs and 4 SRAM
write enables. The final stage's ECO found nothing under its margins (setup
47.3 ps, hold 9.9 ps) and added none.

7. Pictures
===========

.. figure:: images/012_final_units.png

   Units of the routed layout (run 012): banks green, request switch yellow,
   grant switch cyan, walkers magenta, wait controllers red, free-list
   manager blue, ring node and bridge dark green, ingress dark magenta, other
   cells grey. SRAMs are drawn in a darker shade of their unit.

.. figure:: images/012_final_clock.png

   Tree of ``clk`` in the routed layout (run 012): clock nets green, tree
   buffers and clock gates yellow.

.. figure:: images/012_route_overflow.png

   Gcell edges over the held-back capacity on the estimated demand of the
   clock tree stage (run 012): x1 after the main phase of global routing,
   x2 after its first round of overflow removal. None remained at its end.

The reports and pictures of sections 4 to 7 were made on a build folder that
holds the same layout (final DEF sha256 ``b98682b56312``), built from the same
sources before the clean clone. The pictures were reduced to 64 colours with
ImageMagick's ``convert``.
