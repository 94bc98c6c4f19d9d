.. -----------------------------------------------------------------------------
.. 006_signoff_pass.rst    Signed-off layout
.. -----------------------------------------------------------------------------

=============================
Run 006: signed-off layout
=============================

The layout was built with ``make final`` from an empty build folder in a fresh
checkout of the sources of commit 2395ca2 (the refitted RC table), four
threads, about 12 minutes. The whole sign-off command then ran on it with four
cores and ``--record`` (42 minutes), and ``make checks`` ran the project's own
scripts on the same layout.

.. table:: Stage figures (slow corner setup, worst corner hold, ps)

   =================  =======  ====  ========  ============================
   Stage              WNS      TNS   Hold WNS  Note
   =================  =======  ====  ========  ============================
   final, extracted   +60.6    0     +15.1     sign-off figures
   shift mode         +5236    0     +15.1     sign-off figures
   =================  =======  ====  ========  ============================

The sign-off report ends as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_requests_per_cycle=3.245 synth_cells=84920 die_area_um2=39747
            core_area_um2=38044 cell_area_um2=15302 power_mw=72.939
            setup_slack_ns=0.060613 hold_slack_ns=0.015142
   SIGNOFF PASS lcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout:

.. code-block:: text

   PASS  utilization    56.00% at the start, target 56% +/- 1
   PASS  aspect         core 194.616 x 195.480 um, 1.004:1
   PASS  slvt share     at most 25% of the cells
   N/A   clock slew     the constraints set no clock-path slew limit
   PASS  wire delay     estimate +2.6% on average over 1000 worst routed paths, limit 5%
   PASS  net cap        estimate 307.6 pF against 306.2 pF extracted, +0.4%, limit 10%
   PASS  stage margin   routed WNS 60.6 ps against post-CTS 37.0 ps less its 25 ps margin, +48.6 ps
   PASS  chain 0..7     2,934 or 2,935 flops on clk, 579 on ring_clk, 0 bits wrong
   PASS  control outputs known from the end of reset: 5542 samples over 600 clk cycles

Clock insertion measured by the layout check, minimum to maximum, with skew:

.. table:: Clock trees

   ========  =======  =============  =========
   Clock     Corner   Insertion      Skew
   ========  =======  =============  =========
   clk       slow     201.5-265.2    63.7 ps
   clk       fast     115.7-157.0    41.3 ps
   ring_clk  slow     120.8-149.1    28.3 ps
   ring_clk  fast     64.0-80.8      16.8 ps
   ========  =======  =============  =========

The range includes the SRAM clock pins, which hang on the register tree
through their own buffers; sign-off's skew at the port registers is 23.8 ps.
The log of global routing showed 2 tracks of overflow on 2 gcell edges after
its first round of overflow removal. Its second round cleared them, so global
routing ended with none; the router prints no count once it reaches zero,
which this record first misread (see run 007's flow changes and
``runs/images/006_route_overflow.png``). Detailed routing finished with no
marker. The hand-off views were
built from this layout by ``make views``.

.. figure:: images/006_final_layout.png

   Routed layout (run 006).

.. figure:: images/006_final_congestion.png

   Routing congestion estimate of the routed layout (run 006).
