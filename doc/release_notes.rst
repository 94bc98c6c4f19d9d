.. -----------------------------------------------------------------------------
.. release_notes.rst    Releases of the lock unit
.. -----------------------------------------------------------------------------

=========================
Sigulda-LCU Release Notes
=========================


1. Release 2.3
==============

Release 2.3 of Sigulda-LCU is the commit tagged v2.3. It mends the
uncontended acquire latency of release 2.2 in one new layout of the same
outline: while two walks read one wait SRAM in every cycle and a bank parks
acquires whose slot writes go there, an acquire of a free frame in that bank
is granted at edge 5 after its acceptance. Every target of the specification
is met on its layout and in every bench of the sign-off command and of
``make sim``, but for one case of the latency limit that a probe found and
that stays open (section 6), which ``signoff/pending`` lists in its one
row.

Its layout was built from a clean checkout of commit ac551b8 by ``make
signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8`` (run 043):
``SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels,
record``, with all eleven planted faults caught, and the project's checks
passed (scan flush, ``scan_en`` hold checks, reset check, workload seeds,
layout targets). The release commit adds the record and the documents, and
commit 9287c6e the open-item bench and two shared round helpers of the
directed benches, none of them an input of the layout. Release 2.3 is signed
off by that run; no separate run with the release bars was made for it.


2. Changes Since Release 2.2
============================

The outline, the floorplan, the scan order, the constraints and the wire RC
tables are release 2.2's. The changes are the following.

* RTL, request admission: each bank registers its claims on its slot write
  queue, and the ports get only as many places as the fullest bank's queue
  can still take after two more issues, 7 less its claims (Specification,
  section 5.6). Before, a bank whose slot writes waited behind two walks on
  one wait SRAM stopped taking acquires, also those granted at once.
* RTL, banks: the slot write queue holds nine entries, so that a burst of
  four behind three acquires in flight still gets four places
  (Specification, section 5.4). The held counter is gone, and the DR-9 rule
  is the job's wait for the slot writes queued ahead of it and the end
  operation's wait for all of them (Specification, section 6.4).
* RTL, wait controllers: the held queue is gone. A walker read goes first,
  a slot write takes the other cycles and the free-list command those left
  (Specification, section 6.2).
* Testbench: the slot write bench gains 30 rounds of an acquire on a free
  frame of bank 2 while two walks read wait SRAM 0 and port 3 parks 8 to 22
  readers in bank 2, with 15 and with 24 readers parked on frame 2 before,
  and its rounds of a job behind waiting slot writes keep what they send and
  check. The open-item bench ``lcu_slot_credit_tb`` runs under ``make
  sim-open``, outside ``make sim`` and CI. The planted DR-9 fault removes
  both remaining parts of the rule.
* Documents: the admission (Specification, section 5.6, Interface
  Specification, section 7, Integration Notes), the wait controllers and
  the ordering rule (Specification, sections 6.2 and 6.4), the sizes
  (Specification, sections 5.4 and 8).

The new rounds read as below on release 2.2's RTL and now (run 043). The
probe is the acquire on frame 67, its edge counted from its acceptance.

=================================  =============================================  ==========================
Rounds                             Release 2.2                                    Release 2.3
=================================  =============================================  ==========================
24 readers on frame 2, 8 to 15     probe at edge 5                                probe at edge 5
24 readers on frame 2, 16 to 22    probe at edges 18, 19, 20, 21, 22, 22, 22      probe at edge 5
15 readers on frame 2, 8 to 22     probe at edge 5                                probe at edge 5
Walk grants, all 30 rounds         at most 2 cycles apart                         at most 2 cycles apart
=================================  =============================================  ==========================


3. Targets
==========

Each target of the specification is listed below with its figure from run
043. Slacks are sign-off's and include the clock uncertainties (35 ps setup,
10 ps hold).

=================================  ===========================================  ===========================================================  ======
Target                             Specification                                Run 043                                                      Status
=================================  ===========================================  ===========================================================  ======
Sustained requests a cycle         at least 2.0                                 2.672 (bench ``workload``), 2.228 lowest over seeds 0 to 45  met
Walker grant spacing               one waiter every two cycles for each walker  2 cycles, also under other traffic (3)                       met
Uncontended acquire latency        at most 8 cycles                             5 to 8 on every judged acquire (1) (4)                       open (6)
Transfers after a reset falls      none into logic in reset                     edge 2 the last, 20 resets                                   met
Setup, func, SS / TT / FF          met                                          +23.9 / +226.4 / +300.0 ps                                   met
Hold, func, SS / TT / FF           met, also at FF                              +33.5 / +21.6 / +9.7 ps                                      met
Setup and hold, shift, worst       met                                          +5297.3 / +9.7 ps                                            met
``scan_en`` hold at ``ring_clk``   at the launch edge                           590 of 590 endpoints with a hold check (5)                   met
Port budgets                       530 ps in, 590 ps out                        met, port skew 12.2 ps (limit 58.8)                          met
Die area                           at most 42,500 um2                           42,285 um2 (183.816 x 230.040 um)                            met
Starting utilization, aspect       56% +/- 1, 1:1 to 1.5:1                      56.48%, 1.258:1 (final 59.7%)                                met
SLVT share                         at most 25%                                  0%                                                           met
Static IR drop                     within 3% a rail                             0.66% (4.64 mV), 59.7 mW at TT                               met
Wire delay, placement estimate     signed mean within 5%                        -0.2% (mean absolute 16.2%)                                  met
Wire delay, global-route estimate  signed mean within 5%                        +3.7% (mean absolute 10.6%)                                  met
Net capacitance, both estimates    within 10%                                   +0.3% and -0.0%                                              met
Routed WNS against post-CTS        -15 to +60 ps                                -4.9 ps                                                      met
Clock pin transition               at most 80 ps                                62.4 ps worst                                                met
Full scan, eight chains            flush and reset check                        scan flush 9 of 9 checks pass, reset check                   met
Coverage, lines and branches       90%                                          99.7% / 99.5%                                                met
Mutants, all and control           85% and 70%                                  100% / 90.0%, 30 of 30 and 18 of 20 (2)                      met
=================================  ===========================================  ===========================================================  ======

(1) In every run of the bench in the simulator, a latency monitor judges the
limit from the design's internal state on every acquire of the definition
(Interface Specification, section 7), with none late in ``make sim``. The
bench itself judges the acquires that the ports can decide.

(2) By the design's own bench, which binds at a release. The two survivors
are walker 1 taking the writer flag of another walker's new job (survivor
92, caught by the walk monitor in ``make sim``) and the Memory stage's reset
held off in bank 5 (survivor 108), seen only under a reset shorter than
allowed.

(3) The handoff bench's walks (2.000 on average, at most 2), the directed
walker rate bench (33 rounds of two walks at once released 0 to 7 cycles
apart, and 24 rounds of one walk and 24 of two walks while ports 1 to 3 park
15 to 35 acquires each on a frame of another bank) and the slot write bench's
30 rounds of two walks while bank 2 parks readers, every gap 2 cycles.

(4) Also in the cases of the slot write bench, whose probe acquires rise at
edge 7 at the latest behind walks that read one wait SRAM in every cycle and
behind full slot write queues.

(5) ``make check-scan-en-hold`` finds a hold check at every ``ring_clk``
endpoint that ``scan_en`` reaches on the release layout. Sign-off's slack
check covers the same paths in its worst hold figures.

(6) Met in every bench of the sign-off command and of ``make sim``. The
open-item bench ``lcu_slot_credit_tb`` (``make sim-open``) shows uncontended
acquires granted 9 to 11 cycles after their acceptance when heavy parking
has drawn a bank's slot buffer down (section 6).


4. Against Release 2.2
======================

The main figures moved as below (runs 042 and 043).

=================================  ============================  ============================
Figure                             Release 2.2 (run 042)         Release 2.3 (run 043)
=================================  ============================  ============================
Synthesized / placed cells         78,185 / 83,666               77,630 / 83,054
Starting / final utilization       56.65% / 59.8%                56.48% / 59.7%
Setup SS / TT / FF (ps)            +15.3 / +234.2 / +331.1       +23.9 / +226.4 / +300.0
Hold SS / TT / FF (ps)             +30.6 / +19.0 / +7.7          +33.5 / +21.6 / +9.7
Shift setup / hold (ps)            +5346.4 / +7.7                +5297.3 / +9.7
Route-stage hold buffers           1,809                         1,082
Clock skew, port skew (ps)         29.2, 16.5                    24.4, 12.2
Clock insertion, SS (ps)           328                           332
Worst clock pin slew               67.0 ps                       62.4 ps
Static IR drop, power (TT)         0.66%, 60.5 mW                0.66%, 59.7 mW
Wire delay, placement / GR         -0.4% / -0.2%                 -0.2% (mean absolute 16.2%) / +3.7% (mean absolute 10.6%)
Net capacitance, placement / GR    +0.7% / +0.5%                 +0.3% / -0.0%
Stage margin (requirement 7)       -12.5 ps                      -4.9 ps
Workload requests a cycle          2.669                         2.672
Workload seeds, lowest / median    2.183 / 2.649                 2.228 / 2.654
Wire length                        771,442 um                    780,040 um
Output setup, worst, SS            +113.2 ps (``scan_out[6]``)   +86.5 ps (``gnt3_valid``)
=================================  ============================  ============================

The worst setup path at SS now runs from a request port's ingress entry
through the switch to bank 1's slot credit register, where release 2.2's ran
from a bank's slot write queue through a wait controller's write arbiter to
the wait SRAM's data pins. The route stage placed 727 fewer hold buffers; no
census was run to split the drop by endpoint class. The worst output path at
SS moved to ``gnt3_valid``, whose clock to output at SS reads 753.7 ps in the
models against 633.0 ps in release 2.2's (``views/compare.rst``); the path
was not traced.


5. Views
========

The views below were built by ``make views`` from the release layout in run
043. The committed ones lie in ``views/``, copied from the trial build of the
same layout, and sign-off's rebuilt check compared each with the one just
built (run 043).

==================  =========  ==================================================================
File                Committed  SHA-256
==================  =========  ==================================================================
``lcu.gds``         no         b495ce2416affe34d46e567f376a72d79ab8a6a59efbd5817dd32f87939d3401
``lcu.lef``         yes        76f66026ca3ac9e11fbf225de0bd010199be6d4e5aa830d953b10c6c8ccd5170
``lcu.v``           no         620464173c15840fc3d1a3343d842936243673e1a15f3472d14ec74a5f58d79c
``lcu.spef``        no         2e8b8558b0a4d0fc561411b00f26047fc6c50808a8b03a1958b00e827bc265bf
``lcu_SS.lib``      yes        4375ae785de76b01e51812cefc4f43ab5485959c0e6ddfd8e9d1b88c9443b505
``lcu_TT.lib``      yes        d323a11a04ca346eeccab5652a5c690641e04998f366d6c51874158a404f18e0
``lcu_FF.lib``      yes        956633c1aacc98a35a23741656440cec96bd0796cde129d23d4b166babd01802
``lcu_func.sdc``    yes        a994c1b2cc6e711cc4ac2c8733cc05573899de4a48ad87f59496b98a6b2da2f0
``lcu_shift.sdc``   yes        db7428594336cae36d1d73ef66b757ecf6a58c2dcbbb9a9915966088277ebee5
==================  =========  ==================================================================

