# ============================================================================
# uhuru_sync.common.toml : sign-off settings of the block and of its ECOs
# ============================================================================
# Included by signoff/uhuru_sync.toml and by an ECO's configuration: modes,
# port drivers and budgets beyond the locked ones, macros, scan, structure
# exceptions and power. What names the design and its files stays in each.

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
# Each angle-lane stage register is a plain vector with one name per bit,
# and z is stored without its constant bits. Synthesis still merges z bits
# that are equal, or one the inverse of another, after the first
# micro-rotations (stage 0 keeps 4 of its 13 z bits), so z_q rests on the
# random runs; equiv and gatesim compare what it feeds in full.
[[retimed]]
registers = ["g_angle*.u_angle.g_stage*.z_q*"]
reason = "synthesis merges equal and inverse z_q bits of the angle lanes' first stages"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The lockup latch between the core_clk and axi_clk trees, on the chain
# that passes from one tree to the other (chain 3 in 1.2, chain 4 in 2.0;
# flow/scan_stitch.tcl names it after the chain).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch where chain 3 passes from one clock tree to the other"

# Every AXI4-Lite access is answered OKAY (doc/interface.rst, section 1).
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access gets an OKAY response"

# Registers are word-aligned, every field sits in bits 5 to 0 of byte 0, and
# only wstrb[0] decides a write (doc/interface.rst, section 6).
[[allow]]
what = "unread_input"
names = [
    "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
    "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
    "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]",
    "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
    "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
    "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
    "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
    "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
    "s_axil_wdata[30]", "s_axil_wdata[31]",
]
reason = "word-aligned addresses; no register field above bit 5; only byte 0 is written"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode = "func"
workload = "test=workload"
# Feed points on the M9 straps under the SoC's supply bumps (the specification,
# section 9), for the frozen outline of 274.752 x 172.800 um. Generated by
# flow/report_place.tcl (flow/bump_sites.tcl) into uhuru_bumps.rpt and pasted
# here; regenerate them if the outline changes.
sources.VDD = [
    ["M9", 8.376, 17.900], ["M9", 8.376, 23.900], ["M9", 8.376, 29.900], ["M9", 16.376, 17.900],
    ["M9", 16.376, 23.900], ["M9", 16.376, 29.900], ["M9", 8.376, 67.900], ["M9", 8.376, 73.900],
    ["M9", 8.376, 79.900], ["M9", 16.376, 67.900], ["M9", 16.376, 73.900], ["M9", 16.376, 79.900],
    ["M9", 8.376, 117.900], ["M9", 8.376, 123.900], ["M9", 8.376, 129.900], ["M9", 16.376, 117.900],
    ["M9", 16.376, 123.900], ["M9", 16.376, 129.900], ["M9", 58.376, 17.900], ["M9", 58.376, 23.900],
    ["M9", 58.376, 29.900], ["M9", 66.376, 17.900], ["M9", 66.376, 23.900], ["M9", 66.376, 29.900],
    ["M9", 58.376, 67.900], ["M9", 58.376, 73.900], ["M9", 58.376, 79.900], ["M9", 66.376, 67.900],
    ["M9", 66.376, 73.900], ["M9", 66.376, 79.900], ["M9", 58.376, 117.900], ["M9", 58.376, 123.900],
    ["M9", 58.376, 129.900], ["M9", 66.376, 117.900], ["M9", 66.376, 123.900], ["M9", 66.376, 129.900],
    ["M9", 108.376, 17.900], ["M9", 108.376, 23.900], ["M9", 108.376, 29.900], ["M9", 116.376, 17.900],
    ["M9", 116.376, 23.900], ["M9", 116.376, 29.900], ["M9", 108.376, 67.900], ["M9", 108.376, 73.900],
    ["M9", 108.376, 79.900], ["M9", 116.376, 67.900], ["M9", 116.376, 73.900], ["M9", 116.376, 79.900],
    ["M9", 108.376, 117.900], ["M9", 108.376, 123.900], ["M9", 108.376, 129.900], ["M9", 116.376, 117.900],
    ["M9", 116.376, 123.900], ["M9", 116.376, 129.900], ["M9", 158.376, 17.900], ["M9", 158.376, 23.900],
    ["M9", 158.376, 29.900], ["M9", 166.376, 17.900], ["M9", 166.376, 23.900], ["M9", 166.376, 29.900],
    ["M9", 158.376, 67.900], ["M9", 158.376, 73.900], ["M9", 158.376, 79.900], ["M9", 166.376, 67.900],
    ["M9", 166.376, 73.900], ["M9", 166.376, 79.900], ["M9", 158.376, 117.900], ["M9", 158.376, 123.900],
    ["M9", 158.376, 129.900], ["M9", 166.376, 117.900], ["M9", 166.376, 123.900], ["M9", 166.376, 129.900],
    ["M9", 208.376, 17.900], ["M9", 208.376, 23.900], ["M9", 208.376, 29.900], ["M9", 216.376, 17.900],
    ["M9", 216.376, 23.900], ["M9", 216.376, 29.900], ["M9", 208.376, 67.900], ["M9", 208.376, 73.900],
    ["M9", 208.376, 79.900], ["M9", 216.376, 67.900], ["M9", 216.376, 73.900], ["M9", 216.376, 79.900],
    ["M9", 208.376, 117.900], ["M9", 208.376, 123.900], ["M9", 208.376, 129.900], ["M9", 216.376, 117.900],
    ["M9", 216.376, 123.900], ["M9", 216.376, 129.900], ["M9", 258.376, 17.900], ["M9", 258.376, 23.900],
    ["M9", 258.376, 29.900], ["M9", 266.376, 17.900], ["M9", 266.376, 23.900], ["M9", 266.376, 29.900],
    ["M9", 258.376, 67.900], ["M9", 258.376, 73.900], ["M9", 258.376, 79.900], ["M9", 266.376, 67.900],
    ["M9", 266.376, 73.900], ["M9", 266.376, 79.900], ["M9", 258.376, 117.900], ["M9", 258.376, 123.900],
    ["M9", 258.376, 129.900], ["M9", 266.376, 117.900], ["M9", 266.376, 123.900], ["M9", 266.376, 129.900],
]
sources.VSS = [
    ["M9", 33.376, 42.900], ["M9", 33.376, 48.900], ["M9", 33.376, 54.900], ["M9", 41.376, 42.900],
    ["M9", 41.376, 48.900], ["M9", 41.376, 54.900], ["M9", 33.376, 92.900], ["M9", 33.376, 98.900],
    ["M9", 33.376, 104.900], ["M9", 41.376, 92.900], ["M9", 41.376, 98.900], ["M9", 41.376, 104.900],
    ["M9", 33.376, 142.900], ["M9", 33.376, 148.900], ["M9", 33.376, 154.900], ["M9", 41.376, 142.900],
    ["M9", 41.376, 148.900], ["M9", 41.376, 154.900], ["M9", 83.376, 42.900], ["M9", 83.376, 48.900],
    ["M9", 83.376, 54.900], ["M9", 91.376, 42.900], ["M9", 91.376, 48.900], ["M9", 91.376, 54.900],
    ["M9", 83.376, 92.900], ["M9", 83.376, 98.900], ["M9", 83.376, 104.900], ["M9", 91.376, 92.900],
    ["M9", 91.376, 98.900], ["M9", 91.376, 104.900], ["M9", 83.376, 142.900], ["M9", 83.376, 148.900],
    ["M9", 83.376, 154.900], ["M9", 91.376, 142.900], ["M9", 91.376, 148.900], ["M9", 91.376, 154.900],
    ["M9", 133.376, 42.900], ["M9", 133.376, 48.900], ["M9", 133.376, 54.900], ["M9", 141.376, 42.900],
    ["M9", 141.376, 48.900], ["M9", 141.376, 54.900], ["M9", 133.376, 92.900], ["M9", 133.376, 98.900],
    ["M9", 133.376, 104.900], ["M9", 141.376, 92.900], ["M9", 141.376, 98.900], ["M9", 141.376, 104.900],
    ["M9", 133.376, 142.900], ["M9", 133.376, 148.900], ["M9", 133.376, 154.900], ["M9", 141.376, 142.900],
    ["M9", 141.376, 148.900], ["M9", 141.376, 154.900], ["M9", 183.376, 42.900], ["M9", 183.376, 48.900],
    ["M9", 183.376, 54.900], ["M9", 191.376, 42.900], ["M9", 191.376, 48.900], ["M9", 191.376, 54.900],
    ["M9", 183.376, 92.900], ["M9", 183.376, 98.900], ["M9", 183.376, 104.900], ["M9", 191.376, 92.900],
    ["M9", 191.376, 98.900], ["M9", 191.376, 104.900], ["M9", 183.376, 142.900], ["M9", 183.376, 148.900],
    ["M9", 183.376, 154.900], ["M9", 191.376, 142.900], ["M9", 191.376, 148.900], ["M9", 191.376, 154.900],
    ["M9", 233.376, 42.900], ["M9", 233.376, 48.900], ["M9", 233.376, 54.900], ["M9", 241.376, 42.900],
    ["M9", 241.376, 48.900], ["M9", 241.376, 54.900], ["M9", 233.376, 92.900], ["M9", 233.376, 98.900],
    ["M9", 233.376, 104.900], ["M9", 241.376, 92.900], ["M9", 241.376, 98.900], ["M9", 241.376, 104.900],
    ["M9", 233.376, 142.900], ["M9", 233.376, 148.900], ["M9", 233.376, 154.900], ["M9", 241.376, 142.900],
    ["M9", 241.376, 148.900], ["M9", 241.376, 154.900],
]
