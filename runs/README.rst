.. -----------------------------------------------------------------------------
.. README.rst    Table of flow runs
.. -----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table below
lists the runs in order. Slack is at the slow corner for setup and at the
fast corner for hold, in ps; a dash means the stage was not reached.

.. table:: Runs

   =====  ========  ===========  =========  ========  =========  ========  ======  ==========
   Run    Commit    Stage        WNS        TNS       Hold WNS   Overflow  DRC     Area (um2)
   =====  ========  ===========  =========  ========  =========  ========  ======  ==========
   001    ab7433a   synthesis    -104 (1)   -19,801   -          -         -       19,665
   002    81056a3   placement    +32.8      0         -6.1 (2)   0         -       22,054
   004    f72558a   cts          +59.6      0         +14.4      -         -       22,441
   004    f72558a   route        +53.6      0         +15.9      0         0 (3)   22,610
   004    f72558a   sign-off     +65.8      0         +15.2      0         42 (4)  22,610
   005    6c4f8b8   sign-off     +88.1      0         +13.0      0 (5)     0       22,245
   006    2395ca2   sign-off     +60.6      0         +15.1      0 (5)     0       22,324
   007    2b65cbf   sign-off     +73.6      0         +7.9       0         0       22,051
   008    941a0be   sign-off     +96.0      0         +10.2      0         0       22,066
   009    ebe923b   release      +96.0      0         +10.2      0         0       22,066
   010    cc7e34d   release      +96.0      0         +10.2      0         0       22,066
   011    82259cf   sign-off     +86.0      0         +5.3       0         0       22,233
   012    6b14e01   sign-off     +72.2      0         +9.4       0         0       22,206
   013    84bd9b4   release      +72.2      0         +9.4       0         0       22,206
   014    (6)       route        +42.9 to   0         +7.4 to    0         0       -
                                 +77.2                +9.0
   015    b2477b4   sign-off     +70.1      0         +8.8       0         0       22,140
   016    (7)       release      +70.1      0         +8.8       0         0       22,140
   017    (8)       route        +51.6      0         +9.5       0         0       -
   018    ee5e3d4   sign-off     (9)        -         -          0         0       -
   019    437e450   sign-off     +51.8      0         +9.4       0         0       27,878
   020    643866d   release      +51.8      0         +9.4       0         0       27,878
   021    (10)      route        +35.6 to   0         +7.3 to    0         0       -
                                 +70.3                +9.6
   022    2c36df9   sign-off     +64.1      0         +7.1       0         0       27,873
   023    2a3fb2f   release      +64.1      0         +7.1       0         0       27,873
   024    (11)      floorplan    -          -         -          -         -       26,813
   025    (12)      placement    +20.0      0         -          1 (12)    -       23,356
   026    9d02d32   error (13)   +22.2      0         +10.0      0         0       23,757
   027    7545693   sign-off     +49.6      0         +9.4       0         0       23,920
   028    a9fe35b   release      +49.6      0         +9.4       0         0       23,920
   029    (14)      route        +29.4 to   0         +8.6 to    0         0       -
                                 +68.1                +10.0
   030    a50debc   fail (15)    +68.6      0         +9.5       0         0       23,819
   031    9734bf3   fail (16)    +68.6      0         +9.5       0         0       23,819
   032    0f1e44f   fail (17)    +68.6      0         +9.5       0         0       23,819
   033    0f1e44f   faults (18)  -          -         -          -         -       -
   034    c3beca1   sign-off     +68.6      0         +9.5       0         0       23,819
   035    7e96c0d   release      +68.6      0         +9.5       0         0       23,819
   036    (19)      route        -          -         -          -         -       -
   037    (20)      route        +37.7 to   0         +8.6 to    0         -       -
                                 +74.5                +9.3
   038    37c908c   stop (21)    -          -         -          0         -       -
   039    713abe9   stop (22)    +38.1      0         +8.8       0         -       -
   040    de831de   sign-off     +38.1      0         +8.8       0         0       23,886
   041    bd48963   sign-off     +60.9      0         +9.5       1 (23)    0       23,701
   042    4db03e7   sign-off     +15.3      0         +7.7       0         0       24,011
   043    ac551b8   sign-off     +23.9      0         +9.7       0         0       23,981
   =====  ========  ===========  =========  ========  =========  ========  ======  ==========

(1) Synthesis estimate before repair, ideal clocks and fan-out wires.
(2) Ideal clocks, before the clock tree.
(3) Router markers.
(4) Markers of the kit's DRC deck outside the stock rules (M4.S.2).
(5) The logs showed 2 tracks short on 2 gcell edges after the first round of
    overflow removal, which the records first took for the end state. The
    second round cleared them. From run 007 on, the route stage stops on any
    edge left over capacity.
(6) Six trial layouts from copies of the working tree (see the record); the
    layout check's figures, no sign-off.
(7) The release commit, tagged v1.2.
(8) RTL trials of the request admission (simulations, syntheses and trial
    layouts of commits dcdda7f and e10d418); the figures are the final
    sizes' trial, whose layout run 019 rebuilt.
(9) Failed on the committed views and on a full disk (faults); its figures
    were not kept.
(10) The layout of commit b444c7e with the rescaled placement table and three
     trial layouts from copies of the working tree (see the record); setup of
     the clock ``clk`` and hold from the flow's final reports, no full
     sign-off.
(11) Cell area of the floorplan netlists of commit 2c36df9 (release 1.4)
     and commit 9eda9f9 (release 1.2), no timing; the area is release 1.4's
     cells and macros at the floorplan.
