.. -----------------------------------------------------------------------------
.. 043_release_2_3.rst    Slot write claims and sign-off of release 2.3
.. -----------------------------------------------------------------------------

==========================================================
Run 043: slot write claims and sign-off of release 2.3
==========================================================

Run 043 covers the mend of the uncontended latency while two walks read one
wait SRAM, the benches that show the fault on release 2.2's RTL, the variants
measured on the way, a probe that found a second case of the same kind, and
the clean sign-off of the result. Layouts were built by ``make final
THREADS=10``, and the sign-off is one command in a fresh clone of commit
ac551b8 with the build folder empty.

1. Fault and mend
=================

Every acquire that a bank issues claims an entry of its slot write queue
until its Update, and keeps it when it parks until its wait controller takes
the write. Release 2.2's banks issued an acquire only while fewer than eight
entries were claimed, also an acquire that is then granted at once and
writes no slot. While two walks read one wait SRAM in every cycle, no slot
write reaches that SRAM, so a bank that parks acquires with slots there fills
its queue and the controller's held queue, and then takes no acquire until a
walk moves on. The slot write bench's new rounds build that case: walks on
frames 0 and 4 read wait SRAM 0 from edge r+14 to r+43, port 3 parks 8 to 22
readers on frame 38 of bank 2 from r+4, one an edge, and port 2 sends an
acquire on the free frame 67 of bank 2 at r+24. The rounds run with 15 and
with 24 readers parked on frame 2 beforehand.

::

   release 2.2, 24 readers:  16 to 22 parked: probe taken at r+24, granted at edges 18, 19, 20, 21, 22, 22, 22
   release 2.2, 15 readers:  every round: probe taken at r+24, granted at edge 5
   release 2.3, both:        every round: probe granted at edge 5 (taken at r+24 to r+27 in 8 rounds, at r+41 in 22)
   both releases:            walk grants at most 2 cycles apart in every round

The request admission now counts the claims too (commit 3b8fc18). A burst
that the ports take lands behind at most two more issues, so a bank gives
only as many places as its queue then still holds, 7 less its claims with a
queue of nine entries, and every acquire that the ports take finds its entry
when it issues. A bank with three acquires in flight and no waiting write
still gives four places, which keeps the locked testbench's ready counts. The
wait controllers' held queue no longer serves the limit and is gone, with
the banks' held counter. A walker read still goes first, and slot writes take
the other cycles. The DR-9 rule is now the job's wait for the slot writes
queued ahead of it and the end operation's wait for all of them, and the
planted DR-9 fault removes both; it still fails the hand-off test.

While a bank's slot writes wait behind two walks, its claims stay high and
the admission holds all four ports. In the 15-reader rounds with 15 or more
parked readers the probe was taken at r+41 and granted at r+46, where release
2.2 had taken it at r+24 and granted it at r+29.

2. Variants and probes
======================

::

   variant                                  synthesized cells  starting utilization  result
   admission term, queue of 8, held queue   -                  -                     locked bench collision run: 129 errors (a DR-15 burst split)
   admission term, queue of 10, held queue  79,702             57.56%                over 56% +/- 1
   admission term, queue of 9, held queue   79,446             57.22%                over 56% +/- 1
   admission term, queue of 9, no held      77,630             56.48%                kept

The area is ``scripts/area_breakdown.py`` on each synthesis netlist, flops
counted as scan flops. With the queue of eight, a four-port burst behind
three acquires in flight gets three places, which splits the locked
testbench's DR-15 bursts.

