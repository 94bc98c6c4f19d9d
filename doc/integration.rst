.. -----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. -----------------------------------------------------------------------------

=============================
Sigulda-LCU Integration Notes
=============================


1. Design
=========

Sigulda-LCU is delivered as the hardened flat block ``lcu`` (top module
``lcu_top``), one instance for each write-cache slice. The request and grant
ports face the slice's tag pipelines on the west edge, the register ring ports
face the neighbouring slices on the north edge, and the scan ports lie on the
south edge. Every request, grant and ring port is registered next to its pin,
so no combinational path crosses the block. The behaviour at the ports is
defined in the Interface Specification and the design in the Specification.

Signal routing stays on M7 and below. M8 and M9 carry only the power mesh,
whose M9 stripes are the supply pins. The outline is given below.

.. include:: integration_tables.rst
   :start-after: .. outline begin
   :end-before: .. outline end

The tables that name a run and a layout hash are written by
``scripts/integration_tables.py`` from the routed layout and the sign-off
report of that layout.


2. Pins
=======

The signal pins are listed below by interface. The position is the range of
pin centres along the edge, in y on the west edge and in x on the north and
south edges, measured from the die origin. Within a group the pins run north
to south on the west edge and west to east on the other edges, from the valid
pin through the data bits in rising bit order to the ready pin. The supply
pins are given in section 8.

.. include:: integration_tables.rst
   :start-after: .. pins begin
   :end-before: .. pins end


3. Port Budgets
===============

The block was signed off with the external delays below. The delays count from
the mean clock arrival at the block's registers, not from the clock pin, and
the minimum delay of every port is zero. Every input is taken as driven by a
``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF.

=====  ========================================================  ============  ===========  ============
Mode   Ports                                                     Clock         Input delay  Output delay
=====  ========================================================  ============  ===========  ============
func   ``req<N>_valid``, ``req<N>_data``, ``gnt<N>_ready``       ``clk``       530 ps
func   ``req<N>_ready``, ``gnt<N>_valid``, ``gnt<N>_data``       ``clk``                    590 ps
func   ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``   ``ring_clk``  4 ns
func   ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``  ``ring_clk``               4 ns
func   ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``          ``clk``       530 ps       590 ps
func   ``scan_in[7]``, ``scan_out[7]``                           ``ring_clk``  4 ns         4 ns
shift  Request and grant ports, as in func                       ``clk``       530 ps       590 ps
shift  Ring ports, as in func                                    ``ring_clk``  4 ns         4 ns
shift  ``scan_in[6:0]``, ``scan_out[6:0]``                       ``clk``       4 ns         4 ns
shift  ``scan_in[7]``, ``scan_out[7]``                           ``ring_clk``  4 ns         4 ns
=====  ========================================================  ============  ===========  ============

In mode func ``scan_en`` keeps its 530 ps input delay, but its paths to the
registers of both clocks are given eight ``clk`` periods (9.408 ns) for setup
and keep their hold check at the launch edge. In mode shift ``scan_en`` is held
high by case analysis and is not timed as data. The reset inputs carry no
budget. Each is bounded inside the block to one ``clk`` period from its pin and
enters its own synchronizer, so it may switch at any time.


4. Clocks
=========

The block has two clock inputs, which are asynchronous to each other in both
modes. Their periods are listed below.

============  ========  ========  ==========================================
Clock         func      shift     Source
============  ========  ========  ==========================================
``clk``       1.176 ns  10 ns     Slice core clock, 850 MHz in func
``ring_clk``  10 ns     10 ns     Register ring clock, shared along the ring
============  ========  ========  ==========================================

The chip's constraints must declare the two clocks asynchronous. Every path
between them lies inside the block and is bounded there. Outside the resets
``ring_clk`` may stop. The request and grant ports are not affected, and the
ring resumes when the clock runs again.

Because the port budgets count from the mean arrival at the registers, the
chip's clock tree should reach each clock pin of the block earlier than the
registers on the other side of the ports by the insertion below, at every
corner. The budgets of section 3 then apply unchanged.

.. include:: integration_tables.rst
   :start-after: .. insertion begin
   :end-before: .. insertion end

The registers on port paths lie close to that mean, as the next table shows.
In mode func they include every ``clk`` register, because ``scan_en`` is
timed there as a ``clk`` port.

.. include:: integration_tables.rst
   :start-after: .. skew begin
   :end-before: .. skew end


5. Resets
=========

Each domain has its own active-low reset, which is synchronized inside the
block and may be asserted and released asynchronously. The resets are listed
below.

