# ----------------------------------------------------------------------------
# geneve_decap.limits.toml   Geneve decapsulation engine sign-off limits
# ----------------------------------------------------------------------------

kind           = "block"
kit            = "asap7"
cells          = 94000
related_clocks = [["core_clk", "cfg_clk"]]

# IR drop: 3% at 1.25 times power-virus power, static drop linear in current
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power, each macro accessed every cycle
[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_256x32 = 1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.6667
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "m_desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name    = "core_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name    = "cfg_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_line_rate_pct"
min    = 100.0

[[goal]]
figure = "bench_first_beat_latency_cycles"
max    = 14

# ----------------------------------------------------------------------------
# Outline, frozen at RTL freeze
# ----------------------------------------------------------------------------

# Die of 177.120 x 263.790 um, from a core of 172.800 x 259.470 um at 53%
# starting utilization and height 1.5 times the width
[[goal]]
figure = "die_area_um2"
max    = 46723.0
