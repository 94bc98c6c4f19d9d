.. -----------------------------------------------------------------------------
.. specification.rst    Lock unit design specification
.. -----------------------------------------------------------------------------

=========================
Sigulda-LCU Specification
=========================


1. Design
=========

Sigulda-LCU is the cache-line lock and conflict-queue unit of one slice of a
storage DPU's write cache. The write cache has eight slices with one unit each.
The unit keeps a lock entry for each of the slice's 4,096 cache frames of 4 KB
and serializes the host and media I/Os that touch one frame. An acquire of a
free frame is granted at once. A conflicting acquire is parked in a wait list,
and a release hands the frame on in FIFO order, either to one writer or to every
consecutive reader.

Four request ports take acquires and releases from the slice's tag pipelines.
A 4x8 switch carries them to eight lock banks, each a read-modify-write pipeline
on a 256x64 SRAM that holds two frame entries in a word. Parked acquires wait in
linked lists in four 256x32 SRAMs, which together hold a pool of 1,024 slots.
Wakeup engines, called walkers, walk a list after the release that frees its
frame. Four grant ports return the answers. A register ring on a separate clock
carries status, counters and the bank hash seed, and is daisy-chained through
the neighbouring slices.

The block is the level ``lcu`` with top module ``lcu_top``. It is built flat in
ASAP7 at 850 MHz from 76,535 standard cells (synthesis of release 1.5's
sources) and twelve SRAM macros (eight ``fakeram_256x64`` and four
``fakeram7_256x32``). No unit is hardened
separately, because a flat level of this size routes in minutes and a partition
would only add port budgets. The behaviour seen at the ports and registers is
defined in the Interface Specification, which is complete enough to verify from.


2. Units
========

Each unit is one module. The floorplan, the constraints and the sign-off
configuration find instances by the names in the table below, so these names
are fixed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 10

   * - Unit
     - Module
     - Instance in ``lcu_top``
     - Copies
   * - Reset synchronizers
     - ``lcu_reset_sync``
     - ``u_reset_core``, ``u_reset_ring``
     - 2
   * - Ingress
     - ``lcu_ingress``
     - ``g_port[i].u_ingress``
     - 4
   * - Request switch
     - ``lcu_switch``
     - ``u_switch``
     - 1
   * - Lock bank
     - ``lcu_bank``
     - ``g_bank[b].u_bank``
     - 8
   * - Bank SRAM
     - ``lcu_sram_256x64``
     - ``g_bank[b].u_bank.u_sram``
     - 8
   * - Wait controller
     - ``lcu_wait_ctrl``
     - ``g_wait[m].u_wait``
     - 4
   * - Wait SRAM
     - ``lcu_sram_256x32``
     - ``g_wait[m].u_wait.u_sram``
     - 4
   * - Free-list manager
     - ``lcu_free_list``
     - ``u_free_list``
     - 1
   * - Walker
     - ``lcu_walker``
     - ``g_walker[w].u_walker``
     - ``WALKERS``
   * - Job switch
     - ``lcu_job_switch``
     - ``u_job_switch``
     - 1
   * - Grant switch
     - ``lcu_grant_switch``
     - ``u_grant_switch``
     - 1
   * - Ring node
     - ``lcu_ring_node``
     - ``u_ring_node``
     - 1
   * - Ring bridge
     - ``lcu_ring_bridge``
     - ``u_ring_bridge``
     - 1
   * - Core registers
     - ``lcu_regs``
     - ``u_regs``
     - 1

Kit cells and macros sit behind wrappers. The SRAM wrappers instantiate the
macro as ``u_macro``. ``lcu_clock_gate`` instantiates ``ICGx1_ASAP7_75t_R`` with
its test enable on ``scan_en``. ``lcu_sync`` is a two-flop synchronizer of
parameter width ``WIDTH``, and ``lcu_reset_sync`` turns an asynchronous
active-low reset input into a synchronous active-high reset of its clock.

The parameter ``WALKERS`` sets the number of walkers. Four were planned and
two to four accepted, and the first synthesis put two nearest 50,000 cells.
The top takes two only and stops the elaboration on any other value, because
the walk parity of section 6.3 keeps exactly two walks apart at the wait
controllers.


3. Ports
========

All data ports use valid/ready, and a transfer takes place in a cycle in which
both are high. The ports are listed below with the die edge that carries their
pins. Their behaviour is given in the Interface Specification.

=============================================  =========  ========  ============  =====
Port                                           Direction  Width     Clock         Edge
=============================================  =========  ========  ============  =====
``clk``, ``rst_n``                             in         1 each                  west
``req<N>_valid``, ``req<N>_data``, N = 0 to 3  in         1, 48     ``clk``       west
``req<N>_ready``                               out        1         ``clk``       west
``gnt<N>_valid``, ``gnt<N>_data``              out        1, 32     ``clk``       west
``gnt<N>_ready``                               in         1         ``clk``       west
``ring_clk``, ``ring_rst_n``                   in         1 each                  north
``ring_in_valid``, ``ring_in_data``            in         1, 44     ``ring_clk``  north
``ring_in_ready``                              out        1         ``ring_clk``  north
``ring_out_valid``, ``ring_out_data``          out        1, 44     ``ring_clk``  north
``ring_out_ready``                             in         1         ``ring_clk``  north
``scan_en``, ``scan_in``                       in         1, 8                    south
``scan_out``                                   out        8                       south
=============================================  =========  ========  ============  =====

Each request, grant and ring port is registered next to its pin. In the RTL
``scan_in`` is unused and ``scan_out`` is tied to zero, because the chains are
stitched in layout.


4. Field Layouts
================

4.1 Request word
----------------

