# Sigulda-LCU

Sigulda-LCU is the cache-line lock and conflict-queue unit of one write-cache
slice of a storage DPU. It keeps a lock entry for each of the slice's 4,096
cache frames and serializes the host and media I/Os that touch one frame. Four
request ports feed a 4x8 switch into eight lock banks, each a read-modify-write
pipeline on a 256x64 SRAM. Conflicting acquires park in linked wait lists in
four 256x32 SRAMs, and wakeup walkers hand a released frame to its waiters in
FIFO order. Four grant ports return the answers, and a register ring on its own
clock carries status, counters and the bank hash seed. The block is built flat
in ASAP7 at 850 MHz (level `lcu`, top `lcu_top`).

![Routed layout, run 043](runs/images/043_final_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the release
notes in [doc/release_notes.rst](doc/release_notes.rst), the RC correlation in
[doc/rc_correlation.rst](doc/rc_correlation.rst) and the stage margins in
[doc/stage_margins.rst](doc/stage_margins.rst).

## Status

Release 2.3 is the commit tagged v2.3, on the layout of run 043. It mends the
uncontended acquire latency of release 2.2 in one new layout of the same
outline: while two walks read one wait SRAM in every cycle and a bank parks
acquires whose slot writes go there, an acquire of a free frame in that bank
is now granted at edge 5 after its acceptance, where release 2.2 took up to
22 cycles. The request admission counts each bank's claims on its slot write
queue, which holds nine entries, and the wait controllers' held queue is
gone. Every target of the specification is met on the layout and in every
bench of the sign-off command and of `make sim`, but for one case of the
latency limit that a probe found and that stays open: acquires delayed by
slot credits under heavy parking (below, and `make sim-open`), which
`signoff/pending` lists in its one row. Run 043 built the layout from a clean checkout of commit ac551b8 with
one command and ended `SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record`; the project's own checks passed (scan flush 9 of 9, `scan_en` hold checks, reset check, workload seeds, layout check 9 of 9).
Release 2.3 is signed off by that run; no separate run with the release bars
was made. Releases 2.2 (commit 6fceb98, tag v2.2), 2.1 (commit c859e65, tag
v2.1), 2.0 (commit 7e96c0d, tag v2.0) and 1.5 (commit a9fe35b, tag v1.5)
build from their commits.

* Run 043 built the layout from a clean checkout of commit ac551b8 with
  `make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8` in 58
  minutes: `SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record`, with all eleven planted faults caught. The layout
  is the one of the first trial of the same sources, byte for byte (final
  DEF sha256 e02844238e7dcd53).
* Run 043 also records the benches that show the fault on release 2.2's RTL
  and pass now, the variants that were measured and not kept, and the probe
  of the slot credits.

Release 2.3 needed no ECO or metal change beyond the layout's own final
stage, so no such script of an earlier layout is kept. After the views
commit ac551b8, commit 9287c6e adds the open-item bench and moves two round
helpers of the directed benches into the ring bench; the slot write bench
prints the same lines, and the RTL and the layout are those of run 043. On
the release commit, sign-off's bench and gatesim checks passed again on run
043's layout (`signoff run --only bench,gatesim`, 16 of 16 and 24 of 24
items), and `.ci/run` passed from a clean clone with an empty HOME. Later
commits change only the Specification's text, the directed benches (one
next-edge task in the ring bench, with the same bench lines and sign-off's
bench and gatesim checks passing again on run 043's layout) and
`signoff/pending`, whose one row lists the slot credit miss.

The table below gives each target of the specification against the measured
figure, from run 043: the sign-off command and the project's own checks.

