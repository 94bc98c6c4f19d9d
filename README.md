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

![Routed layout, run 006](runs/images/006_final_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst), the notes for
chip integration in [doc/integration.rst](doc/integration.rst), the RC
correlation in [doc/rc_correlation.rst](doc/rc_correlation.rst) and the stage
margins in [doc/stage_margins.rst](doc/stage_margins.rst).

## Status

The design is **signed off**: run 006 of the routed layout gave `SIGNOFF PASS
lcu: 28 passed` (not applicable: frozen, antenna, rebuilt, levels, faults,
record) and every one of the project's own checks passed on the same layout.

RTL freeze is declared at commit da45ff3; an RTL change after it needs a
reason from a report, a review or a failing test. The frozen outline is a die
of 198.936 x 199.800 um (39747 um2) and a core of
194.616 x 195.480 um (38044 um2).

The table below gives each target of the specification against the measured
figure. Every figure comes from run 006 (commit 6cbebf4): the sign-off command
(`signoff run signoff/lcu.toml --record`) and the project's own checks
(`make checks`) on the same routed layout.

| Target | Specification | Measured |
|---|---|---|
| Sustained requests a cycle | at least 2.0 | 3.245 (bench `+test=workload`) |
| Uncontended acquire latency | at most 8 cycles | asserted on each; 5 to 8 in the four-way collision |
| Setup, func, SS / TT / FF | met, 35 ps uncertainty | +60.6 ps / +238.5 ps / +315.1 ps |
| Hold, func, SS / TT / FF | met, 10 ps uncertainty, also at FF | +38.2 ps / +25.3 ps / +15.1 ps |
| Setup and hold, shift, worst | met | +5236.2 ps / +15.1 ps |
| Port budgets | 530 ps in, 590 ps out, ring 4 ns | met (sign-off `sdc`, `slack`); port skew 14.8 ps |
| Starting utilization | 56% | 56.00% (final 59.2%) |
| Aspect | 1:1 to 1.5:1 | 1.004:1 |
| Pins | request and grant west, ring north | as specified, order checked (`check_floorplan.py`) |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals, M8/M9 mesh with M9 pins |
| SLVT share | at most 25% of cells | 0% |
| Static IR drop | within 3% per rail | 0.64% (4.49 mV), 72.9 mW at TT |
| Wire delay, estimate against extraction | within 5% on the 1,000 worst paths | +2.6% on average (mean deviation 15.8%) |
| Net capacitance, estimate against extraction | within 10% | +0.4% (307.6 pF against 306.2 pF) |
| Routed WNS against post-CTS WNS with margin | -15 ps to +60 ps | +48.6 ps (routed 60.6 ps, post-CTS 37.0 ps less its 25 ps margin) |
| Cells | about 50,000 (limits plan 100,000) | 84,920 synthesized, 96,792 placed |
| WALKERS | 2 to 4, nearest 50,000 cells | 2 (run 001) |
| Clock skew, insertion (sign-off figures) | recorded, no bound given | skew 23.8 ps, mean insertion 230 ps |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% / 99.5%; 90% / 90% |
| DRC, LVS, routing | clean | 0 DRC markers outside the stock rules, LVS and routing clean |

Figures that involve the SRAMs rest on their typical-only timing views (with a
10% derate) and on abstract views, and are estimates.

Open items and known weaknesses:

* Mutants that survive because the specification leaves the behaviour free:
  the grant switch's round-robin start after reset (grant order between banks
  on one port is free), a walker's stale `writer_ok` on a re-dispatch (only
  hand-off latency changes), a bank's `memory_valid` reset (shows only in a
  reset shorter than two cycles, below the minimum length), and two bank
  mutants (a lane-room index constant and the write-back pick's Memory match)
  for which no directed case was written yet. The bars are met (27 of 30 and
  18 of 20); no fairness or hand-off latency bound is specified.
* Finding DR-9 has no directed case at the ports; the protocol model's
  counterexample covers it, and the bench exercises it only under load.
* The message model with two frames and two walkers is explored to 45 rules
  only, and the pipeline model at its size cannot show a buffer overflow.
* The RC table is fitted on one layout (run 005) and checked on the next; a fit
  over several layouts was not tried. Clock wires reuse the signal factor.
* Global routing ends with 2 tracks of overflow on 2 gcell edges before
  detailed routing, which finishes with no marker.
* The cell count is far above the plan's estimate of 50,000, mostly in the
  bank queues and lanes; it stays within the planned 100,000.
* `make signoff` was run as its parts on the current sources: the layout from
  a fresh checkout with `make final`, then the sign-off command with
  `--record` and `make checks` on that layout.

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

Other targets: `make final` (the layout to GDS), `make eco` (the final stage as
an ECO on the routed database), `make views` (GDS, LEF, Liberty for each
corner, netlist, SPEF and SDC in `build/lcu/views/`), `make checks` (scan flush,
reset check and layout targets), `make signoff` (every level to GDS, the
sign-off command and the checks), `make sim` (the testbench in the simulator)
and `make model` (the protocol models, outside CI).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | testbench, reference model, macro and clock-gate models |
| model/ | protocol models of the lock hand-off |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | technology set-up, RC table and the layout stages |
| scripts/ | floorplan and layout checks, scan flush, reset check, pictures, GDS merge |
| tools/ | tool include, synthesis script and tool notes |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, review table, integration, RC and margins |
| runs/ | table and records of the flow runs, sign-off figures |
| tests/ | tests of the project's own checks and their cases |
