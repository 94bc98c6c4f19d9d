.. -----------------------------------------------------------------------------
.. 017_request_admission.rst    RTL trials of the request admission
.. -----------------------------------------------------------------------------

=========================================================
Run 017: request admission for finding DR-15 (RTL trials)
=========================================================

Run 017 is the set of simulations, syntheses and one trial layout that
decided the RTL change of release 1.3. The testbench was run in the simulator
(``+test=...`` with ``+seed=1`` to ``+seed=10`` where named), synthesis with
``make synth THREADS=3`` in copies of the working tree, and the trial layout
with ``make final`` and ``make check-layout`` (``THREADS=4``). The sign-off
command was not run on these builds.

1. The failure on release 1.2
=============================

With the definition of an uncontended acquire restored (no operation of an
earlier cycle waits for its bank), the bench judged the limit on release 1.2's
RTL (commit 9eda9f9) and failed eight of its twelve runs. The finding's burst
failed on every bank:

::

   DR-15 burst on bank 0: grants at edges 5 5 5 5 6 7 9 10
   ERROR [cycle 2955, 3475080] uncontended acquire of frame 0xff6 on port 2, bank 0, taken at cycle 2946 granted after 9 cycles
   ERROR [cycle 2956, 3476256] uncontended acquire of frame 0x000 on port 3, bank 0, taken at cycle 2946 granted after 10 cycles

Port 0's fifth acquire to the bank waited a cycle for outbox lane credit, and
the fifth to seventh dirty words each cost an Issue bubble. Under steady
traffic a bank settles with its four entries dirty and issues one operation
every two or three cycles, so the workload failed as well (209 judged
acquires over the limit, the worst at 24 cycles).

2. Sizes
========

No dirty word buffer is large enough by itself, since the ports can bring a
bank four operations every cycle and a bank writes back only when it issues
nothing. Request admission holds the ports back while a bank is too full.
The admission and buffer sizes were tried on the workload, seed 1 unless
noted. The first rule gave a burst of ``n`` as many places as ``n <= E -
occupancy`` and moved its pointer every cycle.

.. table:: Workload against the admission rule and buffer sizes

   ====================================  ==================  =========================
   Rule and sizes                        Requests a cycle    Latency limit
   ====================================  ==================  =========================
   Release 1.2, no admission             3.198 to 3.243      missed (section 1)
   E - occupancy, E = 4 to 8             1.365 to 2.175      -
   E - occupancy, E = 10                 2.017 to 2.669 (1)  missed after parked
                                                             acquires (2)
   E - occupancy, E = 12                 2.862               -
   E - 2 - occupancy, E = 10 (3)         1.850 to 2.392 (1)  held
   E - 2 - occupancy, E = 12, fair (4)   2.144 to 2.679 (5)  held, seeds 1 to 10
   ====================================  ==================  =========================

(1) Seeds 1 to 10.
(2) Slot buffer 8 and slot write queue 4: after a parked acquire, three
    acquires in flight held all slot credits. The bench found it on seeds
    1, 2, 3 and 6 of the collision run, and a chain of short operations at
    ``n <= E - occupancy`` on seeds 1, 4 and 12 with larger slot buffers.
(3) Slot buffer 16 and slot write queue 8 from here on.
(4) The pointer moves past the ports that had the last places. Moving every
    cycle, it starved the ports whose offers kept its period (seed 8: 1.850,
    ports taken 8,354, 6,438, 8,372 and 13,839 times).
(5) Seeds 0 to 45: 2.628 to 2.679 on seeds 1 to 10, 2.317 with no seed (the
    run that sign-off reads), and four seeds below 2.5 (2.144 on seed 39).

Eight entries without the write-back reservation in the occupancy gave 2.374
but failed the handoff run and the write-back case. Lanes of four and two job
entries failed the collision, workload and stall runs.

3. Cost
=======

Synthesis of release 1.2 gave 85,572 cells (19,645 um2 with the macros). The
sizes below were synthesized with the rest of the change.

.. table:: Synthesized cells

   =================================================  =======  ========  ==========
   Dirty entries, lanes, jobs, slot buffer, writes    Cells    Flops     Area (um2)
   =================================================  =======  ========  ==========
   4, 4, 2, 8, 4 (release 1.2)                        85,572   21,119    19,645
   10, 4, 2, 8, 4                                     97,962   24,849    21,832
   8, 5, 4, 8, 4                                      98,765   25,345    21,952
   10, 5, 4, 8, 4                                     104,090  26,577    22,743
   12, 5, 4, 16, 8 (release 1.3)                      114,861  29,889    24,534
   =================================================  =======  ========  ==========

A shared word mux for the dirty entries, in place of one mux for each entry,
took 2,145 cells off the ten-entry build.

4. Trial layout
===============

The ten-entry build (commit dcdda7f with the clock tree stage of release 1.2)
was laid out in the frozen outline. It met timing and routed without overflow,
and the layout check failed the starting utilization.

::

   FAIL  utilization    65.25% at the start, target 56% +/- 1
   PASS  wire delay     estimate +1.8% on average over 1000 worst routed paths, limit 5%
   PASS  wire delay GR  global-route estimate +4.9% on average over the same paths, limit 5%
   PASS  net cap        estimate 366.3 pF against 369.1 pF extracted, -0.7%, limit 10%
   PASS  stage margin   routed WNS 34.9 ps against post-CTS 25.9 ps less its 20 ps margin, +29.0 ps
   INFO  clock slew     worst 76.3 ps at clkbuf_4_12__f_clk/A (func, slow), limit 80 ps

5. Checks of the change
=======================

The units that the change leaves alone were proved equivalent to release 1.2
by ``make equiv-units`` on the RTL of commit 437e450 (``PASS  0 of the units
that must be equivalent are not``): ``lcu_switch``, ``lcu_grant_switch``, ``lcu_walker``,
``lcu_wait_ctrl``, ``lcu_free_list``, ``lcu_job_switch``, ``lcu_regs``,
``lcu_ring_bridge``, ``lcu_ring_node``, ``lcu_sync``, ``lcu_reset_sync``,
``lcu_clock_gate``, ``lcu_sram_256x64`` and ``lcu_sram_256x32``, and
``lcu_ingress`` with its new ``admit`` input held at 1. With ``admit`` held at
0 the ingress was reported not equivalent and the target failed, as it must.
``lcu_bank`` and ``lcu_top`` are changed.

Mutant survivor 23 of release 1.2 (the write-back choice without the match
against the operation in Memory) wastes a write-back, which the twelve entries
absorb without a late grant. The bench's write-back case therefore checks the
ready ports after a burst that fills a bank, from the admission rule: with the
mutant they read ``4 4 4 4 4 4 4 4 3 2 2 3 4 4`` after edges 0 to 13 on every
bank against ``4 4 4 4 4 4 4 4 3 2 2 4 4 4``, and the run fails.

The request ports become ready 326 edges after the first edge that samples
``rst_n`` high (295 on release 1.2), since the banks fill 16 slots each. The
bench now fails a run where they are not ready by edge 360.

Not done here: the pipeline model has no admission, and covers neither the
admission rule nor the latency limit (Specification, section 6.5).
