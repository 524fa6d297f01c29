# ============================================================================
# uhuru_sync.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/uhuru_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/uhuru_sync/base/1_2_yosys.v"
odb = "build/flow/results/asap7/uhuru_sync/base/6_final.odb"
gds = "build/flow/results/asap7/uhuru_sync/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One SDC serves both modes: it reads SIGNOFF_MODE for the case analysis on
# scan_en and for the 10 ns shift clocks.
[[mode]]
name = "func"
sdc = ["flow/uhuru_sync.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/uhuru_sync.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets (the specification, section 8)
# ----------------------------------------------------------------------------
# Every input, clocks included, is driven by BUFx4_ASAP7_75t_L, and every
# output sees 5 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# rst_n is synchronous to core_clk with 400 ps outside the block.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]

# Scan ports: a fifth of the period outside the block (200 ps in func mode,
# where they have no function, 2 ns in shift mode at 10 ns).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets on the other ports; the smallest,
# 400 ps, bounds them all.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode = "func"
workload = "test=workload"
