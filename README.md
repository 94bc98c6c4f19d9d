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

![Routed layout, run 031](runs/images/031_final_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the release
notes in [doc/release_notes.rst](doc/release_notes.rst), the RC correlation in
[doc/rc_correlation.rst](doc/rc_correlation.rst) and the stage margins in
[doc/stage_margins.rst](doc/stage_margins.rst).

## Status

Release 2.0 is commit 7e96c0d (tag v2.0), on the layout of runs 031 and 034
(the same final DEF). It keeps release 1.5's sources at a second RTL freeze
and lays them out in an outline derived again from their cell area at 56%
starting utilization (Specification, section 11.1). Every target of the
specification is met on that layout, and `signoff/pending` holds no row.
Run 034 built the layout from a clean checkout of commit c3beca1 with one
command and ended `SIGNOFF PASS lcu: 30 passed; not applicable: frozen,
antenna, levels, record`; the project's own checks passed as well. Run 035
judged that layout from the release commit 7e96c0d with the release bars
and ended `SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna,
levels`. Release 2.0 is signed off. Release
1.5, the release of the first outline, is commit a9fe35b (tag v1.5) and
builds from it.

* Run 035 judged run 034's layout from the release commit 7e96c0d with the
  release bars, `signoff run signoff/lcu.toml --release`, in 56 minutes:
  `SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels`.
  The record check found run 034's figures again, and the mutant check
  caught 17 of 20 control mutants by the design's own bench (85%, bar 70%).
* Run 034 built the layout from a clean checkout of commit c3beca1 with one
  command, `make signoff SIGNOFF_FLAGS=--record THREADS=10 SIGNOFF_JOBS=8`,
  in 79 minutes. The sign-off command ended `SIGNOFF PASS lcu: 30 passed;
  not applicable: frozen, antenna, levels, record`, with all eleven planted
  faults caught, and the project's checks passed (scan flush 9 of 9, reset
  check, workload seeds, layout check 9 of 9).
* Release 2.0's first candidate, commit 0f1e44f, did not pass. Runs 030
  (commit a50debc) and 031 (commit 9734bf3) built the same layout from clean
  checkouts, and each failed the faults check on one planted fault whose own
  scripts the second outline broke (both mended, commits 9734bf3 and
  900cee9). Run 032 judged it from commit 0f1e44f with the release bars and
  passed 30 checks, the record check among them, but failed the faults check
  because the disk filled while it copied the project for each fault; run
  033 then passed the faults check alone (11 of 11).
* Run 029 built four trial layouts of the second outline: the floorplan
  against run 027, the scan leaf order, the timing of `scan_en` in the
  functional mode and the wire RC tables fitted again on the new outline.

The table below gives each target of the specification against the measured
figure. Every figure comes from the layout of run 034 (sources of commit
c3beca1): the sign-off command and the project's own checks of that run,
which read the same figures as run 031 on the same layout.

