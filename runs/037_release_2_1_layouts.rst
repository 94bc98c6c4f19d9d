.. -----------------------------------------------------------------------------
.. 037_release_2_1_layouts.rst    Release 2.1 mends and their layouts
.. -----------------------------------------------------------------------------

=================================================
Run 037: release 2.1 mends and their nine layouts
=================================================

Run 037 covers the three mends of release 2.1, the benches that show each
fault, and the nine layouts built on the way, each by ``make final
THREADS=10`` in a clone of its commit with an empty build folder. The
release layout is the ninth (commit 5701777). Runs 038 and 039 were stopped
on the fourth and the fifth, run 040 passed on the sixth, whose sources
were then superseded, and run 041 judges the ninth.

1. Faults and mends
===================

Transfers after a reset. The reset synchronizer's output rises after the
second edge after ``rst_n`` or ``ring_rst_n`` falls and clears its domain at
the third. The registers behind ``req<N>_ready``, ``gnt<N>_valid``,
``ring_in_ready`` and ``ring_out_valid`` were cleared by that same edge, so
each port still transferred at edge 3, into logic that the edge cleared.
Each output is now its register ANDed with the inverted synchronized reset
(commit 3cce714), so edge 2 is the last edge at which a port can transfer.
The new bench ``lcu_reset_edge_tb`` offers requests, grants and ring
packets across 20 resets with the fall at five points of the cycle:

::

   release 2.0:  reset edge: WALKERS 2, 20 resets, 60 transfers at edges 1 and 2, 65 at edge 3 or later, 85 errors
   release 2.1:  reset edge: WALKERS 2, 20 resets, 60 transfers at edges 1 and 2, 0 at edge 3 or later, 0 errors

The four-walker build gave the same two lines. The gate put a logic cell
on nine ports, which the sign-off electrical rules failed on the first
layout, so the clock tree stage now gives an output whose driver is not a
register, buffer or inverter a buffer of its own (commits 79c87b1 and
ab11afb; six or nine outputs, as synthesis maps the gates). Until commit
de848a1 the buffer took the port to a new net and left the gate's net with
the port's name, which the netlist then held twice (run 038).

Walks at once. A walker reads its next slot in the cycle the data arrives,
so its two-cycle step has no spare cycle, and a wait controller runs one
command a cycle. Two walks whose next slots lay in one wait SRAM in the same
cycle met there, and the loser left three cycles between two grants. A
phase bit now splits the cycles into two parities, each walk takes a parity
as it starts and offers its reads only then, and walker reads go ahead of
the slot writes and the free-list command (commit 4b748df). With two
walkers two reading walks are never of one parity. ``lcu_walker_rate_tb``
holds two frames of different banks, parks 20 to 50 readers on each and
releases the holders 0 to 7 cycles apart:

::

   release 2.0:  walker rate: WALKERS 2, 33 rounds, 2267 waited grants, worst gap 3 cycles, 11 rounds with a gap other than 2
   release 2.1:  walker rate: WALKERS 2, 33 rounds, 2267 waited grants, worst gap 2 cycles, 0 rounds with a gap other than 2

The hold check of ``scan_en`` into ``ring_clk``. ``set_false_path -hold
-from [get_clocks clk] -to [get_clocks ring_clk]`` also took the paths of
``scan_en``, whose input delay is on ``clk``, and a false path outranks the
multicycle. Run on the release 2.0 layout with the router's parasitics:

::

   release 2.0 constraints:   No paths found.
   false path narrowed only:  -61204.0   slack (VIOLATED)   (multicycle hold against a ring edge at 61768 ps)
   with the zero min delay:   +564.0 ps slow, +311.8 ps fast

