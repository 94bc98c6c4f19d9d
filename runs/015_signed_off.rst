.. -----------------------------------------------------------------------------
.. 015_signed_off.rst    Clean-checkout sign-off of release 1.2
.. -----------------------------------------------------------------------------

==================================================================
Run 015: one-command sign-off with every target of the project met
==================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`` ran as one
command in a fresh clone of commit b2477b4, placed beside the locked limits,
with an empty build folder. It built the layout and the views, ran the whole
sign-off command with ``--record`` and then the project's own checks. Both
passed, and the command ended without error (56 minutes). This is the layout
of release 1.2. Its final DEF (sha256 ``92900759340b``) is byte-equal to that
of trial E of run 014, built from the same sources.

1. Changes and Their Causes
===========================

Against run 012 the layout has three new inputs, each decided on the trial
layouts of run 014. The placement table prices horizontal wire 2.3 times
vertical (Wire RC Correlation, section 6), the routed stages and the views
read an OpenRCX extraction of their DEF in place of the place-and-route tool's
own, and the clock tree builder is bounded to 15 ps of skew.

.. table:: Runs 012 and 015 (sign-off figures unless noted)

   ==============================  ======================  ======================
   Figure                          Run 012                 Run 015
   ==============================  ======================  ======================
   Setup, func, SS / TT / FF (ps)  +72.2 / +249.0 / +327.7  +70.1 / +233.1 / +314.5
   Hold, func, SS / TT / FF (ps)   +27.4 / +17.5 / +9.4    +28.4 / +17.1 / +8.8
   Routed repair's report, setup   +47.3                   +69.5
   Hold buffers, route stage       1,526                   2,219
   Placed cells                    93,024                  94,073
   Static IR drop, power at TT     0.73%, 72.29 mW         0.65%, 72.65 mW
   Clock skew, port skew (ps)      36.1, 20.4              20.9, 13.1
   Mean clk insertion at SS (ps)   239                     283
   Wire delay, placement estimate  -7.8%                   -3.2%
   Wire delay, global-route est.   -4.8%                   -0.7%
   Stage margin (layout check)     +41.3 ps                +34.5 ps
   ==============================  ======================  ======================