The GDS, the netlist and the SPEF are build results only. The SPEF carries
the date of its extraction in its first lines, so a rebuild gives the same
SPEF with another checksum.

``make views-compare`` compared the models with the block's own timing on
the release layout, each corner in a session of its own, and its table is
committed as ``views/compare.rst``. Setup and hold at the request inputs
agree to within 0.1 ps at every corner. Clock to output agrees to within
1.3 ps at any pin when the block is timed without its on-chip derates, which
the models leave to the parent, and the derated block lies 5% above and
below the model on the late and early arcs.


6. Open Items and Weaknesses
============================

The items below are known and not closed.

* Every acquire that a bank issues claims two slots of its slot buffer until
  its Update, also one granted at once, and the bank issues an acquire only
  while two unclaimed slots remain, unless the pool is exhausted. When heavy
  parking on several ports drains the buffers faster than the free lists
  refill them, an uncontended acquire waits for slots. ``lcu_slot_credit_tb``
  (``make sim-open``) parks on all four ports and then sends bursts of three
  acquires on free frames of one parking bank: the latency monitor finds 91
  of them granted 9 to 11 cycles after acceptance, 72 with a slot stall at
  the bank head and 19 behind such an acquire of a lower port. The same
  kind of probe gave late grants on release 2.2's RTL too. An admission term
  for the slot claims, like the one for the slot write claims, was built
  with slot buffers of 18 to 22 entries, and held the ports in the locked
  testbench's walk-behind-writes rounds so that those failed their count of
  releases taken right after the waiter, except at 22 entries, which passed
  at the bound and was not synthesized (run 043). The limit is not met in
  that case.
* While a bank's slot writes wait behind two walks that read one wait SRAM
  in every cycle, its claims keep the admission from giving places, and all
  four ports stay not ready until the writes move (17 cycles in the slot
  write bench's rounds). The limit counts from the acceptance and is met,
  but counted from its first offer the probe of the 15-reader rounds is
  granted at r+46, where release 2.2 took it at once and granted it at r+29.
* The walker rate rests on the benches: the locked bench's ``handoff`` test
  and the directed walker rate and slot write benches. A port request that
  waits for the walk's bank is the one condition on the rate (Interface
  Specification, section 5.4), and its effect was not measured.
* The worst setup path at SS (+23.9 ps) runs from a request port's ingress
  entry through the switch to a bank's slot credit register.
* The free-list command of one SRAM waits while a walker reads it or a bank
  offers a slot write there. The hand-off bound of 81 cycles with other
  traffic is derived and checked under directed loads only.
* The route stage's overflow check passes up to two gcell edges over the
  capacity held back for the detailed router when the router reports their
  real tracks free (GRT-9010). The release layout has none over it.
* Requirement 6 is met on the release layout, but the signed mean of the
  estimates' path error moves with the mix of long and short nets in the
  worst paths (from -18.3% to +10.8% over release 2.0's trial layouts).
  Single paths still read 30 to 40% off at the 95th percentile. The tables
  in force were fitted on two trial layouts of release 2.0 and not again.
* The wait macros' read data lie about 97 um from the free-list manager and
  the walkers.
* ``scan_en`` is timed against eight core periods in ``func``. The spacing of
  at least 8.878 ns from a change to the next clock edge is a rule for the
  tester and the chip (Integration Notes), asserted in the benches and the
  scan flush, not a property of the design.
* The scan pins stay on the south edge along the west band, as the
  specification places them (section 11.4).
* The latency and walk monitors reach inside the design, so they run in the
  simulator (``make sim``, in CI) but not in the sign-off command's bench,
  whose design check refuses them. Mutants that only they catch still count
  as survivors there.
* Two mutants survive the design's own bench in run 043: walker 1 taking the
  writer flag of another walker's new job (survivor 92, caught by the walk
  monitor in ``make sim``) and the Memory stage's reset held off in bank 5
  (survivor 108), seen only under a reset shorter than allowed.
* Clock skew reads 24.4 ps and port skew 12.2 ps at SS (limit 58.8), with
  the same clock tree settings as release 2.2. The layout check's clock tree
  figures read 72.7 ps between the earliest and the latest clock pin at
  SS, gates and SRAMs included. Neither was traced.
* The bank with its per-entry gates was not proved equivalent to release
  1.4's bank (the checker gave no answer). The bench in both simulators and
  the workload's 46 seeds stand in.
* The admission rule, with its dirty entry and slot write terms, is derived
  for bursts that land behind at most two issues (Specification, section
  5.6) and is checked by the bench, not proven.
* Sign-off's comparison of RTL and netlist rests on 20,000 random cycles for
  11 of its 85,218 compare points, bits of the banks' occupancy.
* The write-back case expects the RTL's order of dirty entries, which the
  specification does not fix, and it holds the buffer at twelve entries.
* SRAM timing rests on typical-only views with a 10% derate, and the SRAMs
  are black boxes in the GDS. The kit has no antenna rules and no LVS deck.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* In the router's session the sign-off command's SDC helper counts the SRAM
  clock pins among the clock's sinks, because their ``is_macro`` property
  reads 0 there, so the route stage may refer the ``clk`` port budgets to an
  SRAM clock pin near the mean. Sign-off chooses a register (run 036).
* ``flow/rc_global_route.tcl``, generated by ``scripts/fit_global_route_rc.py``,
  says in its comment that the factors lie below one, while the M4 to M7
  factor is 1.1075. The generator's text is mended at the next fit of the
  tables, which the layout reads.
* In the wait controllers the bank write round robin keeps a two-loop
  search, where the grant switch has the one-loop form, and ``lcu_top``
  keeps a parity plan written for any ``WALKERS`` value although it takes
  two only. Both change the netlist and wait for the next RTL change.


7. Release 2.2
==============

Release 2.2 of Sigulda-LCU is the commit tagged v2.2. It mends the walker
rate of release 2.1 in one new layout of the same outline: each walker grants
one waiter every two cycles also while other banks park acquires and the
other walker walks. The top takes two walkers only. Its layout passed
sign-off, but release 2.2 misses the uncontended latency limit while two
walks read one wait SRAM and a bank parks acquires whose slot writes go
there (section 1), which release 2.3 mends.

Its layout was built from a clean checkout of commit 4db03e7 by ``make
signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8`` (run 042):
``SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record``, with all eleven planted faults caught, and the project's checks
passed (scan flush, ``scan_en`` hold checks, reset check, workload seeds,
layout targets). The release commit adds the record and the documents, none
of them an input of the layout. Release 2.2 is signed off by that run; no
separate run with the release bars was made for it. A first clean run of
commit 67190ad failed only the rebuilt check, on release 2.1's committed
views, and was stopped in its faults check after every other sign-off check
had passed. Its views were committed as commit 4db03e7.


8. Changes Since Release 2.1
============================

The outline, the floorplan, the scan order, the constraints and the wire RC
tables are release 2.1's. The changes are the following.

* RTL, wait controllers: a walker read takes the SRAM ahead of every other
  command. The controller takes one slot write a cycle from the banks, round
  robin, and writes it straight to the SRAM when no walker reads and no
  earlier write is held, and otherwise into a held queue of two entries,
  which writes its oldest entry in every cycle without a walker read
  (Specification, section 6.2). Before, slot writes went ahead of the
  walkers, and every slot write of a walk's SRAM cost the walk a cycle.
* RTL, ordering: a bank releases a job, from its job buffer or in an end
  result, only while none of its slot writes is held (Specification, section
  6.4, finding DR-9).
* RTL, walkers: the top takes ``WALKERS`` = 2 only and stops the elaboration
  on any other value, because the walk parity keeps exactly two walks apart
  (Specification, sections 2 and 6.3). The late reads and the walkers' round
  robin at the controllers, which served three and four walkers, are gone.
* Testbench: the walker rate bench runs 24 rounds of one walk and 24 of two
  walks while three ports park acquires on a frame of another bank, and its
  four-walker round and top are gone. The slot write bench puts both walks
  of its walk rounds on bank 1, so that no walker operation waits at the
  probe's bank, and gains 24 rounds that release a frame while its slot
  writes are held. ``make check-walkers``, run by ``make sim``, needs the
  top to refuse three and four walkers. The planted DR-9 fault removes the
  held part of the rule too.
* Documents: the walker rate and its one condition (Interface
  Specification, section 5.4), the arbitration, the held queue and the
  ordering rule (Specification, sections 6.2 to 6.4), and the walker count
  (Specification, section 2).

The benches read as below on release 2.1's RTL and now. A round is off when
a gap between two grants of a walk is other than 2 cycles, and the cycles
lost are those of one walk beyond 2 a grant.

=================================  =========================================  ==========================
Bench or check                     Release 2.1                                Release 2.2
=================================  =========================================  ==========================
One walk, parked traffic           24 of 24 rounds off, gaps to 6, 15 lost    0 of 24 off
Two walks, parked traffic          24 of 24 rounds off, gaps to 5, 16 lost    0 of 24 off
Two walks at once                  0 of 33 rounds off                         0 of 33 off
Top with ``WALKERS`` 3 and 4       elaborated, worst gap 5 with four          refused
Slot write probe acquires          edge 5 and 7 at the latest                 edge 5 and 7 at the latest
Slot write held rounds             pass, no held queue                        pass, and 20 of 24 fail without the held part of the rule
=================================  =========================================  ==========================


9. Targets of Release 2.2
=========================

Each target of the specification is listed below with its figure from run
042. Slacks are sign-off's and include the clock uncertainties (35 ps setup,
10 ps hold).

