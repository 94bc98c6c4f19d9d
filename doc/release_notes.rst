.. -----------------------------------------------------------------------------
.. release_notes.rst    Releases of the lock unit
.. -----------------------------------------------------------------------------

=========================
Sigulda-LCU Release Notes
=========================


1. Release 1.4
==============

Release 1.4 of Sigulda-LCU is commit 2a3fb2f, tagged v1.4. It keeps the
function of release 1.3 and mends three of its open items: the outbox lanes
are read by compare, so that no read passes the end of a lane, the placement
estimate's wire delay meets requirement 6 on the new layout, and the testbench
catches the three mutants of the "all" group that release 1.3 left. Its layout
was built from a clean checkout of commit 2c36df9 by ``make signoff
SIGNOFF_FLAGS=--record`` (run 022): ``SIGNOFF PASS lcu: 30 passed; not
applicable: frozen, antenna, levels, record``, and the project's checks passed
but for the starting utilization, which stands open. The later commits change
the documents, the records and the text of the pending row only, none of them
an input of the layout. Run 023 judged that layout from the release commit
with the release bars: ``SIGNOFF PASS lcu: 31 passed; not applicable: frozen,
antenna, levels``.

Release 1.4 is not signed off. The starting utilization is 70.48% against the
specification's 56%, because the request admission of release 1.3 (finding
DR-15) adds a third to the synthesized cells of a netlist whose outline was
frozen at RTL freeze for 56%, and the outline stays frozen. It stands in
``signoff/pending``, and the layout routes without overflow at 73.7% final
utilization and meets timing. Every other target is met.

Release 1.4 replaces release 1.3 (commit 643866d).


2. Changes Since Release 1.3
============================

* RTL: the head of each outbox lane is chosen by comparing the read pointer
  with each of the five entries. The indexed read of a five-entry lane by a
  three-bit pointer named entries 5 to 7, which reset and the wrapping
  pointer never reach but which the equivalence reference gave as x.
  Behaviour at the ports is unchanged. Synthesis gives 114,108 cells
  (114,849) and an estimated WNS of -87.6 ps before repair (-173.7 ps).
* Equivalence: the job holds every x of the reference free again, so the
  netlist must agree whatever it holds, as up to release 1.2. The placed
  netlist was proved EQUIVALENT in 34 s.
* RC: a rescale of the placement table on release 1.3's layout overshot on
  the layout built with it (+10.6%) and was withdrawn. The table fitted on
  six layouts stays in force and reads -1.4% on the new layout (Wire RC
  Correlation, section 8).
* Testbench: the ``collision`` run fills every dirty entry of each bank with a
  sixteen-deep burst, with parked acquires whose wait-list tails are
  forwarded from the entries, and the ``stall`` run fills a held grant port's
  outbox lane to its depth of five. Both were seen failing on the mutants
  they were written for.
* The views were written again from the new layout.


3. The Request Admission (Release 1.3)
======================================

With the definition restored, the bench failed eight of its twelve runs on
release 1.2's RTL. A burst of four acquires on one bank, after a port had sent
four to it (finding DR-15), was granted at edges 6, 7, 9 and 10, and under the
workload a bank with its four dirty entries full issued one operation every
two or three cycles. No buffer size alone cures it, since the ports can bring
a bank four operations a cycle and a bank writes back only when it issues
nothing. The fix, in the order of run 017's trials:

* Request admission (Specification, section 5.6). Each bank registers its
  occupancy, its dirty words and pipeline operations. The request ports are
  made ready only for as many requests as the fullest bank can still give a
  free dirty entry, behind the two operations that may issue first, so a
  burst never waits for a write-back. The ports take the places in turn.
* Twelve dirty entries a bank (four before), which keep the workload between
  2.14 and 2.68 requests a cycle over its seeds (2.649 in sign-off's run).
* Outbox lanes of five grants (four), four job entries (two), a slot buffer of
  16 slots (8) and a slot write queue of 8 (4), so that one port streaming to
  a bank, releases one a cycle and bursts behind parked acquires issue one a
  cycle.

Seen at the ports, the request ports now fall not ready while a bank is too
full, the wait lists hold at most 892 slots before an acquire is refused (956
before), FREE_SLOTS reads 896 when idle (960), and the ports are ready 326
edges after reset (295). The fourteen units that the change leaves alone, and
the ingress with its new admission input held at 1, were proved equivalent to
release 1.2's by ``make equiv-units``. The change costs 29,289 synthesized
cells (114,849 against 85,560) and 5,738 um2 of cell area.


4. Targets
==========

Each target of the specification is listed below with its figure from run
022. Slacks are sign-off's and include the clock uncertainties (35 ps setup,
10 ps hold).

