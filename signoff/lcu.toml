# ------------------------------------------------------------------------------
# lcu.toml    Sign-off configuration of the lock unit
# ------------------------------------------------------------------------------

include = "signoff/lcu.limits.toml"
design  = "design.json"

[files]
synth = "build/lcu/1_synth.v"
def   = "build/lcu/6_final.def"
gds   = "build/lcu/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lcu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lcu_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports in the functional mode, where the flow leaves scan_en free. Chain 7
# runs on ring_clk and takes the ring budget.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]

# Shift mode, at 100 MHz on both clocks
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["req*", "gnt*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement, then ordered by clock tree leaf"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each taken through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.core_ready_source", "u_ring_bridge.ring_active",
          "u_ring_bridge.write_request", "u_ring_bridge.write_ack",
          "u_ring_bridge.refresh_request", "u_ring_bridge.refresh_ack"]
reason = "ring bridge handshake and domain-ready bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.write_address_hold", "u_ring_bridge.write_data_hold",
          "u_ring_bridge.refresh_address_hold", "u_ring_bridge.refresh_data_hold"]
reason = "words held stable while the request toggles through its synchronizer, taken on the synchronized request"

# ------------------------------------------------------------------------------
# Directed benches
# ------------------------------------------------------------------------------

# Hits on every dirty entry half of every bank while the other half is still
# dirty, and a core reset with grants left in the outbox lanes
[[extra_bench]]
top      = "lcu_dirty_halves_tb"
files    = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/lcu_ring_harness.sv",
            "tb/lcu_port_harness.sv", "tb/lcu_dirty_halves_tb.sv"]
plusargs = ["+case=halves", "+case=reset"]
defines  = ["LCU_FLAT_TOP"]

# No transfer on a request, grant or ring port from the third edge after its
# reset falls, with the fall at five points of the cycle. Mutated designs are
# flat modules without WALKERS, so LCU_FLAT_TOP has the harness take the
# design as it stands.
[[extra_bench]]
top      = "lcu_reset_edge_tb"
files    = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/lcu_ring_harness.sv",
            "tb/lcu_ring_bench.sv", "tb/lcu_reset_edge_tb.sv"]
defines  = ["LCU_FLAT_TOP"]

# Two walks at once, the second holder released 0 to 7 cycles after the
# first, and one or two walks while three ports park acquires on a frame of
# another bank, each walk granting one reader every two cycles
[[extra_bench]]
top      = "lcu_walker_rate_tb"
files    = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/lcu_ring_harness.sv",
            "tb/lcu_ring_bench.sv", "tb/lcu_walker_rate_tb.sv"]
defines  = ["LCU_FLAT_TOP"]

# An acquire of a free frame in bank 5 granted by edge 8 while bank 5's slot
# writes wait at one wait controller, behind a burst of bank 1 and behind two
# walks that read it in every cycle, a walk of bank 5's frame released while
# its slot writes wait there, and an acquire of a free frame in bank 2 granted
# by edge 8 while readers park in bank 2 behind two walks on one wait SRAM
[[extra_bench]]
top      = "lcu_slot_write_tb"
files    = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
            "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/lcu_ring_harness.sv",
            "tb/lcu_ring_bench.sv", "tb/lcu_slot_write_tb.sv"]
defines  = ["LCU_FLAT_TOP"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
          "req0_data[33]", "req0_data[34]", "req0_data[35]", "req0_data[36]", "req0_data[37]", "req0_data[38]", "req0_data[39]", "req0_data[40]", "req0_data[41]", "req0_data[42]", "req0_data[43]", "req0_data[44]", "req0_data[45]", "req0_data[46]", "req0_data[47]",
          "req1_data[33]", "req1_data[34]", "req1_data[35]", "req1_data[36]", "req1_data[37]", "req1_data[38]", "req1_data[39]", "req1_data[40]", "req1_data[41]", "req1_data[42]", "req1_data[43]", "req1_data[44]", "req1_data[45]", "req1_data[46]", "req1_data[47]",
          "req2_data[33]", "req2_data[34]", "req2_data[35]", "req2_data[36]", "req2_data[37]", "req2_data[38]", "req2_data[39]", "req2_data[40]", "req2_data[41]", "req2_data[42]", "req2_data[43]", "req2_data[44]", "req2_data[45]", "req2_data[46]", "req2_data[47]",
          "req3_data[33]", "req3_data[34]", "req3_data[35]", "req3_data[36]", "req3_data[37]", "req3_data[38]", "req3_data[39]", "req3_data[40]", "req3_data[41]", "req3_data[42]", "req3_data[43]", "req3_data[44]", "req3_data[45]", "req3_data[46]", "req3_data[47]"]