=================================  ===========================================  ===========================================================  ======
Target                             Specification                                Run 042                                                      Status
=================================  ===========================================  ===========================================================  ======
Sustained requests a cycle         at least 2.0                                 2.669 (bench ``workload``), 2.183 lowest over seeds 0 to 45  met
Walker grant spacing               one waiter every two cycles for each walker  2 cycles, also under other traffic (3)                       met
Uncontended acquire latency        at most 8 cycles                             5 to 8 on every judged acquire (1) (4)                       missed (6)
Transfers after a reset falls      none into logic in reset                     edge 2 the last, 20 resets                                   met
Setup, func, SS / TT / FF          met                                          +15.3 / +234.2 / +331.1 ps                                   met
Hold, func, SS / TT / FF           met, also at FF                              +30.6 / +19.0 / +7.7 ps                                      met
Setup and hold, shift, worst       met                                          +5346.4 / +7.7 ps                                            met
``scan_en`` hold at ``ring_clk``   at the launch edge                           590 of 590 endpoints with a hold check (5)                   met
Port budgets                       530 ps in, 590 ps out                        met, port skew 16.5 ps (limit 58.8)                          met
Die area                           at most 42,500 um2                           42,285 um2 (183.816 x 230.040 um)                            met
Starting utilization, aspect       56% +/- 1, 1:1 to 1.5:1                      56.65%, 1.258:1 (final 59.8%)                                met
SLVT share                         at most 25%                                  0%                                                           met
Static IR drop                     within 3% a rail                             0.66% (4.64 mV), 60.5 mW at TT                               met
Wire delay, placement estimate     signed mean within 5%                        -0.4% (mean absolute 14.2%)                                  met
Wire delay, global-route estimate  signed mean within 5%                        -0.2% (mean absolute 8.7%)                                   met
Net capacitance, both estimates    within 10%                                   +0.7% and +0.5%                                              met
Routed WNS against post-CTS        -15 to +60 ps                                -12.5 ps                                                     met
Clock pin transition               at most 80 ps                                67.0 ps worst                                                met
Full scan, eight chains            flush and reset check                        scan flush 9 of 9 checks pass, reset check                   met
Coverage, lines and branches       90%                                          99.7% / 99.5%                                                met
Mutants, all and control           85% and 70%                                  100% / 90.0%, 30 of 30 and 18 of 20 (2)                      met
=================================  ===========================================  ===========================================================  ======

(1) In every run of the bench in the simulator, a latency monitor judges the
limit from the design's internal state on every acquire of the definition
(Interface Specification, section 7), with none late in ``make sim`` on the
release 2.2 sources. The bench itself judges the acquires that the ports can
decide.

(2) By the design's own bench, which binds at a release. The two survivors
are walker 1 taking the writer flag of another walker's new job (survivor
92, caught by the walk monitor in ``make sim``) and the Memory stage's reset
held off in bank 5, seen only under a reset shorter than allowed.

(3) The handoff bench's walks (2.000 on average, at most 2) and the directed
walker rate bench: 33 rounds of two walks at once released 0 to 7 cycles
apart, and 24 rounds of one walk and 24 of two walks while ports 1 to 3 park
15 to 35 acquires each on a frame of another bank, 4,727 grants, every gap 2
cycles.

(4) Also in the cases of the slot write bench, whose probe acquires rise at
edge 5 and 7 at the latest behind walks that read one wait SRAM in every
cycle.

(5) ``make check-scan-en-hold`` finds a hold check at every ``ring_clk``
endpoint that ``scan_en`` reaches on the release layout. Sign-off's slack
check covers the same paths in its worst hold figures. Their slacks were not
read out for this release.

