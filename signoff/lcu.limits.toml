# ------------------------------------------------------------------------------
# lcu.limits.toml    Sign-off limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64  = 1.2
macro_mw.fakeram7_256x32 = 0.8

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["req*", "gnt*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_requests_per_cycle"
min    = 2.0

# Outline fixed at the second RTL freeze (release 1.5 sources): 15,669.6 um2 of
# cells after the scan swap and 7,022.4 um2 of macros at 56% starting
# utilization give a core of about 40,521 um2 and, with 2.16 um core margins, a
# die of about 42,280 um2. The bar allows grid rounding down to 55.7%.
[[goal]]
figure = "die_area_um2"
max    = 42500