| Target | Specification | Measured (run 043) |
|---|---|---|
| Sustained requests a cycle | at least 2.0 | 2.672 (sign-off bench `workload`); 2.228 to 2.685 over seeds 0 to 45, median 2.654, lowest on seed 28 (`make check-seeds`) |
| Walker grant spacing | one waiter every two cycles for each walker | 2 cycles between every two grants of a walk: two walks at once (33 rounds), one walk and two walks while three ports park acquires on another bank (24 rounds each), two walks while bank 2 parks behind them (30 rounds), directed benches `lcu_walker_rate_tb` and `lcu_slot_write_tb`; bench `handoff` 2.000 on average, at most 2 |
| Uncontended acquire latency | at most 8 cycles | 5 to 8 on every judged acquire, also behind waiting slot writes and behind two walks on one wait SRAM (`lcu_slot_write_tb`, edge 7 at the latest); the latency monitor judged none late in `make sim`; open: bursts on a bank short of slot credits (below) |
| Transfers after a reset falls | no port takes a transfer while the logic behind it is in reset | edge 2 is the last edge that transfers (`lcu_reset_edge_tb`, 20 resets) |
| Setup, func, SS / TT / FF | met, 35 ps uncertainty | +23.9 / +226.4 / +300.0 ps |
| Hold, func, SS / TT / FF | met, 10 ps uncertainty, also at FF | +33.5 / +21.6 / +9.7 ps |
| Setup and hold, shift, worst | met | +5297.3 / +9.7 ps |
| `scan_en` hold at the `ring_clk` registers, func | kept at the launch edge | checked at every endpoint (`make check-scan-en-hold`), 590 endpoints with setup and hold on the final layout, none without or shifted |
| Port budgets | 530 ps in, 590 ps out, ring 4 ns | met (sign-off `sdc`, `slack`); port skew 12.2 ps (limit 58.8) |
| Die area | at most 42,500 um2 (second outline) | 42,285 um2, 183.816 x 230.040 um |
| Starting utilization, aspect | 56% +/- 1, 1:1 to 1.5:1 | 56.48%, 1.258:1 (final 59.7%) |
| Pins | request and grant west, ring north | as specified, order checked (`check_floorplan.py`) |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8/M9 mesh with M9 pins |
| SLVT share | at most 25% of cells | 0% |
| Static IR drop | within 3% per rail | 0.66% (4.64 mV), 59.7 mW at TT |
| Wire delay, placement estimate against extraction | signed mean within 5% on the 1,000 worst paths | -0.2% (mean absolute 16.2%) |
| Wire delay, global-route estimate against extraction | signed mean within 5% on the same paths | +3.7% (mean absolute 10.6%) |
| Net capacitance, both estimates | within 10% | +0.3% and -0.0% |
| Routed WNS against post-CTS WNS with margin | -15 ps to +60 ps | -4.9 ps (20 ps clock tree margin) |
| Cells | about 50,000 (limits plan 100,000, bar 150,000) | 77,630 synthesized, 83,054 placed (1,082 route-stage hold buffers) |
| WALKERS | two to four accepted, nearest 50,000 cells | 2, the only value that the top takes (`make check-walkers`) |
| Global routing overflow | none before detailed routing | 0 gcell edges short of tracks and none over the held-back capacity |
| Clock pin transition | at most 80 ps (constraints) | 62.4 ps worst |
| Clock skew, insertion (sign-off figures) | recorded, no bound given | skew 24.4 ps, mean insertion 332 ps at SS |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.5%; 100% / 90.0% (30 of 30 and 18 of 20 by the design's own bench, which binds at a release) |
| DRC, LVS, routing | clean | 0 DRC markers outside the stock rules, LVS and routing clean |

Figures that involve the SRAMs rest on their typical-only timing views (with a
10% derate) and on abstract views, and are estimates.

Open items and known weaknesses (the release notes, section 6, give them in
full):

* Every acquire that a bank issues claims two slots of its slot buffer until
  its Update, also one granted at once, and the bank issues an acquire only
  while two unclaimed slots remain (unless the pool is exhausted). When heavy
  parking drains the buffers faster than the free lists refill them, an
  uncontended acquire waits for slots. The open-item bench
  `lcu_slot_credit_tb` (`make sim-open`, outside `make sim` and CI) shows it:
  the latency monitor finds 91 uncontended acquires granted 9 to 11 cycles
  after acceptance (commit 9287c6e, the bench's own commit). An admission term for the slot claims, like the one for
  the slot write claims, held the ports in the locked testbench's
  walk-behind-writes rounds and failed them with slot buffers of 18 to 20,
  so it was not kept (run 043).
* While a bank's slot writes wait behind two walks that read one wait SRAM
  in every cycle, the admission holds all four ports until the writes move
  (17 cycles in the slot write bench's rounds, run 043). The limit counts
  from the acceptance, so it is met, but in some rounds the acquire is
  granted later counted from its first offer than on release 2.2 (r+46
  against r+29, run 043).
* The walker rate rests on the benches; its one condition, a port request
  that waits for the walk's bank, was not measured.
* The free-list command of one SRAM waits while a walker reads it or a bank
  offers a slot write there. The hand-off bound of 81 cycles with other
  traffic is derived and checked under directed loads only.
* The route stage placed 1,082 hold buffers, against 1,809 in release 2.2,
  and the worst output path at SS now ends at `gnt3_valid` (+86.5 ps), whose
  clock to output in the models rose from 633.0 to 753.7 ps at SS. Neither
  was traced. The layout check's clock tree spread reads 72.7 ps at SS,
  gates and SRAMs included.
* The route stage's overflow check passes up to two gcell edges over the
  capacity held back for the detailed router when their real tracks are free
  (the router's GRT-9010 note); the release layout has none.
* The wire estimates meet requirement 6, but the signed mean of their path
  error moves with the mix of nets in the worst paths, and single paths still
  read 30 to 40% off. The tables were fitted on release 2.0's trial layouts.
* `scan_en` is timed against eight core periods in the functional mode. The
  spacing of at least 8.878 ns from a change to the next clock edge is a rule
  for the tester and the chip (integration notes), asserted in the benches
  and the scan flush, not a property of the design.
* The latency and walk monitors reach inside the design, so they run in the
  simulator in CI and not in the sign-off command's bench. Two mutants
  survive the design's own bench: walker 1 taking the writer flag of another
  walker's new job (survivor 92, which the walk monitor catches in `make
  sim`), and the Memory stage's reset held off in bank 5 (survivor 108), seen
  only under a reset shorter than allowed.
* The bank's per-entry clock gates were not proved equivalent to release
  1.4's bank (the checker gave no answer); the bench runs in both simulators
  and the 46 workload seeds stand in.
* The admission rule, with its dirty entry and slot write terms, is derived
  and checked by the bench, not proven. Sign-off's comparison of RTL and
  netlist rests on random cycles for 11 of its 85,218 compare points.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* In the router's session the sign-off command's SDC helper counts the SRAM
  clock pins among the clock's sinks (their `is_macro` property reads 0), so
  the route stage may refer the `clk` port budgets to an SRAM clock pin near
  the mean arrival. Sign-off chooses a register, and no figure moves by it.

## Release 2.3

Release 2.3 keeps release 2.2's outline, floorplan, scan order, constraints
and wire RC tables, and changes the banks, the top's request admission and
the wait controllers. The admission gives each bank only as many places as
its slot write queue can still take after two more issues (7 less its claims,
with nine entries), so every acquire that the ports take finds its entry when
it issues. The held queue of the wait controllers and the banks' held counter
are gone: a slot write waits in its bank's queue until its controller takes
it in a cycle without a walker read. The slot write bench gains 30 rounds of
an acquire on a free frame of bank 2 while two walks read wait SRAM 0 and
port 3 parks readers in bank 2, which fail on release 2.2's RTL in 7 rounds
and pass now, and the open-item bench `lcu_slot_credit_tb` shows the case
that stays open. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each target against its
figure, what moved against release 2.2, the open items and the views with
their checksums, and the record of run 043 gives the runs.

The table below gives the main figures that moved against release 2.2 (runs
042 and 043).

| Figure | Release 2.2 (run 042) | Release 2.3 (run 043) |
|---|---|---|
| Synthesized / placed cells | 78,185 / 83,666 | 77,630 / 83,054 |
| Starting / final utilization | 56.65% / 59.8% | 56.48% / 59.7% |
| Setup, func, SS / TT / FF | +15.3 / +234.2 / +331.1 ps | +23.9 / +226.4 / +300.0 ps |
| Hold, func, SS / TT / FF | +30.6 / +19.0 / +7.7 ps | +33.5 / +21.6 / +9.7 ps |
| Shift setup / hold | +5346.4 / +7.7 ps | +5297.3 / +9.7 ps |
| Route-stage hold buffers | 1,809 | 1,082 |
| Clock skew, port skew, insertion at SS | 29.2, 16.5, 328 ps | 24.4, 12.2, 332 ps |
| Worst clock pin slew | 67.0 ps | 62.4 ps |
| Static IR drop, power at TT | 0.66%, 60.5 mW | 0.66%, 59.7 mW |
| Wire delay, placement / global-route estimate | -0.4% / -0.2% | -0.2% / +3.7% |
| Stage margin (requirement 7) | -12.5 ps | -4.9 ps |
| Workload requests a cycle, lowest seed | 2.669, 2.183 | 2.672, 2.228 |
| Wire length | 771,442 um | 780,040 um |

## Release 2.2

Release 2.2 keeps release 2.1's outline, floorplan, scan order, constraints
and wire RC tables, and changes the wait controllers. A walker read takes its
SRAM ahead of every other command. A slot write that meets a walker read, or
finds an older write held, waits in a held queue of two entries and is
written in a cycle without a walker read, so the banks' slot write queues
keep moving. A bank releases a job or an end result only while none of its
slot writes is held. The top stops the elaboration for any `WALKERS` value
but 2, and the late reads and the walkers' round robin that served three and
four walkers are gone. The walker rate bench gains rounds under parked
traffic, which fail on release 2.1's RTL in every round and pass now, and the
slot write bench gains rounds that release a frame while its slot writes are
held. The release notes ([doc/release_notes.rst](doc/release_notes.rst)) give
each target against its figure, what moved against release 2.1, the open
items and the views with their checksums, and the record of run 042 gives the
runs.

The table below gives the main figures that moved against release 2.1 (runs
041 and 042).

| Figure | Release 2.1 (run 041) | Release 2.2 (run 042) |
|---|---|---|
| Synthesized / placed cells | 76,429 / 83,695 | 78,185 / 83,666 |
| Starting / final utilization | 56.00% / 59.0% | 56.65% / 59.8% |
| Setup, func, SS / TT / FF | +60.9 / +250.4 / +344.9 ps | +15.3 / +234.2 / +331.1 ps |
| Hold, func, SS / TT / FF | +28.5 / +17.5 / +9.5 ps | +30.6 / +19.0 / +7.7 ps |
| Shift setup / hold | +5230.0 / +9.5 ps | +5346.4 / +7.7 ps |
| Route-stage hold buffers | 1,492 | 1,809 |
| Clock skew, port skew, insertion at SS | 39.8, 24.3, 326 ps | 29.2, 16.5, 328 ps |
| Worst clock pin slew | 67.3 ps | 67.0 ps |
| Static IR drop, power at TT | 0.66%, 59.8 mW | 0.66%, 60.5 mW |
| Wire delay, placement / global-route estimate | -3.4% / +1.6% | -0.4% / -0.2% |
| Stage margin (requirement 7) | +24.2 ps | -12.5 ps |
| Workload requests a cycle, lowest seed | 2.668, 2.185 | 2.669, 2.183 |
| Wire length | 754,886 um | 771,442 um |

## Release 2.1

Release 2.1 keeps release 2.0's outline, floorplan, scan order and wire RC
tables, and changes the RTL, the constraints and the clock tree stage for
three faults. The control outputs `req<N>_ready`, `gnt<N>_valid`,
`ring_in_ready` and `ring_out_valid` are now their registers gated with the
synchronized reset, so edge 2 after a reset falls is the last edge at which
a port transfers, and the clock tree stage buffers each output that such a
gate drives. Walkers offer their reads in one of two cycle parities, chosen
as a walk starts so that two walks never share one, and wait controllers
take the slot writes first, then walker reads, then the free-list command.
The crossing's
hold exclusion starts from the bridge registers that launch the crossing,
and `scan_en`'s paths to `ring_clk` keep a hold check at the launch edge.
New directed benches show each fault on release 2.0's sources and pass now,
and `make check-scan-en-hold` checks the hold checks of `scan_en`. The release
notes ([doc/release_notes.rst](doc/release_notes.rst)) give each target
against its figure, what moved against release 2.0, the open items and the
views with their checksums, and the records of runs 037 to 041 give the
runs.

The table below gives the main figures that moved against release 2.0 (runs
034 and 041).

| Figure | Release 2.0 (run 034) | Release 2.1 (run 041) |
|---|---|---|
| Synthesized / placed cells | 76,683 / 86,222 | 76,429 / 83,695 |
| Starting / final utilization | 56.03% / 59.3% | 56.00% / 59.0% |
| Setup, func, SS / TT / FF | +68.6 / +258.4 / +328.4 ps | +60.9 / +250.4 / +344.9 ps |
| Hold, func, SS / TT / FF | +33.3 / +20.2 / +9.5 ps | +28.5 / +17.5 / +9.5 ps |
| Shift setup / hold | +5270.0 / +9.5 ps | +5230.0 / +9.5 ps |
| Route-stage hold buffers | 1,076 | 1,492 |
| Clock skew, port skew, insertion at SS | 19.3, 10.1, 308 ps | 39.8, 24.3, 326 ps |
| Worst clock pin slew | 61.0 ps | 67.3 ps |
| Static IR drop, power at TT | 0.66%, 59.5 mW | 0.66%, 59.8 mW |
| Wire delay, placement / global-route estimate | -0.4% / +3.8% | -3.4% / +1.6% |
| Stage margin (requirement 7) | +35.4 ps | +24.2 ps |
| Workload requests a cycle, lowest seed | 2.649, 2.144 | 2.668, 2.185 |
| Wire length | 773,014 um | 754,886 um |

## Release 2.0

Release 2.0 is commit 7e96c0d (tag v2.0): its layout is run 034's, which
passed sign-off from a clean checkout of commit c3beca1, and run 035 judged
it from the release commit with the release bars (SIGNOFF PASS, 31
passed). Its first candidate, commit 0f1e44f, did not pass sign-off (runs
030 to 033). The release commit adds the scan flush's guard against a loop
of assigns (commit f27213f) and the documents, none of them an input of the
layout. It is the second RTL freeze at release 1.5's sources, and its
function is release 1.5's. The outline is derived again from
their cell area of 15,669.6 um2 after the scan swap and the macros' 7,022.4
um2 at 56%: a core of 179.496 x 225.720 um at aspect 1.258:1 and a die of
183.816 x 230.040 um, 42,285.0 um2, which costs 6.4% more die than release
1.5's 39,747.4 um2. The core is narrower and taller than square, so the paths
from the switch to the banks and from the banks to the grant switch get
shorter and the band between the macro rows, where release 1.5's routing
overflowed, gets 30 um more height. The floorplan was laid out anew from the
data flow and reviewed before layout (findings DR-20 to DR-26): the M5 straps
stay off the strips in front of the macro pins, the west band is sized as
rows at 45% density, and the west pins lie between the macro rows. The scan
chains order their leaves by a depth-first walk of the clock tree, `scan_en`
is timed against the shift period in the functional mode, and the wire RC
tables were fitted again on the new outline. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each target against its
figure, what moved against release 1.5, the open items and the views with
their checksums, and the records of runs 029 to 036 give the runs.

The table below gives the main figures that moved against release 1.5 (runs
027 and 034).

| Figure | Release 1.5 (run 027) | Release 2.0 (run 034) |
|---|---|---|
| Die area, core | 39,747 um2, 194.616 x 195.480 um (1.004:1) | 42,285 um2, 179.496 x 225.720 um (1.258:1) |
| Starting / final utilization | 59.65% / 63.3% | 56.03% / 59.3% |
| Synthesized / placed cells | 76,535 / 87,246 | 76,683 / 86,222 |
| Setup, func, SS / TT / FF | +49.6 / +211.0 / +296.8 ps | +68.6 / +258.4 / +328.4 ps |
| Hold, func, SS / TT / FF | +32.1 / +19.4 / +9.4 ps | +33.3 / +20.2 / +9.5 ps |
| Shift setup / hold | +5250.4 / +9.4 ps | +5270.0 / +9.5 ps |
| Route-stage hold buffers (scan links in the census) | 2,085 (1,197) | 1,076 (98) |
| Clock skew, port skew, insertion at SS | 28.7, 16.0, 304 ps | 19.3, 10.1, 308 ps |
| Worst clock pin slew | 74.4 ps | 61.0 ps |
| Static IR drop, power at TT | 0.67%, 59.4 mW | 0.66%, 59.5 mW |
| Wire delay, placement / global-route estimate | +1.5% / +1.2% | -0.4% / +3.8% |
| Stage margin (requirement 7) | +21.1 ps | +35.4 ps |
| `scan_en` buffer tree | 1,369 cells, 176.35 um2 | 1,343 cells, 135.26 um2 |
| Route stage, gcell edges over at the first routes | 1,224 | 758 |
| Wire length | 762,217 um | 773,014 um |

## Release 1.5

Release 1.5 is commit a9fe35b (tag v1.5), the release of the first outline,
which builds from that commit: its layout is run 027's, and run 028 judged it
with the release bars (SIGNOFF PASS, 31 passed). It missed one target, the
starting utilization (59.65%), which release 2.0 meets in its own outline. It keeps the function of release 1.4 and takes the
starting utilization from 70.48% to 59.65%: every register group of the banks
and the request switch that loads under an enable has a clock gate for each
entry, a dirty entry loads by halves, the outbox lanes store no reserved bit
and the walker queue holds four operations. The scan chains are ordered by
clock tree leaf after the clock tree is built, which takes the scan-link hold
buffers from 1,935 to 1,197. A latency monitor judges the eight-cycle limit
from the design's internal state on every acquire of the definition, and a
walk monitor with a directed bench catches mutant survivor 92. The locked
testbench is unchanged. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each target against its
figure, the area by structure before and after, the changes, what moved
against release 1.4, the open items and the views with their checksums. The
committed views are in [views/](views/README.rst). Release 1.4 (commit
2a3fb2f) is replaced, as are releases 1.3 (commit 643866d), 1.2 (commit
9eda9f9), 1.1 (commit 84bd9b4) and 1.0 (commit ebe923b).

The cell area moved by structure as below (`scripts/area_breakdown.py` on the
synthesis netlists of runs 022 and 027, flops counted as scan flops).

| Structure (eight banks unless named) | Release 1.4 (um2) | Release 1.5 (um2) |
|---|---|---|
| Dirty entries | 4,366.0 | 3,849.7 |
| Outbox lanes | 2,942.5 | 2,113.6 |
| Walker queue | 2,552.6 | 1,075.3 |
| Slot write queue | 1,475.6 | 1,067.2 |
| Slot buffer | 821.4 | 643.3 |
| Job buffer | 701.2 | 535.5 |
| Pipeline, admission, SRAM port, other bank logic | 2,396.4 | 2,242.8 |
| Request switch port queues | 1,623.6 | 1,263.2 |
| Other units | 2,911.3 | 2,879.0 |
| All standard cells | 19,790.7 | 15,669.6 |

Against release 1.4 (run 022), setup at SS fell from +64.1 to +49.6 ps and
hold at FF rose from +7.1 to +9.4 ps, the route stage's hold buffers fell from
2,561 to 2,085, the final utilization from 73.7% to 63.3% and the power at TT
from 78.7 to 59.4 mW, while the clock skew rose from 20.5 to 28.7 ps with the
691 clock gates. The workload figures, the coverage and the mutant scores are
those of release 1.4.

## Build and test

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence checking), OpenROAD,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS signs the design off. `build/` may be a link to a folder
under /var/cache; stages are redone when the content of their inputs changes.

The test command, which CI runs (`.ci/run`):

    make ci

It runs `signoff run signoff/lcu.toml --only lock,design,bench,coverage,mutants`,
the testbench in the simulator with the internal monitors bound into the
design and the directed benches (`make sim`), the flow through placement, the
hold checks of `scan_en` on the synthesized netlist (`make
check-scan-en-hold`), the floorplan check, the tests of the project's own
checks, the four-state reset check, the equivalence of the placed netlist with
the RTL, and the early sign-off on the placed design. The monitors stay out of the design
description's bench, since the sign-off command refuses a bench that reaches
inside the design and runs that bench on netlists as well.

Other targets: `make signoff` (every level to GDS and the views, the sign-off
command and the project's own checks; `SIGNOFF_FLAGS=--record` renews the run
record), `make final` (the layout to GDS, with the final stage as an ECO on the
routed database), `make views` (GDS, LEF, Liberty for each corner, netlist,
SPEF, SDC and their checksums in `build/lcu/views/`), `make views-commit` and
`make views-compare`, `make checks` (scan flush, reset check, the workload
over seeds 0 to 45 with the queue high-water marks, layout targets and the
hold checks of `scan_en` at the `ring_clk` registers on the final layout),
`make check-seeds` (the workload seeds alone), `make worst-paths`, `make hold-census`, `make congestion-rounds` and
`make pictures-final` (reports of a routed build), `make scan-hold` (scan link
census and the route stage's hold repair by endpoint class, on a clock tree
stage), `make scan-en-report` (`scan_en`'s buffer tree and the classes of the
1,000 worst setup paths, `SCAN_EN_STAGE`), `make equiv-units` (each
unit against an earlier release, `EQUIV_BASE`), `make sim` (the testbench in
the simulator, after `make check-walkers`, which needs the top to refuse
every `WALKERS` value but 2), `make sim-open` (the benches of open items,
outside CI, each failing while its item stands) and `make model` (the
protocol models, outside CI).

The scan chains' leaves are ordered by a depth-first walk of the clock tree
(`SCAN_LEAF_ORDER=tree`, the default), or by location alone
(`SCAN_LEAF_ORDER=location`, release 1.5's order). The value enters the clock
tree stage's hash, so it must be given on every call for that build folder.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | testbench, reference model, macro and clock-gate models |
| model/ | protocol models of the lock hand-off |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | technology set-up, RC tables, the layout stages and the views |
| scripts/ | floorplan and layout checks, scan flush, reset check, reports, pictures, GDS merge |
| tools/ | tool include, synthesis script and tool notes |
| signoff/ | sign-off configuration and locked limits |
| views/ | committed LEF, Liberty and SDC views of the release |
| doc/ | specification, interface, review table, integration, release notes, RC and margins |
| runs/ | table and records of the flow runs, sign-off figures |
| tests/ | tests of the project's own checks, their cases and the planted faults |
