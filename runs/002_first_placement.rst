.. -----------------------------------------------------------------------------
.. 002_first_placement.rst    First placement of the full design
.. -----------------------------------------------------------------------------

=================================
Run 002: first placement
=================================

The full design with WALKERS = 2 (commit 81056a3) was taken through synthesis,
floorplan and placement with ``make place`` on four threads. Timing is at the
slow corner with ideal clocks, 5% derates, the 10% derate on the two SRAMs
and the port budgets of the specification.

.. table:: Placement figures

   ============================  ==========================================
   Item                          Value
   ============================  ==========================================
   Die                           199.314 x 199.800 um
   Core                          194.994 x 195.480 um, aspect 1.002
   Starting utilization          56.00% (scan cells and macros over core)
   Utilization after repair      58%, cell area 22,054 um2 with macros
   Cells after placement         92,773 (SLVT 0%)
   Setup WNS / TNS               +32.8 ps / 0 ps
   Hold WNS (no tree yet)        -6.1 ps
   Global route overflow         0 at the end of placement's routing check
   Tightest gcell                91% of routing capacity at (86.6, 135.7)
   Scan chains                   7 x 2,933 or 2,934 flops on clk, 579 on
                                 ring_clk
   Run time                      floorplan 3 s, placement under 1 minute
   ============================  ==========================================

The worst setup paths run from the free-list manager into the ring bridge's
refresh word and into the bank slot buffers, and from the event registers into
the HELD and WAITING counters. No bank Update path is among the worst hundred.

.. figure:: images/002_place_layout.png

   Placed layout (run 002).

.. figure:: images/002_place_congestion.png

   Estimated routing congestion after placement (run 002).

The congestion map shows the macro channels at 30% to 60% and no hot spot
above 91%, so the channels between the haloed macros, named as the first
congestion risk, leave room at 56%. The macros read as busy because their
own pin and obstruction shapes count.

Checks run on this placement: the floorplan check (7 passed, 0 failed),
equivalence of the placed netlist with the RTL (equivalent, scan_en held at
0), and the early sign-off (lock, placement taps, exceptions, constrained and
sdc passed). Not run: clock trees, routing and the full sign-off.
