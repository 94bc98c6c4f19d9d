.. -----------------------------------------------------------------------------
.. 027_release_1_5_layout.rst    Clean sign-off of the release 1.5 layout
.. -----------------------------------------------------------------------------

=================================================
Run 027: clean sign-off of the release 1.5 layout
=================================================

Run 027 was one command in a clean checkout of commit 7545693, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8

It built the layout (final DEF sha256 ``5c6c40d1036d3543``, the same as the
trial from which the views of commit f4bbb26 were written), the netlist and
the views, ran the sign-off command and then the project's checks, and ended
without error after 72 minutes. The sources are those of run 026 with the
dirty entry halves in one packed register (commit 2603ebf) and the
global-route row taken out of ``signoff/pending``.

1. Sign-off
===========

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  rtl          7 of 7 items passed, 1390 s
         note: not a full proof: 8 of 84021 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1540 s
   PASS  faults       9 of 9 items passed, 876 s
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

The mutant check caught 30 of 30 drawn mutants and 18 of 20 in control logic
(two others proved equivalent), 17 of 20 by the design's own bench alone,
which is what binds at a release; the directed dirty halves bench catches the
third. The two survivors are those of release 1.4: a walker's end-result
match held at 1 (finding DR-16, caught by the walk monitor in the simulator)
and the Memory stage's reset held off in bank 5. The random cycles of the rtl
check cover bits of the banks' occupancy registers. The faults check planted
nine faults, the three new ones (latency monitor, walk monitor, dirty halves
bench) among them, and each was caught.

2. Project checks
=================

The scan flush passed on all eight chains and the reset check found every
control output known. The workload over seeds 0 to 45 sustained 2.144 to
2.677 requests a cycle (median 2.657, lowest on seed 24), as release 1.4's
sources do on the same seeds, and the walker queue held at most four
operations (hand-off run) and two in the workload. The layout check printed
the following.

::

   OPEN  utilization    59.65% at the start, target 56% +/- 1 (pending)
   PASS  aspect         core 194.616 x 195.480 um, 1.004:1
   PASS  slvt share     at most 25% of the cells
   PASS  clock slew     worst 74.4 ps at clkbuf_3_0__f_clk/A (func, slow), limit 80 ps in lcu_common.sdc
   PASS  wire delay     estimate +1.5% on average over 1000 worst routed paths, limit 5% (mean deviation 10.4%, sum +0.4%, 95th percentile 40.1% (9.7 ps))
   INFO  clock arrival  estimate against extraction at the fast corner -1.1 ps on average, 95th percentile 3.5 ps
   PASS  wire delay GR  global-route estimate +1.2% on average over the same paths, limit 5% (mean deviation 8.2%, 95th percentile 21.9% (5.9 ps))
   PASS  net cap        estimate 308.0 pF against 308.2 pF extracted, -0.1%, limit 10% (wire alone -0.2%)
   PASS  net cap GR     estimate 306.0 pF against 308.2 pF extracted, -0.7%, limit 10% (wire alone -1.9%)
   PASS  stage margin   routed WNS 49.6 ps against post-CTS 48.4 ps less its 20 ps margin, +21.1 ps, allowed -15 to +60
   8 passed, 0 failed, 1 open

3. Layout
=========

The layout is shown below, each unit in its own colour, the SRAMs in a darker
shade of their unit's colour.

.. image:: images/027_final_units.png
   :width: 600

The ten worst setup paths at the slow corner in ``func`` are listed below
from ``make worst-paths`` (the place-and-route tool's timer on the final
database with its extracted parasitics). They run from a bank's outbox lane
count into the grant switch's output data, between the banks' slot requests,
and from a wait SRAM's read data into the free-list manager's commands.
Sign-off reads the worst at +49.6 ps.