==================================  ===========================  =========================================  =======
Target                              Specification                Run 022                                    Status
==================================  ===========================  =========================================  =======
Sustained requests a cycle          at least 2.0                 2.649 (bench ``workload``)                 met
Walker grant spacing                one waiter every two cycles  2.000 on average, at most 2 (``handoff``)  met
Uncontended acquire latency         at most 8 cycles             5 to 8 on every judged acquire (1)         met
Setup, func, SS / TT / FF           met                          +64.1 / +211.6 / +296.0 ps                 met
Hold, func, SS / TT / FF            met, also at FF              +31.8 / +17.3 / +7.1 ps                    met
Setup and hold, shift, worst        met                          +5267.9 / +7.1 ps                          met
Port budgets                        530 ps in, 590 ps out        met, port skew 10.7 ps (limit 58.8)        met
Die area                            at most 39,748 um2 (frozen)  39,747 um2 (198.936 x 199.800 um)          met
Starting utilization, aspect        56%, 1:1 to 1.5:1            70.48%, 1.004:1 (final 73.7%)              open
SLVT share                          at most 25%                  0%                                         met
Static IR drop                      within 3% a rail             0.69% (4.84 mV), 78.7 mW at TT             met
Wire delay, placement estimate      signed mean within 5%        -1.4% (mean absolute 10.0%)                met
Wire delay, global-route estimate   signed mean within 5%        -0.8% (mean absolute 6.1%)                 met
Net capacitance, both estimates     within 10%                   -1.4% and -0.7%                            met
Routed WNS against post-CTS         -15 to +60 ps                +41.1 ps                                   met
Clock pin transition                at most 80 ps                67.2 ps worst                              met
Coverage, lines and branches        90%                          99.7% / 99.5%                              met
Mutants, all and control            85% and 70%                  100% / 90.0% (30 of 30, 18 of 20)          met
==================================  ===========================  =========================================  =======

(1) The bench judges the limit on every acquire of the restored definition
that the ports can decide (Interface Specification, section 7), in every run:
14,892 acquires, 55% of all, in sign-off's workload run.


5. Size
=======