The request word on ``req<N>_data`` has the fields below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
11:0     frame     Cache frame number
13:12    op        0 acquire shared, 1 acquire exclusive, 2 release shared,
                   3 release exclusive
29:14    tag       I/O tag, returned in the grant
32:30    source    Requesting source, kept with a parked acquire
47:33    reserved  Ignored
=======  ========  ==========================================================

4.2 Grant word
--------------

The grant word on ``gnt<N>_data`` (type ``grant_t``) has the fields below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
15:0     tag       Tag of the acquire
27:16    frame     Frame of the acquire
29:28    status    0 granted shared, 1 granted exclusive, 2 refused busy
30       waited    1 when the acquire had been parked
31       reserved  0
=======  ========  ==========================================================

4.3 Frame entry and bank word
-----------------------------

A frame entry (type ``entry_t``) fills 32 bits, as shown below. A bank word
holds two entries, the entry with ``frame[3]`` = 0 in bits 31:0 and the one with
``frame[3]`` = 1 in bits 63:32. Both entries of a word are always read and
written together.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
31       writer    An exclusive holder exists
30:22    readers   Number of shared holders, at most 511
21       queued    The wait list is not empty
20       handoff   A walk of the list has been dispatched and not ended
19:10    head      Slot of the oldest waiter
9:0      tail      Allocated empty slot that ends the list
=======  ========  ==========================================================

4.4 Wait slot
-------------

A wait slot (type ``slot_t``) fills one 32-bit word of a wait SRAM, as shown
below. A slot number has 10 bits, with the macro number in bits 9:8 and the
word address in bits 7:0.

=======  =========  =========================================================
Bits     Field      Meaning
=======  =========  =========================================================
31:22    next       Next slot of the list
21:6     tag        I/O tag of the waiter
5        exclusive  The waiter asked for exclusive access
4:3      port       Grant port of the waiter
2:0      source     Source of the waiter
=======  =========  =========================================================

4.5 Ring packet
---------------

A ring packet (type ``packet_t``) has 44 bits, as shown below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
43       response  0 request, 1 response
42       status    In a response, 0 done and 1 retry
41:39    hops      Nodes still to pass before the addressed one
38       write     0 read, 1 write
37:32    address   Register address
31:0     data      Write data, or read data in a response
=======  ========  ==========================================================


5. Lock Banks
=============

5.1 Bank mapping
----------------

The bank of a frame is computed from the frame and the seed register by
``lcu_pkg::bank_of``. With ``m = frame[11:3] ^ seed[8:0]`` it is::

    bank = frame[2:0] ^ m[2:0] ^ m[5:3] ^ m[8:6] ^ seed[11:9]

The index within the bank is ``frame[11:3]``, the word address is
``frame[11:4]`` and ``frame[3]`` selects the entry within the word. For a fixed
index, ``frame[2:0]`` enters the bank number only through an XOR, so the mapping
from frame to bank and index is a bijection for every seed. Seed bits 31:12 are
stored and have no effect.

5.2 Pipeline
------------

Each bank takes at most one operation a cycle through the stages below.

=========  ==================================================================
Stage      Work
=========  ==================================================================
Issue      Selects the oldest operation that can issue and loads the Issue
           register, which drives the SRAM address. The request switch loads a
           port request straight into this register when the bank has nothing
           queued.
Memory     SRAM read of the word. The read data is registered at the end of
           the cycle.
Update     Compares the word address with the dirty word buffer, takes the word
           from the buffer on a hit or from the read data register otherwise,
           applies the operation to the entry, writes the whole word into the
           buffer and registers the outcome.
Outcome    Sends the grant into its outbox lane, the slot write to its wait
           controller, a job to the job buffer or a result to a walker, and
           the event pulses to the core registers.
=========  ==================================================================

The compare, the forward and the entry update close in one cycle on registered
data. This loop is the bank's critical path, and it can't be pipelined without
breaking lock order. The compare uses the word address because the two entries
of a word are written together.

5.3 Dirty word buffer
---------------------

The SRAM has a single port, so updated words wait in a dirty word buffer of
twelve entries. The buffer is the single forwarding source of the pipeline.
Each entry loads by halves. An Update that hits an entry loads only the half of
its frame, and the other half keeps its value, while a new entry loads the
other half from the read data register. An entry is
written back to the SRAM in a cycle in which the Issue register is empty, and
never while an operation in Issue, Memory or Update matches its word. Issue
stalls when the buffer can't take a new word for each operation in flight.

A bank on distinct words sustains one operation every two cycles (a read and a
write-back), while the four ports can bring it four in one cycle and four more
every cycle after. No buffer size covers that, so the ports are admitted by
the banks' occupancy (section 5.6).

5.4 Queues and issue
--------------------

Each bank has two queues. Port requests wait in the request switch, in a
fall-through queue of eight entries for each bank that takes up to four requests
a cycle, lower port first. A port may pass its request to the switch only when
the registered free count of the target bank's queue is at least four, so all
arrivals of one cycle are taken together. Walker operations wait in a queue of
four entries in the bank, which takes up to ``WALKERS`` operations a cycle and
signals room when at least ``WALKERS`` entries are free. Four entries are
enough because the walker queue never held more than two operations in the
testbench's workload over seeds 0 to 45, and seven of eight in the hand-off
run, where the walkers still grant one waiter every two cycles with four. Two
entries let seed 13 of the workload fall to 1.85 requests a cycle (run 025).

Issue takes the older of the two queue heads, and a port request is older than a
walker operation that arrived in the same cycle. Each walker queue entry records
how many port requests were ahead of it when it arrived and counts them down as
they issue, so the walker head is older when its count is zero. A port request
that can't issue lets walker operations pass, so that a blocked request never
holds back the walk that would free it.

An operation issues only when its outcome has room, as shown below.

