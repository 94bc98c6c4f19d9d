.. -----------------------------------------------------------------------------
.. 008_signoff_clean_checkout.rst    Clean-checkout sign-off of release 1.0
.. -----------------------------------------------------------------------------

===================================================
Run 008: one-command sign-off from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone of
commit 941a0be, with an empty build folder and four threads. It built the
layout and the views (about 6 minutes), ran the whole sign-off command with
``--record`` (49 minutes) and then the project's own checks (14 minutes). The
sign-off command failed on the faults check, and the project's layout check
failed on the wire delay and the stage margin, as section 2 shows. The layout
is the one of release 1.0; run 009 judged it again with the release bars.

1. Changes and Their Causes
===========================

Run 006 carried 4,740 hold buffers, 3,818 of them on scan chain links that
already met hold by 15 to 20 ps before repair. Hold was repaired twice, at the
clock tree stage on placement estimates and again on global routes at 20 ps
over the uncertainty. It is now repaired once on global routes at 10 ps, and
the final stage runs as an ECO on the routed layout that repairs any slack
under 5 ps after extraction. On this layout the ECO found hold at 0.9 ps on an
input port path (``req1_data[11]`` to the ingress), added 214 buffers,
rerouted 440 nets and left 10.4 ps.

The RC table is fitted on the layouts of runs 005 and 006 and prices clock
wire with a factor of its own, since the signal factor put the estimated clock
arrival 29 to 31 ps late at FF. The core outline is frozen (run 007), the clock
pins are held to 80 ps of transition, and global routing stops the flow on any
gcell edge left over capacity.

.. table:: Run 006 against run 008 (sign-off figures unless noted)

   ==============================  ==================  ==================
   Figure                          Run 006             Run 008
   ==============================  ==================  ==================
   Setup, func, SS / TT / FF (ps)  +60.6 / +238.5 /    +96.0 / +250.9 /
                                   +315.1              +326.7
   Hold, func, SS / TT / FF (ps)   +38.2 / +25.3 /     +31.1 / +19.0 /
                                   +15.1               +10.2
   Hold buffers (flow)             4,740               1,713
   Placed cells                    96,792              92,962
   Utilization, final              59.2%               58.5%
   Static IR drop                  0.64%               0.75%
   Wire delay, signed mean         +2.6%               +9.1%
   Wire delay, mean absolute       15.8%               18.7%
   Stage margin                    +48.6 ps            +60.1 ps
   ==============================  ==================  ==================

2. Sign-off
===========

The sign-off report ends as follows. The planted RC fault used the wire delay
half of the RC correlation, which fails on this layout without any fault, so
the faults check could not count it. The fault now raises the estimate's wire
capacitance and is caught by the net capacitance half (commit ebe923b).

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   ERROR faults       5 of 6 items passed
           error rc_table_perturbed: the command fails without the fault
   figures: synth_cells=85214 die_area_um2=39747 core_area_um2=38044
            power_mw=72.332 setup_slack_ns=0.095991 hold_slack_ns=0.010202
   SIGNOFF FAIL lcu (not signed off): 28 passed; failed: faults

The project's own checks on the same layout fail on two targets of the
specification. The wire delay estimate reads +9.1% on the 1,000 worst paths,
against 5%, on a layout that was held out of the RC table's fit (Wire RC
Correlation, section 8). The routed WNS lies 60.1 ps above the post-CTS WNS
less its margin, 0.1 ps beyond the allowed +60 ps (Stage Margins, section
4.2). Both stay open.

.. code-block:: text

   PASS  utilization    56.01% at the start, target 56% +/- 1
   PASS  aspect         core 194.616 x 195.480 um, 1.004:1
   PASS  slvt share     at most 25% of the cells
   INFO  clock slew     worst 66.4 ps at clkbuf_leaf_169_clk/A (func, slow), limit 80 ps
   FAIL  wire delay     estimate +9.1% on average over 1000 worst routed paths, limit 5%
                        (mean deviation 18.7%, sum +14.2%, 95th percentile 29.1% (10.2 ps))
   INFO  clock arrival  estimate against extraction at the fast corner -1.8 ps on average
   PASS  net cap        estimate 305.1 pF against 305.3 pF extracted, -0.1%, limit 10%
   FAIL  stage margin   routed WNS 96.0 ps against post-CTS 60.9 ps less its 25 ps margin,
                        +60.1 ps, allowed -15 to +60
   PASS  chain 0..7     2,934 or 2,935 flops on clk, 579 on ring_clk, 0 bits wrong
   PASS  control outputs known from the end of reset: 5542 samples over 600 clk cycles

