.. -----------------------------------------------------------------------------
.. interface.rst    Behaviour at the ports and registers
.. -----------------------------------------------------------------------------

===================================
Sigulda-LCU Interface Specification
===================================


1. Design
=========

Sigulda-LCU keeps a lock for each of 4,096 cache frames. Four request ports take
acquires and releases of frames, and four grant ports return one answer for
each acquire, on the grant port of the same number. An acquire that conflicts
with the holders of its frame, or finds other acquires of that frame waiting, is
parked and granted later in FIFO order. A register ring on a separate clock
gives access to status, counters and the bank hash seed. This document defines
what is seen at the ports and registers. The internal design is described in the
Specification.


2. Ports
========

The ports of ``lcu_top`` are listed below. The value during reset is the value
from the third edge of the port's clock after its reset input falls. A control
output can still transfer at the first two edges (sections 11.2 and 11.3).

=======================  ===  =====  ==========  ========  =====================================
Port                     Dir  Width  Clock       In reset  Function
=======================  ===  =====  ==========  ========  =====================================
``clk``                  in   1                            Core clock
``rst_n``                in   1                            Core reset, active low, asynchronous
``req<N>_valid``         in   1      clk                   Request valid, N = 0 to 3
``req<N>_data``          in   48     clk                   Request word
``req<N>_ready``         out  1      clk         0         Request taken, registered
``gnt<N>_valid``         out  1      clk         0         Grant valid, registered
``gnt<N>_data``          out  32     clk                   Grant word, registered
``gnt<N>_ready``         in   1      clk                   Grant taken
``ring_clk``             in   1                            Ring clock
``ring_rst_n``           in   1                            Ring reset, active low, asynchronous
``ring_in_valid``        in   1      ring_clk              Packet in valid
``ring_in_data``         in   44     ring_clk              Packet in
``ring_in_ready``        out  1      ring_clk    0         Packet in taken, registered
``ring_out_valid``       out  1      ring_clk    0         Packet out valid, registered
``ring_out_data``        out  44     ring_clk              Packet out, registered
``ring_out_ready``       in   1      ring_clk              Packet out taken
``scan_en``              in   1                            Scan enable, 0 in mode func
``scan_in``              in   8                            Scan chain inputs
``scan_out``             out  8                            Scan chain outputs
=======================  ===  =====  ==========  ========  =====================================

Data outputs may be unknown while their valid is low. The control outputs
(``req<N>_ready``, ``gnt<N>_valid``, ``ring_in_ready`` and ``ring_out_valid``)
are known from the third edge of their clock after their reset input falls.


3. Handshakes
=============

All data ports use valid and ready. A transfer takes place at a clock edge at
which both are high. The rules below apply to each port pair.

- A ready output is driven from flip-flops only and does not depend on the valid
  input of the same cycle.
- The unit places no rule on a valid input between transfers. The sender may
  raise, drop or change it in any cycle.
- Once a valid output is high, it and its data stay unchanged until the
  transfer, except that a reset of the port's domain drops it.
- A ready input may depend on the valid output of the same cycle. For grant ports
  it must also follow the rule of section 8.

Cycles on the request side are counted in ``clk`` edges. Edge 0 of a request is
the edge at which ``req<N>_valid`` and ``req<N>_ready`` are both high.


4. Words
========

4.1 Request word
----------------

The request word has the fields below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
11:0     frame     Cache frame number
13:12    op        0 acquire shared, 1 acquire exclusive, 2 release shared,
                   3 release exclusive
29:14    tag       I/O tag, returned in the grant
32:30    source    Source of the request, no effect on the outcome
47:33    reserved  Ignored
=======  ========  ==========================================================

4.2 Grant word
--------------

The grant word has the fields below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
15:0     tag       Tag of the acquire
27:16    frame     Frame of the acquire
29:28    status    0 granted shared, 1 granted exclusive, 2 refused busy
30       waited    1 when the acquire had been parked, else 0
31       reserved  0
=======  ========  ==========================================================

An acquire shared can only be granted shared and an acquire exclusive only
granted exclusive. Status 3 is never sent.


5. Lock Semantics
=================

5.1 Frame state
---------------

Each frame has a writer flag, a reader count from 0 to 511 and a FIFO of parked
acquires. All frames are free with no parked acquire after a core reset. The
unit does not record which requester holds a frame.

