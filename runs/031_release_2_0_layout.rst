.. -----------------------------------------------------------------------------
.. 031_release_2_0_layout.rst    Clean sign-off of the release 2.0 layout
.. -----------------------------------------------------------------------------

=================================================
Run 031: clean sign-off of the release 2.0 layout
=================================================

Run 031 was one command in a clean checkout of commit 9734bf3, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It built the layout (final DEF sha256 ``dd9b176148721503``, the same as run
029's trial 4, from which the views of commit 9dfdd77 were written, and as
run 030's), the
netlist and the views, ran the sign-off command and then the project's
checks. It differs from run 030 (commit a50debc) in the scan
flush, which now traces a port joined to its chain by an assign, and in the
planted RC table fault, neither an input of the layout. The sources are
release 1.5's RTL and testbench in the
second outline (Specification, section 11), with the scan leaves in clock
tree order, ``scan_en`` timed against the shift period in ``func`` and the
wire RC tables fitted on run 029's trials 2 and 3.

1. Sign-off
===========

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  slack        36 of 36 items passed, 578 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  rtl          7 of 7 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1437 s
   PASS  exceptions   3 of 3 items passed, 1775 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR faults       10 of 11 items passed, 688 s
           error scan_chain_cut: the fault's build failed, which is no catch (where the build itself must refuse the fault, give it as command, with says): AttributeError: 'tuple' object has no attrib
   SIGNOFF FAIL lcu (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every check but the faults check passed. The planted scan chain cut could
not be built: its build script (``tests/faults/scan_chain_cut.py``) still read
the scan flush's netlist reader as one value, while commit 9734bf3 made it
return the assign aliases as well. Commit 900cee9 mends the script, which
then built the fault on this netlist in chain 3 and in chain 5, whose end is
an assign. The other ten faults, the two new ones on ``scan_en`` among them,
were each caught. The exceptions check accepted the multicycle and the bound
on ``scan_en`` with their reasons.

The mutant check caught 30 of 30 drawn mutants and 18 of 20 in control
logic, 17 of 20 by the design's own bench alone. The survivors are release
1.5's: a walker's end-result match held at 1 (survivor 92, finding DR-16)
and the Memory stage's reset held off in bank 5 (survivor 108). The rtl
check proved all but 7 of 84,021 compare points, whose bits of the banks'
occupancy registers rest on 20,000 random cycles. The DRC deck ran on 92 of
the die's 456 windows, and its 75,887 markers in the 14 rules that stock
blocks also break were not judged.

2. Project checks
=================

The scan flush passed on all eight chains and on the scan enable monitor
(9 passed), the reset check found every control output known from the end
of reset, and the workload over seeds 0 to 45 sustained 2.144 to 2.677
requests a cycle (median 2.657, lowest on seed 24), as release 1.5's sources
do. The layout check printed the following, the same lines as on run 029's
trial 4, whose final DEF and database are those of this run byte for byte.

::

   PASS  utilization    56.03% at the start, target 56% +/- 1
   PASS  aspect         core 179.496 x 225.720 um, 1.258:1
   PASS  slvt share     at most 25% of the cells
   PASS  clock slew     worst 61.0 ps at u_switch.g_bank[0].g_entry[3].stored[3]$_DFF_P_/CLK (func, slow), limit 80 ps in lcu_common.sdc
   PASS  wire delay     estimate -0.4% on average over 1000 worst routed paths, limit 5% (mean deviation 15.9%, sum +1.8%, 95th percentile 40.5% (9.4 ps))
   INFO  clock arrival  estimate against extraction at the fast corner +1.4 ps on average, 95th percentile 4.0 ps
   PASS  wire delay GR  global-route estimate +3.8% on average over the same paths, limit 5% (mean deviation 14.3%, 95th percentile 31.4% (8.5 ps))
   PASS  net cap        estimate 310.9 pF against 309.6 pF extracted, +0.4%, limit 10% (wire alone +1.1%)
   PASS  net cap GR     estimate 310.0 pF against 309.6 pF extracted, +0.1%, limit 10% (wire alone +0.3%)
   PASS  stage margin   routed WNS 68.7 ps against post-CTS 53.3 ps less its 20 ps margin, +35.4 ps, allowed -15 to +60
   9 passed, 0 failed, 0 open

Requirements 6 and 7 are met: both estimates lie within 5% of extraction on
the 1,000 worst paths and the net capacitance within 0.4%, and the routed WNS
lies 35.4 ps above the post-CTS WNS less its margin. The command as a whole
ended with an error after 63 minutes, because the sign-off command failed.

3. Layout
=========

The layout is shown below, each unit in its own colour, the SRAMs in a darker
shade of their unit's colour.

.. image:: images/031_final_units.png
   :width: 500

The ten worst register-to-register setup paths at the slow corner in
``func`` are listed below from ``make worst-paths`` (the place-and-route
tool's timer on the final database with its extracted parasitics). Most run
from bank 1's slot write queue in the south row to the write data and address
of the north wait macros, across the band between the rows. The read data of
the south wait macro into the free-list manager's commands follows at
+85.9 ps.

.. table:: Register to register, slow corner (ps)

   ========================================================  ==============================================  =====  ======  ======  ====  ====  =====  ==================================
   Startpoint                                                Endpoint                                        Slack  Data    Stages  Wire  Skew  Check  Limit
   ========================================================  ==============================================  =====  ======  ======  ====  ====  =====  ==================================
   ``g_bank[1].u_bank.g_write_entry[4].slot[8]$_DFF_P_/QN``  ``g_wait[3].u_wait.u_sram.u_macro/addr_in[0]``  68.1   992.1   25      23.0  30.6  50.0   SRAM setup 50 ps, 25 stages
   ``g_bank[1].u_bank.g_write_entry[0].slot[8]$_DFF_P_/QN``  ``g_wait[2].u_wait.u_sram.u_macro/wd_in[24]``   73.7   985.6   24      22.3  31.7  50.0   SRAM setup 50 ps, 24 stages
   ``g_bank[1].u_bank.g_write_entry[0].slot[8]$_DFF_P_/QN``  ``g_wait[2].u_wait.u_sram.u_macro/wd_in[28]``   74.0   985.6   24      27.3  31.7  50.0   SRAM setup 50 ps, 24 stages
   ``g_bank[1].u_bank.g_write_entry[0].slot[8]$_DFF_P_/QN``  ``g_wait[3].u_wait.u_sram.u_macro/addr_in[3]``  76.8   982.6   22      16.1  31.1  50.0   SRAM setup 50 ps, 22 stages
   ``g_bank[1].u_bank.g_write_entry[0].slot[8]$_DFF_P_/QN``  ``g_wait[2].u_wait.u_sram.u_macro/wd_in[25]``   78.2   980.6   24      22.3  31.7  50.0   SRAM setup 50 ps, 24 stages
   ``g_bank[1].u_bank.g_write_entry[4].slot[8]$_DFF_P_/QN``  ``g_wait[3].u_wait.u_sram.u_macro/wd_in[21]``   83.8   976.1   25      21.0  30.6  50.0   SRAM setup 50 ps, 25 stages
   ``g_bank[0].u_bank.lane_count[3][0]$_SDFF_PP0_/QN``       ``u_grant_switch.gnt_data[23]$_DFFE_PP_/D``     85.1   1014.6  21      14.6  22.5  18.7   logic depth, 21 stages (3 buffers)
   ``g_bank[1].u_bank.g_write_entry[0].slot[8]$_DFF_P_/QN``  ``g_wait[3].u_wait.u_sram.u_macro/addr_in[2]``  85.7   974.6   20      19.1  31.1  50.0   SRAM setup 50 ps, 20 stages
   ``g_wait[0].u_wait.u_sram.u_macro/rd_out[30]``            ``u_free_list.cmd[114]$_SDFFE_PP0P_/D``         85.9   1009.1  20      29.6  32.5  13.2   SRAM clock-to-q 240 ps, 20 stages
   ``g_bank[1].u_bank.g_write_entry[0].slot[8]$_DFF_P_/QN``  ``g_wait[2].u_wait.u_sram.u_macro/wd_in[22]``   86.2   972.6   22      18.4  31.7  50.0   SRAM setup 50 ps, 22 stages
   ========================================================  ==============================================  =====  ======  ======  ====  ====  =====  ==================================

2. Input to register
~~~~~~~~~~~~~~~~~~~~

The worst paths of the group are listed below.

The ten worst hold paths at the fast corner are below, each met with the
10 ps uncertainty.

.. table:: Worst hold paths, fast corner (ps)

   ===================================================================  ===================================================================  =====  ====  ======  ====  ====  =====  ================================
   Startpoint                                                           Endpoint                                                             Slack  Data  Stages  Wire  Skew  Check  Limit
   ===================================================================  ===================================================================  =====  ====  ======  ====  ====  =====  ================================
   ``g_bank[5].u_bank.g_lane[0].g_lane_entry[3].grant[12]$_DFF_P_/QN``  ``g_bank[2].u_bank.g_lane[0].g_lane_entry[1].grant[13]$_DFF_P_/SI``  9.5    39.0  0       0.2   11.7  7.8    clock skew 12 ps, 0 stages
   ``g_bank[6].u_bank.g_write_entry[2].data[31]$_DFF_P_/QN``            ``g_bank[6].u_bank.g_write_entry[3].data[31]$_DFF_P_/SI``            10.4   37.2  0       0.1   10.0  6.9    hold uncertainty 10 ps, 0 stages
   ``u_regs.seed[10]$_SDFFE_PP0P_/QN``                                  ``g_bank[5].u_bank.memory_op[35]$_DFF_P_/SI``                        10.4   29.0  0       0.3   0.3   8.3    hold uncertainty 10 ps, 0 stages
   ``g_bank[1].u_bank.g_lane[0].g_lane_entry[2].grant[11]$_DFF_P_/QN``  ``g_bank[1].u_bank.g_lane[0].g_lane_entry[4].grant[21]$_DFF_P_/SI``  10.6   38.4  0       0.2   10.0  7.7    clock skew 10 ps, 0 stages
   ``g_bank[5].u_bank.update_select[7]$_DFF_P_/QN``                     ``g_bank[5].u_bank.update_select[4]$_DFF_P_/SI``                     10.8   29.2  0       0.0   0.3   8.2    hold uncertainty 10 ps, 0 stages
   ``g_bank[6].u_bank.memory_op[36]$_DFF_P_/QN``                        ``g_bank[6].u_bank.update_op[36]$_DFF_P_/D``                         11.0   46.4  1       0.2   18.1  7.2    clock skew 18 ps, 1 stages
   ``g_port[1].u_ingress.entry_valid[0]$_SDFFE_PP0P_/QN``               ``g_bank[7].u_bank.memory_op[32]$_DFF_P_/SI``                        11.1   30.3  0       0.1   1.2   7.9    hold uncertainty 10 ps, 0 stages
   ``u_switch.g_bank[0].g_entry[7].stored[3]$_DFF_P_/QN``               ``u_switch.g_bank[0].g_entry[1].stored[3]$_DFF_P_/SI``               11.1   38.7  0       0.1   11.8  5.7    clock skew 12 ps, 0 stages
   ``g_bank[4].u_bank.update_select[19]$_DFF_P_/QN``                    ``g_bank[4].u_bank.update_hit_any$_DFF_P_/SI``                       11.2   30.2  0       0.1   0.8   8.3    hold uncertainty 10 ps, 0 stages
   ``g_bank[5].u_bank.g_walk_entry[0].op[35]$_DFF_P_/QN``               ``g_bank[5].u_bank.g_walk_entry[0].op[29]$_DFF_P_/SI``               11.3   37.4  0       0.1   8.6   7.5    hold uncertainty 10 ps, 0 stages
   ===================================================================  ===================================================================  =====  ====  ======  ====  ====  =====  ================================

``make congestion-rounds`` routed the clock tree stage again and stopped the
global router after its first routes and after one round of overflow removal:
70 gcell edges were over after the first routes (51 in run 027), 6 after one
round (6), and none at the end, as in the route stage itself. 67 of them lie
in the band between the macro rows, 65 horizontal and 5 vertical in all,
spread over the band rather than at the channel mouths. The map below marks
them.

.. image:: images/031_cts_overflow.png
   :width: 500

4. Hold buffers and ``scan_en``
===============================

``make hold-census`` classed the hold buffers of the route stage by the
endpoint that each serves. The table below sets them against run 027.

========================  ==============  ==============
Class                     Run 027         Run 031
========================  ==============  ==============
Scan chain links          1,197           98
SRAM write data           466             443
Input ports               304             365
Register to register      107             160
SRAM address              15              22
Scan input ports          6               4
SRAM write enable         9               8
Unconstrained             1               0
All                       2,105           1,100
========================  ==============  ==============

The chains' leaves follow the clock tree depth first, so the links that leave
a leaf mostly reach one of the same parent buffer, and 98 links still needed
a buffer. The input port and register classes rose (365 and 160 against
304 and 107), which was not traced further.

``make scan-en-report`` on the final layout gave ``scan_en``'s buffer tree as
1,343 cells of 135.26 um2 (run 027: 1,369 cells, 176.35 um2), with no
``scan_en`` path among the 1,000 worst setup paths (run 027: 568). Its worst
path to a ``clk`` register has +6,927.4 ps of setup slack against eight core
periods and +70.4 ps of hold.

5. Figures against release 1.5
==============================

The table below sets the main figures against release 1.5 (run 027).

=================================  ============================  ============================
Figure                             Release 1.5 (run 027)         Release 2.0 (run 031)
=================================  ============================  ============================
Die area                           39,747 um2                    42,285 um2
Core, aspect                       194.616 x 195.480, 1.004:1    179.496 x 225.720, 1.258:1
Starting / final utilization       59.65% / 63.3%                56.03% / 59.3%
Synthesized / placed cells         76,535 / 87,246               76,683 / 86,222
Setup SS / TT / FF (ps)            +49.6 / +211.0 / +296.8       +68.6 / +258.4 / +328.4
Hold SS / TT / FF (ps)             +32.1 / +19.4 / +9.4          +33.3 / +20.2 / +9.5
Shift setup / hold (ps)            +5250.4 / +9.4                +5270.0 / +9.5
Route-stage hold buffers           2,085                         1,076
Clock skew, port skew (ps)         28.7, 16.0                    19.3, 10.1
Clock insertion, SS (ps)           304                           308
Worst clock pin slew               74.4 ps                       61.0 ps
Static IR drop, power (TT)         0.67%, 59.4 mW                0.66%, 59.5 mW
Wire delay, placement / GR         +1.5% / +1.2%                 -0.4% / +3.8%
Net capacitance, placement / GR    -0.1% / -0.7%                 +0.4% / +0.1%
Stage margin (requirement 7)       +21.1 ps                      +35.4 ps
Workload requests a cycle          2.649                         2.649
Wire length                        762,217 um                    773,014 um
=================================  ============================  ============================