3. Global Routing
=================

The route stage's log reads ``global route overflow: 0 gcell edges`` after the
first global route and after the incremental route of the repair. Routed again
by ``make congestion-rounds``, the clock tree stage left 25 gcell edges over
the held-back capacity after the main phase and 1 after the first round of
overflow removal. They are spread over the core, mostly horizontal, with no
unit, pin band or macro edge in common (``images/008_route_overflow.png``).
Run 006's log had shown 2 edges after the first round, and its second round
cleared them (``images/006_route_overflow.png``).

4. Worst Paths
==============

``make worst-paths`` times the final layout with its extraction, one corner a
session. The worst setup path of each group at SS in mode ``func`` and the
ten worst hold paths at FF are listed below in ps. The full tables (ten paths
a group) are in ``build/lcu/reports/worst_paths.rst``.

.. table:: Worst setup path of each group, SS, func (run 008)

   ====================  ============================================================================  ========================================  ===========================
   Group                 Startpoint                                                                    Endpoint                                  Slack
   ====================  ============================================================================  ========================================  ===========================
   Register to register  ``u_grant_switch.g_port[3].pointer[0]``                                       ``u_grant_switch.gnt_data[23]``           77.3
   Input to register     ``req3_valid``                                                                ``g_port[3].u_ingress.entry[0][23]``      81.0
   Register to output    ``g_bank[1].u_bank.read_word[21]``                                            ``scan_out[2]``                           178.6
   SRAM to register      ``g_wait[1]`` SRAM ``rd_out[31]``                                             ``u_free_list.cmd[74]``                   97.6
   Register to SRAM      ``g_bank[0].u_bank.write_slot_store[0][9]`` ``g_wait[0]`` SRAM ``wd_in[27]``  95.0                                      SRAM setup 50 ps, 21 stages
   clk to ring_clk       ``u_ring_bridge.refresh_data_hold[8]``                                        ``u_ring_bridge.refresh_data[8]``         830.5
   ring_clk to clk       ``u_ring_bridge.write_data_hold[19]``                                         ``u_ring_bridge.reg_write_data[19]``      979.1
   Bounded inputs        ``scan_en``                                                                   ``u_ring_node.g_shadow[2].value[21]`` SE  127.7
   ====================  ============================================================================  ========================================  ===========================

The slack of this listing comes from the flow's own extraction and libraries,
one corner a session, and lies 18.7 ps below sign-off's on the worst path.

.. table:: Ten worst hold paths, FF, func (run 008)

   ==============================================  ==============================================  =====  ====  =================
   Startpoint                                      Endpoint                                        Slack  Skew  Limit
   ==============================================  ==============================================  =====  ====  =================
   ``g_bank[7].u_bank.slot_want/QN``               ``g_bank[6].u_bank.update_op[11]/SI``           10.4   0.7   uncertainty 10 ps
   ``g_port[2].u_ingress.entry[0][27]/QN``         ``u_switch.queue[0][4][18]/SI``                 11.0   0.6   uncertainty 10 ps
   ``g_bank[1].u_bank.write_slot_store[2][9]/QN``  ``g_bank[1].u_bank.write_slot_store[3][7]/SI``  11.3   0.8   uncertainty 10 ps
   ``g_bank[3].u_bank.write_slot_store[1][8]/QN``  ``g_bank[3].u_bank.write_slot_store[2][6]/SI``  11.6   0.8   uncertainty 10 ps
   ``g_bank[3].u_bank.dirty_valid[1]/QN``          ``g_bank[3].u_bank.writeback_choice[3]/SI``     11.7   0.5   uncertainty 10 ps
   ``g_bank[6].u_bank.dirty_valid[0]/QN``          ``g_bank[6].u_bank.memory_op[50]/SI``           11.9   0.5   uncertainty 10 ps
   ``g_bank[0].u_bank.write_slot_store[3][9]/QN``  ``g_bank[0].u_bank.write_slot_store[1][8]/SI``  11.9   0.4   uncertainty 10 ps
   ``g_bank[2].u_bank.write_slot_store[3][8]/QN``  ``g_bank[7].u_bank.job_count[1]/SI``            12.0   0.4   uncertainty 10 ps
   ``g_bank[3].u_bank.dirty_valid[0]/QN``          ``g_bank[3].u_bank.dirty_word[2][1]/SI``        12.2   0.5   uncertainty 10 ps
   ``g_bank[1].u_bank.write_slot_store[3][8]/QN``  ``g_bank[1].u_bank.write_slot_store[0][8]/SI``  12.3   0.7   uncertainty 10 ps
   ==============================================  ==============================================  =====  ====  =================