(6) Found after the release: with two walks reading one wait SRAM in every
cycle and a bank parking acquires whose slot writes go there, the bank took
no acquire until a walk moved on, and an acquire of a free frame was granted
up to 22 cycles after its acceptance (the slot write bench of release 2.3 on
release 2.2's RTL, run 043).


10. Release 2.2 Against Release 2.1
===================================

The main figures moved as below (runs 041 and 042).

=================================  ============================  ============================
Figure                             Release 2.1 (run 041)         Release 2.2 (run 042)
=================================  ============================  ============================
Synthesized / placed cells         76,429 / 83,695               78,185 / 83,666
Starting / final utilization       56.00% / 59.0%                56.65% / 59.8%
Setup SS / TT / FF (ps)            +60.9 / +250.4 / +344.9       +15.3 / +234.2 / +331.1
Hold SS / TT / FF (ps)             +28.5 / +17.5 / +9.5          +30.6 / +19.0 / +7.7
Shift setup / hold (ps)            +5230.0 / +9.5                +5346.4 / +7.7
Route-stage hold buffers           1,492                         1,809
Clock skew, port skew (ps)         39.8, 24.3                    29.2, 16.5
Clock insertion, SS (ps)           326                           328
Worst clock pin slew               67.3 ps                       67.0 ps
Static IR drop, power (TT)         0.66%, 59.8 mW                0.66%, 60.5 mW
Wire delay, placement / GR         -3.4% / +1.6%                 -0.4% (mean absolute 14.2%) / -0.2% (mean absolute 8.7%)
Net capacitance, placement / GR    +0.3% / -0.0%                 +0.7% / +0.5%
Stage margin (requirement 7)       +24.2 ps                      -12.5 ps
Workload requests a cycle          2.668                         2.669
Workload seeds, lowest / median    2.185 / 2.646                 2.183 / 2.649
Wire length                        754,886 um                    771,442 um
=================================  ============================  ============================

The worst setup path at SS now runs from a bank's slot write queue through a
wait controller's write arbiter to the wait SRAM's data pins, where release
2.1's ran inside bank 4. The synthesized netlist has 1,756 more cells, and its
area was not split by unit.


11. Views of Release 2.2
========================

The views below were built by ``make views`` from the release layout in run
042. The committed ones lie in ``views/``, copied from the first clean run's
build of the same layout, and sign-off's rebuilt check compared each with
the one just built (run 042).

==================  =========  ==================================================================
File                Committed  SHA-256
==================  =========  ==================================================================
``lcu.gds``         no         8993110bf5f7985d2667c7e7d908512bc16643cbcebad8a5819b8a6e59e913f0
``lcu.lef``         yes        557725a4b5e8ef14476201c6fbadacdfea3147dd1ff40a735ee45100f863923e
``lcu.v``           no         241cb737b2f9b80cc1e824b2c461d8df40ca678996244459e01b661e2abd2ffe
``lcu.spef``        no         e92abe28818592c73ba0baffcc3bbc7b690a600b5d416135a834c982158b3302
``lcu_SS.lib``      yes        ca39ba91183571deefb462b0e02b82e37067275416bc2a7481dd631c5d8ec93a
``lcu_TT.lib``      yes        c83f29c20b3e35a5c6890aa57ebbe0b675e41129f3700ff98f449dfb2d6260c1
``lcu_FF.lib``      yes        b824216a9958d8eba04f43f6340f1de36b1204684c5f0403be5e31cad49a6856
``lcu_func.sdc``    yes        862c70938031b0ecd89c6aef994691888511b044c8a53cb4dfc2c913b98aa81d
``lcu_shift.sdc``   yes        93959d56f1a82f40a0a7e969e862a7ea086860884ba12af7407d54389a5d8d8e
==================  =========  ==================================================================

The GDS, the netlist and the SPEF are build results only. The SPEF carries
the date of its extraction in its first lines, so a rebuild gives the same
SPEF with another checksum.

``make views-compare`` compared the models with the block's own timing on
the release layout, each corner in a session of its own, and its table is
committed as ``views/compare.rst``. Setup and hold at the request inputs
agree to within 0.1 ps at every corner. Clock to output agrees to within
1.3 ps at any pin when the block is timed without its on-chip derates, which
the models leave to the parent, and the derated block lies 5% above and
below the model on the late and early arcs.


12. Open Items of Release 2.2
=============================

The items below are known and not closed.

* An uncontended acquire still needs a free place in its bank's slot write
  queue. While two walks read one wait SRAM in every cycle, a bank whose
  slot writes for that SRAM exceed the eight queued and the two held would
  keep its acquires waiting until one walk moves on. The benches did not
  reach that state (the slot write bench's probes rose at edge 5 and 7 at
  the latest), and the limit of section 7 of the Interface Specification
  is not proven for it.
* A job and an end result wait while any slot write of their bank is held,
  also one queued after the job. Under parking into an SRAM that two walks
  read, a walk of that bank can start later than the queued writes alone
  would allow. The hand-off bounds held in every bench.
* The walker rate rests on the benches: the locked bench's ``handoff`` test
  and the directed walker rate bench (33 rounds of two walks at once, 24 of
  one walk and 24 of two walks under parked traffic on another bank). A port
  request that waits for the walk's bank is the one condition on the rate
  (Interface Specification, section 5.4), and its effect was not measured.
* The worst setup path at SS (+15.3 ps) runs from a bank's slot write queue
  through the wait controller's write arbiter to the wait SRAM's data pins.
  Writing every slot write through the held queue would take the arbiter
  off the pins, but cut the workload's seed 9 to 1.795 requests a cycle
  (run 042), so it was not kept.
* The free-list command of one SRAM waits while a walker reads it, a slot
  write is held there or a bank offers one. The hand-off bound of 81 cycles
  with other traffic is derived and checked under directed loads only.
* The stage margin reads -12.5 ps against the allowed -15 to +60 ps: the
  routed WNS of +15.3 ps against the post-CTS +47.8 ps less its 20 ps margin.
  The worst routed path is the slot write path above.
* The route stage's overflow check passes up to two gcell edges over the
  capacity held back for the detailed router when the router reports their
  real tracks free (GRT-9010). The release layout has none over it.
* Requirement 6 is met on the release layout, but the signed mean of the
  estimates' path error moves with the mix of long and short nets in the
  worst paths (from -18.3% to +10.8% over release 2.0's trial layouts).
  Single paths still read 30 to 40% off at the 95th percentile. The tables
  in force were fitted on two trial layouts of release 2.0 and not again.
* The wait macros' read data lie about 97 um from the free-list manager and
  the walkers.
* ``scan_en`` is timed against eight core periods in ``func``. The spacing of
  at least 8.878 ns from a change to the next clock edge is a rule for the
  tester and the chip (Integration Notes), asserted in the benches and the
  scan flush, not a property of the design.
* The scan pins stay on the south edge along the west band, as the
  specification places them (section 11.4).
* The latency and walk monitors reach inside the design, so they run in the
  simulator (``make sim``, in CI) but not in the sign-off command's bench,
  whose design check refuses them. Mutants that only they catch still count
  as survivors there.
* Two mutants survive the design's own bench in run 042: walker 1 taking the
  writer flag of another walker's new job (survivor 92, caught by the walk
  monitor in ``make sim``) and the Memory stage's reset held off in bank 5,
  seen only under a reset shorter than allowed.
* Clock skew reads 29.2 ps and port skew 16.5 ps at SS (limit 58.8), against
  39.8 and 24.3 ps in release 2.1, with the same clock tree settings. The
  layout check's clock tree figures read 80.0 ps between the earliest and the
  latest clock pin at SS, gates and SRAMs included. Neither was traced.
* The bank with its per-entry gates was not proved equivalent to release
  1.4's bank (the checker gave no answer). The bench in both simulators and
  the workload's 46 seeds stand in.
* The admission rule is derived for bursts that land behind at most two
  issues (Specification, section 5.6) and is checked by the bench, not
  proven.
* Sign-off's comparison of RTL and netlist rests on random cycles for some of
  its compare points.
* The write-back case expects the RTL's order of dirty entries, which the
  specification does not fix, and it holds the buffer at twelve entries.
* SRAM timing rests on typical-only views with a 10% derate, and the SRAMs
  are black boxes in the GDS. The kit has no antenna rules and no LVS deck.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* The route stage placed 1,809 hold buffers, against 1,492 in release 2.1
  and 1,076 in release 2.0. No census was run on the release layout. The
  census of run 037's fourth layout put the rise from release 2.0 on SRAM
  write data and input ports, and on release 2.0 the input port buffers were
  found placed behind the fork of each request data bit to its two ingress
  entries (run 036), and why was not found.
* In the router's session the sign-off command's SDC helper counts the SRAM
  clock pins among the clock's sinks, because their ``is_macro`` property
  reads 0 there, so the route stage may refer the ``clk`` port budgets to an
  SRAM clock pin near the mean. Sign-off chooses a register (run 036).
* ``flow/rc_global_route.tcl``, generated by ``scripts/fit_global_route_rc.py``,
  says in its comment that the factors lie below one, while the M4 to M7
  factor is 1.1075. The generator's text is mended at the next fit of the
  tables, which the layout reads.


13. Release 2.1
===============

Release 2.1 of Sigulda-LCU is the commit tagged v2.1. It mends
three faults of release 2.0 in one new layout of the same outline: no port
transfers at the edge that resets the logic behind it, each of the two
walkers grants one waiter every two cycles while both walk, and ``scan_en``
keeps its hold check at the ``ring_clk`` registers in ``func``. Every target
of the specification is met on its layout by the delivered two-walker build.
``signoff/pending`` holds one row of the project's own, which names no
sign-off check: the walker rate of three- and four-walker builds, which they
miss (section 12).

Its layout was built from a clean checkout of commit bd48963 by ``make
signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8`` (run 041):
``SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels,
record``, with all eleven planted faults caught, and the project's checks
passed (scan flush, ``scan_en`` hold checks, reset check, workload seeds,
layout targets). The release commit adds the record and the documents, none
of them an input of the layout. Release 2.1 is signed off by that run; no separate
run with the release bars was made for it. The clean sign-offs of three
earlier commits did not lead to the release (runs 038 to 040): the buffered
outputs left a net with the port's name, the crossing's hold exclusion
through the bridge outputs matched no path in the exceptions check, and the
third passed but carried an arbitration that a probe then found to miss the
latency limit in one case.

With three or four walkers the rate of one waiter every two cycles is not
met when walks meet at one wait SRAM (section 12). The delivered build has
two walkers.


14. Changes Since Release 2.0
=============================

The outline, the floorplan, the scan order and the wire RC tables are release
2.0's. The changes are the following.

* RTL, resets: ``req<N>_ready``, ``gnt<N>_valid``, ``ring_in_ready`` and
  ``ring_out_valid`` are their registers ANDed with the inverted synchronized
  reset of their domain, so edge 2 after a reset falls is the last edge at
  which a port can transfer (Interface Specification, sections 11.2 and
  11.3). Before, each port still transferred at edge 3, the edge that clears
  the logic behind it.
* RTL, walkers: a phase bit splits the cycles into two parities, each walk
  offers its reads in the parity that it takes as it starts, and a wait
  controller takes the slot writes first, then walker reads, then the
  free-list command (Specification, sections 6.2 and 6.3). Two walks are then
  never of one parity, so each walker grants one waiter every two cycles also
  while the other walks, as long as no slot write of its SRAM waits. The slot
  writes go first so that the eight-cycle limit of an uncontended acquire
  holds while two walks read one SRAM. With three or four walkers a late read
  goes first and the walkers take turns at each controller.
* Constraints: the hold exclusion of the clock crossing starts only from the
  bridge registers that launch the crossing, and ``scan_en``'s paths to
  ``ring_clk`` get a zero minimum delay, which keeps their hold check at the
  launch edge (Integration Notes, section 3). Before, the exclusion between
  the clocks removed it in every mode.
* Flow: the clock tree stage buffers the outputs that a gate drives, and the
  route stage's overflow check stops on any gcell edge short of real tracks
  and on more than two over the held-back capacity, where it stopped on any
  edge over the held-back capacity before.
* Testbench: directed benches for transfers after a reset falls (both
  resets, 20 falls at five points of the cycle, two and four walkers), for
  two walks at once (33 rounds) and for an uncontended acquire behind waiting
  slot writes, all in the sign-off command's bench, and a four-walker rate
  bench (``make sim-walkers4``) that stays a known miss. ``make
  check-scan-en-hold`` checks the hold checks of ``scan_en`` at every
  ``ring_clk`` endpoint, in CI on the synthesized netlist.
* Documents: the edges that may still transfer after each reset, the walker
  parity and arbitration, and nine points of the port behaviour (section 7 of
  the Interface Specification and its neighbours) that were false or left
  open.

The faults and their benches read as below, before the mends (release 2.0's
RTL and constraints) and after.

=================================  ===============================  ===============================
Bench or check                     Release 2.0                      Release 2.1
=================================  ===============================  ===============================
Reset edge, two and four walkers   65 transfers at edge 3 or later  none, 60 at edges 1 and 2
Walker rate, two walks at once     11 of 33 rounds with a gap of 3  0 of 33, every gap 2 cycles
``scan_en`` hold at ``ring_clk``   none of 11 endpoints checked     11 of 11 (590 on the layout)
Slot writes behind two walks       edge 6 and edge 7 at the latest  edge 6 and edge 7 at the latest
=================================  ===============================  ===============================

The slot write bench's rounds failed on two intermediate states of the
arbitration that no release carried (edge 9 or 10 with walker reads first,
edge 9 with only a full queue's write ahead of them, run 037).


15. Targets of Release 2.1
==========================

Each target of the specification is listed below with its figure from run
041. Slacks are sign-off's and include the clock uncertainties (35 ps setup,
10 ps hold).

==================================  ===========================  ===========================================================  =======
Target                              Specification                Run 041                                                      Status
==================================  ===========================  ===========================================================  =======
Sustained requests a cycle          at least 2.0                 2.668 (bench ``workload``), 2.185 lowest over seeds 0 to 45  met
Walker grant spacing                one waiter every two cycles  2 cycles, also with two walks at once (3)                    met
Uncontended acquire latency         at most 8 cycles             5 to 8 on every judged acquire (1) (4)                       met
Transfers after a reset falls       none into logic in reset     edge 2 the last, 20 resets, two and four walkers             met
Setup, func, SS / TT / FF           met                          +60.9 / +250.4 / +344.9 ps                                   met
Hold, func, SS / TT / FF            met, also at FF              +28.5 / +17.5 / +9.5 ps                                      met
Setup and hold, shift, worst        met                          +5230.0 / +9.5 ps                                            met
``scan_en`` hold at ``ring_clk``    at the launch edge           +312.4 / +183.8 ps at SS / FF, every endpoint (5)            met
Port budgets                        530 ps in, 590 ps out        met, port skew 24.3 ps (limit 58.8)                          met
Die area                            at most 42,500 um2           42,285 um2 (183.816 x 230.040 um)                            met
Starting utilization, aspect        56% +/- 1, 1:1 to 1.5:1      56.00%, 1.258:1 (final 59.0%)                                met
SLVT share                          at most 25%                  0%                                                           met
Static IR drop                      within 3% a rail             0.66% (4.64 mV), 59.8 mW at TT                               met
Wire delay, placement estimate      signed mean within 5%        -3.4% (mean absolute 16.2%)                                  met
Wire delay, global-route estimate   signed mean within 5%        +1.6% (mean absolute 12.7%)                                  met
Net capacitance, both estimates     within 10%                   +0.3% and -0.0%                                              met
Routed WNS against post-CTS         -15 to +60 ps                +24.2 ps                                                     met
Clock pin transition                at most 80 ps                67.3 ps worst                                                met
Full scan, eight chains             flush and reset check        scan flush 9 of 9 checks pass, reset check                   met
Coverage, lines and branches        90%                          99.7% / 99.6%                                                met
Mutants, all and control            85% and 70%                  100% / 95.0%, by own bench 96.7% / 95.0% (2)                 met
==================================  ===========================  ===========================================================  =======

(1) In every run of the bench in the simulator, a latency monitor judges the
limit from the design's internal state on every acquire of the definition
(Interface Specification, section 7): 19,894 acquires, 83.8% of all, in the
workload run, with none late. The bench itself judges the acquires that the
ports can decide, 14,783 in sign-off's workload run. The monitor's figures
are from ``make sim`` on the release 2.1 sources.

(2) With the directed benches. By the design's own bench alone, which binds
at a release, 29 of 30 and 19 of 20 (96.7% and 95.0%). The one survivor is
the Memory stage's reset held off in bank 5, seen only under a reset shorter
than allowed.

(3) The handoff bench's walks (2.000 on average, at most 2) and the directed
walker rate bench, 33 rounds of two walks at once released 0 to 7 cycles
apart, 2,267 grants, every gap 2 cycles. With three or four walkers the rate
is not met (section 12).

(4) Also in the three cases of the slot write bench, one of which release
2.1's intermediate arbitration had missed (run 037).

(5) ``make check-scan-en-hold`` finds a hold check at every ``ring_clk``
endpoint that ``scan_en`` reaches. The slacks are from the router's timer on
the release layout with sign-off's extracted parasitics, over the 579
register data pins; the sign-off command's slack check covers the same paths
in its worst hold figures.


16. Release 2.1 Against Release 2.0
===================================

The main figures moved as below (runs 034 and 041).

=================================  ============================  ============================
Figure                             Release 2.0 (run 034)         Release 2.1 (run 041)
=================================  ============================  ============================
Synthesized / placed cells         76,683 / 86,222               76,429 / 83,695
Starting / final utilization       56.03% / 59.3%                56.00% / 59.0%
Setup SS / TT / FF (ps)            +68.6 / +258.4 / +328.4       +60.9 / +250.4 / +344.9
Hold SS / TT / FF (ps)             +33.3 / +20.2 / +9.5          +28.5 / +17.5 / +9.5
Shift setup / hold (ps)            +5270.0 / +9.5                +5230.0 / +9.5
Route-stage hold buffers           1,076                         1,492
Clock skew, port skew (ps)         19.3, 10.1                    39.8, 24.3
Clock insertion, SS (ps)           308                           326
Worst clock pin slew               61.0 ps                       67.3 ps
Static IR drop, power (TT)         0.66%, 59.5 mW                0.66%, 59.8 mW
Wire delay, placement / GR         -0.4% / +3.8%                 -3.4% / +1.6%
Net capacitance, placement / GR    +0.4% / +0.1%                 +0.3% / -0.0%
Stage margin (requirement 7)       +35.4 ps                      +24.2 ps
Workload requests a cycle          2.649                         2.668
Workload seeds, lowest / median    2.144 / 2.657                 2.185 / 2.646
Wire length                        773,014 um                    754,886 um
=================================  ============================  ============================

The worst setup path at SS now runs inside bank 4, from its dirty entries'
valid flags to its outbox lane counts, where release 2.0's ran from a slot
write queue to a wait SRAM.


17. Views of Release 2.1
========================

The views below were built by ``make views`` from run 037's ninth layout,
and run 041 built the same files from its clean checkout but for the SPEF.
The committed ones lie in ``views/``, and sign-off's rebuilt check compared
each with the one just built (run 041).

==================  =========  ==================================================================
File                Committed  SHA-256
==================  =========  ==================================================================
``lcu.gds``         no         3708f53301fe0716738aba33fcac2924cf877fd8bf9a6d7d70541a5f78622ef8
``lcu.lef``         yes        7a29d2625d7ceb7d5a8cf328d0da769fd24805d0c239311fb6241079cd64492e
``lcu.v``           no         e0b0cea44504b964835238add60cf504ed27bba79231ce3c403d4d7ef733cc45
``lcu.spef``        no         02626597bbf1d38650499716eb355483699690f32173d8d6ca82701cf532e755
``lcu_SS.lib``      yes        616baf97c8ce44ffff274dbfe2f55fb16370feb88dad35b5cac55bf94d9998d2
``lcu_TT.lib``      yes        2a5bb2cd80835df115baec3e41541b023eef07af5173b6065f773ee9bf59950d
``lcu_FF.lib``      yes        db5d36e5576c004905e877ca4779719a65346a515549992f4fadbe1165d7f75d
``lcu_func.sdc``    yes        67107eb2ea4cab2935f3fff69a124f3321de1c61e3200d7d89fe4465fc7e4602
``lcu_shift.sdc``   yes        7c18a3df2609963cf94c8970398fcf120c6b35193f21be22269e83b7eb72bbd3
==================  =========  ==================================================================

The GDS, the netlist and the SPEF are build results only. The SPEF carries
the date of its extraction in its first lines, so a rebuild gives the same
SPEF with another checksum.

``make views-compare`` compared the models with the block's own timing on
the release layout, each corner in a session of its own, and its table is
committed as ``views/compare.rst``. Setup and hold at the request inputs agree
exactly at every corner. Clock to output agrees to within 0.7 ps on average
and 1.2 ps at any pin when the block is timed without its on-chip derates,
which the models leave to the parent, and the derated block lies 5% above
and below the model on the late and early arcs. The SDC views now carry the hold checks of ``scan_en`` at the
``ring_clk`` registers.


18. Open Items of Release 2.1
=============================

The items below are known and not closed.

* With three or four walkers, two walks of one parity can meet at a wait
  SRAM, and one then leaves three or more cycles between two grants. Four
  walks whose slots lie in one SRAM need two reads a cycle from it, which
  no arbitration provides. The four-walker rate bench (``make
  sim-walkers4``, four walks of 22 readers released at once) reads a worst
  gap of 5 cycles and ends 64 cycles after the releases against 56 for one
  walk, and the locked bench's hand-off test fails its rate check at three
  and four walkers as on release 2.0 (run 037). Requirement 2 is met by the
  delivered build with two walkers only.
* With two walkers the rate holds while the walker's grant ports accept and
  no slot write of its SRAM waits. A slot write goes ahead of the walkers,
  and the walker then leaves three cycles between two grants.
* The free-list command of one SRAM waits while two walks read it in every
  cycle, until one walk moves on. The hand-off bound of 81 cycles with other
  traffic is derived and checked under directed loads only.
* The route stage's overflow check passes up to two gcell edges over the
  capacity held back for the detailed router when the router reports their
  real tracks free (GRT-9010), where it stopped on any edge before. The
  release layout has one such M2 edge in front of bank 4's clock gates, and
  its detailed route ended with no violation.
* Requirement 6 is met on the release layout, but the signed mean of the
  estimates' path error moves with the mix of long and short nets in the
  worst paths (from -18.3% to +10.8% over release 2.0's trial layouts).
  Single paths still read 30 to 40% off at the 95th percentile. The tables
  in force were fitted on two trial layouts of release 2.0 and not again.
* The worst setup path runs inside bank 4, from its dirty entries' valid
  flags to its outbox lane counts. The wait macros' read data lie about 97 um
  from the free-list manager and the walkers.
* ``scan_en`` is timed against eight core periods in ``func``. The spacing of
  at least 8.878 ns from a change to the next clock edge is a rule for the
  tester and the chip (Integration Notes), asserted in the benches and the
  scan flush, not a property of the design.
* The scan pins stay on the south edge along the west band, as the
  specification places them (section 11.4).
* The latency and walk monitors reach inside the design, so they run in the
  simulator (``make sim``, in CI) but not in the sign-off command's bench,
  whose design check refuses them. Mutants that only they catch still count
  as survivors there.
* One mutant survives the design's own bench in run 041: the Memory stage's
  reset held off in bank 5, seen only under a reset shorter than allowed.
* Clock skew rose from 19.3 to 39.8 ps and port skew from 10.1 to 24.3 ps
  (limit 58.8) against release 2.0, with the same clock tree settings on the
  new placement. Neither rise was traced.
* The bank with its per-entry gates was not proved equivalent to release
  1.4's bank (the checker gave no answer). The bench in both simulators and
  the workload's 46 seeds stand in.
* The admission rule is derived for bursts that land behind at most two
  issues (Specification, section 5.6) and is checked by the bench, not
  proven.
* Sign-off's comparison of RTL and netlist rests on random cycles for some of
  its compare points.
* The write-back case expects the RTL's order of dirty entries, which the
  specification does not fix, and it holds the buffer at twelve entries.
* SRAM timing rests on typical-only views with a 10% derate, and the SRAMs
  are black boxes in the GDS. The kit has no antenna rules and no LVS deck.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* The route stage placed 1,492 hold buffers, against 1,076 in release 2.0.
  The census of run 037's fourth layout put the rise on SRAM write data (443
  to 635) and input ports (365 to 381). Neither rise was traced, and no
  census was run on the release layout. On release 2.0 the input port buffers were found
  placed behind the fork of each request data bit to its two ingress
  entries (run 036), and why was not found.
* In the router's session the sign-off command's SDC helper counts the SRAM
  clock pins among the clock's sinks, because their ``is_macro`` property
  reads 0 there, so the route stage may refer the ``clk`` port budgets to an
  SRAM clock pin near the mean. Sign-off chooses a register (run 036).
* ``flow/rc_global_route.tcl``, generated by ``scripts/fit_global_route_rc.py``,
  says in its comment that the factors lie below one, while the M4 to M7
  factor is 1.1075. The generator's text is mended at the next fit of the
  tables, which the layout reads.


19. Release 2.0
===============

Release 2.0 of Sigulda-LCU is commit 7e96c0d, tagged v2.0. It is the second RTL
freeze at release 1.5's sources, so its function, its testbench and its
workload figures are release 1.5's. Its outline is derived again from those
sources at the specification's 56% starting utilization (Specification,
section 11.1), and its floorplan was laid out anew for it. Every target of
the specification is met on its layout, and ``signoff/pending`` holds no row.