5.2 Acquire
-----------

Each acquire gets one response on the grant port of the port that sent
it. The outcome depends on the frame state when the acquire reaches its bank,
in the order given in section 6.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Acquire
     - Condition
     - Response
   * - Exclusive
     - No writer, no readers, no parked acquire
     - Granted exclusive, waited 0, the writer flag is set
   * - Shared
     - No writer, fewer than 511 readers, no parked acquire
     - Granted shared, waited 0, the reader count rises by one
   * - Either, otherwise
     - The pool is not exhausted, or the bank still holds the slots needed
       (section 5.5)
     - Parked, granted later with waited 1
   * - Either, otherwise
     - The pool is exhausted and the bank lacks the slots needed
     - Refused busy, waited 0

A shared acquire that finds 511 readers is parked like a conflicting one. An
acquire that finds parked acquires of its frame is parked behind them even when
it could have been granted at once.

5.3 Release
-----------

Releases are posted and get no response. A release exclusive is valid when the
writer flag is set, and clears it. A release shared is valid when the reader
count is above zero, and lowers it by one. Any other release is invalid, changes
nothing and is counted in REL_ERRORS. Because holders are not recorded, a valid
release from any port releases the frame. A requester is expected to release
only a frame it was granted, and only after the grant.

5.4 Hand-off
------------

A hand-off starts after a valid release when the frame has parked acquires and
either the frame became free or the reader count fell from 511 to 510. The
parked acquires are then granted from the oldest onward, as follows.

- If the oldest is exclusive and the frame is free, it alone is granted.
- Otherwise parked shared acquires are granted one after another until an
  exclusive one, the end of the FIFO or a reader count of 511 is reached.
- An exclusive acquire that follows granted readers waits until they have all
  released, and readers behind it wait with it.

Each grant of a hand-off has waited set and goes to the port of its acquire.
Parked acquires of one frame are granted in the order in which they were parked.
A parked acquire waits at most until the holds ahead of it have been released,
provided the grant ports follow the rule of section 8. Two walkers run at once,
and ``WALKERS`` takes the value 2 only. Each grants one parked acquire every
two cycles, also while the other walks and other banks park acquires, as long
as its grant ports accept and no port request waits for its bank.

A hand-off ends after its last grant, and its end is not visible at the ports.
When no other request for its bank arrives, a hand-off has ended by the second
edge after its last grant rises. An acquire that reaches its bank while a
hand-off of its frame is still running is parked, even when all earlier
acquires have been granted, and is then granted with waited set. If only
readers hold the frame, such a shared acquire is granted by that hand-off.
Where a testbench can't tell whether the hand-off had ended, it must accept
either value of the waited bit.

5.5 Busy rule
-------------

A parked acquire takes one wait slot, and the first one of a frame takes two.
The pool holds 1,024 slots. A frame with n parked acquires holds n + 1 slots,
and the slots of acquires granted by a hand-off return to the pool when that
hand-off ends. Up to 128 slots sit in the banks' buffers and four always stay
free, so the lists can hold 892 slots. An acquire is refused busy only when it
must be parked, its bank has too few slots left in its buffer and the pool is
exhausted. Therefore no acquire is refused while the parked acquires, their tail
slots and the slots of running hand-offs add up to fewer than 892. Between 892
and 1,020 slots, whether an acquire that must be parked is parked or refused
depends on the slots left in its bank.

5.6 Bank mapping
----------------

Frames are spread over eight banks by a hash with the seed register. With
``m = frame[11:3] ^ seed[8:0]`` the bank is::

    bank = frame[2:0] ^ m[2:0] ^ m[5:3] ^ m[8:6] ^ seed[11:9]

Two frames share a bank word when they map to the same bank and have the same
``frame[11:4]``. The bank of a frame affects only timing and the busy rule,
never the outcome of a lock operation.


6. Simultaneous Requests
========================

