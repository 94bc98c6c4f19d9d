.. -----------------------------------------------------------------------------
.. 004_first_route_signoff.rst    First routed layout and full sign-off
.. -----------------------------------------------------------------------------

=========================================
Run 004: first routed layout and sign-off
=========================================

The clock tree, routing and final stages (commit f72558a) were run on the
placed design, and the whole sign-off command ran on the routed layout of
04:23 with four cores (45 minutes). That layout was synthesized from RTL
before the free-list index fix of DR-13, so the function checks on its
netlists were expected to fail; the run was made to find the layout faults.

.. table:: Stage figures (slow corner setup, worst corner hold, ps)

   ================  =======  ====  ========  ==================  ======  ===========
   Stage             WNS      TNS   Hold WNS  Overflow / markers  Cells   Area (um2)
   ================  =======  ====  ========  ==================  ======  ===========
   cts               +59.6    0     +14.4     -                   95,093  22,441
   global route      +40.6    0     +20.0     0                   -       22,610
   route, extracted  +53.6    0     +15.9     0 router markers    98,029  22,610
   ================  =======  ====  ========  ==================  ======  ===========

The sign-off report gave these results.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    fail unread_input: 60 unread inputs ... req0_data[33] ...
   FAIL  gatesim      fail synth/test=workload ... STATUS 0x00000001 idle bit wrong
   FAIL  rtl          605 of 21097 registers' next states differ from the RTL
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  drc          rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm'
                      at (44.48, 40.62) ... stock blocks have none
   ERROR record       runs/signoff.csv has no row for lcu
   figures: setup_slack_ns=0.065797 hold_slack_ns=0.015157 clock_skew_ns=0.023259
            port_skew_ns=0.01179 clock_slew_ps=32.74 utilisation_pct=59.35

Diagnosis and what followed:

* structure: the reserved request bits 47:33 are unread by design; they are
  listed under ``[[allow]]`` with that reason.
* gatesim, rtl, power and ir: the netlist carried the signed-index fault of
  DR-13 (walker 1's pushes lost) and predates later RTL changes. The layout is
  rebuilt from the fixed RTL.
* drc: M4 spacing markers near the macro edge of the south row; traced and
  fixed in the layout stages (run 005).
* Static drop from the final stage's own analysis was 3.9% on VDD and 3.4% on
  VSS, over the 3% limit; the power grid was reworked (run 005).
* The own layout check measured the estimate's wire delay at +59% over
  extraction, which led to the correlated RC table of commit cdc0926 (RC correlation
  document); on the layout it was fitted to, the table brings it to 0.0%.