=================  ==========================================================
Operation          Needs
=================  ==========================================================
Acquire            Room in the outbox lane of its port, room in the slot write
                   queue, and two unreserved slots in the bank's slot buffer
                   unless the pool is exhausted
Release            A free job buffer entry
Walker grant       Room in the outbox lane of the waiter's port
Walker end         Nothing, because a new job goes back to the walker that
                   sent the end
=================  ==========================================================

A grant port held not ready therefore stalls the operations that need room in
its lanes and the port requests queued behind them. For this reason the
Interface Specification, section 8, requires each grant port to keep accepting.

Outbox lanes, the job buffer and the slot write queue count operations in flight
as credits. Their sizes are listed below.

====================  =======  ================================================
Resource              Entries  Use
====================  =======  ================================================
Outbox lane           5        One for each grant port, fall-through to the
                               grant switch
Job buffer            4        Walk jobs waiting for a walker
Slot write queue      9        Slot writes waiting for their wait controller
Slot buffer           16       Free slots fetched from the free lists
====================  =======  ================================================

A credit is held from Issue until the edge after Update, or until the grant
switch takes the grant, so operations issued one a cycle hold three or four
credits at once. The outbox lane of five and the job buffer of four let a port
that sends every cycle to one bank, and releases one a cycle, issue back to
back. Acquires issued one a cycle hold six slots and three slot write entries,
and a parked acquire keeps up to two slots and one entry until the free lists
and its wait controller catch up, so the slot buffer of sixteen leaves room
for a burst behind parked acquires while the free lists refill it. Under
heavier parking an acquire can wait for its two slots (Release Notes,
section 6). The slot write queue of nine lets the request admission (section
5.6) give a burst of four places while three acquires are in flight and no
write waits.

5.5 Entry update
----------------

The Update stage applies the rules below to the entry ``e`` of the frame. The
slot buffer offers the free slots ``s0`` and ``s1``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Operation
     - Condition
     - Effect
   * - Acquire exclusive
     - No writer, no readers and not queued
     - Grant exclusive, set writer
   * - Acquire shared
     - No writer, readers below 511 and not queued
     - Grant shared, readers plus one
   * - Acquire, first waiter
     - Not granted and not queued
     - Write slot ``s0`` with ``next = s1`` and the waiter, head ``s0``, tail
       ``s1``, set queued
   * - Acquire, later waiter
     - Not granted and queued
     - Write slot ``e.tail`` with ``next = s0`` and the waiter, tail ``s0``
   * - Acquire, no slots
     - Not granted and too few slots (only on an exhausted pool)
     - Grant word with status busy
   * - Release exclusive
     - Writer set
     - Clear writer
   * - Release shared
     - Readers above zero
     - Readers minus one
   * - Invalid release
     - Otherwise
     - No change, release error event
   * - Walker grant
     - Slot is ``e.head``, and for a writer no holder and first slot of the
       walk, for a reader no writer and readers below 511
     - Set writer or readers plus one, head becomes the waiter's next, grant
       with waited set into the waiter's lane, wakeup event
   * - Walker end, list empty
     - ``e.head == e.tail``
     - Clear queued and handoff
   * - Walker end, list not empty
     - Frame free, or reason tail or count full with no writer and readers
       below 511
     - New job to the same walker, handoff stays set
   * - Walker end, otherwise
     -
     - Clear handoff

After a valid release the bank dispatches a job when the frame has waiters,
handoff is clear, and either the frame is now free or the reader count fell from 511 to
510. It sets handoff. A job holds the bank, the frame, the head, the tail and
whether a writer may be granted (the frame is free). A walker grant answers its
walker with a result carrying granted or refused. A walker end answers with the
list-empty flag and any new job.

5.6 Request admission
---------------------

Each bank registers its occupancy after every edge: its dirty words and the
operations in Issue, Memory and Update, or the full count while a write-back
reservation is pending. The request ports' ready registers are loaded from it.
Requests accepted while ready is high reach the ingress buffers one edge later
and issue from the edge after that, behind at most two operations that issue
in between. A burst of ``n`` requests to one bank therefore issues back to back,
with a free dirty entry for every operation and no reserved write-back, when

    occupancy + 2 + n <= 12, that is n <= 10 - occupancy.

Each acquire also claims an entry of its bank's slot write queue from Issue
until its Update, and keeps it when it parks until its wait controller takes
the write. A bank issues an acquire only while fewer than nine entries are
claimed. Each bank registers its claims after every edge as well, and a burst
of ``n`` acquires issues without waiting for an entry when

    claims + 2 + n <= 9, that is n <= 7 - claims.

A bank with three acquires in flight and no waiting write therefore still
gives four places. While a bank's slot writes wait behind two walks on their
wait SRAM (section 6.2), its claims stay high and the ports are held, and
every acquire that they take afterwards issues at once.

The ports are given as many places as the fullest bank allows by either rule,
at most four. A pointer hands the places to the ports in turn and moves past
the ports that had the last places, so with fewer than four places each port
is ready in turn. No port is ready while a bank holds a write-back reservation, so that
admitted requests never meet the Issue bubble that it leaves.

The size of the buffer sets how often the ports are held back. The sustained
throughput of the testbench's workload is listed below for three sizes, as the
lowest and highest figure over the seeds named (run 017).

=============  ==================  ==========
Dirty entries  Requests a cycle    Seeds
=============  ==================  ==========
10             2.08 to 2.40        1 to 10
12             2.14 to 2.68        0 to 45
14             1.78 to 2.90 (1)    1 to 10
=============  ==================  ==========

(1) With the pointer of a first version, which moved every cycle and could
starve a port whose offers followed its period.