Its layout was built from a clean checkout of commit c3beca1 by ``make
signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8`` (run 034):
``SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels,
record``, with all eleven planted faults caught, and the project's checks
passed (scan flush, reset check, workload seeds, layout targets). The final
DEF (sha256 ``dd9b176148721503``) is the one of runs 029 (trial 4), 030 and
031, and the record written equals the committed one. The release commit
adds the scan flush's guard against a loop of assigns (commit f27213f), the
records and the documents, none of them an input of the layout. Run 035
judged the layout from the release commit with the release bars:
``SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels``,
with the record check finding run 034's figures again. Release 2.0 is signed
off.

The first candidate, commit 0f1e44f, was not signed off. Runs 030 (commit
a50debc) and 031 (commit 9734bf3) built the same layout from clean checkouts,
and each ended ``SIGNOFF FAIL`` on the faults check, because the second
outline's netlist or tables broke one planted fault's own scripts: the scan
flush refused an assign that joins chain 5 to its port, the planted RC table
fault no longer applied to the refitted table, and the planted scan chain
cut's build script read the scan flush's netlist reader as it was before
(mended in commits 9734bf3 and 900cee9). Run 032 judged it from commit
0f1e44f with the release bars and failed the faults check because eight of
its eleven copies of the project ran out of disk space; run 033 passed the
faults check alone (11 of 11). Release 1.5 (commit a9fe35b, tag v1.5) stays
the release of the first outline and builds from its commit.


20. Changes Since Release 1.5
=============================

The RTL and the locked testbench are unchanged. The changes are the outline,
the floorplan, the scan order, one exception of the functional mode and the
wire RC tables.

* Outline (Specification, section 11.1): from 15,669.6 um2 of cells after
  the scan swap and 7,022.4 um2 of macros (run 025) at 56%, a core of 179.496
  x 225.720 um (3,324 sites, 836 rows) and a die of 183.816 x 230.040 um,
  42,285.0 um2 against release 1.5's 39,747.4 um2 (+6.4%). The aspect of
  1.258:1 shortens the horizontal paths, which were release 1.5's worst, and
  gives the band between the macro rows 30 um more height.
* Floorplan (Specification, section 11.2): the same two rows of mirrored
  pairs, now with channels derived from their pin counts, the gaps between
  back-to-back pairs at their halos, a west band sized as rows at 45%
  density, the macros moved by whole sites to keep the M5 straps off the pin
  strips, the west pins along the band between the macro rows and the edge
  pins stepping past the straps. A review of the floorplan before layout
  work gave findings DR-20 to DR-26 (Design Review).
* Scan order: the leaves of each chain follow a depth-first walk of the
  clock tree, so neighbouring leaves share a parent buffer. On the same
  placement this took the route stage's scan-link hold buffers from 491 to
  71 (run 029).
* Constraints: ``scan_en`` is timed against eight core periods in ``func``
  (a multicycle, and a bound of the same length to the ring clock), since it
  changes only in test at the 10 ns shift period. A bound monitor asserts the
  spacing in the scan flush and keeps ``scan_en`` low in the functional
  benches, with two planted faults. ``make scan-en-report`` reports its tree.
* Wire RC tables: both fitted again on two trial layouts of the second
  outline (Wire RC Correlation, section 10).
* Flow: the first global route of the placement and route stages now writes
  its congestion report where the overflow check reads it (it ran
  unsubstituted before, with no effect on runs 027 and 029, whose routes ended
  with no edge over).

