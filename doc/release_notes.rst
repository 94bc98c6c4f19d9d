.. -----------------------------------------------------------------------------
.. release_notes.rst    Releases of the lock unit
.. -----------------------------------------------------------------------------

=========================
Sigulda-LCU Release Notes
=========================


1. Release 1.3
==============

Release 1.3 of Sigulda-LCU is commit 643866d, tagged v1.3. It is a functional ECO after the RTL freeze, for finding DR-15: the
acquires that requirement 3's limit of eight cycles covers are again those of
the plan's definition (no operation of an earlier cycle waits for the bank),
which release 1.2 had narrowed, and the RTL now meets the limit for all of
them. Its layout was built from a clean checkout of commit 437e450 by ``make
signoff SIGNOFF_FLAGS=--record`` (run 019): ``SIGNOFF PASS lcu: 30 passed;
not applicable: frozen, antenna, levels, record``, and the project's checks
passed but for two targets that stand open. The later commits change the
testbench, documents and records only, none of them an input of the layout.
Run 020 judged that layout from the release commit with the release bars:
``SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels``.

Release 1.3 is not signed off. Two targets of the specification that the
project's own checks measure are missed on its layout, and both stand in
``signoff/pending``:

* The starting utilization is 70.59% against 56%. The change adds a quarter of
  the cell area to a netlist whose outline was frozen at RTL freeze for 56%,
  and the outline stays frozen. The layout routes without overflow at 73.7%
  final utilization and meets timing.
* The placement estimate's wire delay reads -7.8% against extraction on the
  1,000 worst routed paths, over requirement 6's 5%. The global-route estimate
  of the same layout reads +0.9%. No refit was made (Wire RC Correlation,
  section 8).

Release 1.3 replaces release 1.2 (commit 9eda9f9), which was signed off under
the narrowed definition.


2. The Change
=============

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


3. Targets
==========

Each target of the specification is listed below with its figure from run
019. Slacks are sign-off's and include the clock uncertainties (35 ps setup,
10 ps hold).

==================================  ===========================  =========================================  =======
Target                              Specification                Run 019                                    Status
==================================  ===========================  =========================================  =======
Sustained requests a cycle          at least 2.0                 2.649 (bench ``workload``)                 met
Walker grant spacing                one waiter every two cycles  2.000 on average, at most 2 (``handoff``)  met
Uncontended acquire latency         at most 8 cycles             5 to 8 on every judged acquire (1)         met
Setup, func, SS / TT / FF           met                          +51.8 / +216.2 / +301.2 ps                 met
Hold, func, SS / TT / FF            met, also at FF              +32.3 / +19.1 / +9.4 ps                    met
Setup and hold, shift, worst        met                          +5309.3 / +9.4 ps                          met
Port budgets                        530 ps in, 590 ps out        met, port skew 12.1 ps (limit 58.8)        met
Die area                            at most 39,748 um2 (frozen)  39,747 um2 (198.936 x 199.800 um)          met
Starting utilization, aspect        56%, 1:1 to 1.5:1            70.59%, 1.004:1 (final 73.7%)              open
SLVT share                          at most 25%                  0%                                         met
Static IR drop                      within 3% a rail             0.68% (4.78 mV), 78.6 mW at TT             met
Wire delay, placement estimate      signed mean within 5%        -7.8% (mean absolute 11.8%)                open
Wire delay, global-route estimate   signed mean within 5%        +0.9% (mean absolute 9.5%)                 met
Net capacitance, both estimates     within 10%                   -1.2% and -0.4%                            met
Routed WNS against post-CTS         -15 to +60 ps                +23.5 ps                                   met
Clock pin transition                at most 80 ps                75.7 ps worst                              met
Coverage, lines and branches        90%                          99.7% / 99.5%                              met
Mutants, all and control            85% and 70%                  90.0% / 90.0% (27 of 30, 18 of 20) (2)     met
==================================  ===========================  =========================================  =======

(1) The bench judges the limit on every acquire of the restored definition
that the ports can decide (Interface Specification, section 7), in every run:
14,892 acquires, 55% of all, in sign-off's workload run.
(2) Run 020, on the release commit's testbench. Run 019's draw on its own
testbench caught 26 of 30.


