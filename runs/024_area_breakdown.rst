.. -----------------------------------------------------------------------------
.. 024_area_breakdown.rst    Cell area of releases 1.4 and 1.2
.. -----------------------------------------------------------------------------

==========================================
Run 024: cell area of releases 1.4 and 1.2
==========================================

Release 1.4 starts at 70.48% utilization in the frozen outline against the
target of 56% +/- 1, while release 1.2 started at 56.06%. Run 024 splits the
standard-cell area of both floorplan netlists by unit, by structure inside the
banks and by cell type, so that the RTL change can aim at the structures that
grew. No timing was run.

1. Builds
=========

The release 1.4 netlist was written from run 022's floorplan database (sources
of commit 2c36df9, whose RTL and flow are those of the current sources). The
stage hashes of the copied build matched, so only the netlist was written.
Release 1.2 (commit 9eda9f9) was synthesized and floorplanned again from a
detached checkout. Both floorplan logs give the figures that the breakdown
reproduces:

::

   release 1.4   scan swap: 29889 flops replaced by scan flops    utilization  0.7048
   release 1.2   scan swap: 21119 flops replaced by scan flops    utilization  0.5606

The commands were:

::

   make build/lcu/2_floorplan.v THREADS=4                  (each checkout)
   python3 scripts/area_breakdown.py build/lcu/2_floorplan.v \
       --base build/r12-build/lcu/2_floorplan.v
   python3 scripts/area_breakdown.py build/lcu/1_synth.v

The base path is the release 1.2 checkout's build folder as seen from the
build link. The synthesis netlist of release 1.4, with its DFFHQNx flops
counted as their SDFHx twins, gives the same figures in every table as the
floorplan netlist, 70.48% included.

2. Where the area went
======================

The banks hold 15,256 um2 of the 19,791 um2 of standard cells (77%), and they
account for 5,142 um2 of the 5,485 um2 gained since release 1.2. The table
below gives the structures of the eight banks that changed most. The dirty
word buffer, now twelve entries of 64 bits with their clock gates, compare and
forward logic, is the largest structure and nearly half of the growth.

.. table:: Structures of the eight banks, um2

   ==================  ===========  ===========  ==========
   Structure           Release 1.2  Release 1.4  Difference
   ==================  ===========  ===========  ==========
   dirty entries       1,728.2      4,366.0      +2,637.9
   slot write queue    746.8        1,475.6      +728.8
   outbox lanes        2,322.2      2,942.5      +620.2
   slot buffer         454.2        821.4        +367.3
   job buffer          338.3        701.2        +362.9
   SRAM port           188.8        476.4        +287.7
   pipeline            1,538.9      1,642.4      +103.6
   walker queue        2,557.6      2,552.6      -5.0
   all bank cells      10,114.1     15,255.8     +5,141.7
   ==================  ===========  ===========  ==========

Outside the banks, the grant switch gained 133 um2 and the top glue 223 um2
(chiefly logic that feeds the banks and the wait controllers), and the request
switch lost 23 um2. Scan flops are 55% of the cell area in release 1.4 (10,897
um2) and 54% in release 1.2, and the hold muxes in front of them add 2,168 um2
in release 1.4. The upper bound of 57% leaves room for 14,662 um2 of cells
beside the macros, 5,128 um2 less than release 1.4 has. The utilization is computed as the layout checks do it: LEF area
of every cell and macro over the core outline, not Liberty area, so the macros
count 7,022.4 um2 there and 6,879.7 um2 in the tables.

3. Attribution
==============

Flops belong to a structure by their register names, as listed below. A
combinational cell belongs to the structure of more than half of the flops,
clock gates and macro pins of its own unit that its output reaches through
combinational cells, else to ``shared``. A cell whose fan-out leaves its unit
before any of these (read muxes of the outbox lanes, for instance) takes the
same vote over the flops of its unit that feed it. Logic that reaches only the
SRAM macro is listed as ``SRAM port``.