The route stage's hold buffers moved by class as below (``make hold-census``,
run 027 against run 031's layout).

=========================  ===============  ===============
Class                      Release 1.5      Release 2.0
=========================  ===============  ===============
Scan links                 1,197            98
SRAM write data            466              443
Input ports                304              365
Register to register       107              160
SRAM address               15               22
SRAM write enable          9                8
Scan input ports           6                4
Unconstrained              1                0
All                        2,105            1,100
=========================  ===============  ===============

The route stage itself counted 1,076 hold buffers (2,085 in release 1.5).
The census classes each buffer by the endpoint of least hold slack in its
fanout, so its total differs from the stage's count.

``scan_en``'s buffer tree and the worst paths moved as below (``make
scan-en-report``).

===================================  ==================  ==================
Figure                               Release 1.5         Release 2.0
===================================  ==================  ==================
Buffer tree, cells                   1,369               1,343
Buffer tree, area                    176.35 um2          135.26 um2
1,000 worst paths: ``scan_en`` /     568 / 177 / 33 /    0 / 149 / 127 /
SRAM / port / register to register   222                 724
Worst ``scan_en`` path to ``clk``    +65.8 ps            +6,927.4 ps
===================================  ==================  ==================


21. Targets of Release 2.0
==========================

Each target of the specification is listed below with its figure from run
034, which read the same figures as run 031 on the same layout. Slacks are
sign-off's and include the clock uncertainties (35 ps setup, 10 ps hold).

==================================  ===========================  ===========================================================  =======
Target                              Specification                Run 034                                                      Status
==================================  ===========================  ===========================================================  =======
Sustained requests a cycle          at least 2.0                 2.649 (bench ``workload``), 2.144 lowest over seeds 0 to 45  met
Walker grant spacing                one waiter every two cycles  2.000 on average, at most 2 (``handoff``)                    met
Uncontended acquire latency         at most 8 cycles             5 to 8 on every judged acquire (1)                           met
Setup, func, SS / TT / FF           met                          +68.6 / +258.4 / +328.4 ps                                   met
Hold, func, SS / TT / FF            met, also at FF              +33.3 / +20.2 / +9.5 ps                                      met
Setup and hold, shift, worst        met                          +5270.0 / +9.5 ps                                            met
Port budgets                        530 ps in, 590 ps out        met, port skew 10.1 ps (limit 58.8)                          met
Die area                            at most 42,500 um2           42,285 um2 (183.816 x 230.040 um)                            met
Starting utilization, aspect        56% +/- 1, 1:1 to 1.5:1      56.03%, 1.258:1 (final 59.3%)                                met
SLVT share                          at most 25%                  0%                                                           met
Static IR drop                      within 3% a rail             0.66% (4.64 mV), 59.5 mW at TT                               met
Wire delay, placement estimate      signed mean within 5%        -0.4% (mean absolute 15.9%)                                  met
Wire delay, global-route estimate   signed mean within 5%        +3.8% (mean absolute 14.3%)                                  met
Net capacitance, both estimates     within 10%                   +0.4% and +0.1%                                              met
Routed WNS against post-CTS         -15 to +60 ps                +35.4 ps                                                     met
Clock pin transition                at most 80 ps                61.0 ps worst                                                met
Full scan, eight chains             flush and reset check        8 of 8 chains, scan enable spacing, reset check pass         met
Coverage, lines and branches        90%                          99.7% / 99.5%                                                met
Mutants, all and control            85% and 70%                  100% / 90.0% (30 of 30, 18 of 20) (2)                        met
==================================  ===========================  ===========================================================  =======

(1) In every run of the bench in the simulator, a latency monitor judges the
limit from the design's internal state on every acquire of the definition
(Interface Specification, section 7): 20,127 acquires, 84.2% of all, in the
workload run, with none late. The bench itself judges the acquires that the
ports can decide, 14,892 in sign-off's workload run. The monitor's figures
are from ``make sim`` on the release 2.0 sources, and equal release 1.5's.

(2) With the directed dirty halves bench. The design's own bench alone, which
binds at a release, catches 17 of the 20 in control logic (85.0%).


22. Against Release 1.5
=======================

The main figures moved as below (runs 027 and 034).

=================================  ============================  ============================
Figure                             Release 1.5 (run 027)         Release 2.0 (run 034)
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


23. Views of Release 2.0
========================

The views below were built by ``make views`` from run 031's layout, and run
034 built the same files from its clean checkout but for the SPEF. They
were committed in ``views/`` at the release commit, and sign-off's rebuilt
check compared each with the one just built (6 of 6 equal, runs 031 and
034).

==================  =========  ==================================================================
File                Committed  SHA-256
==================  =========  ==================================================================
``lcu.gds``         no         3920f05df6aeadd23bb5fa781419838d59c86790852115fee47fd7e137da79a3
``lcu.lef``         yes        a8779ad9dbaa80bcc80590535c6d9bc877b158db1b65f9485d7a7d22762a0671
``lcu.v``           no         b17c3a7222af72b1e5fba7e5ac74471c0536bbe4f76d02470b302dc43c1e6ce7
``lcu.spef``        no         065c78ac5bfbe9a4ef2549c01e6db777c772b7ddaf786af8f3b5ae205e21793f
``lcu_SS.lib``      yes        56a646203155fb497184ffe9705b45c7aa85f9fa916d1b341a29324f43227f16
``lcu_TT.lib``      yes        496bad4d81ee9e821fcdbcf4eaa917116414dd7dabbbaddbb783aace709ff6ad
``lcu_FF.lib``      yes        23ffdf2cbeaac46293839d57b15c9d880f0003e316bf7db2345f8b9a7b63670e
``lcu_func.sdc``    yes        b5a7c852f9d7299f1af08c3b54296edd509485ed22cb7c82cad523a45f389c62
``lcu_shift.sdc``   yes        e201c0726fae1b8daff5dc48909140398558b4769dd611e7999ccff6d4beae2a
==================  =========  ==================================================================

The GDS, the netlist and the SPEF are build results only. The SPEF carries
the date of its extraction in its first lines, so a rebuild gives the same
SPEF with another checksum.

``make views-compare`` compared the models with the block's own timing on
run 031's layout, each corner in a session of its own, and its table is
committed as ``views/compare.rst``. Setup and hold at the request inputs agree
to within 2.9 ps at every corner. Clock to output agrees to within 2.4
ps when the block is timed without its on-chip derates, which the models
leave to the parent, and the derated block lies 5% above and below the model
on the late and early arcs.


24. Open Items of Release 2.0
=============================

The items below were open at release 2.0.

* Requirement 6 is met on the release layout, but the signed mean of the
  estimates' path error moved from -18.3% to +10.8% (placement) and from
  -17.7% to +9.7% (global route) over the trial layouts of the second
  outline, as the tables changed the repair and with it the mix of long and
  short nets in the worst paths. Single paths still read 30 to 40% off at the
  95th percentile. The tables in force were fitted on trials 2 and 3 and held
  out on trial 4, whose layout is the release's.
* The taller outline puts the wait macros' read data about 97 um from the
  free-list manager and the walkers in the middle of the core. Those nets
  were trial 2's worst paths, and the paths from the south banks' slot write
  queues to the north wait macros are the release layout's worst.
* ``scan_en`` is timed against eight core periods in ``func``. The spacing of
  at least 8.878 ns from a change to the next clock edge is a rule for the
  tester and the chip (Integration Notes), asserted in the benches and the
  scan flush, not a property of the design.
* The scan pins stay on the south edge along the west band, as the
  specification places them (section 11.4).
* The latency and walk monitors reach inside the design, so they run in the
  simulator (``make sim``, in CI) but not in the sign-off command's bench,
  whose design check refuses them. Mutants that only they catch, such as
  survivor 92, still count as survivors there.
* Mutants that survive (runs 031 and 034), both in control logic: a walker's
  end-result match held at 1, caught only by the walk monitor in the
  simulator (finding DR-16), and the Memory stage's reset held off in bank 5,
  seen only under a reset shorter than allowed. At a release the directed
  bench does not count, so the dirty entry half held loading survives as well
  and the control group reads 85%.
* The bank with its per-entry gates was not proved equivalent to release
  1.4's bank (the checker gave no answer). The bench in both simulators and
  the workload's 46 seeds stand in.
* The admission rule is derived for bursts that land behind at most two
  issues (Specification, section 5.6) and is checked by the bench, not
  proven. The hand-off bound of 81 cycles with other traffic is derived and
  checked under directed loads only.
* Sign-off's comparison of RTL and netlist rests on random cycles for some of
  its compare points.
* The write-back case expects the RTL's order of dirty entries, which the
  specification does not fix, and it holds the buffer at twelve entries.
* The route stage's 12 ps setup margin does not cover the largest loss seen
  from its repaired estimate to the routed WNS (trial 3 of run 029 lost 45 ps
  from global route to extraction).
* SRAM timing rests on typical-only views with a 10% derate, and the SRAMs
  are black boxes in the GDS. The kit has no antenna rules and no LVS deck.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* The route stage put 365 hold buffers on input port paths, against 304 in
  release 1.5, although the hold need before repair fell (request data: 174
  endpoints under the margin and 2,219 ps of deficit, against 199 and 2,940
  ps). The repair now places nearly every buffer behind the fork of a request
  data bit to its two ingress entries, where release 1.5 had about one in
  seven ahead of it (run 036). Why was not found. The rise of register to
  register buffers (107 to 160) was not traced.
* In the router's session the sign-off command's SDC helper counts the SRAM
  clock pins among the clock's sinks, because their ``is_macro`` property
  reads 0 there, so the route stage referred the ``clk`` port budgets to an
  SRAM clock pin (``g_bank[5].u_bank.u_sram.u_macro/clk``, 182.1 ps at FF,
  near the mean). Sign-off chooses a register, and no figure of the release
  moves by it (run 036).


25. Release 1.5
===============

Release 1.5 of Sigulda-LCU is commit a9fe35b, tagged v1.5. It keeps the function of release
1.4 and recovers a fifth of its cell area in the frozen outline: every register
group of the banks and the request switch that loads under an enable has a
clock gate for each entry, a dirty entry loads by halves, the outbox lanes
store no reserved bit and the walker queue holds four operations. The scan
chains are ordered by clock tree leaf after the tree is built, which takes the
route stage's hold buffers on scan links from 1,935 to 1,197. Its layout was
built from a clean checkout of commit 7545693 by ``make signoff
SIGNOFF_FLAGS=--record`` (run 027): ``SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record``, and the project's
checks passed but for the starting utilization, which stands open. The later
commits change the documents, the records, the testbench's directed benches
and a script that writes a generated table, none of them an input of the
layout. Run 028 judged that layout from the release commit with the release
bars: ``SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels``.

