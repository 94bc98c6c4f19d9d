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

![Routed layout, run 027](runs/images/027_final_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the release
notes in [doc/release_notes.rst](doc/release_notes.rst), the RC correlation in
[doc/rc_correlation.rst](doc/rc_correlation.rst) and the stage margins in
[doc/stage_margins.rst](doc/stage_margins.rst).

## Status

Release 1.5 is not signed off. The sign-off command passes on its layout, and
one target of the specification that the project's own checks measure is
missed and stands open in `signoff/pending`: the starting utilization, 59.65%
against 56% +/- 1 (70.48% in release 1.4), after three attempts at the cell
area in the frozen outline (run 025). The layout check prints it as OPEN with
its reason and does not fail on it; every other check passed.

* Run 027 built the layout from a clean checkout of commit 7545693 with one
  command, `make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`.
  The sign-off command ended `SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record`, and the project's checks (scan
  flush, reset check, workload seeds, layout targets) passed but for the open
  row, so the command as a whole ended without error.
* Run 028 judged the same layout from the release commit a9fe35b with the
  release bars, `signoff run signoff/lcu.toml --release`, and ended
  `SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels`.
* Run 026, the first clean run of the release 1.5 sources, ended with an error
  in the sign-off command's comparison of RTL and netlist, which could not map
  the dirty entries' halves, an array loaded on two clocks, to registers.
  Commit 2603ebf holds them in one packed register.
* Run 025 judged the three attempts at the area: per-entry clock gates,
  dirty entries loaded by halves with the lanes' reserved bit dropped, and a
  walker queue of four. Run 024 broke release 1.4's area down by unit, bank
  structure and cell type.

The table below gives each target of the specification against the measured
figure. Every figure comes from the layout of run 027 (sources of commit
7545693): the sign-off command and the project's own checks of that run.

| Target | Specification | Measured (run 027) |
|---|---|---|
| Sustained requests a cycle | at least 2.0 | 2.649 (sign-off bench `workload`); 2.144 to 2.677 over seeds 0 to 45, median 2.657 (`make check-seeds`) |
| Walker grant spacing | one waiter every two cycles | 2.000 on average, at most 2 (bench `handoff`) |
| Uncontended acquire latency | at most 8 cycles | 5 to 8 on every judged acquire; in the simulator's workload run the bench judges 64.4% of the acquires from the ports and the latency monitor 84.2% from internal state, none late |
| Setup, func, SS / TT / FF | met, 35 ps uncertainty | +49.6 / +211.0 / +296.8 ps |
| Hold, func, SS / TT / FF | met, 10 ps uncertainty, also at FF | +32.1 / +19.4 / +9.4 ps |
| Setup and hold, shift, worst | met | +5250.4 / +9.4 ps |
| Port budgets | 530 ps in, 590 ps out, ring 4 ns | met (sign-off `sdc`, `slack`); port skew 16.0 ps (limit 58.8) |
| Die area | at most 39,748 um2 (frozen outline) | 39,747 um2, 198.936 x 199.800 um |
| Starting utilization, aspect | 56%, 1:1 to 1.5:1 | **59.65% (open)**, 1.004:1 (final 63.3%) |
| Pins | request and grant west, ring north | as specified, order checked (`check_floorplan.py`) |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8/M9 mesh with M9 pins |
| SLVT share | at most 25% of cells | 0% |
| Static IR drop | within 3% per rail | 0.67% (4.67 mV), 59.4 mW at TT |
| Wire delay, placement estimate against extraction | signed mean within 5% on the 1,000 worst paths | +1.5% (mean absolute 10.4%) |
| Wire delay, global-route estimate against extraction | signed mean within 5% on the same paths | +1.2% (mean absolute 8.2%) |
| Net capacitance, both estimates | within 10% | -0.1% and -0.7% |
| Routed WNS against post-CTS WNS with margin | -15 ps to +60 ps | +21.1 ps (20 ps clock tree margin) |
| Cells | about 50,000 (limits plan 100,000, bar 150,000) | 76,535 synthesized, 87,246 placed (2,085 hold buffers) |
| WALKERS | 2 to 4, nearest 50,000 cells | 2 (run 001) |
| Global routing overflow | none before detailed routing | 0 gcell edges (the stage stops on any) |
| Clock pin transition | at most 80 ps (constraints) | 74.4 ps worst |
| Clock skew, insertion (sign-off figures) | recorded, no bound given | skew 28.7 ps, mean insertion 304 ps at SS |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.5%; 100% / 90.0% (30 of 30, 18 of 20; the control group reads 85.0% by the design's own bench, which binds at a release) |
| DRC, LVS, routing | clean | 0 DRC markers outside the stock rules, LVS and routing clean |

Figures that involve the SRAMs rest on their typical-only timing views (with a
10% derate) and on abstract views, and are estimates.

Open items and known weaknesses (the release notes, section 8, give them in
full):

* The open utilization target above. Ten dirty entries would save 668 um2
  and keep the throughput, but the locked write-back case expects the ready
  counts of twelve, so they are left out (release notes, section 3).
* The global-route estimate's wire delay read +9.0% on run 026's layout,
  where `scan_en`'s buffer nets carried 581 of the 1,000 worst paths, and
  +1.2% on the release layout. Both estimates move by several points from
  layout to layout with the make-up of the worst paths.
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

## Release 1.5

Release 1.5 is commit a9fe35b (tag v1.5): its layout is run 027's, and run 028
judged it with the release bars (SIGNOFF PASS, 31 passed). It keeps the function of release 1.4 and takes the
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
stage), `make equiv-units` (each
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
