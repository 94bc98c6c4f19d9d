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

![Routed layout, run 015](runs/images/015_final_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the release
notes in [doc/release_notes.rst](doc/release_notes.rst), the RC correlation in
[doc/rc_correlation.rst](doc/rc_correlation.rst) and the stage margins in
[doc/stage_margins.rst](doc/stage_margins.rst).

## Status

The design is signed off: one `make signoff` from a clean checkout gave
SIGNOFF PASS and every check of the project's own passed on the same layout.

* Run 015 built the layout from a clean checkout of commit b2477b4 with one
  command, `make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`.
  The sign-off command ended
  `SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record`,
  and the project's checks (scan flush, reset check, layout targets) passed,
  so the command as a whole ended without error.
* Run 016 judged the same layout from the release commit 9eda9f9 (tag v1.2)
  with the release bars, `signoff run signoff/lcu.toml --release`, and ended
  `SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels`.
* Run 014 built six trial layouts that decided the RC tables and the bound on
  clock skew. Runs 012 and 013 (release 1.1) passed the sign-off command while
  the layout check failed the placement estimate's wire delay (-7.8%).

The table below gives each target of the specification against the measured
figure. Every figure comes from the layout of run 015 (sources of commit
b2477b4): the sign-off command and the project's own checks of that run.

| Target | Specification | Measured (run 015) |
|---|---|---|
| Sustained requests a cycle | at least 2.0 | 3.245 (bench `workload`) |
| Walker grant spacing | one waiter every two cycles | 2.000 on average, at most 2 (bench `handoff`) |
| Uncontended acquire latency | at most 8 cycles | asserted on each; 5 to 8 (narrowed by finding DR-15) |
| Setup, func, SS / TT / FF | met, 35 ps uncertainty | +70.1 / +233.1 / +314.5 ps |
| Hold, func, SS / TT / FF | met, 10 ps uncertainty, also at FF | +28.4 / +17.1 / +8.8 ps |
| Setup and hold, shift, worst | met | +5189.5 / +8.8 ps |
| Port budgets | 530 ps in, 590 ps out, ring 4 ns | met (sign-off `sdc`, `slack`); port skew 13.1 ps (limit 58.8) |
| Die area | at most 39,748 um2 (frozen outline) | 39,747 um2, 198.936 x 199.800 um |
| Starting utilization, aspect | 56%, 1:1 to 1.5:1 | 56.06%, 1.004:1 (final 58.7%) |
| Pins | request and grant west, ring north | as specified, order checked (`check_floorplan.py`) |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8/M9 mesh with M9 pins |
| SLVT share | at most 25% of cells | 0% |
| Static IR drop | within 3% per rail | 0.65% (4.54 mV), 72.6 mW at TT |
| Wire delay, placement estimate against extraction | signed mean within 5% on the 1,000 worst paths | -3.2% (mean absolute 10.3%) |
| Wire delay, global-route estimate against extraction | signed mean within 5% on the same paths | -0.7% (mean absolute 10.1%) |
| Net capacitance, both estimates | within 10% | +0.1% and +0.0% |
| Routed WNS against post-CTS WNS with margin | -15 ps to +60 ps | +34.5 ps (20 ps clock tree margin) |
| Cells | about 50,000 (limits plan 100,000) | 85,560 synthesized, 94,073 placed (2,219 hold buffers) |
| WALKERS | 2 to 4, nearest 50,000 cells | 2 (run 001) |
| Global routing overflow | none before detailed routing | 0 gcell edges (the stage stops on any) |
| Clock pin transition | at most 80 ps (constraints) | 76.2 ps worst |
| Clock skew, insertion (sign-off figures) | recorded, no bound given | skew 20.9 ps, mean insertion 283 ps at SS |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.5%; 96.7% / 90.0% |
| DRC, LVS, routing | clean | 0 DRC markers outside the stock rules, LVS and routing clean |

Figures that involve the SRAMs rest on their typical-only timing views (with a
10% derate) and on abstract views, and are estimates.

Open items and known weaknesses:

* Requirement 6 holds with little room from layout to layout. The placement
  table, fitted on six layouts, holds their means within 2.4%, but the
  layouts built with it read 0.9 to 6.0% low (run 014's trials; trial F, the
  same sources without the skew bound, missed at -6.0%). The global-route
  estimate read +4.5% to -6.3% on layouts built with its table, and a
  four-group refit that held six layouts within 2.4% read -5.3% and -8.8% on
  its own layouts and was taken back (Wire RC Correlation, sections 8 and 9).
  Both estimates are judged on the worst paths of a layout that was repaired
  on them; a fit that takes in such layouts is the next step.
* The route stage's 12 ps setup margin does not cover the loss seen from its
  repaired estimate to the routed WNS (6 to 28 ps). It has not been used,
  since global routing has read +54 ps or more before repair on every layout
  since run 012 (Stage Margins, section 4.3).
* The bound on clock skew costs hold buffers (2,219 against 1,526 in run
  012) and, in one trial, left four clock gate pins at 82 ps, over the clock
  transition limit. The layout check reports the clock pin slew as
  information only.
* Finding DR-15: a burst of operations on more words than a bank's four dirty
  entries delays an uncontended grant to edge 9. The RTL is unchanged and the
  definition of an uncontended acquire was narrowed (Interface Specification,
  section 7); the customer should confirm it.
* Three mutants survive. The write-back pick without the Memory match
  (`lcu_bank.sv:557`) costs latency of contended operations only and has no
  directed case that kills it. A walker's stale `writer_ok` on a re-dispatch
  stays inside the stated hand-off bounds, and the bank's `memory_valid`
  reset shows only under a reset shorter than allowed.
* The hand-off bound of 81 cycles with other traffic is derived and checked
  under directed loads only (worst seen 24 cycles).
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.

## Release 1.2

Release 1.2 is commit 9eda9f9 (tag v1.2): its layout is run 015's, and run
016 judged it with the release bars (SIGNOFF PASS, 31 passed). The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each target against its
figure, the corrected planned size (about 85,000 cells with `WALKERS` = 2
against the requirements' estimate of 50,000), the open items and the views
with their checksums. The committed views are in [views/](views/README.rst).
Releases 1.1 (commit 84bd9b4) and 1.0 (commit ebe923b) are replaced; release
1.1 missed the placement estimate's wire delay target.

## Build and test

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence checking), OpenROAD,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS signs the design off. `build/` may be a link to a folder
under /var/cache; stages are redone when the content of their inputs changes.

The test command, which CI runs (`.ci/run`):

    make ci

It runs `signoff run signoff/lcu.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, the floorplan check, the tests of the project's
own checks, the four-state reset check, the equivalence of the placed netlist
with the RTL, and the early sign-off on the placed design.

Other targets: `make signoff` (every level to GDS and the views, the sign-off
command and the project's own checks; `SIGNOFF_FLAGS=--record` renews the run
record), `make final` (the layout to GDS, with the final stage as an ECO on the
routed database), `make views` (GDS, LEF, Liberty for each corner, netlist,
SPEF, SDC and their checksums in `build/lcu/views/`), `make views-commit` and
`make views-compare`, `make checks` (scan flush, reset check and layout
targets), `make worst-paths`, `make hold-census`, `make congestion-rounds` and
`make pictures-final` (reports of a routed build), `make sim` (the testbench in
the simulator) and `make model` (the protocol models, outside CI).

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