Four entries with no admission gave 3.2 but missed the latency limit under
bursts. Twelve entries keep the workload above the specification's two
requests a cycle on every seed tried, by a third on most. With the deeper outbox lanes, job buffer, slot
buffer and slot write queue they take the synthesized block from 85,572 cells
to about 107,000 (run 017).


6. Wait Lists and Walkers
=========================

6.1 Slot pool and free lists
----------------------------

The four wait SRAMs form one pool of 1,024 slots. A non-empty wait list ends in
an allocated empty tail slot, so that an enqueue is one write that fills the old
tail and links a new one. The first waiter of a frame takes two slots, and a
list of n waiters holds n + 1 slots. When a list empties, its tail slot is
freed.

The free slots form four linked free lists, one started in each macro. Each is
popped at its head and pushed at its tail and keeps at least one slot. A pop
reads the head slot through its wait controller, and the slot's next becomes the
new head. The lists are popped in turn, which supplies up to two slots a cycle.
Popped slots wait in an output buffer of eight, and each goes to a bank whose
slot buffer wants one, round robin, one slot a cycle for each bank. A walker returns its granted slots as one linked
chain with one write that links the chain to the tail of a free list. The tail
moves to the end of the chain when the controller takes that write, and a pushed
slot can be popped only after that.

The pool is exhausted when every free list holds one slot, the output buffer is
empty and no pop is in flight. Up to 128 slots sit in bank slot buffers and four
stay in the free lists, so the wait lists can always grow to 892 slots before an
acquire is refused.

6.2 Wait controllers
--------------------

A wait controller executes one command a cycle on its SRAM. Its arbiter takes
it from the walkers' reads, the holding registers of the eight banks' slot
writes and one free-list command, and drives the SRAM pins in the same cycle. A
walker read goes first, because a step of a walk leaves no spare cycle (section
6.3). A slot write takes the other cycles, one a cycle from the banks, round
robin, and the free-list command takes the cycles left. One walk on a macro
leaves every other cycle to slot writes. Two walks on one macro leave none, so
the slot writes of the banks for that macro wait in their slot write queues,
and the writes queued behind them wait too, until a walk moves to another
macro or ends.

A bank whose slot writes wait goes on issuing. An acquire that is granted at
once writes no slot, so it is granted at edge 5 after its acceptance as on an
idle bank, and a parked acquire queues its write behind the others. When the
claims on its slot write queue leave fewer places than a burst needs, the
request admission holds the ports not ready (section 5.6) until the writes
move. The free-list manager pops and links at the other macros meanwhile. Read
data is broadcast in the next cycle with an owner number (0 or 1 for a walker,
2 for the free-list manager).

6.3 Walk protocol
-----------------

A walk proceeds as follows.

1. A walker takes a job when idle and starts at the job's head slot.
2. If the current slot is the job's tail, the walker ends the walk with reason
   tail.
3. Otherwise it reads the slot. A writer is granted only as the first slot of a
   walk on a free frame, and the walk then ends with reason writer granted. A
   writer found elsewhere ends the walk with reason writer waits.
4. A reader is granted and the walker moves to its next slot, issuing that read
   in the cycle the data arrives, so that it grants one waiter every two cycles.
5. The walker sends at most one operation every two cycles, and only when the
   target bank's walker queue has room. It counts grants in flight. A refused
   grant stops the reads, and all later results of that walk are refusals too.
   Once all results are in, the walker ends the walk with reason count full.
6. The end operation is sent only after the results of all grants have returned.
   The granted slots form a chain. If the end result reports an empty list, the
   chain is extended by the tail slot. The walker pushes the chain in one push
   and continues with the new job, or goes idle.

A step of a walk takes exactly two cycles and leaves no spare cycle, so a
walker read must never wait at a wait controller. A phase bit that toggles
every cycle divides the cycles into two parities, and a walker offers its reads
only in the cycles of its walk's parity. A walk takes its parity as it starts:
the other parity when the other walker is reading, and otherwise the parity of
the next cycle, walker 0 choosing first when both start in one cycle. The two
reading walks are therefore always of different parity, at most one walker read
reaches a controller in a cycle, and it goes ahead of every other command
(section 6.2). A third walker would share a parity with one of the two, and
walks of one parity whose slots lie in one macro would meet there.

6.4 Ordering rules
------------------

Two rules keep a walk correct when operations overtake each other.

- A bank releases a job to the walkers, from its job buffer or in an end result,
  only after all slot writes that it queued before that job have been taken by
  their wait controllers, which write them in the same cycle. A walker
  therefore never reads a slot before the write that fills it, and a pushed
  free slot is popped only after its linking write was taken.
- Each walker grant carries its slot and is refused unless the slot is the
  list's head. A reader refused at the maximum count therefore stays at the head,
  and the end operation with reason count full dispatches a new walk as soon as
  the count is below 511.

6.5 Protocol models
-------------------

The hand-off protocol is checked by two Murphi models at the smallest size at
which requests collide. ``model/lcu_messages.m`` models the messages between
banks, wait controllers, free lists and walkers, and treats an unexpected
message as an error. ``model/lcu_pipeline.m`` models a bank pipeline cycle by
cycle with its queues, dirty word buffer and only the stalls and bypasses of
section 5. Both check ownership, slot contents, FIFO order and deadlock. Each
model file states in its header what it leaves out. ``make model`` runs them
outside CI (run 003 gives the sizes, state counts and times).

The runs found no error under the rules of this specification. The message
model with two frames and two walkers is explored in full, with its liveness
property (866,078 states). Three hazards planted on
purpose (``make model-hazards``) each give a counterexample, and each trace is a
testbench case:

* a job released to a walker before its bank's earlier slot writes were taken
  lets the walker read an unfilled slot (finding DR-9);
* a walker grant accepted with a slot other than the head after a count-full
  refusal, with a reader release in between, grants out of parking order
  (finding DR-10);
