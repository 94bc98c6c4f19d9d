.. -----------------------------------------------------------------------------
.. 011_clock_tree_margin.rst    Clean-checkout sign-off with a 20 ps tree margin
.. -----------------------------------------------------------------------------

==================================================================
Run 011: one-command sign-off with the 20 ps clock tree margin
==================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`` ran as one
command in a fresh clone of commit 82259cf, placed beside the locked limits so
that the lock check applied, with an empty build folder. It built the layout
and the views, ran the whole sign-off command and then the project's own
checks, 64 minutes in all, and passed every step. Its record file was not
committed, since run 012 followed on a new layout.

1. Change and Its Cause
=======================

The only change to the layout's inputs against run 008 is the clock tree
stage's setup margin, 20 ps in place of 25 ps (commit e72e928 and the views
of commit 82259cf). With 25 ps the layout check read the routed WNS 60.1 ps
above the post-CTS WNS less its margin, 0.1 ps beyond requirement 7. The
placement was the same as run 008's; the clock tree stage ended at +80.5 ps in
its own report (+55.7 ps in run 008), global routing lost 18.0 ps before its
repair, and the final stage found nothing under its 5 ps margins.

2. Sign-off
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Sign-off figures of run 011 (ps unless noted)

   ==============================  ==================================
   Figure                          Run 011
   ==============================  ==================================
   Setup, func, SS / TT / FF       +86.0 / +245.7 / +327.7
   Hold, func, SS / TT / FF        +27.4 / +15.0 / +5.3
   Setup / hold, shift, worst      +5114.7 / +5.3
   Die area                        39,747 um2
   Static IR drop                  0.75% (5.25 mV), 72.3 mW at TT
   Clock skew, port skew           16.5, 8.6
   Wire length                     699,281 um
   ==============================  ==================================

The project's checks of the same run, as the commit defined them:

.. code-block:: text

   PASS  chain 0..7     2,934 or 2,935 flops on clk, 579 on ring_clk, 0 bits wrong
   PASS  control outputs known from the end of reset: 5542 samples over 600 clk cycles
   PASS  utilization    56.01% at the start, target 56% +/- 1
   PASS  wire delay     estimate +4.3% on average over 1000 worst routed paths, limit 5%
                        (mean deviation 17.7%, sum +12.2%, 95th percentile 34.2% (11.2 ps))
   PASS  net cap        estimate 304.3 pF against 304.2 pF extracted, +0.0%, limit 10%
   PASS  stage margin   routed WNS 86.0 ps against post-CTS 83.0 ps less its 20 ps margin,
                        +23.0 ps, allowed -15 to +60

3. What Followed
================

The layout check of that commit judged the placement estimate alone. Timed on
the same paths, the global-route estimate on which the route stage repairs
read wire delay +46.9% high and wire capacitance +22.1% high (the layout
check of the same layout from commit 6c44f67, which prints it as
information). Requirement 6 asks the pre-route estimates to agree within 5%,
so the layer values of that estimate were fitted to extraction and the layout
check now judges both estimates (Wire RC Correlation, section 9). Run 012
rebuilt the layout with them.