.. table:: Register names of the bank structures

   ==================  ==========================================================
   Structure           Registers
   ==================  ==========================================================
   dirty entries       g_dirty (data, clock gate), dirty_word, dirty_valid,
                       update_hit, update_hit_any, writeback_choice
   outbox lanes        lane_store, lane_read, lane_write, lane_count
   walker queue        walk_store, walk_age, walk_read, walk_write, walk_count,
                       wop_room
   slot write queue    write_slot_store, write_data_store, write_read,
                       write_tail, write_count
   slot buffer         slot_store, slot_read, slot_write, slot_count, slot_want
   job buffer          job_store, job_pending, job_read, job_write, job_count
   admission           occupancy, dirty_hold, dirty_reserve, lane_used,
                       write_used, job_used, slot_spare
   pipeline            issued, issued_op, memory_valid, memory_op, update_valid,
                       update_op, update_select, read_word, result, result_valid
   other               events
   ==================  ==========================================================

The request switch has only its port queues (queue, count, read_pointer and
room), so all of its cells fall in ``port queue``.

4. Report
=========

The report below was generated by scripts/area_breakdown.py with the command
of section 1 and is pasted unchanged.

::

   Generated by scripts/area_breakdown.py from build/lcu/2_floorplan.v (sha256 fb6302c5f6e7)
   Base netlist build/r12-build/lcu/2_floorplan.v (sha256 979e711ccd0f)

   Areas are the Liberty areas of the slow corner in um2. Flops count the cells with a flop
   group in the Liberty files, so clock gates are cells but not flops.

   A combinational cell belongs to the structure of more than half of the flops, clock gates and
   macro pins of its own unit that its output reaches through combinational cells, else to
   'shared'. A cell that reaches none of its own unit's endpoints takes the same vote over the
   flops of its unit that reach its inputs, and 'unloaded' if there are none either. Top glue cells
   take the same vote over the units of all their endpoints, with the instances of a generate loop
   taken together.

   1. Standard cells by unit
   -------------------------------------------------------------------------------------------------------
                           cells   flops       um2  base cells  base flops  base um2  diff cells  diff um2
   -------------------------------------------------------------------------------------------------------
   g_bank[0].u_bank       10,414   3,128   1,894.6       7,349       2,032   1,264.2      +3,065    +630.4
   g_bank[1].u_bank       10,564   3,128   1,909.3       7,301       2,032   1,262.0      +3,263    +647.3
   g_bank[2].u_bank       10,605   3,128   1,910.8       7,299       2,032   1,263.4      +3,306    +647.3
   g_bank[3].u_bank       10,544   3,128   1,907.9       7,376       2,032   1,266.3      +3,168    +641.7
   g_bank[4].u_bank       10,592   3,128   1,910.6       7,269       2,032   1,262.6      +3,323    +648.0
   g_bank[5].u_bank       10,569   3,128   1,908.3       7,285       2,032   1,267.5      +3,284    +640.8
   g_bank[6].u_bank       10,593   3,128   1,903.8       7,310       2,032   1,265.0      +3,283    +638.8
   g_bank[7].u_bank       10,519   3,128   1,910.4       7,274       2,032   1,263.1      +3,245    +647.3
   u_switch                8,996   2,304   1,623.6       9,599       2,304   1,647.0        -603     -23.4
   g_walker[0].u_walker    1,079     224     173.3       1,076         224     174.4          +3      -1.0
   g_walker[1].u_walker    1,084     224     174.0       1,109         224     175.4         -25      -1.4
   g_port[0].u_ingress       229      69      40.8         224          69      40.3          +5      +0.6
   g_port[1].u_ingress       233      69      40.9         227          69      40.4          +6      +0.4
   g_port[2].u_ingress       228      69      40.7         225          69      40.4          +3      +0.3
   g_port[3].u_ingress       231      69      40.8         224          69      40.4          +7      +0.4
   u_grant_switch          3,911     276     577.6       2,914         276     444.6        +997    +133.0
   u_job_switch                8       3       1.7           9           3       1.8          -1      -0.1
   u_free_list             2,565     506     395.5       2,614         506     395.2         -49      +0.2
   g_wait[0].u_wait          266       8      33.3         243           8      31.4         +23      +1.9
   g_wait[1].u_wait          299       8      35.9         254           8      32.0         +45      +3.8
   g_wait[2].u_wait          267       8      33.7         250           8      31.6         +17      +2.0
   g_wait[3].u_wait          266       8      33.7         251           8      31.8         +15      +1.9
   u_regs                  1,306     345     221.4       1,250         345     219.0         +56      +2.4
   u_ring_bridge             727     178     121.1         725         178     120.8          +2      +0.4
   u_ring_node             1,006     491     238.1       1,020         491     238.6         -14      -0.5
   u_reset_core                3       2       0.8           3           2       0.8          +0      +0.0
   u_reset_ring                3       2       0.8           3           2       0.8          +0      +0.0
   top glue                7,001       2     707.2       4,877           0     484.5      +2,124    +222.8
   -------------------------------------------------------------------------------------------------------
   total                 114,108  29,889  19,790.7      85,560      21,119  14,305.3     +28,548  +5,485.4
   -------------------------------------------------------------------------------------------------------

      Macros
   -------------------------------------------------------------------------------------------
                                    cells      um2  base cells  base um2  diff cells  diff um2
   -------------------------------------------------------------------------------------------
   g_bank[0].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_bank[1].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_bank[2].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_bank[3].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_bank[4].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_bank[5].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_bank[6].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_bank[7].u_bank.u_sram.u_macro      1    688.0           1     688.0          +0      +0.0
   g_wait[0].u_wait.u_sram.u_macro      1    344.0           1     344.0          +0      +0.0
   g_wait[1].u_wait.u_sram.u_macro      1    344.0           1     344.0          +0      +0.0
   g_wait[2].u_wait.u_sram.u_macro      1    344.0           1     344.0          +0      +0.0
   g_wait[3].u_wait.u_sram.u_macro      1    344.0           1     344.0          +0      +0.0
   -------------------------------------------------------------------------------------------
   total                               12  6,879.7          12   6,879.7          +0      +0.0
   -------------------------------------------------------------------------------------------

   2. Structures of one bank (g_bank[0].u_bank)
   ------------------------------------------------------------------------------------------------
                      cells  flops      um2  base cells  base flops  base um2  diff cells  diff um2
   ------------------------------------------------------------------------------------------------
   dirty entries      2,701    901    545.9       1,250         301     215.3      +1,451    +330.6
   outbox lanes       2,135    680    367.2       1,684         540     290.2        +451     +77.0
   walker queue       1,668    515    308.3       1,790         515     319.3        -122     -11.0
   slot write queue     985    346    184.2         500         175      93.8        +485     +90.3
   slot buffer          623    174    102.5         352          91      56.8        +271     +45.7
   job buffer           485    155     87.4         253          76      42.6        +232     +44.7
   admission            190     31     28.5         133          24      20.3         +57      +8.2
   pipeline           1,125    319    205.2       1,053         303     192.8         +72     +12.4
   SRAM port            457      0     60.0         201           0      23.7        +256     +36.2
   shared                29      0      2.2         119           0       6.2         -90      -3.9
   other                 16      7      3.3          14           7       3.2          +2      +0.2
   ------------------------------------------------------------------------------------------------
   total             10,414  3,128  1,894.6       7,349       2,032   1,264.2      +3,065    +630.4
   ------------------------------------------------------------------------------------------------

      Structures of the 8 banks
   --------------------------------------------------------------------------------------------------
                      cells   flops       um2  base cells  base flops  base um2  diff cells  diff um2
   --------------------------------------------------------------------------------------------------
   dirty entries     21,598   7,208   4,366.0      10,183       2,408   1,728.2     +11,415  +2,637.9
   outbox lanes      17,128   5,440   2,942.5      13,493       4,320   2,322.2      +3,635    +620.2
   walker queue      14,289   4,120   2,552.6      14,153       4,120   2,557.6        +136      -5.0
   slot write queue   7,885   2,768   1,475.6       3,766       1,400     746.8      +4,119    +728.8
   slot buffer        4,737   1,392     821.4       2,805         728     454.2      +1,932    +367.3
   job buffer         4,104   1,240     701.2       1,988         608     338.3      +2,116    +362.9
   admission          1,553     248     231.4       1,083         192     166.5        +470     +64.9
   pipeline           8,998   2,552   1,642.4       8,361       2,424   1,538.9        +637    +103.6
   SRAM port          3,705       0     476.4       1,604           0     188.8      +2,101    +287.7
   shared               283       0      20.4         914           0      47.4        -631     -27.0
   other                120      56      25.8         113          56      25.4          +7      +0.5
   --------------------------------------------------------------------------------------------------
   total             84,400  25,024  15,255.8      58,463      16,256  10,114.1     +25,937  +5,141.7
   --------------------------------------------------------------------------------------------------

      Structures of the request switch (u_switch)
   -----------------------------------------------------------------------------------------
               cells  flops      um2  base cells  base flops  base um2  diff cells  diff um2
   -----------------------------------------------------------------------------------------
   port queue  8,996  2,304  1,623.6       9,599       2,304   1,647.0        -603     -23.4
   -----------------------------------------------------------------------------------------
   total       8,996  2,304  1,623.6       9,599       2,304   1,647.0        -603     -23.4
   -----------------------------------------------------------------------------------------

      Top glue by the unit that its fan-out reaches
   ------------------------------------------------------------------------------
                         cells    um2  base cells  base um2  diff cells  diff um2
   ------------------------------------------------------------------------------
   g_bank[*].u_bank      2,048  188.7       1,124     108.5        +924     +80.1
   u_switch              1,422  141.6       1,244     118.5        +178     +23.1
   g_walker[*].u_walker    802   98.4         425      51.1        +377     +47.3
   g_port[*].u_ingress     171   14.8          12       0.8        +159     +14.0
   u_grant_switch          272   16.6         404      35.9        -132     -19.3
   u_free_list             182   12.6         180      13.3          +2      -0.7
   g_wait[*].u_wait      1,529  197.9         708      99.0        +821     +98.9
   u_regs                  140   13.4          93       9.3         +47      +4.1
   u_ring_bridge             3    0.3           2       0.2          +1      +0.1
   u_ring_node              64    3.0          70       3.4          -6      -0.4
   top glue                 14    1.8           -         -         +14      +1.8
   shared                  285   14.9         564      42.0        -279     -27.1
   top ports                69    3.3          51       2.5         +18      +0.8
   ------------------------------------------------------------------------------
   total                 7,001  707.2       4,877     484.5      +2,124    +222.8
   ------------------------------------------------------------------------------

   3. Cell types of the block
   ---------------------------------------------------------------------------------
                         cells       um2  base cells  base um2  diff cells  diff um2
   ---------------------------------------------------------------------------------
   scan flops           29,889  10,896.7      21,119   7,698.2      +8,770  +3,198.5
   plain flops               0       0.0           0       0.0          +0      +0.0
   clock gates             107      28.1          43      11.3         +64     +16.8
   hold muxes           17,601   2,167.7      14,867   1,779.5      +2,734    +388.2
   buffers, inverters   22,359   1,023.1      17,221     778.7      +5,138    +244.5
   other logic          44,152   5,675.1      32,310   4,037.7     +11,842  +1,637.4
   macros                   12   6,879.7          12   6,879.7          +0      +0.0
   ---------------------------------------------------------------------------------
   total               114,120  26,670.4      85,572  21,185.0     +28,548  +5,485.4
   ---------------------------------------------------------------------------------
   A hold mux is a cell other than a flop, buffer or inverter that drives the D pin of a flop,
   directly or through exactly one inverter, and has an input on that flop's QN or Q net, directly
   or through exactly one inverter.

   4. Starting utilization
   As the layout checks compute it: LEF area of every cell but taps, fillers and decaps, macros
   included, over the core outline of the floorplan settings. The second figure takes the macros
   off both sides.
      netlist  cells   19,790.7  macros  7,022.4  core 194.616 x 195.480 = 38,043.5  utilization 70.48%  cells over free core 63.80%
      base     cells   14,305.3  macros  7,022.4  core 194.616 x 195.480 = 38,043.5  utilization 56.06%  cells over free core 46.11%
      target 56% +/- 1

5. Not checked
==============

The cone rule was not compared with the RTL by hand beyond the register names,
so the split of shared logic (the compare and forward logic between the dirty
entries and the pipeline, for instance) is only as good as the majority vote.
The hold mux rule is structural and was not checked against the enable flops
that synthesis mapped. The release 1.2 build used the current tool versions,
and its netlist was not compared with run 015's. A netlist with an unknown
cell (one INVx1 renamed to a master missing from the Liberty files) stopped
the script with ``no Liberty area for INVx1_ASAP7_75t_Q (1)`` and exit code 1,
and a missing technology set-up stopped it as well.
