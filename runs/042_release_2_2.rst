.. -----------------------------------------------------------------------------
.. 042_release_2_2.rst    Walker rate mend and sign-off of release 2.2
.. -----------------------------------------------------------------------------

=======================================================
Run 042: walker rate mend and sign-off of release 2.2
=======================================================

Run 042 covers the mend of the walker rate under other traffic, the benches
that show the fault on release 2.1's RTL, the variants left on the way, and
the clean sign-off of the result. The layouts were built by ``make final
THREADS=10``. The sign-off is one command in a fresh clone of commit
4db03e7 with the build folder empty.

1. Fault and mend
=================

A walker reads its next slot in the cycle the data arrives, so a step of a
walk has no spare cycle. Release 2.1's wait controllers took every waiting
slot write ahead of a walker read, so each slot write of the SRAM that held
the walk's next slot delayed that read by a cycle, and slot writes in
consecutive cycles by as many. A read taken late also moved the walk into
the other parity, where the two walks then met for the rest of the walks.
Ports 1 to 3 parking acquires on a frame of another bank, one slot write a
cycle, were enough:

::

   release 2.1:  walker rate: parked traffic, one walk, 24 rounds, 847 waited grants, worst gap 6 cycles, 24 rounds with a gap other than 2, 207 cycles lost, at most 15 in a walk
   release 2.1:  walker rate: parked traffic, two walks, 24 rounds, 1613 waited grants, worst gap 5 cycles, 24 rounds with a gap other than 2, 445 cycles lost, at most 16 in a walk
   release 2.2:  walker rate: parked traffic, one walk, 24 rounds, 847 waited grants, worst gap 2 cycles, 0 rounds with a gap other than 2, 0 cycles lost, at most 0 in a walk
   release 2.2:  walker rate: parked traffic, two walks, 24 rounds, 1613 waited grants, worst gap 2 cycles, 0 rounds with a gap other than 2, 0 cycles lost, at most 0 in a walk

A walker read now goes ahead of every other command (commit 88c78c0). A slot
write that meets a walker read, or finds an older one held, is taken from its
bank into a held queue of the controller (two entries, commit 67190ad) and
written in order in a cycle without a walker read, so the bank's slot write
queue keeps moving while the held queue has room, and acquires find their
place there. A job and an end result of a bank
wait while any of its slot writes is held, which keeps the DR-9 ordering.
With three or four walkers, two walks of one parity meet at an SRAM whose
slots they both read, and no arbitration gives one SRAM two reads a cycle,
so the top now refuses every ``WALKERS`` value but 2. ``make
check-walkers`` elaborated three and four walkers on release 2.1's RTL and
fails there; the top now refuses both with its message.

The slot write bench's walk rounds had put the short walk on bank 5, the
probe's bank, where its end operation waits for the bank's slot writes; with
walker reads first the probe then arrived behind it, contended by the
definition, and the bench misjudged it (edge 9 in round 0). Both walks now
run on bank 1. The held rounds release a frame of bank 5 while its slot
writes are held behind a walk of bank 1:

::

   current RTL:                        slot write: ... 24 rounds of a job behind held slot writes, hand-off after 22 cycles at the latest (limit 81), both walks granting in 24 rounds
   without the held part of the rule:  BENCH FAIL, stale grants in 20 of 24 held rounds

2. Variants not kept
====================

Three other forms were built and measured before the held queue of two
entries.

* Request admission that also counts each bank's queued and reserved slot
  writes, with walker reads first and no held queue. It kept the probe
  acquires within the limit, but the locked testbench's collision run failed
  with 153 errors, because its reference model fixes the ports' ready
  pattern of the admission rule (Specification, section 5.6) and its DR-15
  bursts then split over several cycles.
* A held queue of four entries. Every bench passed, but synthesis gave
  79,257 cells and the starting utilization on the frozen outline read
  57.26%, above 56% +/- 1. Two entries give 78,185 cells and 56.65%, with the
  same bench results, and the held rounds still fail without the held part of
  the ordering rule (20 of 24 rounds, 23 of 24 with four entries).
* Every slot write through the held queue, to take the banks' write arbiter
  off the wait SRAMs' data pins, where the worst setup path of the layout
  lies. ``make sim`` passed, but the workload over seeds 0 to 45 fell to
  1.795 requests a cycle on seed 9, below the specification's 2.0.