(12) Three attempts at the cell area, each synthesized and placed from a
     copy of the working tree; the row gives the placement of the sources
     that the release takes (commit d1598be), with the slack before the
     20 ps margin of the placement estimate and one track of overflow left
     in the placement stage's global route, which the route stage clears.
(13) The sign-off command ended with an error in its comparison of RTL and
     netlist, which could not map the dirty entry halves to registers; every
     other check passed.
(14) Four trial layouts of the second outline (commits e0d469a and 2eabcbc
     and the RC tables of commit 5fab7a7, see the record); the flow's routed
     slack, no full sign-off but the layout and timing checks on trial 1.
(15) The sign-off command failed the faults check: the scan flush refused an
     assign in the netlist, and the planted RC table fault no longer applied.
(16) The sign-off command failed the faults check: the planted scan chain
     cut could not be built. Every other check and the project's checks
     passed.
(17) Release bars: the faults check failed because eight of its eleven
     copies of the project ran out of disk space; every other check passed.
(18) The faults check alone on run 032's checkout, no sign-off.
(19) Analysis of the route stage's input port hold buffers on the layouts
     of runs 027 and 034, with the route stage replayed in memory.
(20) Nine layouts of the release 2.1 mends (see the record); the flow's
     final slack of the seven that were routed, two stopped at global route.
(21) Stopped after the structure and equiv checks failed on the nets of the
     buffered outputs.
(22) Stopped when CI's early sign-off found the crossing's hold exclusion
     matching no path; the slack check had passed.
(23) One M2 gcell edge over the capacity held back for the detailed router,
     with its real tracks free; none short of tracks.

``signoff.csv`` holds the main figures of run 043, written by the sign-off
command's ``--record`` option; the command's record check compares later runs
with it. Runs 007 and 008 failed sign-off (the die area goal and the faults
check, see their records), and runs 009 and 010 judged run 008's layout again
with the release bars. Run 011 passed with the 20 ps clock tree margin, and
run 012, the layout of release 1.1, passed sign-off while the project's
layout check failed the placement estimate's wire delay; run 013 judged it
with the release bars. Run 014's trial layouts decided the placement table,
the global-route table and the bound on clock skew. Run 015, the layout of
release 1.2, passed sign-off and every check of the project's own, and run
016 judged it with the release bars. Run 017 decided the RTL change of
release 1.3 (request admission for finding DR-15); run 018 signed off its
first version, which the testbench then found short. Run 019, the layout of
release 1.3, passed sign-off, and the project's checks passed but for the
starting utilization and the placement estimate's wire delay, which stand
open; run 020 judged it with the release bars. Run 021 decided the placement
table on the sources of release 1.4. Run 022, the layout of release 1.4,
passed sign-off, and the project's checks passed but for the starting
utilization, which stands open; run 023 judged it with the release bars. Run
024 split the cell area of releases 1.4 and 1.2 by unit, bank structure and
cell type, and found the banks' dirty word buffer the largest part of the
growth. Run 025 judged three attempts at that area (per-entry clock gates,
dirty entries by halves, a walker queue of four) and took the starting
utilization from 70.48% to 59.65%. Run 026, the first clean sign-off of those sources,
ended with an error in the sign-off command's comparison of RTL and netlist,
mended by one packed register for the two halves of a dirty entry. Run 027,
the layout of release 1.5, passed sign-off, and the project's checks passed
but for the starting utilization, which stands open; run 028 judged it with
the release bars (SIGNOFF PASS, 31 passed). Run 029 built four trial layouts of the second outline, derived
again from release 1.5's sources at 56%, and decided the scan leaf order,
the timing of ``scan_en`` in the functional mode and the wire RC tables. Run
030 and 031 built the layout of release 2.0 from clean checkouts, and each
failed the sign-off command's faults check on one planted fault's own
scripts, mended after each run. Run 032 judged that layout with the release bars and failed
the faults check on a full disk, and run 033 ran the faults check alone. Run
034 built the same layout from a clean checkout of commit c3beca1 and passed
sign-off (SIGNOFF PASS, 30 passed) and every check of the project's own,
and run 035 judged it from the release commit of release 2.0 with the
release bars (SIGNOFF PASS, 31 passed). Run 036 traced the rise of the input
port hold buffers from release 1.5 to release 2.0 to the placement of the
repair's buffers behind the fork of each request data bit. Run 037 built the
nine layouts of the release 2.1 mends (the reset gate, the walker parity and
the order at the wait controllers, the hold check of ``scan_en``). Runs 038
and 039, clean sign-offs of two of them, were stopped on the nets of the
buffered outputs and on the crossing's hold exclusion, and run 040 passed
sign-off on sources that a probe then found short of the latency limit in
one case. Run 041 built the layout of release 2.1 from a clean checkout and
passed sign-off (SIGNOFF PASS, 30 passed) and the project's checks. Run 042
records the mend of the walker rate under other traffic (walker reads first,
held slot writes, two walkers only), the variants not kept, and the clean
sign-off of release 2.2 (SIGNOFF PASS, 30 passed), whose project checks
passed. Run 043 records the mend of the uncontended latency while two walks
read one wait SRAM (slot write claims in the request admission, no held
queue), the variants measured, a probe that found acquires delayed by slot
claims under heavy parking, and the clean sign-off of release 2.3 (SIGNOFF
PASS, 30 passed), whose project checks passed.