Every one is a scan chain link, where the SI pin sits on the previous
flop's output, met by the buffers that the repair put in.

Setup margin would come next from the grant switch's port pointer, which
starts the worst register paths through 22 stages to the grant data, and from
the free-list command after the wait SRAM read (27 stages behind a 240 ps
clock-to-output). Hold is set by scan chain links whose SI pin sits on the
neighbour flop's output, at the 10 ps uncertainty with a few ps of skew;
stitching the chains by clock leaf would take most of their buffers away.

5. Hold Buffers
===============

``make hold-census`` classes each hold buffer of the route stage by the
endpoint it serves. The final layout holds 1,713 hold buffers: 1,497
from the route stage, 214 from the ECO and 2 port buffers resized to delay
cells.

.. table:: Hold buffers of the route stage by class (run 008)

   =====================  =======  ===================================
   Endpoint class         Buffers  Endpoints under 10 ps before repair
   =====================  =======  ===================================
   Scan chain link        808      223
   SRAM write data        433      69
   Input port             157      213
   SRAM address           54       15
   Register to register   32       1
   Scan input port        10       7
   SRAM write enable      5        1
   =====================  =======  ===================================

The SRAM inputs need their 50 ps of hold at every corner. Input ports have a
minimum input delay at the mean clock arrival, so a port whose capturing flop
is clocked late needs delay. The scan chain links need it because the SI pin
sits on the previous flop's output with no logic between. No margin above the
10 ps uncertainty was kept at the clock tree stage, and the 1,700 buffers it
added in run 006, most on scan links that met hold once routed, are gone.

6. Clock Trees
==============

The layout check's clock figures (insertion from the port to the register
clock pins, minimum and maximum, and their spread) are listed below. The
spread includes the SRAM clock pins, which hang on the register tree through
their own buffers. Sign-off's skew at the port registers is 16.2 ps and its
mean insertion 241 ps at SS. The worst clock-pin transition is 66.4 ps at SS
on a leaf buffer input, against the 80 ps limit.

.. table:: Clock trees (run 008)

   ========  =======  =========  =========  ======
   Clock     Corner   Minimum    Maximum    Spread
   ========  =======  =========  =========  ======
   clk       slow     211.9 ps   271.1 ps   59.2 ps
   clk       fast     123.4 ps   159.0 ps   35.7 ps
   ring_clk  slow     116.6 ps   145.8 ps   29.2 ps
   ring_clk  fast     62.2 ps    79.5 ps    17.2 ps
   ========  =======  =========  =========  ======

7. Pictures
===========

.. figure:: images/008_final_units.png

   Units of the routed layout (run 008): banks green, request switch yellow,
   grant switch cyan, walkers magenta, wait controllers red, free-list
   manager blue, ring node and bridge dark green, ingress dark magenta, other
   cells grey. SRAMs are drawn in a darker shade of their unit.

.. figure:: images/008_final_clock.png

   Tree of ``clk`` in the routed layout (run 008): clock nets green, tree
   buffers and clock gates yellow.

.. figure:: images/008_route_overflow.png

   Gcell edges over the held-back capacity on the estimated demand of the
   clock tree stage (run 008): x1 after the main phase of global routing,
   x2 after its first round of overflow removal. None remained at its end.

The pictures were drawn by ``scripts/picture.tcl`` and reduced to 64 colours
with ImageMagick's ``convert`` to keep them small.

8. Not Checked
==============

The lock check was not applicable from the clone, which has no locked limits
beside it. The hold census classes a buffer by a search of
its fanout stopped at 200 cells, and its sweeps run on global-route
parasitics only.