The first clean sign-off, of commit 67190ad, failed only the rebuilt check,
on release 2.1's committed views, and was stopped in its faults check after
every other check of the command had passed. Its views were committed (commit
4db03e7), and the run below repeated it.

3. Sign-off
===========

The run was one command in a fresh clone of commit 4db03e7, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It built the layout (final DEF sha256 ``51403a81ce9c79f6``, the same as the
first clean run's), the final netlist and the views, ran the sign-off
command and then the project's checks, in 61 minutes. The command's
lines, with its notes left out:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    5 of 5 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  macros       11 of 11 items passed, 449 s
   PASS  parasitics   3 of 3 items passed, 565 s
   PASS  electrical   13 of 13 items passed, 566 s
   PASS  corners      11 of 11 items passed, 567 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 816 s
   PASS  routing      6 of 6 items passed, 1010 s
   PASS  power        4 of 4 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  rtl          7 of 7 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  exceptions   3 of 3 items passed, 1591 s
   PASS  constrained  19 of 19 items passed, 1592 s
   PASS  clocks       16 of 16 items passed, 1592 s
   PASS  sdc          21 of 21 items passed, 1592 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 712 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

Setup at SS, TT and FF read +15.3, +234.2 and +331.1 ps and hold +30.6,
+19.0 and +7.7 ps, after the clock uncertainties; shift setup +5346.4 ps and
hold +7.7 ps. The static drop read 0.66% (4.64 mV) on each rail and the
power 60.5 mW at TT. The bench read 2.669 requests a cycle in the workload
and walker grants every 2 cycles at most; coverage 99.7% of lines and 99.5%
of branches. The mutant check caught 30 of 30 drawn mutants and 18 of the 20
in control logic by the design's own bench; the survivors are walker 1
taking the writer flag of another walker's new job (survivor 92, which the
walk monitor catches in ``make sim``) and the Memory stage's reset held off
in bank 5. The rtl check proved all but 7 of 85,218 compare points, bits of
the banks' occupancy that rest on 20,000 random cycles. The record it wrote
is committed as ``runs/signoff.csv``.

The worst setup path at SS runs from a bank's slot write queue through wait
controller 1's write arbiter to its SRAM's data pins (the router's timer read
+15.2 ps on the same path before sign-off).

4. The project's checks
=======================

::

   scan flush     9 passed, 0 failed (chains 0 to 6 of 3,929 or 3,930 flops
                  on clk, chain 7 of 579 on ring_clk, scan enable spacing)
   reset check    1 passed, 0 failed (5,542 samples over 600 clk cycles)
   workload seeds 0-45: lowest 2.183 requests a cycle (seed 29),
                  median 2.649, highest 2.692 (seed 44): PASS
   layout check   9 passed, 0 failed, 0 open
   scan_en hold   590 endpoints with setup, 590 with hold, 0 without,
                  0 shifted: PASS

The layout check read a starting utilization of 56.65%, a core of 179.496 x
225.720 um (1.258:1), no SLVT cell, a worst clock pin slew of 67.0 ps (func,
SS), a wire delay estimate of -0.4% at placement and -0.2% at global route
against extraction over the 1,000 worst routed paths, net capacitance within
+0.7% and +0.5%, and a stage margin of -12.5 ps (routed WNS 15.3 ps against
post-CTS 47.8 ps less 20), inside the allowed -15 to +60 ps. Its clock tree
figures at SS read insertions of 289.4 to 369.4 ps on ``clk``. Sign-off's
clocks check read a port skew of 16.5 ps (limit 58.8) and a mean insertion of
328 ps at SS over the 27,509 ``clk`` port registers, which spread over
29.2 ps. The final stage left 59.8% utilization, and the route stage placed
1,809 hold buffers (58 and 1,751 in its two repairs).

The pictures ``runs/images/042_final_small.png`` and
``runs/images/042_final_units.png`` are ``scripts/picture.tcl`` (kind
``units``) on the final DEF at widths of 512 and 1,280 pixels, reduced to
256 colours.

5. Outcome
==========

Release 2.2's layout is signed off by this clean run of its sources. No
separate run with the release bars was made for it. Not run here: the
route stage's hold buffer census, the worst-path and congestion reports and
a trace of the clock skew.