* a write-back while an operation for the same word is in Memory makes Update
  use a stale word.

Writing the models settled these rules. An older walker operation that cannot
issue also holds back a younger port request. A refusal makes the end reason
COUNT_FULL. The whole end result, not only its new job, waits for the bank's
earlier slot writes. A grant that a walker has formed when a refusal arrives is
still sent and is refused. Issue needs as many free buffer entries as the
operations in Issue, Memory and Update plus the new one. An operation short of
one entry holds Issue two cycles after it, so the Issue register is empty in its
own Update cycle, and it takes the entry that is written back in that cycle.
The operations behind it count that write-back as free. An entry written back
is chosen a cycle ahead, so with four or more entries at least two are
eligible when an operation in Update misses a full buffer. The pipeline model
cuts the buffer to two entries over two words and has no request admission, so
it does not check the latency limit or the admission rule of section 5.6. The
testbench does (``collision`` run).


7. Latency and Throughput
=========================

An uncontended acquire is defined in the Interface Specification, section 7.
Edge 0 is the clock edge that accepts it, and the table below gives the
register loaded at each later edge.

=====  ====================================================================
Edge   Register
=====  ====================================================================
0      Ingress buffer
1      Issue register, which drives the SRAM address
2      SRAM samples the address
3      Read data register
4      Update result and outcome, grant at the lane head
5      Grant output register (``gnt<N>_valid``)
=====  ====================================================================

The grant is valid five cycles after acceptance when no request of a lower
port in that cycle goes to its bank. When four ports send
uncontended acquires to one bank in the same cycle, the fourth issues three
cycles after the first and is granted at edge 8, which meets the specification's
limit of eight cycles. Request admission (section 5.6) makes sure that such a
burst finds its dirty entries, however many words the operations before it
left in the buffer. For example, port 0 sending acquires on words a, b and c in
cycles 0 to 2 and on b again in cycle 3, then four ports sending acquires on
fresh words of the same bank in cycle 4, are granted at edges 5, 6, 7 and 8
after their acceptance (finding DR-15). When a bank is too full, the ports are
held not ready, and the latency counts from the cycle in which they accept.

Under uniform traffic of two requests a cycle each of the eight banks sees 0.25
operations a cycle. A bank sustains 0.5 operations a cycle on distinct words
(one read cycle and one write-back cycle each) and up to one on a repeated word,
so the banks run at half load at the specification's throughput. Admission
holds the ports back when a bank's buffer runs full, which caps the testbench's
workload at 2.14 to 2.68 requests a cycle over its seeds (section 5.6). Walker
operations add the share of requests that conflict. A walker grants one waiter
every two cycles, and the two walkers run in parallel (section 6.3).


8. Clock Domains and Modes
==========================

The core clock ``clk`` runs all units except the ring node, which runs on
``ring_clk``. The ring bridge has one half in each domain. The two clocks are
asynchronous, and they meet only in the bridge's two handshakes and in the
reset synchronizers. Each handshake holds its data stable and passes only its
control bits through ``lcu_sync``.

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at the
ring clock's period and ``scan_en`` is high. Full scan uses eight chains. Chains
0 to 6 hold ``clk`` registers balanced by count and chain 7 holds ``ring_clk``
registers. No chain mixes clocks or ends on the first stage of a synchronizer.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Each chain is ordered by
clock tree leaf, so consecutive registers share a leaf wherever they can and
the links see little clock skew. The leaves follow a depth-first walk of the
tree, so a link that leaves one leaf mostly reaches another of the same parent
buffer.

Clock gates (``lcu_clock_gate``) gate the register groups of the banks, the
request switch and the ring node that load under an enable, one gate for each
entry or word, so that these registers keep their value without a feedback
multiplexer. Their test enable is ``scan_en``, so the gated clocks run during
shift. A register that counts or clears under a condition (pointers, counts,
walker queue ages, job buffer waits) stays on the free clock, as do the walkers,
the ingress buffers and the grant switch. The gated groups are listed below.

=======================  ==========================================  =========
Unit                     Group                                       Gates
=======================  ==========================================  =========
Bank                     Dirty word buffer entry, each half          24
Bank                     Outbox lane entry                           20
Bank                     Slot buffer entry                           16
Bank                     Slot write queue entry                      9
Bank                     Walker queue entry                          4
Bank                     Job buffer entry                            4
Bank                     Read data register                          1
Request switch           Port queue entry                            64
Ring node                Shadow register                             11
=======================  ==========================================  =========


9. Resets
=========

Each domain has its own reset input (``rst_n`` and ``ring_rst_n``, active low).
``lcu_reset_sync`` synchronizes it into a synchronous active-high reset of its
own domain. Each domain also sees the other's reset through a synchronizer.
The synchronized reset rises after the second edge and clears the domain at the
third, so the domain's control outputs are gated with it. No port can then
transfer at the edge that clears the logic behind it.

A core reset clears the locks, wait lists, counters and the seed. After it ends,
the free-list manager runs a 256-cycle initialization in which each bank
clears one word of its SRAM a cycle and each wait controller links its 256 slots
into a free list. The request ports become ready only after that. A ring reset
clears the ring node and the ring half of the bridge, and leaves the locks
alone. Each half of the bridge is held idle while its own reset or the other
domain's synchronized reset is active, so a reset of either domain alone returns
both halves to idle and never replays or splits a transfer.

