.. -----------------------------------------------------------------------------
.. 022_release_1_4_layout.rst    Clean sign-off of the release 1.4 layout
.. -----------------------------------------------------------------------------

=================================================
Run 022: clean sign-off of the release 1.4 layout
=================================================

Run 022 was one command in a clean checkout of commit 2c36df9, with the build
folder empty:

::

   make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8

It built the layout (final DEF sha256 ``8f65463928ae319d``, the same as the
trial at factor 1.000 of run 021), the netlist and the views, ran the sign-off
command and then the project's checks, and ended without error after 94
minutes. Two earlier starts from commits b293336 and ddad8c5 were stopped
within three minutes, the first to take the ``wire-delay`` row out of
``signoff/pending`` and the second to commit the views of the trial layout,
without which the rebuilt check would have failed.

1. Sign-off
===========

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  rtl          7 of 7 items passed, 1555 s
         note: not a full proof: 8 of 90621 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1821 s
   PASS  faults       6 of 6 items passed, 1097 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

The mutant check caught 30 of 30 drawn mutants and 18 of 20 in control logic.
Its two survivors are those of release 1.3 in control logic: a walker's
end-result match held at 1 and the Memory stage's reset held off (bank 5).
The three survivors of run 020 in the "all" group (the lane room of port 1 of
bank 3 read from port 0's count, bit 0 of the upper-half forward of dirty
entry 9 of bank 6 and bit 1 of the word address in dirty entry 11 of bank 2)
are caught by the ``stall`` and ``collision`` runs of commits ce34157 and
fb3c889. The random cycles of the rtl check cover bits of the banks'
occupancy registers.

2. Project checks
=================

The scan flush passed on all eight chains and the reset check found every
control output known. The layout check printed the following.

::

   OPEN  utilization    70.48% at the start, target 56% +/- 1 (pending)
   PASS  aspect         core 194.616 x 195.480 um, 1.004:1
   PASS  slvt share     at most 25% of the cells
   PASS  clock slew     worst 67.2 ps at clkbuf_leaf_7_clk/A (func, slow), limit 80 ps in lcu_common.sdc
   PASS  wire delay     estimate -1.4% on average over 1000 worst routed paths, limit 5% (mean deviation 10.0%, sum -0.3%, 95th percentile 33.6% (11.9 ps))
   INFO  clock arrival  estimate against extraction at the fast corner +1.2 ps on average, 95th percentile 3.8 ps
   PASS  wire delay GR  global-route estimate -0.8% on average over the same paths, limit 5% (mean deviation 6.1%, 95th percentile 25.6% (5.9 ps))
   PASS  net cap        estimate 396.6 pF against 402.3 pF extracted, -1.4%, limit 10% (wire alone -4.1%)
   PASS  net cap GR     estimate 399.3 pF against 402.3 pF extracted, -0.7%, limit 10% (wire alone -2.2%)
   PASS  stage margin   routed WNS 59.1 ps against post-CTS 38.0 ps less its 20 ps margin, +41.1 ps, allowed -15 to +60
   8 passed, 0 failed, 1 open

3. Figures against release 1.3
==============================

The release notes, section 8, list the figures of this run against runs 015
and 019. The lane read by compare takes 741 cells off synthesis (114,108
against 114,849) and leaves the registers as they were. Setup at SS rose by
12.3 ps to +64.1 ps, and hold at FF fell by 2.3 ps to +7.1 ps, with 2,561
route-stage hold buffers (2,106). The clock tree's mean insertion at SS rose
from 286 to 309 ps and the worst clock pin transition fell from 75.7 to 67.2
ps. The workload figures are those of run 019, since the RTL change does not
alter the behaviour at the ports.

After run 023, ``make views-compare`` in the same build folder compared the
Liberty views with the block's own timing (release notes, section 6). The
congestion rounds were not run.