The routed repair now reads 0.6 ps below sign-off, where it read 24.9 ps below
on run 012 with the tool's own extraction. The bounded tree balanced its
branches (the builder's own skew 15.0 ps, against 31.1 ps in run 012) and
lowered the port skew from 20.4 to 13.1 ps, but it is deeper, by 44 ps of insertion at SS, and it
left 33 ps of hold to mend at the fast corner after the clock tree stage
(16.5 ps in run 012), which took 693 more hold buffers.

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

The project's checks of the same layout:

.. code-block:: text

   PASS  chain 0..7     scan flush, 0 bits wrong
   PASS  control outputs known from the end of reset: 5542 samples over 600 clk cycles
   PASS  utilization    56.06% at the start, target 56% +/- 1
   PASS  aspect         core 194.616 x 195.480 um, 1.004:1
   PASS  slvt share     at most 25% of the cells
   INFO  clock slew     worst 76.2 ps at clkbuf_leaf_1_clk/A (func, slow), limit 80 ps
   PASS  wire delay     estimate -3.2% on average over 1000 worst routed paths, limit 5%
                        (mean deviation 10.3%, sum -3.2%, 95th percentile 34.3% (7.4 ps))
   INFO  clock arrival  estimate against extraction at the fast corner +1.7 ps on average
   PASS  wire delay GR  global-route estimate -0.7% on average over the same paths, limit 5%
                        (mean deviation 10.1%, 95th percentile 24.8% (7.5 ps))
   PASS  net cap        estimate 303.2 pF against 302.8 pF extracted, +0.1%, limit 10%
   PASS  net cap GR     estimate 302.9 pF against 302.8 pF extracted, +0.0%, limit 10%
   PASS  stage margin   routed WNS 70.1 ps against post-CTS 55.6 ps less its 20 ps margin,
                        +34.5 ps, allowed -15 to +60

Requirements 6 and 7 hold, so every target of the specification that the
project's own checks judge is met, and ``signoff/pending`` is empty.

3. Stage Slack
==============

The stage table (Stage Margins, section 3) reads the clock tree stage at
+54.6 ps, global routing at +70.5 ps before its repair and +80.9 ps after it,
the routed layout at +69.5 ps and sign-off at +70.1 ps. The loss from the
repaired global-route estimate to the routed layout, 11.4 ps, lies within the
route stage's 12 ps margin here, but not on five of the six trials of run 014
(Stage Margins, section 4.3).

4. Global Routing
=================

The route stage's log reads ``global route overflow: 0 gcell edges`` after
both global routes. ``make congestion-rounds`` on the clock tree stage left 34
gcell edges over the held-back capacity after the main phase and 3 after the
first round of overflow removal, none at the end
(``images/015_route_overflow.png``).

5. Worst Paths
==============

``make worst-paths`` times the final layout with its OpenRCX extraction, one
corner a session. The worst setup path of each group at SS in mode ``func``
is listed below in ps.

.. table:: Worst setup path of each group, SS, func (run 015)

   ====================  =====================================================  ==============================================  =====
   Group                 Startpoint                                             Endpoint                                        Slack
   ====================  =====================================================  ==============================================  =====
   Register to register  ``g_bank[5].u_bank.walk_read[0]``                      ``g_bank[5].u_bank.wop_room``, 24 stages        69.5
   SRAM to register      ``g_wait[1]`` SRAM ``rd_out[31]``                      ``u_free_list.cmd[79]``, 22 stages              77.4
   Bounded inputs        ``scan_en``                                            ``u_ring_bridge.refresh_address[2]`` SE         89.4
   Register to SRAM      ``g_bank[2].u_bank.write_slot_store[0][9]``            ``g_wait[3]`` SRAM ``wd_in[7]``, 19 stages      103.9
   Input to register     ``gnt0_ready``                                         ``u_grant_switch.g_port[0].second_valid``       125.5
   Register to output    ``g_port[3].u_ingress.req_ready``                      ``req3_ready``                                  159.7
   clk to ring_clk       ``u_ring_bridge.refresh_address_hold[0]``              ``u_ring_bridge.refresh_address[0]``            914.6
   ring_clk to clk       ``u_ring_bridge.write_data_hold[14]``                  ``u_ring_bridge.reg_write_data[14]``            967.4
   ====================  =====================================================  ==============================================  =====

The ten worst hold paths at FF lie between 8.8 and 10.7 ps. All are scan
chain links (an SI pin on a neighbour flop's output), held near the 10 ps
uncertainty by the repair's buffers; two in ``g_bank[6]``'s dirty buffer
cover 13 to 14 ps of clock skew.

Setup margin would come next from the bank's walker-read path into its
``wop_room`` flag (24 stages, 7 of them buffers) and the lane counters into
the grant switch's data (20 stages). Hold is set by scan links.

6. Hold Buffers
===============

``make hold-census`` classes the 2,312 hold buffers of the routed database
(2 from the clock tree stage, 2,310 from the route stage, whose log counts
2,219 added by its hold repair) by the endpoint they serve: 1,485 scan chain
links, 606 SRAM write data, 82 input ports, 62 SRAM address, 55 register to
register, 13 scan inputs, 7 SRAM write enables and 2 SRAM chip enables. Repaired again from the
clock tree stage at rising margins, the route stage needs 2,291 buffers at
0 ps, 2,498 at 10 ps and 5,259 at 20 ps, of which the scan chain links take
1,504, 1,625 and 4,322. The final stage's ECO found nothing under its margins
(setup 69.5 ps, hold 8.8 ps) and added none.

7. Pictures
===========

.. figure:: images/015_final_units.png

   Units of the routed layout (run 015): banks green, request switch yellow,
   grant switch cyan, walkers magenta, wait controllers red, free-list
   manager blue, ring node and bridge dark green, ingress dark magenta, other
   cells grey. SRAMs are drawn in a darker shade of their unit.

.. figure:: images/015_final_clock.png

   Tree of ``clk`` in the routed layout (run 015): clock nets green, tree
   buffers and clock gates yellow.

.. figure:: images/015_route_overflow.png

   Gcell edges over the held-back capacity on the estimated demand of the
   clock tree stage (run 015): x1 after the main phase of global routing,
   x2 after its first round of overflow removal. None remained at its end.

The reports and pictures of sections 4 to 7 were made on the build folder of
trial E of run 014, which holds the same layout (final DEF sha256
``92900759340b``), built from the same sources before the clean clone. The
pictures were reduced to 64 colours with ImageMagick's ``convert``.