A directed probe outside the benches (ports 0 to 3 parking on held frames of
four banks, then ports 0 to 2 sending a burst of exclusive acquires on free
frames of port 3's bank) found a second case of the same kind. Every issued
acquire also claims two slots of its bank's slot buffer until its Update,
and a bank issues an acquire only while two unclaimed slots remain, unless
the pool is exhausted. When parking drains the buffers faster than the free
lists refill them, an acquire that is granted at once waits for slots. The
latency monitor found 6 late grants on the release RTL, after 9 to 15 cycles,
5 of them with a slot stall at the bank head and one behind such an acquire
of a lower port. On release 2.2's RTL the same probe gave 12 late grants,
with slot and slot write stalls.

An admission term for the slot claims (places while the unclaimed slots
cover two more issues and the burst, at two slots each) was built on the
release RTL in the variants below, and the locked testbench's hand-off test
was run on each. Its walk-behind-writes rounds need the release taken right
after its waiter in 8 of 16 rounds. The probe was not run on them.

::

   slot buffer  free-list command  pops and deliveries a cycle  rounds with the release right after its waiter
   18           last               2                            4 of 16
   20           last               2                            5 of 16
   22           last               2                            8 of 16 (ports ready 350 edges after a reset, limit 360)
   18           first              2                            7 of 16
   19           first              2                            5 of 16
   20           first              2                            3 of 16
   18           first              4                            6 of 16

The term holds the ports whenever parking has drawn the buffers down, which
those rounds do on purpose, and the count moves with the size in no order.
Only the buffer of 22 passed, at the bound, and it was not synthesized. None
was kept, and the case stays open (README, release notes section 6).

3. Sign-off
===========

The run was one command in a fresh clone of commit ac551b8, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8

It built the layout (final DEF sha256 ``e02844238e7dcd53``, the same as the
trial build of the same sources), the final netlist and the views, ran the
sign-off command and then the project's checks, in 58 minutes. The
command's lines, with its notes left out:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 21 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    5 of 5 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  electrical   13 of 13 items passed, 318 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  corners      11 of 11 items passed, 322 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  bench        16 of 16 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  macros       11 of 11 items passed, 437 s
   PASS  coverage     3 of 3 items passed, 439 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  ir           2 of 2 items passed, 948 s
   PASS  routing      6 of 6 items passed, 1017 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  rtl          7 of 7 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  exceptions   3 of 3 items passed, 1434 s
   PASS  constrained  19 of 19 items passed, 1435 s
   PASS  clocks       16 of 16 items passed, 1435 s
   PASS  sdc          21 of 21 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 1444 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 698 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  chain 0  clk       3929 flops   3931 inversions  201 bits checked, 0 wrong
   PASS  chain 1  clk       3930 flops   3932 inversions  200 bits checked, 0 wrong
   PASS  chain 2  clk       3930 flops   3940 inversions  200 bits checked, 0 wrong
   PASS  chain 3  clk       3930 flops   3934 inversions  200 bits checked, 0 wrong
   PASS  chain 4  clk       3930 flops   3940 inversions  200 bits checked, 0 wrong
   PASS  chain 5  clk       3930 flops   3942 inversions  200 bits checked, 0 wrong
   PASS  chain 6  clk       3930 flops   3964 inversions  200 bits checked, 0 wrong
   PASS  chain 7  ring_clk   579 flops    581 inversions  3551 bits checked, 0 wrong
   PASS  scan enable  1 changes, 8261 clock edges, 0 violations
   PASS  control outputs known from the end of reset: 5542 samples over 600 clk cycles
   PASS  utilization    56.48% at the start, target 56% +/- 1
   PASS  aspect         core 179.496 x 225.720 um, 1.258:1
   PASS  slvt share     at most 25% of the cells
   PASS  clock slew     worst 62.4 ps at clkbuf_4_15__f_clk/A (func, slow), limit 80 ps in lcu_common.sdc
   PASS  wire delay     estimate -0.2% on average over 1000 worst routed paths, limit 5% (mean deviation 16.2%, sum +2.6%, 95th percentile 38.2% (10.2 ps))
   PASS  wire delay GR  global-route estimate +3.7% on average over the same paths, limit 5% (mean deviation 10.6%, 95th percentile 24.5% (6.1 ps))
   PASS  net cap        estimate 313.3 pF against 312.5 pF extracted, +0.3%, limit 10% (wire alone +0.7%)
   PASS  net cap GR     estimate 312.4 pF against 312.5 pF extracted, -0.0%, limit 10% (wire alone -0.1%)
   PASS  stage margin   routed WNS 23.9 ps against post-CTS 48.8 ps less its 20 ps margin, -4.9 ps, allowed -15 to +60

Setup at SS, TT and FF read +23.9, +226.4 and +300.0 ps and hold +33.5,
+21.6 and +9.7 ps, after the clock uncertainties; shift setup +5297.3 ps and
hold +9.7 ps. The static drop read 0.66% (4.64 mV) and the power 59.7 mW at
TT. The bench read 2.672 requests a cycle in the workload and walker grants
every 2 cycles at most; coverage 99.7% of lines and 99.5% of branches. The
mutant check caught 30 of 30 drawn mutants and 18 of the 20 in control logic
by the design's own bench; the survivors are walker 1 taking the writer flag
of another walker's new job (survivor 92, which the walk monitor catches in
``make sim``) and the Memory stage's reset held off in bank 5 (survivor
108). The rtl check proved all but 11 of 85,218 compare points, bits of the
banks' occupancy that rest on 20,000 random cycles. The record it wrote is
committed as ``runs/signoff.csv``.

The worst setup path at SS runs from port 3's ingress entry through the
switch to bank 1's slot credit register (the router's timer read +23.2 ps on
the same path before sign-off). The worst output path at SS ends at
``gnt3_valid`` (+86.5 ps).

4. The project's checks
=======================

::

   scan flush     9 passed, 0 failed (chains 0 to 6 of 3,929 or 3,930 flops
                  on clk, chain 7 of 579 on ring_clk, scan enable spacing)
   reset check    1 passed, 0 failed (5,542 samples over 600 clk cycles)
   workload seeds 0-45: lowest 2.228 requests a cycle (seed 28),
                  median 2.654, highest 2.685 (seed 2): PASS
   layout check   9 passed, 0 failed, 0 open
   scan_en hold   590 endpoints with setup, 590 with hold, 0 without,
                  0 shifted: PASS

The layout check read a starting utilization of 56.48%, a core of 179.496 x
225.720 um (1.258:1), no SLVT cell, a worst clock pin slew of 62.4 ps (func,
SS), a wire delay estimate of -0.2% at placement and +3.7% at global route
against extraction over the 1,000 worst routed paths, net capacitance within
+0.3% and -0.0%, and a stage margin of -4.9 ps (routed WNS 23.9 ps against
post-CTS 48.8 ps less 20), inside the allowed -15 to +60 ps. Its clock tree
figures at SS read insertions of 295.9 to 368.6 ps on ``clk``. Sign-off's
clocks check read a port skew of 12.2 ps (limit 58.8) and a mean insertion
of 332 ps at SS over the 27,509 ``clk`` port registers, which spread over
24.4 ps. The final stage left 59.7% utilization, and the route stage placed
1,082 hold buffers (9 and 1,073 in its two repairs), against 1,809 in
release 2.2. The route stage's global route ended with no gcell edge over
capacity.

The pictures ``runs/images/043_final_small.png`` and
``runs/images/043_final_units.png`` are ``scripts/picture.tcl`` (kind
``units``) on the final DEF at widths of 512 and 1,280 pixels, reduced to
256 colours.

5. Outcome
==========

Release 2.3's layout is signed off by this clean run of its sources. No
separate run with the release bars was made for it. Not run here: the
route stage's hold buffer census, the worst-path and congestion reports, a
trace of the clock skew and of the longer ``gnt*_valid`` clock to output, and
the slot credit probe on the slot admission variants.