==============  ============  ================  ==============================
Reset           Domain        Synchronizer      Minimum low time
==============  ============  ================  ==============================
``rst_n``       ``clk``       ``u_reset_core``  8 ``ring_clk`` periods (80 ns)
``ring_rst_n``  ``ring_clk``  ``u_reset_ring``  8 ``ring_clk`` periods (80 ns)
==============  ============  ================  ==============================

Both clocks must run for the whole low time of either reset. A shorter reset,
or a reset with a stopped clock, can replay or split a transfer between the
two domains. The Specification, section 9, derives this length.

The two resets need no order. Either may be applied alone, and when both are
applied they may be asserted and released in either order. At power-up both
are held low with both clocks running for at least 80 ns. The control outputs
(``req<N>_ready``, ``gnt<N>_valid``, ``ring_in_ready``, ``ring_out_valid``)
can still transfer at the first two edges of their clock after their reset
falls, and are low from the cycle after edge 2 until the reset has ended.

After ``rst_n`` rises the block initializes its SRAMs for 256 cycles, and the
request ports become ready no later than 360 ``clk`` edges after the first edge
that samples ``rst_n`` high (326 in simulation). The ring answers writes with retry during the
core reset and the initialization. After ``ring_rst_n`` rises,
``ring_in_ready`` rises within three ``ring_clk`` edges. A ring reset leaves
the locks and the request and grant traffic alone.


6. Register Ring
================

The register ring is daisy-chained through the lock units of the write cache,
one node for each slice. Each node takes packets on ``ring_in_*`` from the
previous node and sends them on ``ring_out_*`` to the next. The connections
are listed below.

=======================================  =========  ===============================================
Port                                     Direction  Connects to
=======================================  =========  ===============================================
``ring_in_valid``, ``ring_in_data``      in         ``ring_out_valid``, ``ring_out_data`` of the
                                                    previous node
``ring_in_ready``                        out        ``ring_out_ready`` of the previous node
``ring_out_valid``, ``ring_out_data``    out        ``ring_in_valid``, ``ring_in_data`` of the
                                                    next node
``ring_out_ready``                       in         ``ring_in_ready`` of the next node
``ring_clk``, ``ring_rst_n``             in         Ring clock and reset, common to every node
=======================================  =========  ===============================================

A node passes a packet in one ``ring_clk`` cycle. A request is served by the
node at which its hop count reaches zero, and a response passes the later
nodes unchanged, so the ring must close back to the requester. The 3-bit hop
count reaches eight nodes. The block's side of every link was signed off
against the 4 ns budgets of section 3. The chip times each link between two
nodes with the views of both, including the ``ring_clk`` skew between them.


7. Scan
=======

Full scan uses eight chains, which exist only in the layout netlist. In the
RTL ``scan_out`` is tied to zero. Chains 0 to 6 hold ``clk`` registers and
chain 7 holds ``ring_clk`` registers, so chain 7 must be shifted with
``ring_clk`` and the others with ``clk``. Both clocks shift at 100 MHz (10 ns)
with ``scan_en`` high. The clock gates take ``scan_en`` as their test enable,
so the gated clocks run during shift. ``scan_en`` must be held low in mode
func. It may change only while both clocks run at the shift period, and each
change must come at least 8.878 ns before the next rising edge of ``clk`` and
of ``ring_clk``. The scan flush and the scan enable monitor of the testbench
assert this spacing.

The chains are ordered once the clock trees are built. Each chain runs leaf by
leaf through the tree, so consecutive flops share a clock buffer or clock gate
output wherever they can, and a link between two leaves is rare. This keeps
the hold repair of the links small.

The chains are listed below. Every scan flop shifts from its inverted output,
so some chains deliver their data inverted, as the table shows. The flush is
the project's scan shift simulation of the layout netlist.

.. include:: integration_tables.rst
   :start-after: .. scan begin
   :end-before: .. scan end


8. Power
========

The supply pins are vertical M9 stripes over the whole core height, given
below. The grid beneath them runs M1 and M2 rails, M5 and M6 straps at 5.4 um
pitch and an M7, M8 and M9 mesh at 10.8 um pitch, and reaches the macros' M4
supply pins through the M5 straps.

.. include:: integration_tables.rst
   :start-after: .. supply begin
   :end-before: .. supply end

The power of the signed-off layout is given below. The SRAM row holds the
macros' Liberty power and the fixed power that the sign-off limits add for
each macro (1.2 mW for each ``fakeram_256x64`` and 0.8 mW for each
``fakeram7_256x32``, 12.8 mW in all).