The exclusion now takes only the paths that leave a bridge register for the
other clock, which are all of the crossing (no register-to-register path
between the clocks keeps a hold check), and ``scan_en``'s paths to
``ring_clk`` get ``set_min_delay 0`` (commits bb0cf71 and 1032c3e). The
first version named all registers of each clock, which the written SDC
views expanded into some 29,000 lines. The second went ``-through`` the
bridge registers' outputs, which the sign-off command's exceptions check
matched to no path (run 039). The third starts from the bridge registers
that launch the crossing, as the ``[[crossing]]`` entries list them. The
new ``make check-scan-en-hold`` failed on the release 2.0 constraints (11
endpoints with setup, none with hold) and on the narrowed false path alone
(11 shifted), and passes now (11 endpoints on the synthesized netlist, 590
on the layout). On the release layout, with sign-off's extracted parasitics
(run 041) in the router's timer, the worst hold slack of ``scan_en`` at the
579 ``ring_clk`` register data pins is +312.4 ps at the slow corner and
+183.8 ps at the fast one.

2. Found on the way
===================

Four walkers. The parity keeps three or four walkers to two per parity, but
two walks of one parity still meet. In the first version the walker of the
lower index always won, and four walks released at once (22 readers each)
ended 75 cycles after the releases, with a gap of 7. Turns per controller
took that to 65 cycles and a gap of 5 (commit b43f79e); release 2.0 needed
68. On the release sources they end after 64 cycles with a gap of 5. Four
walks whose slots lie in one wait SRAM need two reads a cycle from it, so
no arbitration keeps one grant every two cycles there, and the four-walker
bench ``lcu_walker_rate_w4_tb`` (``make sim-walkers4``) stays a known miss,
kept out of ``make sim``. On the release sources the locked bench's
hand-off test fails on the same rate at four walkers, as it did on release
2.0 (mean spacing 2.10 cycles now, 2.13 to 2.22 before), and at three
walkers (2.00 to 2.13). Its latency checks pass at both: the hand-off at
most 36 and 34 cycles against 81, and 12 cycles after a walk at three
walkers against 18 (four walkers give no such case there). Every other
test of the locked bench and every directed bench but the rate passes at
three and four walkers.

Slot writes behind two walks. A sign-off mutant run on commit ac2b72b's
sources found one survivor among all mutants: wait controller 1's
round-robin pointer held still. A port-level bench showed it: an acquire of
a free frame of bank 5, behind eight readers parked there while a burst of
bank 1 kept wait SRAM 1 busy, rose at edge 13 against the limit of 8. The
same bench then found that walker priority let two walks on one SRAM keep
its slot writes waiting, and a bank whose slot write queue is full takes no
acquire: walks of 14 and 6 readers of banks 1 and 5 with a third frame's
readers filling bank 5's queue gave edge 9 or 10 in 3 of 24 rounds (release
2.0: edge 6 at the latest). A first mend let only the head write of a full
queue go first (commit 19c5c61), which ended those rounds at edge 6. A mutant
of run 040 then led to two full queues on wait SRAM 3 (banks 3 and 7), and a
probe beside that bench found the acquire of a free frame of bank 7 at edge
9, against release 2.0's edge 7, where bank 7's queue held 7 of 8 writes
under two walks and ports 1 and 2 parked readers there in the probe's
cycle: each parked acquire waited for one urgent write. Every slot write
now goes ahead of the walker reads (commit 8d3a878), and the three
cases read edge 5, edge 6 and edge 7 at the latest:

::

   slot write: WALKERS 2, uncontended acquire behind 8 parked readers granted at edge 5 (limit 8), hand-offs after 20 and 14 cycles (limit 81), 35 grants
   slot write: WALKERS 2, 24 rounds of two walks on one wait SRAM, uncontended acquire granted at edge 6 at the latest (limit 8)
   slot write: WALKERS 2, 24 rounds of two full slot write queues on one wait SRAM, uncontended acquire granted at edge 7 at the latest (limit 8)

``lcu_slot_write_tb`` keeps the three cases in sign-off's bench. A walker
whose cycle a slot write takes offers its read again in the next cycle, so
two walks keep one grant every two cycles while no slot write of their SRAM
waits, as in the walker rate bench.

3. Layouts
==========

The nine layouts are listed below with the flow's final slack at the slow
corner (setup) and the fast one (hold), after the clock uncertainties.

