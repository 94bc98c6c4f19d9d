.. -----------------------------------------------------------------------------
.. design_review.rst    Review findings and their fixes
.. -----------------------------------------------------------------------------

=========================
Sigulda-LCU Design Review
=========================


1. Findings
===========

Before design work the plan was checked against the specification by working
concrete cases through it, recomputing its budgets and looking for its hazards.
Each finding below comes with a failing case, and the plan was changed for each.
No limit of the specification was eased. Findings DR-9 to DR-12 came up while
the micro-architecture was worked out and were handled the same way. Finding
DR-15 came up in the testbench after the RTL freeze, findings DR-16, DR-18
and DR-19 in the sign-off command's mutant check, and finding DR-17 while
release 1.5 sized the bank queues from their measured occupancy. Findings DR-20
to DR-26 came from a review of the second outline's floorplan (specification,
section 11) before its layout work, made from the specification and the
floorplan plan alone. Release 1.2 narrowed the
acquires that the fixed latency covers instead of changing the RTL. Release 1.3
restores the definition and changes the RTL (request admission and larger bank
buffers). The bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 13 30 8 24 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Walk job deadlock
     - A burst of releases fills the job buffer while each walker holds an end
       operation whose new job would need room there. No walker takes a job,
       and all banks and request ports stop.
     - high
     - The new job of an end operation goes back to the walker that sent it.
       Only releases need a free job entry.
     - ``model/lcu_messages.m`` (deadlock), ``handoff`` with more hand-offs at
       once than job entries and walkers
   * - DR-2
     - Reader count wraps
     - A writer holds a frame with 600 shared waiters. The walk grants 512
       readers, the 9-bit count wraps to 0, and a writer is granted beside 512
       readers.
     - high
     - A reader grant at 511 is refused and ends the walk. A release from 511
       dispatches again, and a shared acquire at 511 waits.
     - ``readers``, ``model/lcu_messages.m`` with a reduced count width
   * - DR-3
     - Slot supply
     - A bank with one slot takes a first waiter that needs two, and the
       unallocated tail ends up in two lists. A single free list gives one slot
       every two cycles, so bursts were refused busy with 1,000 slots free.
     - high
     - Four free lists popped in turn give two slots a cycle. An acquire issues
       only with two slots in its bank unless the pool is exhausted, and busy
       is sent only then.
     - ``conflict``, ``exhaust``, slot conservation in ``model/lcu_messages.m``
   * - DR-4
     - Walk of an empty list
     - A writer hands the frame to its only waiting reader. The list is empty,
       the walk is dispatched again, and a walker spins for the whole hold.
     - high
     - A re-dispatch needs a non-empty list. Otherwise the handoff bit clears.
     - ``model/lcu_messages.m``, ``handoff`` (frame state and counters)
   * - DR-5
     - Eight-cycle limit
     - Four ports send acquires of free frames to one bank in one cycle. With a
       separate queue register the fourth is granted at edge 9, and walker
       operations that always win delay port requests by hundreds of cycles.
     - high
     - The switch loads an empty bank's Issue register directly. Issue takes
       the oldest operation, port requests first within a cycle.
     - ``collision``, ``workload`` (limit on every uncontended acquire, latency
       histogram), ``model/lcu_pipeline.m``
   * - DR-6
     - Ring packets lost in reset
     - The ring had valid without ready, so packets that arrived during a ring
       reset, or for a core in reset, were taken and lost.
     - high
     - Ring links use valid/ready. The node is not ready in its reset or while
       a write waits, and a write that finds the core in reset or
       initialization is answered with retry.
     - ``reset_core``, ``reset_ring``, ``reset_bridge``, ``ring``
   * - DR-7
     - One grant port blocks all
     - A shared outbox filled with grants for port 0 while ``gnt0_ready`` was
       low, and acquires of port 1 and all releases stalled behind them.
     - medium
     - One outbox lane for each grant port. An operation needs room only in
       the lane of its grant, and a release needs none.
     - ``stall``
   * - DR-8
     - Floorplan arithmetic
     - 13,000 um2 in a 150 x 150 um core is 57.8%, not 56%. Two bank pipelines
       need a channel of about 30 um beside 42 um macros, so the rows as drawn
       did not fit.
     - medium
     - The outline is set at RTL freeze from the scan-inserted area at 56%. The
       wait macros move into the macro rows, and bank logic beyond the SRAM
       interface lies in the middle band.
     - Floorplan check in CI, first placement run record (congestion map and
       picture)
   * - DR-9
     - Walker read overtakes slot write
     - A release dispatches a walk while the slot write of the newest waiter
       still waits in the bank's write queue. The walker reads the old slot and
       grants a wrong tag.
     - high
     - A bank releases a job only after its earlier slot writes were taken by
       their controllers, and an end operation only after all of them. A
       pushed free slot is popped only after its linking write was taken.
     - ``model/lcu_messages.m`` (counterexample without the rule),
       ``handoff`` (a first waiter parked behind three slot writes of its bank
       while the wait controllers are busy, and its frame released in the next
       cycle, which fails with the rule removed), the rounds of
       ``lcu_slot_write_tb`` that release a frame while its slot writes wait
       behind a walk, ``conflict``, ``exhaust``
   * - DR-10
     - Refused reader skipped
     - Reader R1 is refused at 511. A release lowers the count before the grant
       of the next reader R2 reaches the bank, so R2 is granted ahead of R1.
     - high
     - Each grant carries its slot and is refused unless it is the head. After
       a count-full refusal the end operation re-dispatches when the count is
       below 511.
     - ``model/lcu_messages.m`` (counterexample without the check), ``readers``
   * - DR-11
     - Short reset replays a ring write
     - No minimum reset length was given. A core reset right after a seed
       write, shorter than the synchronizer delays, leaves the ring half
       waiting, and the write is applied again after the reset.
     - high
     - Each reset lasts at least 8 ``ring_clk`` periods with both clocks
       running. Both bridge halves are held idle while either domain's reset
       is seen.
     - ``reset_core``, ``reset_bridge`` (minimum length, each cycle of a bridge
       transfer)
   * - DR-12
     - Stalled grant port blocks others
     - An acquire that can't issue for lack of room in its lane holds its bank
       queue, and requests of other ports behind it stall, which contradicts
       the claim that a stalled port delays only its own grants.
     - medium
     - Interface rule that each grant port keeps accepting. The claim was
       removed.
     - ``stall``
   * - DR-13
     - Walker push lost in the netlist
     - The free-list push arbiter narrowed a signed loop index to the walker
       count's width, so walker 1's index read as -1. The four-state
       simulation and the first synthesized netlist never took walker 1's
       pushed chain, lost its slots and never reached idle.
     - high
     - The index is unsigned. The netlist is rebuilt from the fixed RTL.
     - All runs in the four-state simulator, gate-level runs of sign-off
   * - DR-14
     - Collision behind traffic exceeds the limit
     - A four-way collision of uncontended acquires on one bank, arriving
       while a release and an acquire to other words were still in the
       pipeline, put six words in flight for four dirty entries, and the
       fourth grant came at edge 10.
     - high
     - An operation that issues one entry short reserves the write-back that
       Update reuses in the same cycle, and Issue holds for one cycle so that
       the write-back is sure.
     - ``collision`` (every bank), ``model/lcu_pipeline.m``
   * - DR-15
     - Burst beyond the dirty entries
     - Port 0 sends acquires on words a, b and c in cycles 0 to 2 and on b
       again in cycle 3, and four ports send acquires on fresh words of the
       same bank in cycle 4. No earlier operation waits, but port 0's fifth
       acquire found its outbox lane credit used up and the fifth to seventh
       dirty words each cost an Issue bubble, so the cycle-4 grants came at
       edges 6, 7, 9 and 10 (release 1.2).
     - medium
     - Request admission: the ports are made ready only for as many requests
       as the fullest bank can still give a free dirty entry, so a burst
       never waits for a write-back. Twelve dirty entries (four before) keep
       the workload at 2.14 to 2.68 requests a cycle over 46 seeds. Outbox
       lanes of five, four job entries, a slot buffer of 16 and a slot write
       queue of eight let one port, releases and bursts behind parked
       acquires issue one a cycle. Chosen over more entries alone, which no
       size makes safe against bursts every four cycles, and over a
       write-back priority, which delays the burst itself. Cost 28,548
       synthesized cells (33%, release 1.4) and 64 wait slots, and the
       starting utilization in the frozen outline rises from 56% to 70.5%.
     - ``collision`` (the DR-15 burst on every bank, burst stress, a
       sixteen-deep burst that fills every dirty entry), ``stall`` (outbox
       lanes filled to their depth), ``workload``; the pipeline model does
       not cover admission
   * - DR-16
     - Writer flag of a walker's job
     - With the end result's case match stuck at 1 in the logic of walker 1's
       job writer flag (sign-off survivor 92), walker 1 takes the flag of any
       new job that another walker's end result in the same bank carries. A
       wrong flag only moves a writer grant by one walk, because the bank
       grants a writer only on a free frame and dispatches a free frame again
       after a writer-waits end. Lock outcomes and FIFO order stay the same
       and the delay stays within the hand-off bounds under traffic, so no
       check at the ports can see it. No run of the main testbench brings the
       two walkers to one bank in that cycle.
     - low
     - An internal check compares each walker operation with the job that
       the bank handed to that walker. A writer is granted only at the head of
       a walk on a free frame, and a writer found there is never left
       waiting. A directed bench sweeps the second walk's start over 40
       cycles behind the first walk's end.
     - Walk monitor in every simulator run, ``lcu_walk_race_tb`` (the mutant
       fails at one offset and passes every port check)
   * - DR-17
     - Bank queues sized below their bursts
     - Each queue of the bank was cut on its own and the bench run with the
       workload over seeds 0 to 45. A walker queue of two let seed 13 fall to
       1.85 requests a cycle. A slot buffer of eight, a slot write queue of
       four, outbox lanes of four or a job buffer of two each gave an
       uncontended acquire its grant at edge 9, because the acquire waits at
       Issue for a credit that a burst of parked acquires or of one port
       still holds. Ten dirty entries kept every seed above 2.08 but changed
       the ready counts of the write-back case, whose entry order the
       specification leaves open.
     - medium
     - Only the walker queue shrinks, from eight entries to four, which the
       workload never fills beyond two and the hand-off run fills to four
       with the walkers still granting one waiter every two cycles. The other
       sizes stay, and ten dirty entries are left out of the release.
     - ``make check-seeds`` (workload over seeds 0 to 45, high-water marks of
       every queue), ``handoff``, latency monitor in every simulator run
   * - DR-18
     - Outbox lane count without a core reset
     - With the core reset stuck at 0 for the lane counts of bank 1
       (sign-off survivor 97), grants left in its lanes at a reset keep their
       count. While the core reset is asserted, the grant switch holds its
       outputs empty and takes one grant a cycle from every lane that reads
       valid, so the four-bit count falls to zero within 15 cycles. The
       shortest reset of the Interface Specification, section 11.1, lasts
       about 68 core cycles, so no port can see the missing reset. The
       simulator's four-state run cannot count an unknown power-up value
       down, and bank 1 then loses its grants, which is an artefact of the
       unknown value and not of the design.
     - low
     - None in the RTL. A directed bench leaves grants in every lane of each
       bank behind grant ports held not ready, resets the core and checks
       that no grant follows and that the held frames are free.
     - ``lcu_dirty_halves_tb`` reset case (the mutant passes with registers
       started at 0)
   * - DR-19
     - Mutants equal to the design
     - Walker 0's end reason with the grant load stuck at 0 (survivor 98)
       is loaded only on an end operation, as before. A grant is loaded only while the walk has neither stopped nor
       been refused, and an end only after one of the two, so both never
       come in one cycle. Wait RAM 1 with address bit 7 inverted at the
       macro pin (survivor 15) stores and reads every slot at the same other
       row, because the pin serves reads and writes alike and the inversion
       is a one-to-one map of the rows.
     - none
     - None needed, since no signal of the design changes.
     - No bench can catch them
   * - DR-20
     - Macro supply only through the core's straps
     - The macro grid has no straps of its own and only joins the macros' M4
       rails to M5. If the grid generator cut the core's M5 straps over the
       macros, all twelve macros (12.8 mW) would be unpowered.
     - high
     - None needed. The macro grid has no halo, so the core's M5 straps run
       on over every macro and join its rails. Each bank macro is crossed by
       three strap pairs and each wait macro by one or two.
     - Power grid check of the floorplan stage (all shapes of VDD and VSS
       connected, run 029), static IR drop of sign-off
   * - DR-21
     - Straps across the pin strips
     - At the derived places, strap pairs at x = 67.26 um (bank 1 and 5) and
       x = 142.86 um (bank 2 and 6) fall inside the 2.16 um strips in front
       of the pin edges, where the hold buffers of the SRAM inputs go. Their
       via stacks on every rail there block the M4 tracks that the pins
       leave on. No offset of the M5 straps clears all six strips.
     - medium
     - Each macro is moved by the fewest whole sites that keep every strap
       pair off its pin strip, keeping the least channel widths (floorplan
       derivation, specification section 11.2).
     - Floorplan derivation, which stops if no such places exist; routing
       DRC of run 030
   * - DR-22
     - West band counted its halo
     - The 25.38 um west band was measured to bank 0's edge and so held bank
       0's 2.16 um halo, which has no rows. Its 2,581 um2 of cells then stood
       at 49.2% density over the rows, not the planned 45%.
     - low
     - The band is sized as rows, with bank 0's halo beyond it (25.38 um of
       rows).
     - Placement density and congestion maps of run 029
   * - DR-23
     - Port pins in the pockets beside the macro rows
     - Spread over the whole core height, 65 west pins lie beside each macro
       row, in pockets 23 um wide that the ring logic and scan pins also use.
       Over a macro only M5 to M7 are free. The tightest gcell of the first
       outline's routes (run 027) lay over bank 0, 5.7 um above the die edge.
     - medium
     - The 338 west pins lie along the band between the macro rows only, in
       the same order, 0.408 um apart (8.5 M4 tracks), with ``clk`` at
       mid-height.
     - Placement-stage global route of run 029: the tightest gcell moved
       into the middle band at 97% (run 027: 110%, over bank 0)
   * - DR-24
     - Ring pins on strap tracks
     - Six ring pins (``ring_in_data[23:22]``, ``ring_out_data[5:4]``,
       ``ring_out_data[33:32]``) lie at the x of an M5 strap and cannot drop
       into the core on their own track.
     - low
     - North and south edge pins step past the strap pairs.
     - Floorplan derivation (no edge pin within a strap pair), routing DRC of
       run 030
   * - DR-25
     - Bank order against the slot requests
     - If the slot requests ran from bank to bank in bank order, the hop from
       bank 3 to bank 4 would cross the die (about 232 um). None found:
       ``slot_want`` runs from each bank to the free-list manager, which
       serves the banks round robin, so no bank feeds the next. Placing the
       wait pair at the east end was weighed as well. It brings banks 2, 3,
       6 and 7 about 32 um nearer the switches but puts the walkers about
       111 um from banks 0 and 1, and was not taken.
     - none
     - None needed.
     - Placement-stage timing of run 029
   * - DR-26
     - Figures of the outline
     - The plan gave the die as 42,284.0 um2 (42,285.0), the routing widths
       of the channels as 10.6 and 5.7 um (10.7 and 5.8), placed every clock
       pin on the west edge (``ring_clk`` is on the north edge) and did not
       state the cell count behind the outline.
     - low
     - Corrected in the specification, sections 1 and 11.
     - Specification, sections 1 and 11