The requirements estimate about 50,000 cells. Synthesis gives 114,108 cells
with ``WALKERS`` = 2 in run 022, and 125,040 cells are placed once scan, the
clock trees, repair and the hold buffers are in. Release 1.2 had 85,560 and
94,073. Each bank is about 10,100 cells (7,100 in release 1.2), of which
about 3,100 are flops, most of them in its twelve dirty entries, walker
queue, five-deep outbox lanes, slot buffer and slot write queue. The sign-off
size bar (1.5 times the limits plan's 100,000) is met. The requirements'
estimate was already far off at release 1.0, because of the banks' queues and
buffers.


6. Views
========

The views below were built by ``make views`` from run 022's layout. The
committed ones lie in ``views/``, and sign-off's rebuilt check compared each
with the one just built (6 of 6 equal). The GDS, the netlist and the SPEF are
build results only. The SPEF is the OpenRCX extraction that the timing models
were written from. Its first lines carry the date of the extraction, so a
rebuild gives the same SPEF with another checksum.

==================  =========  ==================================================================
File                Committed  SHA-256
==================  =========  ==================================================================
``lcu.gds``         no         2d602a962823e40bc3b495bfda27ddc8aae949b39dfba3410aa36358369e2f30
``lcu.lef``         yes        68457c44ad821fb2fcb1ac262101b4580085cd6b4e2d8eacc92a37e76f1f2fe0
``lcu.v``           no         c0c55f9712f05e7526b0290535d5f8f7c28065299f07abbdabbae845a7125b22
``lcu.spef``        no         02e28004083ba041538af756f191957df2ebe4b67ac9195a2bea28a52047286d
``lcu_SS.lib``      yes        459412475af466f1efb69b0e1e247a156b48ae642b9095be32e740cc59ce4ae7
``lcu_TT.lib``      yes        0e47b98bea5a3bfb7cb695ab2eec2960214be268e3c47b74e9c7e5ce5cad60e1
``lcu_FF.lib``      yes        f413fffeb4c8560928dadf00a50572ffdc88619aaf4f937ff9947bf373acd40d
``lcu_func.sdc``    yes        7ed83ccf8c23095212bc64be6f7f35dfd8bd3ce09417fd212d9cb1cc24e0253c
``lcu_shift.sdc``   yes        c31036b9ab7bc67c5f29fcc9408c05930292d58e408cdd73e3cf6256de066a9e
==================  =========  ==================================================================

Each Liberty model was compared with the block's own timing at its corner
(``make views-compare`` on run 022's layout). Setup and hold at the request
inputs agree to 4.1 ps on every pin, the largest difference being
``req*_valid`` setup at SS. Clock to output at the grant outputs differs by
the block's on-chip derate (5% late, 5% early), which the models leave to the
parent, and agrees to 1.5 ps without it. The worst figures at the slow corner
are listed below in ps.

========================================  =======  =====
Check (SS)                                Liberty  Block
========================================  =======  =====
Setup, ``req*_valid``                     227.2    224.1
Hold, ``req*_data``                       182.0    182.0
Clock to output, late, ``gnt*_valid``     655.7    688.0
Clock to output, late, without derates    655.7    655.2
========================================  =======  =====


7. Open Items and Weaknesses
============================

The items below are known and not closed.

* The starting utilization (70.48% against 56%) is missed on the release
  layout (section 1). Meeting it in the frozen outline would take the cell
  area back to that of release 1.2, which the request admission and its
  buffers exclude; a new outline, or a decision on how the target applies
  after a functional ECO, is needed.
* The placement estimate's wire delay moves by several points from layout to
  layout. Over the layouts built with the placement table its mean has lain
  between -7.8% (release 1.3) and +3.6% (a trial of run 021), so a later
  layout can miss requirement 6 again. A rescale fitted on one layout
  overshot on the layout built with it (Wire RC Correlation, section 8).
* The admission costs throughput: the workload sustains 2.14 to 2.68 requests
  a cycle over its seeds (3.2 in release 1.2). The rule is derived for bursts
  that land behind at most two issues (Specification, section 5.6) and was
  checked by the bench over ten seeds of every run; it is not proven, and
  the pipeline model does not cover it.
* Sign-off's comparison of RTL and netlist rests on 20,000 random cycles for
  8 of its 90,621 compare points, bits of the banks' occupancy registers.
* Mutants that survive (run 022), both in control logic, with the reason
  found:

  * a walker's end-result match held at 1: the walk's writer flag of a
    re-dispatch, within the stated hand-off bounds;
  * the Memory stage's reset held off: seen only under a reset shorter than
    allowed.

* The sixteen-deep burst of the ``collision`` run catches a stuck bit of the
  wait-list tail forwarded from a dirty entry only where the slot number has
  that bit set, which the ports do not choose; a tail fault on dirty entry 1
  of bank 6 passed it in a trial by hand.
* The bench decides from the ports whether an earlier operation waits for a
  bank. It leaves out acquires on a bank where a walk may still send
  operations, and those sitting behind an earlier request in their port's
  ingress buffer, since the ports cannot show whether those wait.
* The write-back case expects the RTL's order of dirty entries (lowest free
  entry filled, lowest eligible entry written back), which the specification
  does not fix.
* The route stage's 12 ps setup margin does not cover the largest loss seen
  from its repaired estimate to the routed WNS (28.1 ps). It has not been used,
  as global routing reads +54 ps or more before repair.
* The hand-off bound of 81 cycles with other traffic is derived, not proven.
  The bench checks it under its directed loads only (worst seen 24).
* SRAM timing rests on typical-only views with a 10% derate, and the SRAMs
  are black boxes in the GDS. The kit has no antenna rules and no LVS deck.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* Verilator ends an event wait inside a class task on a trigger of an earlier
  time step, so the two simulators run the bench with slightly different
  timing (the workload reads 2.649 requests a cycle in Verilator and 2.317 in
  the other simulator). Every run passes in both.


8. Earlier Releases
===================

Release 1.3 was commit 643866d (tag v1.3), on the layout of run 019 (sources
437e450), judged with the release bars in run 020. It passed the sign-off
command, and the project's checks passed but for two targets that stood open,
the starting utilization (70.59%) and the placement estimate's wire delay
(-7.8%). Its changes against release 1.2 were the following.

* RTL: request admission, twelve dirty entries, outbox lanes of five, four job
  entries, a slot buffer of 16 and a slot write queue of 8 (section 3). The
  bank writes its dirty entries from one shared word mux.
* Clock tree stage: after the tree is built, every clock pin over 68 ps at the
  slow corner on the placement estimate is mended at its driver, by a larger
  clock buffer or by splitting its far loads onto a copy of it; the stage
  stops on any pin still over the 80 ps limit. None was over in run 019. The
  routed repair no longer runs for clock pin slews, which it cannot mend.
* Layout check: a clock pin over the constraints' limit in any mode and
  corner now fails the check (it was information), and the clock slew script
  reaches every pin of the clock network.
* The floorplan and layout checks read ``signoff/pending`` and print a listed
  miss as OPEN without failing, as the sign-off command does with its rows; a
  listed check that passes fails.
* ``make equiv-units`` proves each unit against release 1.2's.
* Testbench: the restored definition judged in every run, the DR-15 burst on
  every bank, a burst stress, a write-back case on dirty entries 0 to 7 that
  checks the ready ports against the admission rule, the ready time after a
  reset and the slot bounds taken from the RTL's sizes.
* The views were written again from the new layout.

Release 1.2 was commit 9eda9f9 (tag v1.2), on the layout of run 015 (sources
b2477b4), judged with the release bars in run 016. It passed the sign-off
command and every check of the project's own, under the narrowed definition
of an uncontended acquire that release 1.3 withdrew. Against it, releases 1.3
and 1.4 moved as follows (runs 015, 019 and 022).

===============================  =======================  =======================  =======================
Figure                           Run 015 (1.2)            Run 019 (1.3)            Run 022 (1.4)
===============================  =======================  =======================  =======================
Synthesized / placed cells       85,560 / 94,073          114,849 / 124,984        114,108 / 125,040
Registers                        21,119                   29,889                   29,889
Cell area                        15,118 um2               20,855 um2               20,851 um2
Starting / final utilization     56.06% / 58.7%           70.59% / 73.7%           70.48% / 73.7%
Setup SS / TT / FF (ps)          +70.1 / +233.1 / +314.5  +51.8 / +216.2 / +301.2  +64.1 / +211.6 / +296.0
Hold SS / TT / FF (ps)           +28.4 / +17.1 / +8.8     +32.3 / +19.1 / +9.4     +31.8 / +17.3 / +7.1
Shift setup / hold (ps)          +5189.5 / +8.8           +5309.3 / +9.4           +5267.9 / +7.1
Route-stage hold buffers         2,219                    2,106                    2,561
Clock skew, port skew (ps)       20.9, 13.1               22.5, 12.1               20.5, 10.7
Clock insertion, SS (ps)         283                      286                      309
Static IR drop, power (TT)       0.65%, 72.6 mW           0.68%, 78.6 mW           0.69%, 78.7 mW
Wire delay, placement / GR       -3.2% / -0.7%            -7.8% / +0.9%            -1.4% / -0.8%
Net capacitance, placement / GR  +0.1% / +0.0%            -1.2% / -0.4%            -1.4% / -0.7%
Stage margin (requirement 7)     +34.5 ps                 +23.5 ps                 +41.1 ps
Worst clock pin slew             76.2 ps                  75.7 ps                  67.2 ps
Workload requests a cycle        3.245                    2.649                    2.649
Wire length                      691,838 um               844,113 um               853,263 um
===============================  =======================  =======================  =======================

Release 1.1 was commit 84bd9b4 (tag v1.1), on the layout of run 012 (sources
6b14e01), judged with the release bars in run 013. Its one-command sign-off
passed the sign-off command, and the layout check failed the placement
estimate's wire delay (-7.8%). Release 1.0 was commit ebe923b (tag v1.0), on
the layout of run 008 (sources 941a0be), judged with the release bars in run
009. Its one-command sign-off from a clean checkout had ended SIGNOFF FAIL on
the faults check, and the layout check missed the wire delay target (+9.1%)
and the stage margin (+60.1 ps against +60). Their figures are in the records
of runs 012 and 008.
