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

![Routed layout, run 022](runs/images/022_final_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the release
notes in [doc/release_notes.rst](doc/release_notes.rst), the RC correlation in
[doc/rc_correlation.rst](doc/rc_correlation.rst) and the stage margins in
[doc/stage_margins.rst](doc/stage_margins.rst).

## Status

Release 1.4 is not signed off. The sign-off command passes on its layout,
and one target of the specification that the project's own checks measure is
missed and stands open in `signoff/pending`: the starting utilization, 70.48%
against 56%. The request admission of finding DR-15 adds a third to the
synthesized cells of a netlist whose outline was frozen at RTL freeze, and the
outline stays frozen (the die area goal). The layout check prints it as OPEN
with its reason and does not fail on it; every other check passed.

* Run 022 built the layout from a clean checkout of commit 2c36df9 with one
  command, `make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=8`.
  The sign-off command ended
  `SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record`,
  and the project's checks (scan flush, reset check, layout targets) passed
  but for the open row, so the command as a whole ended without error.
* Run 023 judged the same layout from the release commit 2a3fb2f with the
  release bars, `signoff run signoff/lcu.toml --release`, and ended
  `SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels`.
* Run 021 decided the placement table: a rescale on release 1.3's layout
  overshot (+10.6% on the layout built with it), and three trial layouts
  showed the table in force meeting requirement 6 on the current sources.

The table below gives each target of the specification against the measured
figure. Every figure comes from the layout of run 022 (sources of commit
2c36df9): the sign-off command and the project's own checks of that run.

| Target | Specification | Measured (run 022) |
|---|---|---|
| Sustained requests a cycle | at least 2.0 | 2.649 (bench `workload`; 2.14 to 2.68 over seeds 0 to 45 in run 017) |
| Walker grant spacing | one waiter every two cycles | 2.000 on average, at most 2 (bench `handoff`) |
| Uncontended acquire latency | at most 8 cycles | asserted on every acquire of the plan's definition that the ports can decide; 5 to 8 (14,892 judged in the workload) |
| Setup, func, SS / TT / FF | met, 35 ps uncertainty | +64.1 / +211.6 / +296.0 ps |
| Hold, func, SS / TT / FF | met, 10 ps uncertainty, also at FF | +31.8 / +17.3 / +7.1 ps |
| Setup and hold, shift, worst | met | +5267.9 / +7.1 ps |
| Port budgets | 530 ps in, 590 ps out, ring 4 ns | met (sign-off `sdc`, `slack`); port skew 10.7 ps (limit 58.8) |
| Die area | at most 39,748 um2 (frozen outline) | 39,747 um2, 198.936 x 199.800 um |
| Starting utilization, aspect | 56%, 1:1 to 1.5:1 | **70.48% (open)**, 1.004:1 (final 73.7%) |
| Pins | request and grant west, ring north | as specified, order checked (`check_floorplan.py`) |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8/M9 mesh with M9 pins |
| SLVT share | at most 25% of cells | 0% |
| Static IR drop | within 3% per rail | 0.69% (4.84 mV), 78.7 mW at TT |
| Wire delay, placement estimate against extraction | signed mean within 5% on the 1,000 worst paths | -1.4% (mean absolute 10.0%) |
| Wire delay, global-route estimate against extraction | signed mean within 5% on the same paths | -0.8% (mean absolute 6.1%) |
| Net capacitance, both estimates | within 10% | -1.4% and -0.7% |
| Routed WNS against post-CTS WNS with margin | -15 ps to +60 ps | +41.1 ps (20 ps clock tree margin) |
| Cells | about 50,000 (limits plan 100,000, bar 150,000) | 114,108 synthesized, 125,040 placed (2,561 hold buffers) |
| WALKERS | 2 to 4, nearest 50,000 cells | 2 (run 001) |
| Global routing overflow | none before detailed routing | 0 gcell edges (the stage stops on any) |
| Clock pin transition | at most 80 ps (constraints) | 67.2 ps worst |
| Clock skew, insertion (sign-off figures) | recorded, no bound given | skew 20.5 ps, mean insertion 309 ps at SS |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.5%; 100% / 90.0% (30 of 30, 18 of 20) |
| DRC, LVS, routing | clean | 0 DRC markers outside the stock rules, LVS and routing clean |

Figures that involve the SRAMs rest on their typical-only timing views (with a
10% derate) and on abstract views, and are estimates.

Open items and known weaknesses (the release notes, section 7, give them in
full):

* The open utilization target above.
* The placement estimate's wire delay moves by several points from layout to
  layout (-7.8% on release 1.3's layout, -1.4% on this one, with the same
  table), so a later layout can miss requirement 6 again.
* The admission costs throughput: 2.14 to 2.68 requests a cycle over the
  workload's seeds, against 3.2 in release 1.2. Its rule is derived and
  checked by the bench over ten seeds of every run, not proven, and the
  pipeline model does not cover it.
* Sign-off's comparison of RTL and netlist rests on random cycles for 8 of its
  90,621 compare points (bits of the banks' occupancy registers).
* Two mutants of control logic survive (run 022): a walker's end-result match
  held at 1 and the Memory stage's reset held off (seen only under a reset
  shorter than allowed). The release notes give the reasons.
* The bench cannot tell from the ports whether a walker operation or a request
  in a port's ingress buffer waits, so it leaves such acquires out of the
  latency limit.
* The route stage's 12 ps setup margin does not cover the loss seen from its
  repaired estimate to the routed WNS (6 to 28 ps); it has not been used.
* The hand-off bound of 81 cycles with other traffic is derived and checked
  under directed loads only (worst seen 24 cycles).
* The SDC views refer their port delays to an internal register clock pin,
  so they apply with the routed netlist.

## Release 1.4

Release 1.4 is commit 2a3fb2f (tag v1.4): its layout is run 022's, and run 023
judged it with the release bars (SIGNOFF PASS, 31 passed). It keeps the
function of release 1.3: the outbox lanes are read by compare, so that no read
passes the end of a lane, and the equivalence check holds the reference's x
free again. The placement estimate's wire delay meets requirement 6 on the new
layout, and two new testbench cases catch the three mutants of the "all" group
that release 1.3 left. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each target against its
figure, the changes, what moved against releases 1.2 and 1.3, the open items
and the views with their checksums. The committed views are in
[views/](views/README.rst). Release 1.3 (commit 643866d) is replaced, as are
releases 1.2 (commit 9eda9f9), 1.1 (commit 84bd9b4) and 1.0 (commit ebe923b).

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
`make pictures-final` (reports of a routed build), `make equiv-units` (each
unit against an earlier release, `EQUIV_BASE`), `make sim` (the testbench in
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