Each reset input must be held low for at least 8 ring clock periods (80 ns)
with both clocks running. The worst case is a reset of one domain alone, which
must be seen by the other domain and must let the other half's idle state reach
back before it ends. A two-flop synchronizer takes at most two periods of its
receiving clock, and holding a half idle takes one register. The chain of events
is shown below for each reset alone, in periods of the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - Core reset alone
     - Ring reset alone
   * - Reset through the synchronizer of its domain
     - 2 clk
     - 2 ring_clk
   * - Reset through the other domain's synchronizer
     - 2 ring_clk
     - 2 clk
   * - Other half held idle
     - 1 ring_clk
     - 1 clk
   * - Idle control bits back through the synchronizer
     - 2 clk
     - 2 ring_clk
   * - Total in ``func``
     - 4.7 + 30 = 34.7 ns
     - 40 + 3.5 = 43.5 ns
   * - Total in ``shift``
     - 70 ns
     - 70 ns

Eight ring clock periods cover the longest chain, 43.5 ns in ``func``, with
36.5 ns to spare, and the 70 ns of ``shift`` with 10 ns to spare. When both
resets are applied together each half is reset directly, and the same chains
bound the time until both sides have settled.


10. Register Ring and Registers
===============================

10.1 Ring node
--------------

The ring node holds an input skid buffer of two packets and an output register,
and passes a packet from ``ring_in`` to ``ring_out`` in one ring clock cycle.
Responses pass unchanged. A request whose hop count is not zero passes with the
count lowered by one. A request with a hop count of zero is served by this node.
A read is answered at once from shadow copies of the registers in the ring
domain, which the core refreshes through the bridge. A write goes to the core
through the bridge, ``ring_in_ready`` stays low while it waits, and the response
leaves once the core has taken it. A write that finds the core in reset or
initialization is answered with the retry status. The node is not ready during
the ring reset.

The core refreshes the shadows round robin, so that each register is refreshed
at least once every 100 ring clock cycles while the core is out of reset.

10.2 Register map
-----------------

The registers are listed below. Addresses 0x0C to 0x3F are unmapped.

=======  ===========  ======  ====================================================
Address  Name         Access  Content
=======  ===========  ======  ====================================================
0x00     ID           RO      0x4C435501
0x01     STATUS       RO      Bit 0 init done, bit 1 seed pending, bit 2 idle
0x02     SEED         RW      Bank hash seed
0x03     HELD         RO      Holds granted and not released
0x04     WAITING      RO      Parked acquires
0x05     FREE_SLOTS   RO      Free slots outside the banks
0x06     ACQUIRES     RO      Acquires issued at the banks
0x07     GRANTS       RO      Acquires granted at once
0x08     WAKEUPS      RO      Acquires granted by walkers
0x09     BUSY         RO      Acquires refused busy
0x0A     RELEASES     RO      Valid releases
0x0B     REL_ERRORS   RO      Invalid releases
=======  ===========  ======  ====================================================

A write to SEED sets a pending seed, which is applied, and then read back, only
when the unit is idle. Idle means that no frame is held or awaited (HELD and
WAITING are zero) and that all ingress buffers, queues, banks, walkers, the
free-list manager and the grant switch are idle. The counters are 32 bits wide,
wrap, and are cleared by a core reset.


11. Floorplan
=============

11.1 Outline
------------

The core is a rectangle of aspect between 1:1 and 1.5:1 at 56% starting
utilization, counted as the scan-inserted cell area plus the macro area over the
core area. The outline is fixed at RTL freeze. The first freeze sized it from
the first synthesis (a die of 198.936 x 199.800 um, release 1.5 and earlier).
The second freeze, at release 1.5's sources, sizes it again from the figures
below, measured on the synthesized netlist of run 025 after the scan swap.

===================================  ================
Quantity                             Value
===================================  ================
Standard cells after the scan swap   15,669.6 um2
Macros (section 13.1)                7,022.4 um2
Cells and macros                     22,692.0 um2
Core at 56%                          40,521 um2
Core margin on each side             2.16 um
===================================  ================

The aspect follows the data flow. Requests enter on the west edge and their
words cross the core from west to east, from the switch to the banks and back
from the banks to the grant switch. The banks also pass the slot request chain
from one to the next. These horizontal paths were the worst setup paths of the
first outline, and its routing overflow after the first routes lay in the band
between the two macro rows. The macro rows need 158.7 um of width for the
macros, their least channels, the gaps between pairs and the west band (section
11.2), so the core is made narrower and taller than square, at about 1.26:1.
The horizontal paths get 15 um shorter, the band between the rows gets 30 um
more height, and each row keeps 20.8 um to widen its bank channels. At 1.5:1 a
row would keep only 5.7 um.

The core height is a whole number of 0.27 um rows, and the row count is 4 mod 8
so that the flipped north macros stand flush with the core's top edge with
their M4 pins on track. The core width is a whole number of 0.054 um sites.
Both are rounded to the nearest such value that keeps the utilization at 56%.

==========================  ==========================  ==============
Quantity                    Value                       Grid
==========================  ==========================  ==============
Core                        179.496 x 225.720 um        3,324 sites, 836 rows
Core area                   40,515.8 um2
Die                         183.816 x 230.040 um
Die area                    42,285.0 um2
Aspect                      1.258:1
Starting utilization        56.01%
==========================  ==========================  ==============

The die is 6.4% larger than the first outline's 39,747.4 um2. The starting
utilization is counted by the layout check on the floorplan's own netlist, so it
moves with synthesis while the outline stays fixed.

11.2 Macros
-----------

The macros stand in two rows, flush with the north and south core edges and
packed towards the east edge, because the west edge carries the ports and their
logic. Each row holds two mirrored pairs of bank macros and, between them, one
mirrored pair of wait macros, so that the walkers and the free-list manager,
which read all four wait macros and take work from all eight banks, stand in the
middle of the core. Banks 0, 1, 4 and 5 stand next to the west band, which holds
the switch and the grant switch. The pins of a macro lie on its west edge in M4,
so the two macros of a pair face each other across a channel, and macros are
placed only in the N, FN, S and FS orientations. Two pairs stand back to back
with only their halos between them, because their outer edges carry no signal
pins.

