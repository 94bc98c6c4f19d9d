.. -----------------------------------------------------------------------------
.. 025_area_attempts.rst    Three attempts at the bank area
.. -----------------------------------------------------------------------------

===================================
Run 025: three attempts at the area
===================================

Run 024 put 77% of release 1.4's standard-cell area in the banks, with scan
flops at 10,897 um2 and the recirculating hold muxes in front of them at 2,168
um2. Run 025 judged three changes aimed at these structures, each in
synthesis and in placement in the frozen outline, and sized the bank queues
from their measured occupancy. The three changes together take the starting
utilization from 70.48% to 59.65%, which still misses the specification's 56%
+/- 1.

1. Attempts
===========

The first attempt gives every register group of the banks and every port queue
entry of the request switch that loads under an enable a clock gate of its own,
one for each entry (Specification, section 8), as the dirty word data already
had. The hold mux in front of each of those flops goes. The second sizes each
bank queue from its high-water mark in the workload over seeds 0 to 45 and in
the twelve bench runs, and keeps a smaller size only where every run passes.
The third stores less: a dirty entry loads by halves, so that a hit loads only
the half that Update changes and the 64-bit mux that kept the other half goes,
and the outbox lanes no longer store the grant's reserved bit, which is always
zero.

The table below gives each step in synthesis, counted after the scan swap as
the floorplan makes it, and in placement. Placement slack is at the slow corner
with the scan flops, clock gates, 5% OCV and 35 ps uncertainty in, and before
the 20 ps setup margin of the placement estimate. The overflow is that of the
placement stage's global route after its repair.

.. table:: Attempts in synthesis and placement (scripts/area_breakdown.py)

   ===========================  =======  =======  ========  =======  =========  ===============
   Sources                      Cells    Flops    Cells     Start    Placement  Overflow
                                                  (um2)     util.    WNS (ps)   (tightest gcell)
   ===========================  =======  =======  ========  =======  =========  ===============
   Release 1.4 (run 022)        114,108  29,889   19,790.7  70.48%   +25.1      0 (100%)
   1: per-entry clock gates     85,872   29,889   17,337.9  64.03%   +13.4      0 (103%)
   1 and 3: halves, no          82,572   29,729   16,866.8  62.79%   +23.1      0 (103%)
   reserved bit
   1, 3 and 2: walker queue     76,535   27,689   15,669.6  59.65%   +20.0      1 track (92%)
   of four
   Also ten dirty entries       73,453   26,457   15,001.5  57.89%   -          -
   (not released)
   Also lanes of four           72,532   25,369   14,563.7  56.74%   -          -
   (not released)
   ===========================  =======  =======  ========  =======  =========  ===============

The per-entry gates take out 15,204 hold muxes (1,864 um2) and 12,309 buffers
and inverters (562 um2), mostly the inverters that fed each flop's own output
back to its mux, for 520 added gates (137 um2). The walker queue of four takes
out 2,040 flops. The halves and the lane bit take out 160 flops and the 64-bit
keep mux, about 470 um2. Only the walker queue changes the behaviour.

2. Queue sizes
==============

Each queue was cut on its own from the first attempt's sources and the bench
run with the workload over seeds 0 to 45. The high-water marks of release 1.4
are those of make check-seeds with the occupancy report bound into every bank.
The table below gives the outcome.

.. table:: Bank queues cut one at a time

   ================  =======  ==========  ===========================================
   Queue             Size     Tried       Outcome
   ================  =======  ==========  ===========================================
   Walker queue      8        4           every run passes, kept (workload at most 2)
   Walker queue      8        2           seed 13 at 1.850 requests a cycle
   Slot buffer       16       8           uncontended grants at edge 9 on six seeds
   Slot write queue  8        4           uncontended grants at edge 9 on five seeds
   Outbox lane       5        4           uncontended grant at edge 9 in ``collision``
   Job buffer        4        2           uncontended grants at edge 9 in most runs
   Dirty entries     12       10          every seed above 2.082, but the write-back
                                          case's ready counts change
   Port queue        8        4           seed at 1.892, grants at edge 9, write-back
                                          case
   ================  =======  ==========  ===========================================

Ten dirty entries fail only the write-back case of the testbench, which holds
ready counts that follow from the twelve entries and their fill order, a choice
the specification leaves open. The testbench is locked for this release, so the
saving (668 um2, 57.89%) is left out. Lanes of four miss the latency limit
itself.

3. Equivalence
==============

Every unit but the bank and the request switch was proved equal to release
1.4 (commit c031af4) by the equivalence checker, with the command below from
the repository root (``EQUIV_LIBS`` as in the Makefile)::

   python3 tools/equiv_units.py --base c031af4 --work build/equiv_units --threads 2 \
     --equal lcu_ingress,lcu_grant_switch,lcu_walker,lcu_wait_ctrl,lcu_free_list,lcu_job_switch,lcu_regs,lcu_ring_bridge,lcu_ring_node,lcu_sync,lcu_reset_sync,lcu_clock_gate,lcu_sram_256x64,lcu_sram_256x32 \
     --tied "lcu_switch:scan_en=0" --changed lcu_bank,lcu_top $EQUIV_LIBS

The request switch, with its per-entry clock gates, was proved equal with
``scan_en`` held low. The bank with the first attempt alone gave no answer (exit
2) with ``scan_en`` held low, in two settings of the job, and the bank with the
third attempt was reported not equivalent, because the registers of the
reserved bit and of the kept halves have no partner on the other side. For the bank the testbench
stands in: on the first and third attempts every bench run in both simulators
gives the same figures as release 1.4 (2.649 requests a cycle and 14,892
judged acquires in the sign-off bench, the same rate on every one of the 46
workload seeds), and the walker queue of four changes no seed's rate either.

4. Result and limit
===================

The release takes all three attempts, 59.65% at the start. Reaching 57% needs
1,007 um2 less and 56% needs 1,388 um2 less. Ten dirty entries give 668 um2
and are held back by the locked write-back case. Lanes of four with ten dirty
entries reach 56.74%, but lanes of four let an uncontended grant come at edge
9. The scan flops are 64% of the remaining cell area, and the scan swap alone
costs 2,018 um2 over plain flops, which full scan does not allow to drop.
Ports, pins, outline and layers were not changed.
