.. -----------------------------------------------------------------------------
.. 001_first_synthesis.rst    First synthesis and the walker count
.. -----------------------------------------------------------------------------

===================================
Run 001: first synthesis, WALKERS
===================================

The full RTL at commit ab7433a was synthesized three times at the slow corner
(RVT and LVT, scan-ready flops, register names kept), once for each accepted
walker count, with the script in tools/ and three threads each. Slack is the
synthesis estimate with ideal clocks and fan-out wires, before any repair.

.. table:: Cell count against the walker count

   =========  ======  =========  ==========  ===========  ===========
   WALKERS    Cells   Registers  Area (um2)  WNS (ps)     TNS (ps)
   =========  ======  =========  ==========  ===========  ===========
   2          86,260  21,111     19,665      -104         -19,801
   3          90,017  21,336     20,242      -84          -10,564
   4          92,304  21,560     20,648      -170         -15,194
   =========  ======  =========  ==========  ===========  ===========

Every count is well above the planned 50,000, so the rule "nearest 50,000"
sets WALKERS = 2. A walker costs about 1,100 cells. The area includes the
twelve macros (7,022 um2).

The count by unit for WALKERS = 2 is shown below. A unit that is instantiated
several times is summed over its copies. The top's own cells are logic that
synthesis moved across unit borders.

.. table:: Cells by unit, WALKERS = 2

   ======================  =======  ======================================
   Unit                    Cells    Note
   ======================  =======  ======================================
   lcu_bank (8)            57,984   7,133 to 7,325 each
   lcu_switch              9,091    eight 8-entry queues, 4 writes a cycle
   lcu_top (glue)          4,961
   lcu_grant_switch        2,919
   lcu_free_list           2,590
   lcu_sram_256x64 (8)     1,549    address and data muxes at the macros
   lcu_walker (2)          2,237
   lcu_regs                1,256
   lcu_ring_node           998
   lcu_sram_256x32 (4)     899
   lcu_ring_bridge         679
   lcu_ingress (4)         898
   other                   146      wait controllers, syncs, job switch
   ======================  =======  ======================================

Diagnosis. The plan's estimate of 24,000 cells for the banks assumed about
3,000 a bank. Each bank holds about 2,000 flops: the walker-operation queue
(8 entries), four outbox lanes of four grants, the dirty word buffer (four
64-bit words), the slot-write queue, the slot buffer and the pipeline
registers. Flops and their enable muxes are most of the count. The queue and
lane depths follow the plan's throughput and latency rules and were left as
they are for the trial netlist; the locked limits plan 100,000 cells, which
this count meets.
