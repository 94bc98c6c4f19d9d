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

![Placed layout, run 002](runs/images/002_place_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register behaviour in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The full RTL is placed on its designed
floorplan; clock trees, routing and the full sign-off run are in progress.
The figures below come from commit 81056a3 (placement, run 002) and commit
996c29b (testbench), as each row says.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained requests a cycle | at least 2.0 | 3.17 | bench `+test=workload`, 996c29b |
| Uncontended acquire latency | at most 8 cycles | 5 to 7, asserted on each | bench, 996c29b |
| Cells | about 50,000 (planned 100,000 in the limits) | 86,260 after synthesis, 92,773 placed | 001, 002 |
| WALKERS | 2 to 4, nearest 50,000 cells | 2 | 001 |
| Setup at SS, placed | WNS no worse than -59 ps | +32.8 ps, TNS 0 | 002, 81056a3 |
| Starting utilization | 56% | 56.00% | 002 |
| Aspect | 1:1 to 1.5:1 | 1.002:1 (core 194.99 x 195.48 um) | 002 |
| Pins | request and grant west, ring north | as specified, order checked | 002 |
| SLVT share | at most 25% of cells | 0% | 002 |
| Routing overflow at placement | none | 0 | 002 |
| Setup and hold with parasitics | met at SS and FF | not run yet | |
| Static IR drop | within 3% per rail | not run yet | |
| RC correlation, stage margins | requirement 6 and 7 | not run yet | |

Closed: specification and review table, full RTL, testbench (12 runs pass in
Verilator), placement with timing met at SS, equivalence of the placed netlist
with the RTL, the early sign-off of the placed design. Open: clock trees,
routing, GDS, the full sign-off, coverage and mutants in CI, and the items
listed in `signoff/pending` and `tb/pending`.

## Build and test

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence checking), OpenROAD,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS signs the design off. `build/` may be a link to a folder
under /var/cache; stages are redone when the content of their inputs changes.

The test command, which CI runs (`.ci/run`):

    make ci

It runs `signoff run signoff/lcu.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, the floorplan check and its test, the equivalence of the
placed netlist with the RTL, and the early sign-off on the placed design.

Other targets: `make synth`, `make floorplan`, `make place`, `make sim` (the
testbench in the simulator), `make model` (the protocol models, outside CI),
`make signoff` (every check, outside CI).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | testbench, reference model, macro and clock-gate models |
| model/ | protocol models of the lock hand-off |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | technology set-up and the layout stages |
| scripts/ | floorplan check, pictures and the project's own sign-off scripts |
| tools/ | tool include, synthesis script and tool notes |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review table and integration notes |
| runs/ | table and records of the flow runs |
| tests/ | tests of the project's own checks and their cases |