| Target | Specification | Measured (run 034) |
|---|---|---|
| Sustained requests a cycle | at least 2.0 | 2.649 (sign-off bench `workload`); 2.144 to 2.677 over seeds 0 to 45, median 2.657, lowest on seed 24 (`make check-seeds`) |
| Walker grant spacing | one waiter every two cycles | 2.000 on average, at most 2 (bench `handoff`) |
| Uncontended acquire latency | at most 8 cycles | 5 to 8 on every judged acquire; in the simulator's workload run the bench judges 64.4% of the acquires from the ports and the latency monitor 84.2% from internal state, none late |
| Setup, func, SS / TT / FF | met, 35 ps uncertainty | +68.6 / +258.4 / +328.4 ps |
| Hold, func, SS / TT / FF | met, 10 ps uncertainty, also at FF | +33.3 / +20.2 / +9.5 ps |
| Setup and hold, shift, worst | met | +5270.0 / +9.5 ps |
| Port budgets | 530 ps in, 590 ps out, ring 4 ns | met (sign-off `sdc`, `slack`); port skew 10.1 ps (limit 58.8) |
| Die area | at most 42,500 um2 (second outline) | 42,285 um2, 183.816 x 230.040 um |
| Starting utilization, aspect | 56% +/- 1, 1:1 to 1.5:1 | 56.03%, 1.258:1 (final 59.3%) |
| Pins | request and grant west, ring north | as specified, order checked (`check_floorplan.py`) |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8/M9 mesh with M9 pins |
| SLVT share | at most 25% of cells | 0% |
| Static IR drop | within 3% per rail | 0.66% (4.64 mV), 59.5 mW at TT |
| Wire delay, placement estimate against extraction | signed mean within 5% on the 1,000 worst paths | -0.4% (mean absolute 15.9%) |
| Wire delay, global-route estimate against extraction | signed mean within 5% on the same paths | +3.8% (mean absolute 14.3%) |
| Net capacitance, both estimates | within 10% | +0.4% and +0.1% |
| Routed WNS against post-CTS WNS with margin | -15 ps to +60 ps | +35.4 ps (20 ps clock tree margin) |
| Cells | about 50,000 (limits plan 100,000, bar 150,000) | 76,683 synthesized, 86,222 placed (1,076 hold buffers) |
| WALKERS | 2 to 4, nearest 50,000 cells | 2 (run 001) |
| Global routing overflow | none before detailed routing | 0 gcell edges (the stage stops on any) |
| Clock pin transition | at most 80 ps (constraints) | 61.0 ps worst |
| Clock skew, insertion (sign-off figures) | recorded, no bound given | skew 19.3 ps, mean insertion 308 ps at SS |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.5%; 100% / 90.0% (30 of 30, 18 of 20; the control group reads 85.0% by the design's own bench, which binds at a release) |
| DRC, LVS, routing | clean | 0 DRC markers outside the stock rules, LVS and routing clean |

Figures that involve the SRAMs rest on their typical-only timing views (with a
10% derate) and on abstract views, and are estimates.

Open items and known weaknesses (the release notes, section 6, give them in
full):

* The wire estimates meet requirement 6 on the release layout, but the
  signed mean of their path error moved from -18.3% to +10.8% over the trial
  layouts of the second outline as the tables changed the repair, and single
  paths still read 30 to 40% off (95th percentile). The tables in force were
  fitted on two trial layouts and held out on the release's.
* `scan_en` is timed against eight core periods in the functional mode. The
  spacing of at least 8.878 ns from a change to the next clock edge is a rule
  for the tester and the chip (integration notes), asserted in the benches
  and the scan flush, not a property of the design.
* The latency and walk monitors reach inside the design, so they run in the
  simulator in CI and not in the sign-off command's bench, and mutant survivor
  92, which only the walk monitor catches, still counts as a survivor there.
* The bank's per-entry clock gates were not proved equivalent to release
  1.4's bank (the checker gave no answer); the bench runs in both simulators
  and the 46 workload seeds stand in.
* The admission rule is derived and checked by the bench, not proven, and the
  pipeline model does not cover it. Sign-off's comparison of RTL and netlist
  rests on random cycles for some compare points.
* The hand-off bound of 81 cycles with other traffic is derived and checked
  under directed loads only.
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.
* The route stage put 365 hold buffers on input port paths against release
  1.5's 304, although the need before repair fell: the repair now places
  nearly every buffer behind the fork of a request data bit to its two
  ingress entries (run 036). Why was not found, and the rise of register to
  register buffers (107 to 160) was not traced.
* In the router's session the sign-off command's SDC helper counts the SRAM
  clock pins among the clock's sinks (their `is_macro` property reads 0), so
  the route stage referred the `clk` port budgets to an SRAM clock pin near
  the mean arrival. Sign-off chooses a register, and no figure moves by it.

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
design and the directed walk race bench (`make sim`), the flow through
placement, the floorplan check, the tests of the project's own checks, the
four-state reset check, the equivalence of the placed netlist with the RTL, and
the early sign-off on the placed design. The monitors stay out of the design
description's bench, since the sign-off command refuses a bench that reaches
inside the design and runs that bench on netlists as well.

Other targets: `make signoff` (every level to GDS and the views, the sign-off
command and the project's own checks; `SIGNOFF_FLAGS=--record` renews the run
record), `make final` (the layout to GDS, with the final stage as an ECO on the
routed database), `make views` (GDS, LEF, Liberty for each corner, netlist,
SPEF, SDC and their checksums in `build/lcu/views/`), `make views-commit` and
`make views-compare`, `make checks` (scan flush, reset check, the workload
over seeds 0 to 45 with the queue high-water marks, and layout targets),
`make check-seeds` (the workload seeds alone), `make worst-paths`, `make hold-census`, `make congestion-rounds` and
`make pictures-final` (reports of a routed build), `make scan-hold` (scan link
census and the route stage's hold repair by endpoint class, on a clock tree
stage), `make scan-en-report` (`scan_en`'s buffer tree and the classes of the
1,000 worst setup paths, `SCAN_EN_STAGE`), `make equiv-units` (each
unit against an earlier release, `EQUIV_BASE`), `make sim` (the testbench in
the simulator) and `make model` (the protocol models, outside CI).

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
