# Uhuru-SYNC: the specification's limits for the flat block uhuru_sync.
# Kit, clocks, modes, port budgets, routing layers, static drop and throughput
# are those of the requirements. The project's signoff/uhuru_sync.toml includes
# this file and adds what follows the implementation (design, files, modes' SDC,
# macros, power sources and workload, exceptions).

kind = "block"
kit = "asap7"
# Planned size. The requirements estimate about 50,000 cells; the first
# synthesis of the full design, with the correction phasor at 12 bits (the
# width nearest the estimate), gave about 147,000 cells, so the planned size is
# set to that count.
cells = 150000
# core_clk (1.0 GHz) and axi_clk (500 MHz) come from one source, synchronous
# with aligned edges. There are no asynchronous clocks.
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

[routing]
# Signals on M1 to M7; M8 and M9 carry the SoC grid.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 2.5 mW for each CSI buffer SRAM while it is accessed; in steady streaming one
# set is written while the other is read, so all eight count.
macro_mw.fakeram_256x64 = 2.5

# Clocks. Functional mode "func": core_clk at 1.0 ns, axi_clk at 2.0 ns.
# Scan shift mode "shift": every clock at 100 MHz.
# Uncertainty in every mode: hold 8 ps, setup 30 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode, from the mean clock arrival at the registers.
# CSI input from the adjacent channel estimator: 400 ps outside the block,
# both directions of the interface (TREADY back to the estimator too).
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Corrected CSI to the sensing DMA across the radio cluster: 520 ps outside.
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# Fit record to the same DMA: 520 ps outside.
[[timing.port]]
name = "m_fit_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# AXI4-Lite control and status: 900 ps in and out, against axi_clk's 2 ns.
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Throughput: a 512-tone measurement every 584 cycles sustained, one tone per
# cycle while streaming. The bench's workload run prints
#   FIGURE meas_cycles N
# with N the core_clk cycles per 512-tone measurement, sustained over
# back-to-back measurements offered at full rate with the outputs always ready.
[[goal]]
figure = "bench_meas_cycles"
max = 584

# Latency fixed by the architecture: at most 72 core_clk cycles from a
# measurement's last input tone to its first corrected tone. The workload run
# prints
#   FIGURE latency_cycles N
[[goal]]
figure = "bench_latency_cycles"
max = 72

# Outline fixed at RTL freeze at 52% utilization: die 274.752 x 172.800 um.
# It does not grow.
[[goal]]
figure = "die_area_um2"
max = 47477.2

# Release 2.0, power and area recovery of the signed-off 1.2 block, with the
# same function, outline, pins and limits. Power on the workload run of the
# locked bench at the typical corner: at most 79.0 mW (83.2 mW in 1.2).
[[goal]]
figure = "power_mw"
max = 79.0

# Standard-cell area without the SRAMs: at most 17,000 um2 (18,716 um2 in 1.2).
[[goal]]
figure = "cell_area_um2"
max = 17000