Requests that reach one bank are handled in the order they enter its queue,
which is the order in which they leave their ingress buffers, lower port first
within a cycle. Requests of one port leave in acceptance order. A request
leaves its ingress in the cycle after acceptance unless an earlier request of
the same port is still waiting there, or the bank it targets holds more than
four queued requests. A frame maps to one bank, so this order decides all
cases on one frame. The outcome of each case where requests can meet is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Acquires of one frame from different ports accepted in one cycle
     - Handled lower port first when both leave their ingress in the next
       cycle. Two exclusive acquires of a free frame give the lower port an
       immediate grant and park the other. Otherwise the order is free.
   * - Requests of different ports for one frame accepted in different cycles
     - The earlier one is handled first, unless it is held in its ingress
       behind a full bank queue. Then the order is free.
   * - Requests of one port for one frame
     - Handled in acceptance order.
   * - An acquire and a release of one frame in flight from different ports
     - Handled in the order above. If the release comes first, a compatible
       acquire is granted at once (waited 0). If the acquire comes first it is
       parked and granted by the hand-off that the release starts (waited 1).
       Where the order is free, both outcomes are legal.
   * - A release that reaches its bank before the grant of the hold it returns
     - Handled as any release at that time, usually invalid. The requester
       must not do this.
   * - Two frames that share a bank word
     - Independent. Each frame's outcome is as if the other did not exist.
   * - Requests for different frames of one bank
     - Independent outcomes. They share the bank at one operation a cycle, so
       only the time to the grant changes.
   * - An acquire of a frame with parked acquires or a running hand-off
     - Parked behind them (section 5.4).
   * - A release and a hand-off of one frame
     - Both take effect. A release that lowers the reader count during a
       hand-off makes room for further readers of that hand-off.
   * - Grants of one hand-off to readers on different ports
     - Appear on their ports in any order relative to each other. On one port
       they appear in FIFO order.
   * - Grants for one grant port from different banks
     - The order is free. Grants from one bank appear in the order the bank
       produced them, so immediate grants of one port's acquires to one bank
       appear in acceptance order.
   * - Parked acquires sharing a wait slot over time
     - Not visible. A grant always carries the tag, frame and port of the
       acquire it answers.
   * - Acquires that must be parked when the pool is nearly exhausted
     - Parked or refused busy as section 5.5 states.
   * - A seed write under traffic
     - The seed stays pending (STATUS bit 1) until the unit is idle and is
       then applied. All frames are free when it is applied, so lock outcomes
       do not change.
   * - Two seed writes before the unit is idle
     - The later write replaces the pending seed.
   * - A ring write and a ring read of one register
     - Served in ring order. A read returns the shadow copy (section 9.3), which
       may still hold the value from before the write.
   * - A ring write during a core reset or the initialization
     - Answered with retry (status 1) and not applied. The ring side sees the
       end of the initialization through a synchronizer, so a write in the
       first few ring clock cycles after it may still be answered with retry.
   * - A ring write waiting at the bridge when a core reset starts
     - Either taken before the reset (status 0) or answered with retry. Never
       applied after the reset ends.
   * - A ring write waiting at the bridge when a ring reset starts
     - Applied at most once, and never after the reset ends. No response is
       sent.
   * - A register refresh and a core update of that register in one cycle
     - The shadow gets the value before or after the update, never a mix.


7. Latency and Throughput
=========================

