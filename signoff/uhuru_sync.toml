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