4. Size
=======

The requirements estimate about 50,000 cells. Synthesis gives 114,849 cells
with ``WALKERS`` = 2 in run 019, and 124,984 cells are placed once scan, the
clock trees, repair and 2,106 hold buffers are in. Release 1.2 had 85,560 and
94,073. Each bank is now about 10,100 cells (7,100 before), of which about
3,100 are flops, most of them in its twelve dirty entries, walker queue,
five-deep outbox lanes, slot buffer and slot write queue. The sign-off size
bar (1.5 times the limits plan's 100,000) is met. The requirements' estimate
was already far off at release 1.0, because of the banks' queues and buffers.


5. Views
========

The views below were built by ``make views`` from run 019's layout. The
committed ones lie in ``views/``, and sign-off's rebuilt check compared each
with the one just built (6 of 6 equal). The GDS, the netlist and the SPEF are
build results only. The SPEF is the OpenRCX extraction that the timing models
were written from. Its first lines carry the date of the extraction, so a
rebuild gives the same SPEF with another checksum.

==================  =========  ==================================================================
File                Committed  SHA-256
==================  =========  ==================================================================
``lcu.gds``         no         3903c61daaeef6d492b97642f1d0b72652f6394bc93c1981a809dfc22282e6ea
``lcu.lef``         yes        dc487d4de8085ed04420244683abd60ee28a7c44680ee935df97f91428cac4d5
``lcu.v``           no         8fe3c896414a24f6604232c5c9d3441917c9a388d2cb3dd72d3ca26cc50b83b9
``lcu.spef``        no         7320d7ec2ad883cc40009fecf89020bb32f464f571125f070f61ffdd74e4db44
``lcu_SS.lib``      yes        b1d9853e57092e8426d466abcdfba07fc904c5da12c84b5df83e0ae3c7df9ec3
``lcu_TT.lib``      yes        f3d470380d3fb57131d76fd97cbef5dde1b86a50b1b42898167d86703b44d1d4
``lcu_FF.lib``      yes        58374921f6800e7e9e0b8182b6f5049c1186dc96817d2d35326721b8f10f1ea7
``lcu_func.sdc``    yes        7e553b739b9eab9841811aed696feb39df208c7c17c661a19e7c48dd5b5d257d
``lcu_shift.sdc``   yes        cf475d5e787973641bc8aa0fe88783ca361202e9b2ff66cffa42114a06905d6e
==================  =========  ==================================================================

Each Liberty model was compared with the block's own timing at its corner
(``make views-compare`` on run 019's layout). Setup and hold at the request
inputs agree to 4.0 ps over each group, the largest difference being
``req*_valid`` setup at SS. Clock to output at the grant outputs differs by
the block's on-chip derate (5% late, 5% early), which the models leave to the
parent, and agrees to 1.4 ps without it. The worst figures at the slow corner
are listed below in ps.

========================================  =======  =====
Check (SS)                                Liberty  Block
========================================  =======  =====
Setup, ``req*_valid``                     246.0    241.9
Hold, ``req*_data``                       197.8    197.8
Clock to output, late, ``gnt*_valid``     597.3    626.7
Clock to output, late, without derates    597.3    596.9
========================================  =======  =====


6. Changes Since Release 1.2
============================

* RTL: request admission, twelve dirty entries, outbox lanes of five, four job
  entries, a slot buffer of 16 and a slot write queue of 8 (section 2). The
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


7. Open Items and Weaknesses
============================

The items below are known and not closed.

* The starting utilization (70.59% against 56%) and the placement estimate's
  wire delay (-7.8% against 5%) are missed on the release layout (section 1).
  Over the seven layouts built with the placement table the means average
  -2.7% with a standard deviation of 3.3 points, so the target holds on most
  layouts but not on every one; a fit that takes in layouts built with the
  table is the next step, and the layouts of runs 005 to 008 were not kept.
* The admission costs throughput: the workload sustains 2.14 to 2.68 requests
  a cycle over its seeds (3.2 in release 1.2). The rule is derived for bursts
  that land behind at most two issues (Specification, section 5.6) and was
  checked by the bench over ten seeds of every run; it is not proven, and
  the pipeline model does not cover it.
* Sign-off's comparison of RTL and netlist rests on 20,000 random cycles for
  9 of its 90,621 compare points, bits of the banks' occupancy registers. The
  project's own equivalence check of the placed netlist takes an x of the RTL
  (a read past the end of a five-entry outbox lane, which reset never
  reaches) as any value; it was inconclusive without that.
* Mutants that survive (run 020), with the reason found:

  * the lane room of a port read from another port's count (bank 3): it shows
    only when one port's lane of five is full and the other's empty, with a
    further acquire on the full one, which no run drives;
  * bit 0 of the forward of a dirty entry's upper half (bank 6): that bit is
    bit 0 of the wait list's tail, which matters only for a frame with two
    parked acquires whose word sits in that entry, a case no run reaches;
  * bit 1 of the word address written into a dirty entry (bank 2): not
    analysed;
  * a walker's end-result match held at 1 (control): the walk's writer flag of
    a re-dispatch, within the stated hand-off bounds;
  * the Memory stage's reset held off (control): seen only under a reset
    shorter than allowed.

  The write-back choice without the Memory match on dirty entry 1 (bank 3)
  survived run 019 and is caught in run 020 by the write-back case of the
  release commit's testbench, which puts the rewritten word in entries 0 to
  7; entries 8 to 11 are not reached.
* The bench decides from the ports whether an earlier operation waits for a
  bank. It leaves out acquires on a bank where a walk may still send
  operations, and those sitting behind an earlier request in their port's
  ingress buffer, since the ports cannot show whether those wait.
* The write-back case expects the RTL's order of dirty entries (lowest free
  entry filled, lowest eligible entry written back), which the specification
  does not fix, and reaches entries 0 to 7 of twelve.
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

Release 1.2 was commit 9eda9f9 (tag v1.2), on the layout of run 015 (sources
b2477b4), judged with the release bars in run 016. It passed the sign-off
command and every check of the project's own, under the narrowed definition
of an uncontended acquire that release 1.3 withdraws. Against it, release 1.3
moved as follows (runs 015 and 019).

==================================  ====================  ====================
Figure                              Run 015 (1.2)         Run 019 (1.3)
==================================  ====================  ====================
Synthesized / placed cells          85,560 / 94,073       114,849 / 124,984
Registers                           21,119                29,889
Cell area                           15,118 um2            20,855 um2
Starting / final utilization        56.06% / 58.7%        70.59% / 73.7%
Setup SS / TT / FF                  +70.1 / +233.1 /      +51.8 / +216.2 /
                                    +314.5 ps             +301.2 ps
Hold SS / TT / FF                   +28.4 / +17.1 /       +32.3 / +19.1 /
                                    +8.8 ps               +9.4 ps
Shift setup / hold                  +5189.5 / +8.8 ps     +5309.3 / +9.4 ps
Route-stage hold buffers            2,219                 2,106
Clock skew, port skew               20.9, 13.1 ps         22.5, 12.1 ps
Mean clock insertion, SS            283 ps                286 ps
Static IR drop, power (TT)          0.65%, 72.6 mW        0.68%, 78.6 mW
Wire delay, placement / GR          -3.2% / -0.7%         -7.8% (mean absolute 11.8%) / +0.9% (mean absolute 9.5%)
Net capacitance, placement / GR     +0.1% / +0.0%         -1.2% and -0.4%
Stage margin (requirement 7)        +34.5 ps              +23.5 ps
Worst clock pin slew                76.2 ps               75.7 ps worst
Workload requests a cycle           3.245                 2.649
Wire length                         691,838 um            844,113 um
==================================  ====================  ====================

Release 1.1 was commit 84bd9b4 (tag v1.1), on the layout of run 012 (sources
6b14e01), judged with the release bars in run 013. Its one-command sign-off
passed the sign-off command, and the layout check failed the placement
estimate's wire delay (-7.8%). Release 1.0 was commit ebe923b (tag v1.0), on
the layout of run 008 (sources 941a0be), judged with the release bars in run
009. Its one-command sign-off from a clean checkout had ended SIGNOFF FAIL on
the faults check, and the layout check missed the wire delay target (+9.1%)
and the stage margin (+60.1 ps against +60). Their figures are in the records
of runs 012 and 008.