.. include:: integration_tables.rst
   :start-after: .. power begin
   :end-before: .. power end

The static IR drop at that power is given below. The limit is 3% on each
rail, measured from the M9 pins with ideal supplies. The drop of the chip's
grid down to those pins comes on top, so the chip must budget its share of the
supply drop to the pins separately.

.. include:: integration_tables.rst
   :start-after: .. drop begin
   :end-before: .. drop end


9. Hand-off Views and SRAM Models
=================================

``make views`` builds the hand-off views from the routed layout into
``build/lcu/views/``. The views are listed below.

=======  =======================================  ================================
View     File                                     Content
=======  =======================================  ================================
GDS      ``lcu.gds``                              Layout, SRAMs as black boxes
LEF      ``lcu.lef``                              Abstract with pins and blockages
Liberty  ``lcu_SS.lib``, ``lcu_TT.lib``,          Timing model, one for each corner
         ``lcu_FF.lib``
Netlist  ``lcu.v``                                Routed netlist with scan chains
SPEF     ``lcu.spef``                             OpenRCX parasitics, kit's rules
SDC      ``lcu_func.sdc``, ``lcu_shift.sdc``      Block constraints for each mode
=======  =======================================  ================================

The SRAM macros (``fakeram_256x64`` and ``fakeram7_256x32``) limit what the
views can show.

* Their timing model is typical only. The block's constraints derate the macro
  arcs by 10% early and late at every corner, so every path through a macro,
  in every Liberty view, is an estimate.
* Their power is the Liberty figure plus the fixed figure of section 8, so the
  power and the IR drop are estimates.
* They have no layout. The GDS holds each macro as an empty cell of its
  name, and the block's DRC and LVS took it as its LEF pins. The chip must
  merge the memory layouts and repeat DRC and LVS with them.


10. Grant Port Rule
===================

Each grant port must keep accepting grants without waiting for progress on any
request port or on another grant port. The slice must not make
``gnt<N>_ready`` depend on a request being taken or on another grant.

A grant port held not ready stalls every operation that must send a grant on
it and everything behind that operation in the same bank queue, which can
include requests of other ports. A bank holds up to five grants for each port
and the grant switch two more. The other ports therefore keep their throughput
only while, from the start of the stall, the stalled port has at most five
acquires in flight to any one bank, sends no further acquire and has no parked
acquire. The Interface Specification, section 8, states the rule.

The request ports are held not ready, all of them or some in turn, while the
fullest bank holds too many dirty words and operations, or too many claims on
its slot write queue, to take a burst of four within the latency limit
(Specification, section 5.6). Under the testbench's uniform workload this
keeps the block at 2.2 to 2.7 requests a cycle, so the tag pipelines must not
count on a ready request port in every cycle. While a bank's slot writes wait
behind two walks that read one wait SRAM in every cycle, all four ports can
stay not ready until a walk moves on, 17 cycles in the slot write bench's
rounds (run 043).


11. What the Block Does Not Check
=================================

The block does not detect the following at its ports, and the chip must
ensure them.

* The minimum reset length of section 5, with both clocks running.
* ``scan_en`` low in mode func, and its spacing from the clock edges of
  section 7 in test.
* The grant port rule of section 10.
* A release sent only after its grant and only by a holder of the frame. The
  block records no holders. A valid release from any port releases the frame,
  and an invalid one is only counted in REL_ERRORS.
* The reserved request bits 47:33, which are ignored.

The sign-off of run 031 left the following unchecked or estimated.

* Equivalence was proved with ``scan_en`` low only, and the scan outputs were
  not compared. Sign-off's register-level comparison of RTL and netlist rests
  on 20,000 random cycles for 7 of its 84,021 compare points (bits of the
  banks' occupancy registers) and is proved for the rest. Shift is covered by the scan flush alone. No test patterns
  were generated and the fault coverage is unknown.
* The crossing check is structural. Gray coding, pulse widths and the
  stability of held data rest on the testbench, and mode shift was not
  searched.
* The kit has no antenna rules, so antennas were not checked.
* The DRC deck ran on 92 of the die's 456 windows, and the 75,887 markers of
  the 14 rules that stock blocks also break were not judged.
* The kit has no LVS deck. The metal and vias were traced to the cells' pins,
  and no device was extracted.
* The IR drop is static. Dynamic drop and electromigration were not analysed.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
* One set of RC rules serves the slow and the fast corner.
* The timing of the links to the slice and between ring nodes belongs to the
  chip.