Release 1.5 is not signed off. The starting utilization is 59.65% against the
specification's 56% +/- 1 (70.48% in release 1.4), after three attempts (run
025), and stands in ``signoff/pending``. Section 15 gives what limits it and
what would reach the target. Every other target is met.

The first clean run of these sources (run 026) ended with an error in the
sign-off command's comparison of RTL and netlist, which could not map the two
halves of a dirty entry, an array loaded on two clocks, to registers. They
are one packed register from commit 2603ebf on, which renamed their flops and
so moved the placement. On run 026's layout the global-route estimate had read
wire delay +9.0% (limit 5%), because ``scan_en``'s high-fanout buffer nets
carried 581 of the 1,000 worst paths; on the release layout it reads +1.2%.

Release 1.5 replaces release 1.4 (commit 2a3fb2f).


26. Changes Since Release 1.4
=============================

* RTL: each entry of the outbox lanes, walker queue, slot buffer, slot write
  queue and job buffer, the read data register and each port queue entry of
  the request switch load through a clock gate of their own (Specification,
  section 8), 584 more gates in all, and the recirculating hold mux in front of
  each of those flops goes. A dirty entry has a gate for each half and a hit
  loads only the half that Update changes. The outbox lanes no longer store the
  grant's reserved bit. The walker queue holds four operations instead of
  eight, since the workload never filled more than two and the hand-off run
  keeps one waiter every two cycles with four (finding DR-17). The request
  switch takes ``scan_en`` for its gates.
* RTL (commit 2603ebf): the two halves of a dirty entry are one packed
  register, so that the sign-off command's reading of the RTL leaves no
  memory (run 026).
* Flow: after the clock tree, ``flow/scan_order.tcl`` lays every chain again
  along the tree leaves, so that consecutive scan flops share a leaf wherever
  they can (links across leaves 20,541 before, 2,651 after on the release
  layout). The eight chains,
  chain 7 on ``ring_clk`` alone and the balance by count stay.
* Testbench: the locked bench is unchanged. A directed bench
  (``lcu_dirty_halves_tb``, an extra bench of the sign-off configuration)
  hits every dirty entry half of every bank while the other half is still
  dirty, and resets the core with grants left in the outbox lanes. It catches
  mutant survivor 107 of run 026. A latency monitor judges the
  eight-cycle limit from the design's internal state on every acquire of the
  definition (Interface Specification, section 7), including those behind a
  walk (84.2% of the acquires in the simulator's workload run, against 64.4%
  judged by the bench from the ports). A walk monitor checks every walker
  operation against its job, and a directed walk race bench brings two walks
  to one bank in the cycle that mutant survivor 92 needs (finding DR-16). The
  two monitors are bound into the design and run in the simulator in CI
  (``make sim``), because the sign-off command refuses a bench that reaches
  inside the design. Each was seen failing on a planted fault.
* Checks: ``make check-seeds`` runs the workload over seeds 0 to 45 and every
  bench run with the queue high-water marks, and fails below two requests a
  cycle. ``scripts/area_breakdown.py`` gives the cell area by unit, bank
  structure and cell type (runs 024 and 025).
* Equivalence: every unit but the bank was proved equal to release 1.4's RTL,
  the request switch with ``scan_en`` held low. The bank changes its behaviour
  with the walker queue, and with the gates alone the checker gave no answer.
  The placed netlist is proved equal to the RTL in CI.
* The views were written again from the new layout.

The area of the eight banks and the request switch is listed below by
structure, from ``scripts/area_breakdown.py`` on the synthesis netlists of
runs 022 and 027 with their flops counted as scan flops.

==================  ==========  =======  ==========  =======  ==========
Structure           1.4 (um2)   Flops    1.5 (um2)   Flops    Change
==================  ==========  =======  ==========  =======  ==========
Dirty entries       4,366.0     7,208    3,849.7     7,208    -516.3
Outbox lanes        2,942.5     5,440    2,113.6     5,280    -828.8
Walker queue        2,552.6     4,120    1,075.3     2,080    -1,477.3
Slot write queue    1,475.6     2,768    1,067.2     2,768    -408.4
Slot buffer         821.4       1,392    643.3       1,392    -178.2
Job buffer          701.2       1,240    535.5       1,240    -165.7
Admission           231.4       248      245.7       248      +14.2
Pipeline            1,642.4     2,552    1,456.6     2,552    -185.8
SRAM port           476.4       0        478.2       0        +1.7
Bank, other logic   46.2        56       62.3        56       +16.1
Port queue          1,623.6     2,304    1,263.2     2,304    -360.3
Other units         2,911.3     2,561    2,879.0     2,561    -32.3
All cells           19,790.7    29,889   15,669.6    27,689   -4,121.1
==================  ==========  =======  ==========  =======  ==========

By cell type, 15,414 hold muxes and 12,828 buffers and inverters went
(-2,483 um2) for 584 clock gates (+153 um2), and 2,200 scan flops went with the
walker queue and the lanes' reserved bit (-803 um2). Scan flops are now 64% of the cell area.

The route stage's hold buffers are listed below by the endpoint they serve,
from ``make hold-census`` on run 022's layout and on the release layout (run
027).

========================  ===============  ===============
Class                     Release 1.4      Release 1.5
========================  ===============  ===============
Scan chain links          1,935            1,197
SRAM write data           216              466
Input ports               323              304
Register to register      73               107
SRAM address              20               15
Scan input ports          6                6
SRAM write enable         5                9
Unconstrained             0                1
All                       2,578            2,105
========================  ===============  ===============

The links that still cross clock tree leaves (2,651 of 27,689) carry the scan
buffers that remain. On run 026's layout of nearly the same netlist, 1,318
links crossed leaves and 595 scan buffers were left, so the figure moves with
the way the leaves fall into the chains' strips. The SRAM write data class
grew with the clock tree behind the 691 gates, which reaches the dirty entry
halves earlier than the SRAM clock pins (270.8 ps at the earliest register
against 341.4 ps at an SRAM at SS on run 026's layout); this was read from the
clock tree report and not measured pin by pin. With the smaller netlist the
final utilization is 63.3% (73.7%), and the power at TT is 59.4 mW
(78.7 mW in release 1.4).


27. Starting Utilization
========================

Run 025 judged three attempts in synthesis and in placement in the frozen
outline, each aimed at a structure of run 024's breakdown. The figures below
count the flops as scan flops and the utilization as the layout check does.

=====================================  =======  ======  ========  =======
Sources                                Cells    Flops   Cells     Start
                                                        (um2)
=====================================  =======  ======  ========  =======
Release 1.4                            114,108  29,889  19,790.7  70.48%
Per-entry clock gates                  85,872   29,889  17,337.9  64.03%
Also dirty entries by halves, lanes    82,572   29,729  16,866.8  62.79%
without the reserved bit
Also a walker queue of four (1.5)      76,535   27,689  15,669.6  59.65%
Also ten dirty entries (not released)  73,453   26,457  15,001.5  57.89%
Also lanes of four (not released)      72,532   25,369  14,563.7  56.74%
=====================================  =======  ======  ========  =======

The target's upper bound of 57% leaves 14,662 um2 for the cells beside the
macros, 1,007 um2 less than release 1.5 has, and 56% leaves 14,282 um2. What
holds the rest is listed below.

* Ten dirty entries save 668 um2 and keep every workload seed above 2.08
  requests a cycle, but they change the ready counts that the locked
  write-back case expects, which follow the buffer's size and fill order, a
  choice the specification leaves open. They are left out of the release.
* Lanes of four, with ten dirty entries, would reach 56.74%, but an
  uncontended grant then comes at edge 9 in the ``collision`` run, which
  misses the latency limit itself. A slot buffer of eight, a slot write queue
  of four or a job buffer of two miss it the same way (finding DR-17).
* Scan flops are 64% of the remaining cell area. The scan swap alone costs
  2,018 um2 over plain flops, but full scan is a requirement.

With the outline frozen, 56% needs either a relaxed write-back case with
ten dirty entries and a further 720 um2 from structures that the latency
limit does not size, or a larger outline.


28. The Request Admission (Release 1.3)
=======================================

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


29. Targets of Release 1.5
==========================

Each target of the specification is listed below with its figure from run
027. Slacks are sign-off's and include the clock uncertainties (35 ps setup,
10 ps hold).

==================================  ===========================  ===========================================================  =======
Target                              Specification                Run 027                                                      Status
==================================  ===========================  ===========================================================  =======
Sustained requests a cycle          at least 2.0                 2.649 (bench ``workload``), 2.144 lowest over seeds 0 to 45  met
Walker grant spacing                one waiter every two cycles  2.000 on average, at most 2 (``handoff``)                    met
Uncontended acquire latency         at most 8 cycles             5 to 8 on every judged acquire (1)                           met
Setup, func, SS / TT / FF           met                          +49.6 / +211.0 / +296.8 ps                                   met
Hold, func, SS / TT / FF            met, also at FF              +32.1 / +19.4 / +9.4 ps                                      met
Setup and hold, shift, worst        met                          +5250.4 / +9.4 ps                                            met
Port budgets                        530 ps in, 590 ps out        met, port skew 16.0 ps (limit 58.8)                          met
Die area                            at most 39,748 um2 (frozen)  39,747 um2 (198.936 x 199.800 um)                            met
Starting utilization, aspect        56%, 1:1 to 1.5:1            59.65%, 1.004:1 (final 63.3%)                                open
SLVT share                          at most 25%                  0%                                                           met
Static IR drop                      within 3% a rail             0.67% (4.67 mV), 59.4 mW at TT                               met
Wire delay, placement estimate      signed mean within 5%        +1.5% (mean absolute 10.4%)                                  met
Wire delay, global-route estimate   signed mean within 5%        +1.2% (mean absolute 8.2%)                                   met
Net capacitance, both estimates     within 10%                   -0.1% and -0.7%                                              met
Routed WNS against post-CTS         -15 to +60 ps                +21.1 ps                                                     met
Clock pin transition                at most 80 ps                74.4 ps worst                                                met
Coverage, lines and branches        90%                          99.7% / 99.5%                                                met
Mutants, all and control            85% and 70%                  100% / 90.0% (30 of 30, 18 of 20)                            met
==================================  ===========================  ===========================================================  =======

(1) In every run of the bench in the simulator, a latency monitor judges the
limit from the design's internal state on every acquire of the definition
(Interface Specification, section 7): 20,127 acquires, 84.2% of all, in the
workload run, with none late. The bench itself judges the acquires that the
ports can decide, 14,892 in sign-off's workload run.


30. Size
========