The least width of a channel follows from the nets that must leave it
vertically, on M3, M5 and M7, at the channel's mouth. After the global-route
adjustments and the power straps these layers give about 52 tracks per um, and a
mouth is planned at half of that, so that the logic placed in the channel keeps
the other half. Each macro keeps a 2.16 um halo free of rows, and a 2.16 um
strip in front of its pin edge is kept free of global placement for the hold
buffers of its inputs. No M5 strap may cross such a strip, because the strip
has rows and a strap's via stacks on every rail there block the M4 tracks on
which the pins leave.

==============  =========  ==============  ==============  ============
Channel         Nets out   Routing width   With halos      Planned
==============  =========  ==============  ==============  ============
Bank pair       278        10.7 um         15.0 um         15.12 um
Wait pair       150        5.8 um          10.1 um         10.80 um
==============  =========  ==============  ==============  ============

The west band holds the ingress buffers, the switch, the grant switch, the ring
node, the bridge, the registers and the reset synchronizers, 2,581 um2 of cells
after the scan swap. It is sized for these at 45% density rather than the core's
56%, because all 338 port pins and the switch's fan-out to eight banks start
there, which gives 25.38 um of rows, with bank 0's halo beyond them. The width
that is left after the west band, the macros, the least channels and the
back-to-back gaps goes in equal parts to the two bank channels, whose logic is
the bank's own SRAM interface. Each macro is then moved by the fewest whole
sites that keep the M5 straps off its pin strip. The places that result are
shown below, in um from the die's south-west corner.

==============  ================  ============  ==============  ========
Macro           Instance          x             Orientation     Row
==============  ================  ============  ==============  ========
Bank 0          ``g_bank[0]``     29.700        FN              south
Bank 1          ``g_bank[1]``     69.390        N               south
Wait 0          ``g_wait[0]``     91.908        FN              south
Wait 1          ``g_wait[1]``     111.078       N               south
Bank 2          ``g_bank[2]``     124.308       FN              south
Bank 3          ``g_bank[3]``     164.916       N               south
Bank 4 to 7     as 0 to 3         as 0 to 3     S and FS        north
==============  ================  ============  ==============  ========

The south row stands at y = 2.160 um and the north row at y = 185.880 um. This
gives bank channels of 22.97 and 23.89 um, a wait channel of 10.81 um and gaps
of 5.80 and 4.87 um between the pairs. The band between the rows is 137.4 um
high.

11.3 Logic placement
--------------------

The rest of each bank pipeline lies in the middle band next to its channel. The
walkers and the free-list manager stand in the middle band between the two
pairs of wait macros. The ingress, the request switch and the grant switch fill
the west band next to their pins. The ring node and the bridge stand in the
north-west corner next to the ring pins. No region or fence holds a unit, so
placement is free to follow the nets.

11.4 Pins
---------

Request and grant pins lie on the west edge, grouped by port, and spread over
the height of the band between the macro rows (0.408 um apart), so that no
port's logic is drawn into the pockets beside the macro rows. The groups follow each other from north to south in the
order below. Within a group the pins run from the valid pin through the data
bits, from bit 0 upward, to the ready pin.

=====  ====================================================  =====
Order  Group                                                 Count
=====  ====================================================  =====
1      ``req0_valid``, ``req0_data[47:0]``, ``req0_ready``   50
2      ``gnt0_valid``, ``gnt0_data[31:0]``, ``gnt0_ready``   34
3      ``req1_valid``, ``req1_data[47:0]``, ``req1_ready``   50
4      ``gnt1_valid``, ``gnt1_data[31:0]``, ``gnt1_ready``   34
5      ``clk``, ``rst_n``                                    2
6      ``req2_valid``, ``req2_data[47:0]``, ``req2_ready``   50
7      ``gnt2_valid``, ``gnt2_data[31:0]``, ``gnt2_ready``   34
8      ``req3_valid``, ``req3_data[47:0]``, ``req3_ready``   50
9      ``gnt3_valid``, ``gnt3_data[31:0]``, ``gnt3_ready``   34
=====  ====================================================  =====

The 94 ring pins lie on the north edge along the west band, running east from
the west corner with ``ring_clk`` and ``ring_rst_n`` first, then the ``ring_in``
group and the ``ring_out`` group, each ordered as above. The 17 scan pins lie on
the south edge along the west band, running east from ``scan_en`` through the
pairs ``scan_in[i]``, ``scan_out[i]`` in chain order. These pins are M5, four
tracks apart, and step past the M5 straps of the power grid, so that each
can drop into the core on its own track.

11.5 Power grid and layers
--------------------------

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps at a 5.4 um pitch, and a mesh on M7, M8 and M9 at a 10.8 um pitch, fed
from the M9 straps as block pins. The grid is laid by pitch from the core's
south-west corner, so it follows the outline without other change. Each macro
has its supply pins on M4 rails that span its width, and the core's M5 straps
cross every macro and connect to those rails through a macro grid. A wait macro
is 8.36 um wide, so at the 5.4 um pitch it is crossed by at least one strap of
each supply. Static IR drop is held within 3% on each rail with each 256x64
macro at 1.2 mW and each 256x32 macro at 0.8 mW.

11.6 Clock tree
---------------

Each clock is one tree from its pin (``clk`` on the west edge, ``ring_clk`` on
the north edge), built on the placed
registers and clock gates, with its wires estimated on M5. The clock pins of
the SRAMs are taken off the tree while it is built and joined to the register
tree afterwards, so that they are not balanced as a separate macro tree. Every
clock pin must have a transition of at most 80 ps at the slow corner, and the
tree is mended from 68 ps on at the clock tree stage, since routed wires add
about 10 ps to the worst pin. The clock pin stands in the middle of the west
edge, so the farthest register is about 292 um of Manhattan distance away in
both outlines, and the insertion delay is expected near the first outline's
304 ps.