.. table:: Ten worst register-to-register setup paths, SS, ``func``

   ===================================================  =================================================  ==========
   Startpoint                                           Endpoint                                           Slack (ps)
   ===================================================  =================================================  ==========
   ``g_bank[4].u_bank.lane_count[3][1]$_SDFF_PP0_/QN``  ``u_grant_switch.gnt_data[16]$_DFFE_PP_/D``        42.2
   ``g_bank[4].u_bank.lane_count[3][1]$_SDFF_PP0_/QN``  ``u_grant_switch.gnt_data[19]$_DFFE_PP_/D``        47.2
   ``g_bank[4].u_bank.lane_count[3][1]$_SDFF_PP0_/QN``  ``u_grant_switch.gnt_data[1]$_DFFE_PP_/D``         47.5
   ``g_bank[1].u_bank.slot_want$_SDFF_PP0_/QN``         ``g_bank[2].u_bank.slot_want$_SDFF_PP0_/D``        49.5
   ``g_bank[5].u_bank.lane_count[1][0]$_SDFF_PP0_/QN``  ``g_bank[0].u_bank.lane_used[1][2]$_SDFF_PP0_/D``  50.1
   ``g_bank[4].u_bank.lane_count[3][1]$_SDFF_PP0_/QN``  ``u_grant_switch.gnt_data[7]$_DFFE_PP_/D``         51.2
   ``g_wait[0].u_wait.u_sram.u_macro/rd_out[30]``       ``u_free_list.cmd[116]$_SDFFE_PP0P_/D``            51.3
   ``g_bank[4].u_bank.lane_count[3][1]$_SDFF_PP0_/QN``  ``u_grant_switch.gnt_data[5]$_DFFE_PP_/D``         51.6
   ``g_bank[4].u_bank.lane_count[3][1]$_SDFF_PP0_/QN``  ``u_grant_switch.gnt_data[11]$_DFFE_PP_/D``        52.7
   ``g_wait[0].u_wait.u_sram.u_macro/rd_out[30]``       ``u_free_list.cmd[119]$_SDFFE_PP0P_/D``            53.2
   ===================================================  =================================================  ==========


``scan_en``'s maximum-delay paths to the scan enables of the ring clock's
registers follow at +61.0 ps, listed below. On run 026's layout they were the
worst paths, at +20.9 ps.

.. table:: Worst ``scan_en`` setup paths, SS, ``func``

   ===========  ===================================================  ==========
   Startpoint   Endpoint                                             Slack (ps)
   ===========  ===================================================  ==========
   ``scan_en``  ``u_ring_node.g_shadow[8].value[19]$_SDFF_PP0_/SE``  61.0
   ``scan_en``  ``u_ring_node.write_status$_SDFFE_PP0P_/SE``         61.5
   ``scan_en``  ``u_ring_bridge.write_request$_SDFFE_PP0P_/SE``      62.0
   ``scan_en``  ``u_ring_node.write_issued$_SDFFE_PP0P_/SE``         62.1
   ``scan_en``  ``u_ring_node.entry[0][34]$_DFF_P_/SE``              62.1
   ``scan_en``  ``u_ring_node.g_shadow[8].value[31]$_SDFF_PP0_/SE``  62.4
   ``scan_en``  ``u_ring_node.entry_valid[0]$_SDFF_PP0_/SE``         62.8
   ``scan_en``  ``u_ring_node.entry[0][35]$_DFF_P_/SE``              63.2
   ``scan_en``  ``u_ring_node.g_shadow[7].value[24]$_SDFF_PP0_/SE``  63.4
   ``scan_en``  ``u_ring_node.entry[0][38]$_DFF_P_/SE``              63.6
   ===========  ===================================================  ==========


The five worst hold paths at the fast corner are scan links, each met with the
10 ps uncertainty and no buffer.

.. table:: Five worst hold paths, FF, ``func``

   ==================================================================  ==================================================================  ==========
   Startpoint                                                          Endpoint                                                            Slack (ps)
   ==================================================================  ==================================================================  ==========
   ``g_bank[7].u_bank.g_slot_entry[6].slot[0]$_DFF_P_/QN``             ``g_bank[7].u_bank.g_slot_entry[7].slot[0]$_DFF_P_/SI``             9.4
   ``g_bank[4].u_bank.g_lane[0].g_lane_entry[0].grant[3]$_DFF_P_/QN``  ``g_bank[4].u_bank.g_lane[0].g_lane_entry[4].grant[3]$_DFF_P_/SI``  10.1
   ``g_bank[0].u_bank.g_job_entry[2].stored[31]$_DFF_P_/QN``           ``g_bank[0].u_bank.g_job_entry[1].stored[31]$_DFF_P_/SI``           10.5
   ``u_regs.seed[11]$_SDFFE_PP0P_/QN``                                 ``g_bank[7].u_bank.memory_op[32]$_DFF_P_/SI``                       10.8
   ``g_bank[0].u_bank.issued_op[13]$_DFF_P_/QN``                       ``g_bank[0].u_bank.memory_op[7]$_DFF_P_/SI``                        10.9
   ==================================================================  ==================================================================  ==========