The requirements estimate about 50,000 cells. Synthesis gives 76,535 cells
with ``WALKERS`` = 2 in run 027, and 87,246 cells are placed once scan, the
clock trees, repair and the hold buffers are in. Release 1.4 had 114,108 and
125,040, release 1.2 85,560 and 94,073. Each bank is about 6,300 cells, of
which 2,853 are flops, most of them in its twelve dirty entries, five-deep
outbox lanes, slot write queue and slot buffer. The sign-off size bar (1.5
times the limits plan's 100,000) is met. The requirements' estimate was
already far off at release 1.0, because of the banks' queues and buffers.


31. Views of Release 1.5
========================

The views below were built by ``make views`` from run 027's layout. The
committed ones lie in ``views/``, and sign-off's rebuilt check compared each
with the one just built (6 of 6 equal). The GDS, the netlist and the SPEF are
build results only. The SPEF is the OpenRCX extraction that the timing models
were written from. Its first lines carry the date of the extraction, so a
rebuild gives the same SPEF with another checksum.

==================  =========  ==================================================================
File                Committed  SHA-256
==================  =========  ==================================================================
``lcu.gds``         no         3db7b96738a2963f20bdbbe3a9a24f5832e7da45dc5b0f13060e92bd01e72eeb
``lcu.lef``         yes        6509376f8d3cf44f6b15d27b0b4868b26dfa526f6432a4c2fa8f888f2a6409b7
``lcu.v``           no         c3ce21febe13013530d1b2cfa75391e0c0a3ba699df703274913631ba2e26ec6
``lcu.spef``        no         20d400c593fe587b1351f2b4498e214ee1a25f4b8f5be585bb12663626475ab4
``lcu_SS.lib``      yes        9c05c1f9b59d61da780de74ad38ce3aa259c59f3dc94ff82dab2c87f34e1420d
``lcu_TT.lib``      yes        52c17bdc4c4efba7d89067595bc7433a2aab8fcde2bd8b8e17d0c2561d8e297d
``lcu_FF.lib``      yes        ca2601de4817064451323262d1c589b9f66463faf2a32875cbb93dccf98fe3c4
``lcu_func.sdc``    yes        e26a9504e3b0c89d665dde8791bb51a5e347fe664dc01d4abe28f9899f974ebf
``lcu_shift.sdc``   yes        da4ae38401632078741e25efa46751df987a1463b059f06d5f4af9a575c9418a
==================  =========  ==================================================================

The Liberty models were compared with the block's own timing on release 1.4's
layout (run 022), where setup and hold at the request inputs agreed to 4.1 ps
and clock to output to 1.5 ps without the block's on-chip derate. That
comparison was not run on run 027's layout.


32. Open Items of Release 1.5
=============================

The items below are known and not closed.

* The starting utilization (59.65% against 56%) is missed after three
  attempts (section 21). Ten dirty entries would give 57.89% but change the
  ready counts of the locked write-back case, and 56% needs 720 um2 more from
  structures that the latency limit does not size, or a larger outline.
* The global-route estimate's wire delay read +9.0% on run 026's layout and
  +1.2% on the release layout, with the same table: the mean follows the
  make-up of the 1,000 worst paths, and on run 026's layout ``scan_en``'s
  high-fanout buffer nets, which the estimate reads 18.7% high, carried 581 of
  them. The project's fit of the table did not converge on that layout. The
  placement estimate has moved between -7.8% and +3.8% over the layouts built
  with its table.
* Setup at SS is +49.6 ps (+64.1 ps in release 1.4). On run 026's layout
  ``scan_en``'s paths to the scan enables of the ring clock's registers came
  to +22.2 ps, since the 591 added test enables deepen its buffer tree and the
  route stage repairs such paths only up to its 20 ps margin; on the release
  layout they lie at +61 ps.
* The latency and walk monitors reach inside the design, so they run in the
  simulator (``make sim``, in CI) but not in the sign-off command's bench,
  whose design check refuses them. Mutants that only they catch, such as
  survivor 92, still count as survivors there.
* The bank with its per-entry gates was not proved equivalent to release
  1.4's bank: the checker gave no answer, and the walker queue of four changes
  the bank's timing of room anyway. The bench runs in both simulators and the
  workload's 46 seeds, whose rates are those of release 1.4 on every seed,
  stand in.
* Mutants that survive (run 027), both in control logic: a walker's end-result
  match held at 1, caught only by the walk monitor in the simulator (finding
  DR-16), and the Memory stage's reset held off, seen only under a reset
  shorter than allowed. The directed bench counts for the sign-off command's
  mutant check but not at a release, where the dirty entry half held loading
  (caught by that bench in run 027) survives as well and the control group
  reads 85% (run 028).
* The admission costs throughput: the workload sustains 2.14 to 2.68 requests
  a cycle over its seeds (3.2 in release 1.2). The rule is derived for bursts
  that land behind at most two issues (Specification, section 5.6) and is
  checked by the bench, not proven, and the pipeline model does not cover it.
* Sign-off's comparison of RTL and netlist rests on random cycles for some of
  its compare points.
* The write-back case expects the RTL's order of dirty entries (lowest free
  entry filled, lowest eligible entry written back), which the specification
  does not fix, and it holds the buffer at twelve entries.
* The route stage's 12 ps setup margin does not cover the largest loss seen
  from its repaired estimate to the routed WNS. It has not been used.
* The hand-off bound of 81 cycles with other traffic is derived, not proven.
  The bench checks it under its directed loads only.
* SRAM timing rests on typical-only views with a 10% derate, and the SRAMs
  are black boxes in the GDS. The kit has no antenna rules and no LVS deck.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* The route stage put 365 hold buffers on input port paths, against 304 in
  release 1.5, although the hold need before repair fell (request data: 174
  endpoints under the margin and 2,219 ps of deficit, against 199 and 2,940
  ps). The repair now places nearly every buffer behind the fork of a request
  data bit to its two ingress entries, where release 1.5 had about one in
  seven ahead of it (run 036). Why was not found. The rise of register to
  register buffers (107 to 160) was not traced.
* In the router's session the sign-off command's SDC helper counts the SRAM
  clock pins among the clock's sinks, because their ``is_macro`` property
  reads 0 there, so the route stage referred the ``clk`` port budgets to an
  SRAM clock pin (``g_bank[5].u_bank.u_sram.u_macro/clk``, 182.1 ps at FF,
  near the mean). Sign-off chooses a register, and no figure of the release
  moves by it (run 036).
* The two simulators run the bench with slightly different timing (the
  workload reads 2.649 requests a cycle in Verilator and 2.317 in the other
  simulator). Every run passes in both.


33. Earlier Releases
====================

Release 1.4 was commit 2a3fb2f (tag v1.4), on the layout of run 022 (sources
2c36df9), judged with the release bars in run 023. It passed the sign-off
command, and the project's checks passed but for the starting utilization
(70.48%), which stood open. Its changes against release 1.3 were the
following.

* RTL: the head of each outbox lane is chosen by comparing the read pointer
  with each of the five entries, so that no read passes the end of a lane.
* Equivalence: the job holds every x of the reference free again.
* RC: a rescale of the placement table on release 1.3's layout overshot on
  the layout built with it and was withdrawn; the table fitted on six layouts
  read -1.4% on release 1.4's layout.
* Testbench: a sixteen-deep burst in ``collision`` and outbox lanes filled to
  their depth in ``stall``, which caught the three "all" mutants that release
  1.3 left.

Release 1.3 was commit 643866d (tag v1.3), on the layout of run 019 (sources
437e450), judged with the release bars in run 020. It passed the sign-off
command, and the project's checks passed but for two targets that stood open,
the starting utilization (70.59%) and the placement estimate's wire delay
(-7.8%). Its changes against release 1.2 were the following.

* RTL: request admission, twelve dirty entries, outbox lanes of five, four job
  entries, a slot buffer of 16 and a slot write queue of 8 (section 21). The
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
of an uncontended acquire that release 1.3 withdrew. Against it, releases
1.3, 1.4 and 1.5 moved as follows (runs 015, 019, 022 and 027).

===============================  =======================  =======================  =======================  =======================
Figure                           Run 015 (1.2)            Run 019 (1.3)            Run 022 (1.4)            Run 027 (1.5)
===============================  =======================  =======================  =======================  =======================
Synthesized / placed cells       85,560 / 94,073          114,849 / 124,984        114,108 / 125,040        76,535 / 87,246
Registers                        21,119                   29,889                   29,889                   27,689
Cell area                        15,118 um2               20,855 um2               20,851 um2               16,898 um2
Starting / final utilization     56.06% / 58.7%           70.59% / 73.7%           70.48% / 73.7%           59.65% / 63.3%
Setup SS / TT / FF (ps)          +70.1 / +233.1 / +314.5  +51.8 / +216.2 / +301.2  +64.1 / +211.6 / +296.0  +49.6 / +211.0 / +296.8
Hold SS / TT / FF (ps)           +28.4 / +17.1 / +8.8     +32.3 / +19.1 / +9.4     +31.8 / +17.3 / +7.1     +32.1 / +19.4 / +9.4
Shift setup / hold (ps)          +5189.5 / +8.8           +5309.3 / +9.4           +5267.9 / +7.1           +5250.4 / +9.4
Route-stage hold buffers         2,219                    2,106                    2,561                    2,085
Clock skew, port skew (ps)       20.9, 13.1               22.5, 12.1               20.5, 10.7               28.7, 16.0
Clock insertion, SS (ps)         283                      286                      309                      304
Static IR drop, power (TT)       0.65%, 72.6 mW           0.68%, 78.6 mW           0.69%, 78.7 mW           0.67%, 59.4 mW
Wire delay, placement / GR       -3.2% / -0.7%            -7.8% / +0.9%            -1.4% / -0.8%            +1.5% / +1.2%
Net capacitance, placement / GR  +0.1% / +0.0%            -1.2% / -0.4%            -1.4% / -0.7%            -0.1% / -0.7%
Stage margin (requirement 7)     +34.5 ps                 +23.5 ps                 +41.1 ps                 +21.1 ps
Worst clock pin slew             76.2 ps                  75.7 ps                  67.2 ps                  74.4 ps
Workload requests a cycle        3.245                    2.649                    2.649                    2.649
Wire length                      691,838 um               844,113 um               853,263 um               762,217 um
===============================  =======================  =======================  =======================  =======================

Release 1.1 was commit 84bd9b4 (tag v1.1), on the layout of run 012 (sources
6b14e01), judged with the release bars in run 013. Its one-command sign-off
passed the sign-off command, and the layout check failed the placement
estimate's wire delay (-7.8%). Release 1.0 was commit ebe923b (tag v1.0), on
the layout of run 008 (sources 941a0be), judged with the release bars in run
009. Its one-command sign-off from a clean checkout had ended SIGNOFF FAIL on
the faults check, and the layout check missed the wire delay target (+9.1%)
and the stage margin (+60.1 ps against +60). Their figures are in the records
of runs 012 and 008.