12. Clocking
============

The clocks of the two modes are listed below.

========  ============  ============  ===========  ========================
Mode      ``clk``       ``ring_clk``  ``scan_en``  Relation
========  ============  ============  ===========  ========================
func      1.176 ns      10 ns         0            asynchronous
shift     10 ns         10 ns         1            asynchronous
========  ============  ============  ===========  ========================

Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes. Setup is
met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast
corners, with a 5% on-chip variation derate on cells and nets. The two SRAM
macros have a typical timing view only, so their arcs carry an extra 10% derate.

``scan_en`` changes only in test, where both clocks run at the 10 ns shift
period. In ``func`` its paths to the scan enables and the clock gates' test
enables are therefore timed against eight core periods (9.408 ns), with hold
at the launch edge, while the scan links stay timed at one core period. A
change of ``scan_en`` must come at least 8.878 ns (9.408 ns less its 530 ps
input budget) before the next rising edge of either clock, which the scan
flush and a monitor in the benches assert.

The crossings between the two clocks are bounded to one ring clock period or
less and excluded from hold checks, because each is a synchronizer input or data
held stable under a synchronized control bit. The reset inputs are asynchronous
and are bounded the same way. Each exception carries its reason in the
constraints.


13. Derived Sizes and Margins
=============================

13.1 Area and core size
-----------------------

The macro areas follow from their abstracts, as shown below.

=================  ===============  ======  ============
Macro              Size (um)        Count   Area (um2)
=================  ===============  ======  ============
fakeram_256x64     16.72 x 42.0     8       5,617.9
fakeram7_256x32    8.36 x 42.0      4       1,404.5
Total                               12      7,022.4
=================  ===============  ======  ============

The first cell estimate is shown below. It only plans the work, and the measured
count of the first synthesis sets ``WALKERS`` and the outline.

==================================================  ======
Units                                               Cells
==================================================  ======
Ingress and request switch with bank queues         9,000
Eight bank pipelines with dirty word buffers        24,000
Wait controllers and free-list manager              5,000
Four walkers                                        6,000
Grant switch                                        3,000
Ring node, bridge, registers and counters           4,000
Total                                               51,000
==================================================  ======

These cells are estimated at about 6,000 um2, so cells and macros take about
13,000 um2. At 56% utilization this needs a core of about 23,200 um2, which is
152 um square or 187 um by 124 um at 1.5:1. The two macro rows take 84 um of the
core height and 83.6 um of its width in each row. At the square outline this
leaves a middle band of about 68 um, and about 68 um across each row for the
three channels, the halos and the west band. The west edge carries 338 pins, one
every 0.45 um along 152 um. The measured figures are set at RTL freeze from the
first synthesis, and the second RTL freeze sets them again from release 1.5's
sources (section 11.1). Hold buffers on the SRAM inputs and the clock trees come on top
at layout, and SLVT cells stay at or below 25% of the cells.

13.2 Port budgets
-----------------

Request and grant ports carry an input delay of 530 ps and an output delay of
590 ps against ``clk``. Ring ports carry 4 ns against ``ring_clk``. Each of
these ports is registered next to its pin, so the budgets below, in ps, cover
only the wire and buffers between the pin and its register.

===========  ======  ========  =====================  ===================
Ports        Period  External  Left after external    Left after 35 ps
                     delay     delay                  uncertainty
===========  ======  ========  =====================  ===================
Request in   1176    530       646                    611
Grant out    1176    590       586                    551
Ring in/out  10000   4000      6000                   5965
===========  ======  ========  =====================  ===================

The input budget runs from the external delay to the
register's setup, and the output budget from the register's clock edge to the
external delay, clock-to-output included.

13.3 SRAM paths
---------------

The SRAM macros have a typical-only timing model, so the figures in this section
are estimates. The clock-to-output of both macros is 0.218 ns in that model, or
240 ps with the 10% derate, and input setup is 55 ps with the derate. The
register-to-register budget of a clock cycle is 1176 - 35 = 1141 ps. A read data
register or a walker request register that takes the SRAM output therefore has
901 ps for the wire and logic after the macro. The walker path crosses the die
from the middle band, so its logic between the SRAM output and the next read
request is kept shallow.

13.4 Update loop
----------------

The Update stage runs from the read data register and the dirty word buffer to
the buffer and the outcome registers in one cycle. With the 5% late derate on
cells and nets, the 1141 ps of the cycle allow 1141 / 1.05 = 1087 ps of nominal
delay for the flop's clock-to-output, the word compare, the forward mux, the
entry update, the buffer write select and the capturing flop's setup. The
measured loop delay is set at RTL freeze from the first synthesis.

13.5 Flow targets
-----------------

Pre-route wire estimates use per-layer resistance and capacitance correlated to
extraction of this block. The flow has two: the placement estimate, on which
the placement and clock tree stages repair, and the global-route estimate, on
which the route stage repairs. On the 1,000 worst routed paths the signed mean
of each path's relative error in estimated wire delay against extraction must
lie within 5% for each of them, and total net capacitance within 10%. The mean
absolute error and the 95th percentile of the absolute error are recorded
beside it, because the placement estimate has one resistance per um in each
direction and can't follow the spread between short and long nets (see the RC
correlation document). The global-route estimate reads the layer of each net,
with the layer values scaled to the extraction. After extraction the routed WNS must be no more than
15 ps worse and no more than 60 ps better than the post-CTS WNS with its margin.
Each stage's setup margin is recorded with its reason in the run records.
