# ============================================================================
# uhuru_sync_eco1.toml : sign-off configuration of ECO 1 (release 1.1)
# ============================================================================
# ECO 1 gives the SESSION_HI snapshot a synchronous reset (eco/eco1/rtl.patch).
# It is made on the routed 1.0 database by flow/eco1.tcl (variant eco1) and
# judged against the same locked limits as 1.0, with the settings that both
# share (signoff/uhuru_sync.common.toml). The RTL and bench are the patched
# copies in build/eco1/src (make eco1-src).
include = ["signoff/uhuru_sync.limits.toml", "signoff/uhuru_sync.common.toml"]
design = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/uhuru_sync/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/uhuru_sync/eco1/6_final.odb"
gds = "build/flow/results/asap7/uhuru_sync/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps from the signed-off 1.0 database
# ----------------------------------------------------------------------------
[frozen]
start = "build/flow/results/asap7/uhuru_sync/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "a functional ECO on the signed-off routed block: no start cell moves, the clock tree, pins and outline stay, and the SoC grid on M8 and M9 is not touched; the cells under except are the old snapshot-enable logic of u_csr (30 NOR2, 30 AO21, 2 BUF, 1 AND2) that the sweep of flow/eco1.tcl removes once the 30 snapshot_intercept_q D pins move onto their new cones"
# The 63 removed cells, printed by eco/eco1/except_list.py from
# reports/asap7/uhuru_sync/eco1/eco1_removed.txt of the ECO run. Removed
# cells count as placement changes; nothing else is excepted.
except = [
    "u_csr._0966_", "u_csr._0969_", "u_csr._0970_", "u_csr._0971_", "u_csr._0972_",
    "u_csr._0973_", "u_csr._0974_", "u_csr._0975_", "u_csr._0976_", "u_csr._0977_",
    "u_csr._0978_", "u_csr._0979_", "u_csr._0980_", "u_csr._0981_", "u_csr._0982_",
    "u_csr._0983_", "u_csr._0984_", "u_csr._0985_", "u_csr._0986_", "u_csr._0987_",
    "u_csr._0988_", "u_csr._0991_", "u_csr._0992_", "u_csr._0993_", "u_csr._0994_",
    "u_csr._0995_", "u_csr._0996_", "u_csr._0997_", "u_csr._0998_", "u_csr._0999_",
    "u_csr._1000_", "u_csr._1001_", "u_csr._1002_", "u_csr._1003_", "u_csr._1004_",
    "u_csr._1005_", "u_csr._1006_", "u_csr._1007_", "u_csr._1008_", "u_csr._1009_",
    "u_csr._1010_", "u_csr._1013_", "u_csr._1014_", "u_csr._1015_", "u_csr._1016_",
    "u_csr._1017_", "u_csr._1018_", "u_csr._1019_", "u_csr._1020_", "u_csr._1021_",
    "u_csr._1022_", "u_csr._1023_", "u_csr._1024_", "u_csr._1025_", "u_csr._1026_",
    "u_csr._1027_", "u_csr._1028_", "u_csr._1029_", "u_csr._1030_", "u_csr._1072_",
    "u_csr._1073_", "u_csr.place19211", "u_csr.place19212",
]

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------
# Bounds set from the plan that scripts/eco_cone.py writes from the patch's
# synthesis (variant eco1, 1_2_yosys.v) before the ECO is placed:
#   - 30 register pins change (snapshot_intercept_q[29:0]/D);
#   - 84 cells to add (30 AO21x1, 30 OA211x2, 8 INVx1, 15 buffers, 1 NAND2x1);
#   - 67 old cells left without a load (the sweep's estimate);
#   - 63 reused nets, 84 new nets and 30 old D nets: 177 nets touched.
# Start cells never move. The router may also rip up neighbouring nets, so
# the bound on nets_rerouted is twice the 177 touched nets.
# (The planner first reused one old net for every buffer output of the same
# signal; the development run then put 51 loads on one BUFx2 and missed the
# slew limit on 57 pins. The planner now copies the synthesis's buffers, and
# these bounds are those of the revised plan: runs/eco1.rst.)
[[goal]]
figure = "cells_added"
max = 84

[[goal]]
figure = "cells_removed"
max = 67

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 354