=====  =========  =========================================  =======  ======  ======  ================
Step   Commit     Change                                     Cells    Setup   Hold    Final DEF
=====  =========  =========================================  =======  ======  ======  ================
1      397a33f    reset gate, parity, scan_en hold           86,542   +74.5   +9.3    49912ac339b71e93
2      743d39f    turns at a controller, output buffers      85,505   +73.9   +8.6    c62aee07323d5880
3      0656091    crossing exclusion by bridge outputs       86,040   +48.7   +9.1    75ee2312143d0e5d
4      3dcb2c6    urgent slot writes                         86,787   +37.7   +8.8    5500a74b0e133273
5      de848a1    port nets kept with the ports              86,787   +37.7   +8.8    94c339bbfe62fae6
6      1032c3e    crossing exclusion by launching registers  86,787   +37.7   +8.8    94c339bbfe62fae6
7      8d3a878    slot writes ahead of walker reads          -        -       -       route stopped
8      (1)        overflow check by free tracks              -        -       -       route stopped
9      5701777    incremental route's free-track note        83,695   +60.9   +9.5    c9e13837fd27a41f
=====  =========  =========================================  =======  ======  ======  ================

(1) Commit bae27b9, whose check stopped after the repair's incremental
route.

Layout 1 went through the sign-off command's slack, electrical, sdc,
exceptions, constrained and clocks checks: slack passed (setup +75.1 ps,
hold +9.2 ps), and electrical failed on the nine ports that met the reset
gate with no buffer. Layout 2 passed electrical and slack and was not taken
further. Layouts 2 to 4 carried the wrong port nets, which neither check
sees. Layout 5 equals layout 4 but for those nets, and passed the structure,
equiv, slack and electrical checks (setup +38.1 ps, hold +8.8 ps). Layout 6
gave layout 5's final DEF, so its constraints moved no cell. Layout 7's
route stage stopped: one M2 edge in front of bank 4's clock gates stood one
track over the capacity held back for the detailed router, and the router
ended after six of its fifty rounds, saying that its real tracks were free
(GRT-9010); fifty rounds given explicitly ended the same way. The check now
stops on any edge short of real tracks and on more than two edges over the
held-back share, and reads the router's free-track note, which is all that
the incremental route after repair prints (layout 8 stopped there). The
detailed route after it must end clean, which sign-off's routing and drc
checks judge. Layout 3 moved the placement although its exclusion covers the same
paths as before (placement DEF sha256 ``e2f4075b2d108b70`` against
``f8107849e381e8e5``); its setup fell by 25 ps in the route stage's repair
and was not traced. Layouts 4 and 5 synthesized to 77,102 cells (release
2.0: 76,683). Their worst setup path runs from bank 1's slot write queue through
the arbiter of wait controller 1 to the write data of its SRAM, where the
urgent writes add a level. The flow's final report reads:

::

   Startpoint: g_bank[1].u_bank.g_write_entry[7].slot[9]$_DFF_P_
   Endpoint: g_wait[1].u_wait.u_sram.u_macro
                            1376.3   data arrival time
                            1414.0   data required time
                              37.7   slack (MET)

Layout 9 synthesized to 76,429 cells and placed 83,695, with 1,492 hold
buffers from the route stage (release 2.0: 1,076). Its worst setup path in
the flow's final report runs inside bank 4, from its dirty entries' valid
flags to its outbox lane counts (+60.9 ps); the wait controllers' arbiter
no longer lies on the worst paths. No hold census was run on it.

The hold census of layout 4 (``make hold-census``), whose buffers layout
5 shares, classes the route
stage's buffers as below, against release 2.0's layout (run 034).

======================  ===========  ===========
Class                   Release 2.0  Layout 4
======================  ===========  ===========
SRAM write data         443          635
Input ports             365          381
Register to register    160          197
Scan chain              98           77
SRAM address            22           26
SRAM write enable       8            10
Scan input port         4            6
======================  ===========  ===========

The rise on the SRAM write data was not traced. Commit 37c908c held layout
4's views, and commits 713abe9 and de831de hold layout 5's and 6's, from
``make views`` and ``make views-compare`` (layout 6 changed the SDC views
alone).

4. Not checked
==============

Layouts 1 to 4 had no full sign-off. The setup loss of layout 3 and the
rise of SRAM write data hold buffers were not traced. The four-walker and
three-walker builds ran only in the simulator, with the locked bench, the
directed benches and the four-walker rate bench.
