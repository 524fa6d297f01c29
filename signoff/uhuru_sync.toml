# ============================================================================
# uhuru_sync.toml : sign-off configuration of the flat block
# ============================================================================
# The routed block of rtl/ with the bench of tb/. The settings that an ECO's
# configuration would share stay in signoff/uhuru_sync.common.toml.
include = ["signoff/uhuru_sync.limits.toml", "signoff/uhuru_sync.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/uhuru_sync/base/1_2_yosys.v"
odb = "build/flow/results/asap7/uhuru_sync/base/6_final.odb"
gds = "build/flow/results/asap7/uhuru_sync/base/6_final.gds"