An acquire is uncontended when its frame is free with no parked acquire, its
grant port is ready with no other grant ahead of it, no operation of an earlier
cycle waits for its bank, and no earlier request of its port still waits in its
ingress buffer. Operations of earlier cycles that have issued, and the dirty
words that they leave, do not make it contended. Its ``gnt<N>_valid`` rises at
edge 5 when no request of a lower port in that cycle goes to its bank, and never
later than edge 8 (the specification's limit). When four ports send
uncontended acquires to one bank in one cycle, they issue in port order and the
last grant rises no later than edge 8. This holds however many words the bank's
earlier operations left dirty (finding DR-15), because the request ports are
made ready only for as many requests as every bank can still take in time.

Each request port takes at most one request a cycle and each grant port sends
at most one grant a cycle. Under uniform traffic over all frames the unit
sustains at least two requests a cycle in total (the specification's figure).
A port's ready falls when its requests back up behind a bank queue, so one busy
bank can hold back a port whose next request targets it. Ready also falls on
every port, or on some ports in turn, while the fullest bank holds too many dirty
words and operations, or too many claims on its slot write queue, to take a
burst of four within the limit (Specification, section 5.6). The second holds
the ports for as long as a bank's slot writes wait behind two walks on one wait
SRAM. The latency of an acquire counts from the edge that accepts it.

The hand-off latency runs from edge 0 of the release that starts a hand-off to
the rise of ``gnt<N>_valid`` for the first parked acquire. It holds while the
grant ports keep accepting, the release leaves its ingress in the next cycle
(section 6) and no further request for the frame's bank arrives before that
grant. Waiting jobs of different banks are taken by the walkers in a free
order.

=========================================================  ==========================
Walkers and other traffic                                  Hand-off latency
=========================================================  ==========================
A walker idle, the rest of the unit idle                   14 cycles
A walker idle, any traffic on other banks and ports        at most 81 cycles
Every walker busy, the rest of the unit idle               at most 18 cycles after
                                                           the earliest last grant
                                                           of the running walks
=========================================================  ==========================

On one grant port the grant switch serves the eight banks in turn, so a grant
at the head of its bank's outbox lane is sent after at most seven grants of
other banks, one from each, and after the two grants that the port's output
registers may already hold.


8. Grant Port Rule
==================

Each grant port must keep accepting grants without waiting for progress on any
request port or on another grant port. A grant port held not ready stalls each
operation that must send a grant on it, and everything behind that operation in
the same bank queue, which can include requests of other ports. A bank holds up
to five grants for each port and the grant switch two more, so the other ports
keep their throughput only while the grants owed to the stalled port fit there.
This holds when, from the start of the stall, the stalled port has at most five
acquires in flight to any one bank, sends no further acquire and has no parked
acquire.


9. Register Ring
================

9.1 Ring packet
---------------

Ring packets have the fields below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
43       response  0 request, 1 response
42       status    In a response, 0 done and 1 retry. Ignored in a request.
41:39    hops      Nodes still to pass before the addressed one
38       write     0 read, 1 write
37:32    address   Register address
31:0     data      Write data, or read data in a response
=======  ========  ==========================================================

9.2 Node behaviour
------------------

The node keeps packets in the order it takes them. A packet taken at a
``ring_clk`` edge is offered on ``ring_out`` from the next edge, unless it is a
write that waits for the core. The node handles each packet as shown below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Packet
     - Packet sent on
   * - Response
     - Passed unchanged
   * - Request, hops not 0
     - Passed with hops lowered by one
   * - Read, hops 0
     - Response 1, status 0, data from the shadow copy (0 for an unmapped
       address), other fields unchanged
   * - Write, hops 0, core in reset or initialization
     - Response 1, status 1, data unchanged, not applied
   * - Write, hops 0, otherwise
     - Passed to the core. ``ring_in_ready`` stays low until the core has taken
       it, and the response (response 1, status 0, data as written) is then
       sent.

A write to a read-only or unmapped address is taken and ignored, and is answered
with status 0. ``ring_in_ready`` is low during the ring reset, while a write
waits for the core, and while two packets wait in the node behind the one
offered on ``ring_out``. With ``ring_out_ready`` high the node passes one packet
a cycle.

9.3 Shadow copies
-----------------

Reads are answered from shadow copies in the ring domain. While the core is out
of reset, each copy is at most 100 ring clock periods old when a read is served.
During a core reset the copies are not refreshed and keep their last values.
After a ring reset a copy reads 0 until its first refresh, which follows within
100 ring clock periods once both resets have ended.


10. Registers
=============

10.1 Register map
-----------------

The registers are 32 bits wide and listed below. Addresses 0x0C to 0x3F are
unmapped and read 0.

=======  ===========  ======  ============  =======================================
Address  Name         Access  Idle value    Content
=======  ===========  ======  ============  =======================================
0x00     ID           RO      0x4C435501    Block identifier
0x01     STATUS       RO      0x00000005    Bit 0 init done, bit 1 seed pending,
                                            bit 2 idle, bits 31:3 zero
0x02     SEED         RW      0             Applied bank hash seed
0x03     HELD         RO      0             Holds granted and not released
0x04     WAITING      RO      0             Parked acquires
0x05     FREE_SLOTS   RO      896           Free slots outside the banks
0x06     ACQUIRES     RO      0             Acquires that reached a bank
0x07     GRANTS       RO      0             Acquires granted at once
0x08     WAKEUPS      RO      0             Acquires granted by a hand-off
0x09     BUSY         RO      0             Acquires refused busy
0x0A     RELEASES     RO      0             Valid releases
0x0B     REL_ERRORS   RO      0             Invalid releases
=======  ===========  ======  ============  =======================================

The idle value is the one read after a core reset, once the initialization has
ended and the banks have filled their slot buffers. The counters (ACQUIRES to
REL_ERRORS) wrap at 32 bits and are cleared only by a core reset.

10.2 Register behaviour
-----------------------

STATUS bit 0 rises at the end of the initialization. Bit 2 (idle) is high when
no frame is held or awaited (HELD and WAITING are zero) and no request, grant or
hand-off is in flight. A write to SEED makes the written value pending and sets
STATUS bit 1. The pending seed is applied in the first cycle in which the unit
is idle, and STATUS bit 1 then clears and SEED reads the new value. All 32 bits
of SEED are stored. Bits 11:0 enter the bank hash.

FREE_SLOTS counts the slots in the free lists and the popped slots that wait in
the free-list manager's output buffer of eight. It equals 1,024 less the slots
of parked acquires, their tail slots, the slots of running hand-offs and the
slots in the banks' buffers. A bank refills its buffer of 16 slots whenever it
holds fewer, so an idle unit with no parked acquire reads the idle value.
During the initialization STATUS bit 2 and FREE_SLOTS may read any value.

The counters and the two occupancy registers obey the equations below, modulo
2^32, in each cycle in which no request is in flight. Reads see them once
traffic has stopped for 100 ring clock periods.

- HELD = GRANTS + WAKEUPS - RELEASES
- WAITING = ACQUIRES - GRANTS - WAKEUPS - BUSY


11. Resets
==========

11.1 Minimum length
-------------------

Each of ``rst_n`` and ``ring_rst_n`` must be held low for at least 8 ring clock
periods (80 ns in mode func) with both clocks running. A shorter reset is not
supported. The Specification, section 9, derives why this length clears all
synchronizers and handshakes.

11.2 Core reset alone
---------------------

Requests and grants may still be transferred at the first two ``clk`` edges
after ``rst_n`` falls, and a grant transferred then is correct for the frame
state before the reset. All ``req<N>_ready`` and ``gnt<N>_valid`` outputs are
low in the cycle after edge 2, so edge 2 is the last edge at which a request or
a grant can be transferred. Edge 3 clears the locks, parked acquires, pending
seed and counters, and the registers take the idle values of section 10.1 once
the initialization has ended. Requests taken at edges 1 and 2, acquires still
in flight and grants not yet transferred are dropped without a response. When
``rst_n`` falls inside the setup window of edge 1, each of these edges may come
one edge later.

The ring side keeps running during a core reset. Reads are answered from the
shadow copies and writes with retry (section 6).

After ``rst_n`` rises, the unit initializes for 256 cycles and then fills the
banks' slot buffers of 16 slots. The request ports become ready no later than
360 ``clk`` edges after the first edge that samples ``rst_n`` high (326 in
simulation, run 017), and the first request taken is handled as on a free
unit.

11.3 Ring reset alone
---------------------

Packets may still be taken on ``ring_in`` and passed on ``ring_out`` at the
first two ``ring_clk`` edges after ``ring_rst_n`` falls. ``ring_in_ready`` and
``ring_out_valid`` are low in the cycle after edge 2, so edge 2 is the last edge
at which either can transfer, and edge 3 drops the packets inside the node. As
for the core reset, a fall inside the setup window of edge 1 may move each edge
one later. A write waiting at the bridge is treated as section 6 states. The request and
grant ports, the locks, the counters and a pending seed are not affected.
``ring_in_ready`` rises within three ``ring_clk`` edges after ``ring_rst_n``
rises, and the first packet taken is handled normally, with the shadow copies of
section 9.3.

11.4 Both resets
----------------

When both resets are applied, each domain behaves as in its section above,
in either order of assertion and release. The ring answers writes with retry
until the core's initialization has ended.


12. Scan
========

``scan_en`` must be 0 in mode func. In mode shift both clocks run at 10 ns and
``scan_en`` is 1. The RTL has no scan function, and ``scan_out`` is 0 there. The
eight chains exist only in the layout netlist, where chain i runs from
``scan_in[i]`` to ``scan_out[i]``.