reason = "request bits 47:33 are reserved and ignored by the interface specification"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Ordering rules of the review: a walker read before the slot write that
# fills it (DR-9), and a walker grant that is not the head (DR-10)
[[fault]]
patch = "tests/faults/dr9_ordering.patch"
fails = "bench:run/test=handoff"

[[fault]]
patch = "tests/faults/dr10_head_check.patch"
fails = "bench:run/test=readers"

# The latency limit on an acquire that the ports cannot judge, a bank whose
# walker queue has just drained, caught by the latency monitor in the simulator
[[fault]]
patch   = "tests/faults/walk_shadow_latency.patch"
command = "make sim TESTS=+test=workload"
says    = "BENCH FAIL latency monitor"

# Mutant survivor 92 made by hand, which no port shows: walker 1 takes the
# writer flag of another walker's new job, caught by the walk monitor on the
# directed walk race
[[fault]]
patch   = "tests/faults/walker_writer_flag.patch"
command = "make sim TESTS=+test=seed"
says    = "BENCH FAIL walk monitor"

# Mutant survivor 107 made by hand: a hit on the upper half of dirty entry 7
# of bank 2 also reloads the lower half from the read data, caught by the
# directed dirty halves bench
[[fault]]
patch   = "tests/faults/dirty_half_reload.patch"
command = "make sim TESTS=+test=seed"
says    = "granted before its release"

# Own checks: a cut scan chain, a pin on the wrong edge and grant valid flags
# without reset
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/scan_chain_cut.py build/lcu/6_final.v"
command = "python3 scripts/scan_flush.py build/lcu/6_final.v --threads 4 --work build/lcu/checks/scan_flush"
says    = "FAIL  chain 3"
needs   = ["build/lcu/6_final.v"]

# scan_en raised at the falling edge of clk in the scan flush, 5 ns ahead of
# the next rising edge, and raised for one core cycle in the directed benches,
# both caught by the scan enable monitor. The stages are kept as they are, so
# that the check reads the copied netlist.
[[fault]]
patch   = "tests/faults/scan_en_falling_edge.patch"
command = "make -o build/lcu/6_final.odb check-scan"
says    = "FAIL  scan enable"
needs   = ["build/lcu/6_final.v"]

[[fault]]
patch   = "tests/faults/scan_en_functional_pulse.patch"
command = "make sim TESTS=+test=seed"
says    = "BENCH FAIL scan enable monitor"

[[fault]]
name    = "pin_off_edge"
build   = "python3 tests/faults/pin_off_edge.py build/lcu/2_floorplan.def build/lcu/3_place.def"
command = "python3 scripts/check_floorplan.py --start build/lcu/2_floorplan.def build/lcu/3_place.def"
says    = "ring_in_valid is on the east edge, expected north"
needs   = ["build/lcu/2_floorplan.def", "build/lcu/3_place.def"]

[[fault]]
patch   = "tests/faults/grant_valid_unreset.patch"
command = "make check-reset"
says    = "unknown gnt0_valid"

# The placement estimate's signal wire capacitance raised by 50%, caught by
# the net capacitance half of the RC correlation. The wire delay half passes on
# the release layout but with a few percent of room that moves from layout to
# layout, so the fault is judged on the capacitance half alone.
[[fault]]
patch   = "tests/faults/rc_table_perturbed.patch"
build   = "python3 flow/tech.py generate build/lcu/tech"
command = "make check-correlation CORRELATION=capacitance"
says    = "FAIL  net cap"
needs   = ["build/lcu/6_final.def"]

# ------------------------------------------------------------------------------
# Committed hand-off views, compared with the ones just built
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/lcu.lef"
built     = "build/lcu/views/lcu.lef"

[[rebuilt]]
committed = "views/lcu_SS.lib"
built     = "build/lcu/views/lcu_SS.lib"

[[rebuilt]]
committed = "views/lcu_TT.lib"
built     = "build/lcu/views/lcu_TT.lib"

[[rebuilt]]
committed = "views/lcu_FF.lib"
built     = "build/lcu/views/lcu_FF.lib"

[[rebuilt]]
committed = "views/lcu_func.sdc"
built     = "build/lcu/views/lcu_func.sdc"

[[rebuilt]]
committed = "views/lcu_shift.sdc"
built     = "build/lcu/views/lcu_shift.sdc"
