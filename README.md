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

![Routed layout, run 012](runs/images/012_final_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the release
notes in [doc/release_notes.rst](doc/release_notes.rst), the RC correlation in
[doc/rc_correlation.rst](doc/rc_correlation.rst) and the stage margins in
[doc/stage_margins.rst](doc/stage_margins.rst).

## Status

The sign-off command passes on the release layout. One target of the
specification that the project's own layout check judges is not met: the
placement estimate's wire delay (requirement 6).

* Run 012 built the layout from a clean checkout of commit 6b14e01 with one
  command, `make signoff SIGNOFF_FLAGS=--record`. The sign-off command ended
  `SIGNOFF PASS lcu: 30 passed; not applicable: frozen, antenna, levels, record`.
  The project's checks then failed on the placement estimate's wire delay
  (-7.8% against 5%), so the command as a whole ended with an error; every
  other check passed.
* Run 013 judged the same layout from the release commit 84bd9b4 (tag v1.1)
  with the release bars, `signoff run signoff/lcu.toml --release`, and ended
  `SIGNOFF PASS lcu: 31 passed; not applicable: frozen, antenna, levels`.
* Run 011, a clean-checkout `make signoff` of commit 82259cf with the old
  route-stage estimate, passed the sign-off command and the checks of that
  commit, which judged the placement estimate alone (+4.3%); its global-route
  estimate read +46.9%, so its layout was not released.

The table below gives each target of the specification against the measured
figure. Every figure comes from the layout of run 012 (sources of commit
6b14e01): the sign-off command and the project's own checks of that run.

| Target | Specification | Measured (run 012) |
|---|---|---|
| Sustained requests a cycle | at least 2.0 | 3.245 (bench `workload`) |
| Walker grant spacing | one waiter every two cycles | 2.000 on average, at most 2 (bench `handoff`) |
| Uncontended acquire latency | at most 8 cycles | asserted on each; 5 to 8 (narrowed by finding DR-15) |
| Setup, func, SS / TT / FF | met, 35 ps uncertainty | +72.2 / +249.0 / +327.7 ps |
| Hold, func, SS / TT / FF | met, 10 ps uncertainty, also at FF | +27.4 / +17.5 / +9.4 ps |
| Setup and hold, shift, worst | met | +5112.5 / +9.4 ps |
| Port budgets | 530 ps in, 590 ps out, ring 4 ns | met (sign-off `sdc`, `slack`); port skew 20.4 ps (limit 58.8) |
| Die area | at most 39,748 um2 (frozen outline) | 39,747 um2, 198.936 x 199.800 um |
| Starting utilization, aspect | 56%, 1:1 to 1.5:1 | 56.01%, 1.004:1 (final 58.4%) |
| Pins | request and grant west, ring north | as specified, order checked (`check_floorplan.py`) |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8/M9 mesh with M9 pins |
| SLVT share | at most 25% of cells | 0% |
| Static IR drop | within 3% per rail | 0.73% (5.10 mV), 72.3 mW at TT |
| Wire delay, placement estimate against extraction | signed mean within 5% on the 1,000 worst paths | **not met**: -7.8% (mean absolute 15.5%, 95th percentile 37.2%) |
| Wire delay, global-route estimate against extraction | signed mean within 5% on the same paths | -4.8% (mean absolute 11.9%, 95th percentile 32.6%) |
| Net capacitance, both estimates | within 10% | +0.2% and +0.0% |
| Routed WNS against post-CTS WNS with margin | -15 ps to +60 ps | +41.3 ps (20 ps clock tree margin) |
| Cells | about 50,000 (limits plan 100,000) | 85,214 synthesized, 93,024 placed (1,526 hold buffers) |
| WALKERS | 2 to 4, nearest 50,000 cells | 2 (run 001) |
| Global routing overflow | none before detailed routing | 0 gcell edges (the stage stops on any) |
| Clock pin transition | at most 80 ps (constraints) | 65.6 ps worst |
| Clock skew, insertion (sign-off figures) | recorded, no bound given | skew 36.1 ps, mean insertion 239 ps at SS |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.5%; 96.7% / 90.0% |
| DRC, LVS, routing | clean | 0 DRC markers outside the stock rules, LVS and routing clean |

Figures that involve the SRAMs rest on their typical-only timing views (with a
10% derate) and on abstract views, and are estimates.

Open items and known weaknesses:

* Requirement 6 is not met for the placement estimate: -7.8% on the release
  layout. Its signed mean has lain at -4.2%, +9.1%, +4.3% and -7.8% on the
  four layouts held out of its fit, since one resistance per um in each
  direction can't follow each layout's mix of short and long nets (Wire RC
  Correlation, sections 8 and 9). The miss stands in `signoff/pending`.
* The global-route estimate meets requirement 6 with 0.2 points to spare: it
  read -0.4% to +4.3% on layouts built without its table and -4.8% on the one
  built with it.
* The place-and-route tool's own extraction reads wire capacitance 10.5%
  above OpenRCX and setup 24.9 ps below sign-off on the release layout, so
  the routed stage reports and the routed repair work on a pessimistic
  extraction (Stage Margins, section 4.3). The RC correlation is measured
  with OpenROAD's estimates against OpenRCX, as requirement 6 asks; how far
  the tool's own estimates follow them with the same tables was not measured
  beyond one run of the layout figures (Wire RC Correlation, section 9).
* Sign-off's clock skew rose to 36.1 ps with the new placement (16.5 ps in
  run 011); the cause in the tree was not looked into.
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

## Release 1.1

Release 1.1 is commit 84bd9b4 (tag v1.1): its layout is run 012's, and run 013
judged it with the release bars (SIGNOFF PASS, 31 passed). The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each target against its
figure, the corrected planned size (about 85,000 cells with `WALKERS` = 2
against the requirements' estimate of 50,000), the open items and the views
with their checksums. The committed views are in [views/](views/README.rst).
Release 1.0 (commit ebe923b, run 008's layout) is replaced; its one-command
sign-off had failed.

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