``make congestion-rounds`` routed the clock tree stage again and stopped the
global router after its first routes and after one round of overflow removal:
51 gcell edges were over after the first routes, 6 after one round, and none
at the end, as in the route stage itself. The map below marks the edges left
after the first routes. They lie in the logic between the two macro rows, 48
horizontal and 3 vertical, 50 of them one track over and one two tracks over. The first
edges left after one round read as follows in the report.

::

   violation type: Horizontal congestion
           comment: capacity:19 usage:16 congestion:1
           bbox = (100.3200, 50.1600) - (100.8900, 50.7300) on Layer -
   violation type: Horizontal congestion
           comment: capacity:18 usage:13 congestion:1
           bbox = (59.8500, 57.5700) - (60.4200, 58.1400) on Layer -
   violation type: Horizontal congestion
           comment: capacity:12 usage:10 congestion:1
           bbox = (68.4000, 78.0900) - (68.9700, 78.6600) on Layer -

.. image:: images/027_cts_overflow.png
   :width: 600

4. Hold buffers and power
=========================

``make hold-census`` classed the hold buffers of the clock tree and route
stages by the endpoint that each serves. The table below sets them against
run 022's layout and run 026's, censused the same way.

========================  =====================  =====================  =====================
Class                     Run 022 (cts, route)   Run 026 (cts, route)   Run 027 (cts, route)
========================  =====================  =====================  =====================
Scan chain links          1,935 (1, 1,934)       595 (3, 592)           1,197 (1, 1,196)
SRAM write data           216 (0, 216)           565 (0, 565)           466 (2, 464)
Input ports               323 (1, 322)           343 (35, 308)          304 (0, 304)
Register to register      73 (0, 73)             157 (0, 157)           107 (0, 107)
SRAM address              20 (0, 20)             12 (0, 12)             15 (0, 15)
Scan input ports          6 (0, 6)               6 (0, 6)               6 (0, 6)
SRAM write enable         5 (1, 4)               3 (0, 3)               9 (0, 9)
Unconstrained             0                      0                      1 (0, 1)
All                       2,578                  1,681                  2,105
========================  =====================  =====================  =====================

Ordering the chains by clock tree leaf after CTS took the scan link buffers
from 1,935 to 1,197 on this layout and to 595 on run 026's. The links that
still cross leaves carry them: 2,651 of 27,689 here against 1,318 on run
026's layout. The 691 gates split the tree into many small leaves, 77 gates in
every bank with ten to 64 flops each, and the order keeps each leaf whole but
cannot keep every strip of a chain inside one leaf. How the leaves fall into
the seven strips moves from layout to layout, and ordering the leaves by
their place in the tree, so that neighbouring leaves share a parent buffer,
was not tried. The final utilization is 63.3% and the power at TT
59.4 mW (78.7 mW in run 022), most of the saving from the per-entry gates.

5. Figures against release 1.4
==============================

The release notes, section 9, list the figures of this run against runs 015,
019 and 022. Against run 022, synthesis gives 76,535 cells (114,108) and 27,689
registers (29,889), setup at SS fell by 14.5 ps to +49.6 ps (+64.1 ps), set by register paths, and hold at FF rose from +7.1 to +9.4 ps. The
workload figures of the sign-off bench are those of run 022 (2.649 requests a
cycle, 14,892 judged acquires).

The worst paths, pictures, congestion rounds, hold census and layout check
were taken in the trial build of the same sources, whose final DEF is the
same as this run's. The views were not compared with the block's own timing
(``make views-compare``) in this run.
