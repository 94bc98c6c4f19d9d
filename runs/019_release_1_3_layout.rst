.. -----------------------------------------------------------------------------
.. 019_release_1_3_layout.rst    Clean sign-off of the release 1.3 layout
.. -----------------------------------------------------------------------------

=================================================
Run 019: clean sign-off of the release 1.3 layout
=================================================

Run 019 was one command in a clean checkout of commit 437e450, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8

It built the layout (final DEF sha256 ``e431430f7f6465ee``, the same as the
trial of run 017), the netlist and the views, ran the sign-off command and
then the project's checks, and ended without error. A first start of this run
from commit c921fee was stopped after ten minutes, in routing, when the trial
layout of run 017 showed the placement estimate's wire delay at -7.8%, so
that the open row for it came first.

1. Sign-off
===========

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  slack        36 of 36 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  rtl          7 of 7 items passed, 1898 s
         note: not a full proof: 9 of 90621 compare points rest on 20000 random cycles
   PASS  faults       6 of 6 items passed, 1053 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

The random cycles of the rtl check cover bits of the banks' occupancy
registers. The mutant check caught 26 of 30 drawn mutants (86.7%, bar 85%) and
18 of 20 in control logic (90%). Its survivors were the write-back choice
without the Memory match on entry 1 of bank 3, the lane room of a port read
from another port's count (bank 3), bit 0 of the forward of a dirty entry's
upper half (bank 6), bit 1 of the word address written into a dirty entry
(bank 2), a walker's end-result match held at 1 and the Memory stage's reset
held off (bank 5). The bench that followed (commit 68b6b4c) catches the
first; run 020 gives the draw on the release commit.

2. Project checks
=================

The scan flush passed on all eight chains and the reset check found every
control output known. The layout check printed the following.

::

   OPEN  utilization    70.59% at the start, target 56% +/- 1 (pending)
   PASS  aspect         core 194.616 x 195.480 um, 1.004:1
   cells 124984  slvt 0  share 0.0%  limit 25%
   PASS  slvt share     at most 25% of the cells
         mode   corner    register      gate      sram    buffer     other    pins
         func   slow       57.4 ps   53.4 ps   33.6 ps   75.7 ps         -   31625
         func   typical    42.2 ps   40.1 ps   25.7 ps   66.4 ps         -   31625
         func   fast       34.5 ps   33.4 ps   21.8 ps   61.8 ps         -   31625
         shift  slow       57.4 ps   53.4 ps   33.6 ps   75.7 ps         -   31625
         shift  typical    42.2 ps   40.1 ps   25.7 ps   66.4 ps         -   31625
         shift  fast       34.5 ps   33.4 ps   21.8 ps   61.8 ps         -   31625
   PASS  clock slew     worst 75.7 ps at clkbuf_2_1__f_clk/A (func, slow), limit 80 ps in lcu_common.sdc
         clock      corner    insertion min  insertion max     skew
         clk        slow           251.2 ps       317.3 ps  66.2 ps
         clk        typical        183.2 ps       238.4 ps  55.2 ps
         clk        fast           144.0 ps       192.6 ps  48.6 ps
         ring_clk   slow           134.5 ps       163.3 ps  28.9 ps
         ring_clk   typical         95.2 ps       116.3 ps  21.2 ps
         ring_clk   fast            72.6 ps        89.9 ps  17.2 ps
   OPEN  wire delay     estimate -7.8% on average over 1000 worst routed paths, limit 5% (mean deviation 11.8%, sum -6.2%, 95th percentile 37.7% (8.6 ps)) (pending)
   INFO  clock arrival  estimate against extraction at the fast corner -0.9 ps on average, 95th percentile 3.9 ps
   PASS  wire delay GR  global-route estimate +0.9% on average over the same paths, limit 5% (mean deviation 9.5%, 95th percentile 24.5% (5.9 ps))
   PASS  net cap        estimate 395.0 pF against 399.6 pF extracted, -1.2%, limit 10% (wire alone -3.4%)
   PASS  net cap GR     estimate 397.9 pF against 399.6 pF extracted, -0.4%, limit 10% (wire alone -1.2%)
   PASS  stage margin   routed WNS 51.8 ps against post-CTS 48.3 ps less its 20 ps margin, +23.5 ps, allowed -15 to +60
   7 passed, 0 failed, 2 open

3. Figures against release 1.2
==============================

The release notes, section 8, list the figures of this run against run 015.
The change adds 29,289 synthesized cells and 5,738 um2 of cell area to the
frozen outline. Setup at SS fell by 18.3 ps to +51.8 ps, with the bank's wider
Update stage, and hold rose slightly (+9.4 ps at FF). The route stage added
2,106 hold buffers (2,219 before). Global routing ended with no overflow.

After the run, ``make views-compare`` in the same build folder compared the
Liberty views with the block's own timing (release notes, section 5). The
congestion rounds were not run.
