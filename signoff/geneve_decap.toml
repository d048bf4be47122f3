# ----------------------------------------------------------------------------
# geneve_decap.toml   Sign-off configuration of geneve_decap
# ----------------------------------------------------------------------------

include  = ["signoff/geneve_decap.limits.toml", "signoff/bumps.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/geneve_decap.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports carry no functional data; in func they are timed at the stream
# budgets so that no port is left unconstrained
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# In shift every port is timed against the 100 MHz tester clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between cfg_clk and core_clk flops"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are word aligned with address bits 1 and 0 ignored, and every write writes all 32 bits"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
stages = 2
reason = "reset pins are asynchronous; the second stage is the synchronized reset of the port ready flops and feeds the third"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run loads the tables and resets the block before its traffic,
# so power is taken over the traffic alone, the power virus's own load
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# ----------------------------------------------------------------------------
# Planted faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "unreset_valid"
patch   = "tests/cases/faults/unreset_valid.patch"
command = "make --no-print-directory xcheck"
says    = "xcheck_reset: FAIL"

[[fault]]
name    = "stuck_scan_enable"
build   = "python3 tests/cases/faults/stuck_scan_enable.py build/layout/6_final.v"
command = "make --no-print-directory check-scan"
says    = "SCAN FAIL"
needs   = ["build/layout/6_final.v"]

[[fault]]
name    = "slow_cfg_clock"
build   = "make --no-print-directory fault-slow-cfg-clock"
command = "make --no-print-directory check-clocks"
says    = "MISS  cfg_clk to core_clk"
needs   = ["build/layout/6_final.odb"]

[[fault]]
name    = "turned_table"
build   = "python3 tests/cases/faults/turned_table.py build/layout/6_final.def"
command = "make --no-print-directory check-floorplan"
says    = "has its pins east, planned west"
needs   = ["build/layout/6_final.def"]

[[fault]]
name    = "loose_macro"
build   = "python3 tests/cases/faults/loose_macro.py build/layout/3_place.def constraints/func.sdc"
command = "make --no-print-directory check-placed"
says    = "check_placed: FAIL"
needs   = ["build/layout/3_place.def"]
