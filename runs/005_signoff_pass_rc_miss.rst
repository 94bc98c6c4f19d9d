.. -----------------------------------------------------------------------------
.. 005_signoff_pass_rc_miss.rst    Sign-off pass with an RC correlation miss
.. -----------------------------------------------------------------------------

==================================================
Run 005: sign-off command passes, RC check misses
==================================================

The layout was rebuilt from commit 6c4f8b8's sources (the fixed RTL, the
first correlated RC table, the denser upper grid and the SRAMs streamed as
black boxes) with ``make final``, and the whole sign-off command ran on it with
four cores and ``--record`` (38 minutes).

.. code-block:: text

   SIGNOFF PASS lcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_requests_per_cycle=3.245 synth_cells=85428 die_area_um2=39780
            core_area_um2=38075 power_mw=72.933 setup_slack_ns=0.088091 hold_slack_ns=0.013006

The project's own layout check on the same layout then failed one item.

.. code-block:: text

   FAIL  wire delay     estimate -8.9% on average over 1000 worst routed paths, limit 5%
   PASS  net cap        estimate 305.2 pF against 305.5 pF extracted, -0.1%, limit 10%
   PASS  stage margin   routed WNS 88.1 ps against post-CTS 69.2 ps less its 25 ps margin, +43.9 ps

Diagnosis. The first table was fitted on the 1,000 worst paths of run 004's
layout, so its mean error there was zero by construction. Placement and repair
with the new table moved the worst paths onto other nets, whose resistance the
single delay factor fits less well. The scan flush passed on all eight chains
and the reset check passed.

Fix. The table was fitted again on this layout (commit 2395ca2), and the
layout rebuilt with it. On the rebuilt layout the wire delay reads +2.6%, the
capacitance +0.4% and the stage margin +48.6 ps. A table fitted on one layout
and checked on the next is the correlation the next blocks inherit; a fit over
several layouts would be sturdier and was not tried.
