.. -----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. -----------------------------------------------------------------------------

=============================
Sigulda-LCU Integration Notes
=============================


1. Design
=========

Sigulda-LCU is delivered as the hardened block ``lcu`` (top module ``lcu_top``),
one instance for each write-cache slice. Its request and grant ports connect to
the slice's tag pipelines on the west edge, and its register ring ports connect
to the neighbouring slices on the north edge. Each request, grant and ring port
is registered next to its pin, so no combinational path crosses the block. The
behaviour at the ports is defined in the Interface Specification, and the
design in the Specification.


2. Clocks
=========

The block has two clock inputs, which are asynchronous to each other. The chip
must supply them as listed below.

============  ========  ========  ==========================================
Clock         func      shift     Source
============  ========  ========  ==========================================
``clk``       1.176 ns  10 ns     Slice core clock, 850 MHz in func
``ring_clk``  10 ns     10 ns     Register ring clock, shared along the ring
============  ========  ========  ==========================================

The block assumes no phase relation between the two clocks, and the chip's
constraints must declare them asynchronous. All crossings lie inside the block,
so no path between the two clocks runs through its pins. The clock tree latency
of each clock is given in the Liberty views, and the chip's tree must allow for
it at the port registers of the neighbouring logic.


3. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted and released asynchronously, because each is
synchronized inside the block. Either may be applied alone. A core reset clears
the locks and counters, and the request ports stay not ready through a 256-cycle
initialization after it. A ring reset leaves the locks and traffic alone.

Each reset must be held low for at least 8 ``ring_clk`` periods (80 ns) with
both clocks running. A shorter reset, or a reset with a stopped clock, can
replay or split a transfer between the two domains. The Specification,
section 9, derives this length.


4. Port Timing
==============

The block is constrained with the external delays below, measured from the
clock at the block's pins. The chip must meet them at the block boundary.

====================================  ============  =============  =============
Ports                                 Clock         Input delay    Output delay
====================================  ============  =============  =============
``req<N>_*``, ``gnt<N>_ready``        ``clk``       530 ps
``gnt<N>_*``, ``req<N>_ready``        ``clk``                      590 ps
``ring_in_*``, ``ring_out_ready``     ``ring_clk``  4 ns
``ring_out_*``, ``ring_in_ready``     ``ring_clk``                 4 ns
``scan_in[6:0]``, ``scan_out[6:0]``   ``clk``       4 ns (shift)   4 ns (shift)
``scan_in[7]``, ``scan_out[7]``       ``ring_clk``  4 ns (shift)   4 ns (shift)
====================================  ============  =============  =============

Each input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and each output
to drive 10 fF. The minimum input and output delays are zero, so hold at the
boundary is met inside the block for any non-negative external delay.


5. Grant Port Rule
==================

Each grant port must keep accepting grants without waiting for progress on any
request port or on another grant port. The slice must not make ``gnt<N>_ready``
depend on a request being taken or on another grant. A grant port held not ready
stalls its own grants and can stall requests of other ports that wait in the
same bank queue behind them. The Interface Specification, section 8, states
when the other ports keep their throughput.


6. Scan
=======

Full scan uses eight chains, which exist only in the layout netlist. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``clk``
registers and chain 7 holds ``ring_clk`` registers, so chain 7 must be shifted
with ``ring_clk`` and the others with ``clk``. In mode shift both clocks run at
10 ns and ``scan_en`` is high. The clock gates take ``scan_en`` as their test
enable, so the gated clocks run during shift. ``scan_en`` must be low in mode
func.


7. Hand-off Views
=================

``make views`` builds the hand-off views from the routed layout into
``build/lcu/views/``. The views are listed below. ``make signoff`` rebuilds the
block from a clean checkout before the views are taken for a release.

=======  =======================================  ================================
View     File                                     Content
=======  =======================================  ================================
GDS      ``lcu.gds``                              Merged layout with the macros
LEF      ``lcu.lef``                              Abstract with pins and blockages
Liberty  ``lcu_SS.lib``, ``lcu_TT.lib``,          Timing model, one for each corner
         ``lcu_FF.lib``
Netlist  ``lcu.v``                                Routed netlist with scan chains
SPEF     ``lcu.spef``                             Extracted parasitics, one set for
                                                  every corner
SDC      ``lcu_func.sdc``, ``lcu_shift.sdc``      Block constraints for each mode
=======  =======================================  ================================

Each Liberty view is written in a session of its corner alone and from
constraints without a driving cell, so that the fast view keeps the fast
clock-to-output and the boundary cell is not counted twice. The SRAM macros have
a typical timing model only, so the macro arcs in all views are estimates
derated by 10%.


8. Power
========

The block's supply pins are on M9, and its grid reaches down to the M1 and M2
rails and to the macros' M4 supply pins. Static IR drop inside the block is held
within 3% of the supply on each rail, measured from the M9 pins, with the macro
powers below and the cell power of the workload activity.

=================  =====  ==========  ========
Macro              Count  Power each  Total
=================  =====  ==========  ========
fakeram_256x64     8      1.2 mW      9.6 mW
fakeram7_256x32    4      0.8 mW      3.2 mW
Total                                 12.8 mW
=================  =====  ==========  ========

The drop of the chip grid up to the block's M9 pins adds to the drop inside the
block, so the chip must budget its share of the supply drop to those pins
separately.
