# ============================================================================
# uhuru_sync.toml : sign-off configuration of the flat block, release 1.0
# ============================================================================
# The routed block of the 1.0 design (rtl/, tb/). ECO 1 has its own
# configuration, signoff/uhuru_sync_eco1.toml; both include the settings that
# they share from signoff/uhuru_sync.common.toml.
include = ["signoff/uhuru_sync.limits.toml", "signoff/uhuru_sync.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/uhuru_sync/base/1_2_yosys.v"
odb = "build/flow/results/asap7/uhuru_sync/base/6_final.odb"
gds = "build/flow/results/asap7/uhuru_sync/base/6_final.gds"
