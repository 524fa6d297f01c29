# Uhuru-SYNC

Uhuru-SYNC (`uhuru_sync`) is the phase-coherent CSI synchronizer of an 802.11bf sensing
access point. It takes the CSI of four receive chains as an AXI4-Stream, one tone a cycle,
fits one weighted least-squares phase line across tones and chains, removes the reference
chain's line from all four chains, and emits the corrected CSI and a 64-bit fit record per
measurement. It is one flat block in ASAP7 at 1.0 GHz with eight `fakeram_256x64` SRAMs.

![Routed layout](runs/route_layout.png)

The picture is the routed block of the fourth pass (`runs/fourth_pass.rst`), as the flow's
final report draws it. The eight SRAMs form four facing pairs in the east part, and the
standard cells fill the rest.

## Status

The design is **signed off**. `make signoff` on a clean checkout of commit `7bb46f2`, with an
empty `build/`, ran the flow through GDS, passed every own measurement of `make measure`, and
ended in **SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, levels and faults had
nothing to judge). `make views` then built and read back the hand-off views from the same
build. The record is `runs/fourth_pass.rst`; the check lines are in
`runs/fourth_pass/signoff_verdicts.log`. The figures below come from that run. The pending
list `signoff/pending` is empty. `signoff run --release` on the same build also passed
(Release, below).

RTL freeze is declared at commit `b2c0662`. Two RTL changes followed it, each for a finding:
`rtl/fit_solve.sv` keeps the binary encoding of `op_kind` (sign-off's `rtl` check,
`runs/routing.rst`), and lanes 1 to 3 of `angle_lane` and `corr_lane` lost an unread tag
pipeline while the angle lanes' stage registers became plain vectors (review C-1 and C-2,
`doc/design_review.rst`). The outline was frozen from the placed, scan-inserted netlist: die
274.752 x 172.800 um (`die_area_um2` 47,477.1) and core 270.432 x 168.480 um
(`flow/die_area.mk`).

The targets are given against the fourth pass in the table below. "signoff" means the sign-off
run of `make signoff` on `7bb46f2`; a script name means `make measure` on the same build.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained period, 512-tone measurement | at most 584 cycles | 569 cycles | signoff `bench`, `workload` |
| Last tone in to first tone out | at most 72 cycles | 67 cycles | signoff `bench`, `workload` |
| Bench runs, RTL and both netlists | all pass | pass | signoff `bench`, `gatesim` |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | signoff `coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff `mutants` |
| Setup slack, SS / TT / FF, func | at least 0 | +15.5 / +146.9 / +204.2 ps | signoff `slack` |
| Setup slack, SS / TT / FF, shift | at least 0 | +4,799.0 / +4,847.1 / +4,868.7 ps | signoff `slack` |
| Hold slack, SS / TT / FF, both modes | at least 0 | +27.3 / +17.4 / +8.9 ps | signoff `slack` |
| Static IR drop per rail | at most 3% | 1.91% (13.3 mV) | signoff `ir` |
| Power, workload, TT | (figure) | 83.2 mW (SRAMs 29.4 mW, clock 11.5 mW, leakage 1.4 mW) | signoff `power` |
| Placed cells | planned 150,000 (requirements: about 50,000) | 149,805 | signoff `placement` |
| Die area | at most 47,477.2 um2 | 47,477.1 um2 | signoff `goals` |
| Utilisation at freeze / routed | 52% | 51.8% / 53.8% | `runs/clock_tree.rst`, signoff |
| Density, any 20 um window and any region | at most 60% | 58.4% / 51.4% | `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% | 16.5% | `scripts/check_floorplan.tcl` |
| Signals on M1 to M7, every third M7 track free | held | 0 shapes on reserved tracks (5,084 M7 wires) | `scripts/check_m7_tracks.py` |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0 judged (48,164 stock markers), pass | signoff `routing`, `drc`, `lvs` |
| Scan: 8 chains balanced within one flop, flush | held | 1,297 to 1,298 flops; flush passes | `scripts/check_floorplan.tcl`, `scripts/scan_flush.sh` |
| No unknown control output after reset | held | pass on both netlists | `scripts/reset_x.sh` |
| `axi_clk` mean insertion against `core_clk` | within 25 ps | -9.0 ps SS, -13.3 ps FF | `scripts/clock_report.tcl` |
| `core_clk` skew, clock slew, port skew | (figures) | 57.2 ps, 42.6 ps, 32.5 ps | signoff `clocks` |
| CI time | aim 20 min | 15 min 40 s (`.ci/run`, clean clone of `63ef1ac`, empty HOME, idle machine) | review C-3 |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration datasheet (`doc/integration.rst`).
- Bit-exact Python model (`model/`), self-checking bench (`tb/uhuru_sync_tb.sv`, ten runs).
- RTL of every unit at full size (`rtl/`), with `PHASOR_W` = 12.
- Constraints for both modes (`flow/uhuru_sync.sdc`), and the flow from synthesis to GDS
  with the project's hooks: floorplan, SRAM and pin placement, M7 reservation, power grid to
  M9, scan swap and stitching by clock gate with port buffers, clock tree hooks with the
  `axi_clk` balance, useful skew after global route (`flow/useful_skew.tcl`), and a post-route
  ECO stage (`flow/eco.tcl`).
- Closure by class (`runs/fourth_pass.rst`): hold at the input ports (`runs/hold_ports.rst`),
  setup without useful skew on this pass, the density window that the scan chains' hold
  buffers filled (`runs/scan_hold.rst`), the SLVT scan flop of the floorplan step's repair
  (`flow/floorplan_pre.tcl`), electrical, DRC, LVS and IR at zero or within limits.
- Review C-1 to C-4 (`doc/design_review.rst`).
- Hand-off views from the signed-off build with their read-back (`runs/views.rst` section 9).
- The project's own checks, each seen to fail once on a bad input
  (`runs/check_floorplan_negative.rst`, `runs/gate_checks_negative.rst`,
  `runs/own_checks_negative.rst`).

Open:
- `make signoff` does not run the ECO stage; `make eco` runs it on demand. The fourth pass
  needed no ECO. The ECO stage's route was last tried on the first pass and stopped with
  DRT-1231 (`runs/eco.rst`).
- Clock tree: the register branches behind clock gates spread over 34 ps of mean insertion
  at SS, and `core_clk` skew is 57.2 ps (`runs/clocks.rst`). Not changed.
- The flow's layer RC is 10 to 18% high in capacitance on M2 to M4 against the extraction and
  about twice on M5 and on isolated edge nets; the flow keeps a 40 ps input hold margin for
  it instead of a calibrated model (`runs/hold_ports/rc_fit.txt`). That margin costs about
  920 hold buffers on the inputs (`runs/scan_hold.rst`).
- The scan chains' shift links within one clock gate still need about 1,400 hold buffers.
- The flow extracts one parasitic corner, so the views hold one SPEF. The SDC is one file
  whose mode is chosen by `SIGNOFF_MODE`.
- Mutant 15 in the fit-record FIFO (`reserved_q[1]` stuck at 0) survives because two
  reservations can never be outstanding (`doc/specification.rst` section 5.5).
- Size: 149,805 placed cells, about three times the requirements' estimate (below).
- A power-up from random flop contents rests on sign-off's `gatesim` only; the bench's reset
  run covers the reset cases of `doc/specification.rst` section 7.

## Release

Release 1.0 is the commit tagged `v1.0`. Its design, flow and scripts are those of `7bb46f2`,
from which the fourth pass was built; later commits change documents, run records and
`runs/signoff.csv` only.

- `make signoff` on a clean checkout of `7bb46f2`: SIGNOFF PASS, own measurements pass
  (`runs/fourth_pass.rst`).
- `make views` on the same build: every view built and read back (`runs/views.rst` section 9).
- `signoff run signoff/uhuru_sync.toml --record` on the same build, checkout `d840c61`:
  SIGNOFF PASS; it wrote `runs/signoff.csv`, whose figures equal the `make signoff` run's.
- `signoff run signoff/uhuru_sync.toml --release` on the same build, checkout `63ef1ac`:
  SIGNOFF PASS with 29 checks passed and nothing open
  (`runs/fourth_pass/release_verdicts.log`).

## Size against the estimate

`PHASOR_W` was set to 12, the legal width that comes nearest 50,000 cells. The design is still
about three times the estimate. The table below gives the synthesised cells of each unit
(all copies) from the hierarchical synthesis, against the plan.

| Unit | Copies | Synthesised cells | Plan |
|---|---|---|---|
| `fit_acc` | 4 | 45,516 | 8,000 |
| `angle_lane` | 4 | 36,830 | 18,000 |
| `corr_lane` | 4 | 22,776 | 12,000 |
| `fit_solve` | 1 | 17,136 | 5,000 (with sessions) |
| `tone_tracker` | 4 | 6,813 | 2,400 |
| `session_state` | 1 | 6,204 | (with the solver) |
| `csi_buf` | 1 | 4,121 | 3,000 |
| `phasor_gen` | 1 | 2,678 | 2,000 |
| `csi_in`, `csi_out`, `csr`, counters, seed, control | 1 each | 4,760 | 2,500 |
| Total | | 146,836 | 53,000 |

The exact cross products D (47 bits) and Nc (68 bits) in each accumulator and the wide
multiply-accumulates behind them, the shared solver's normalisers and multiplier, and fast
adders in every pipelined stage account for most of the difference. Nothing was padded or cut
to move the count.

The locked planned size (`cells` in `signoff/uhuru_sync.limits.toml`) is 150,000 cells. The
requirements estimate about 50,000; the planned size was corrected to the count of the first
synthesis of the full design at `PHASOR_W` = 12, which is the 146,836 cells of the table above.
Sign-off's size check allows 1.5 times the planned size. The synthesised netlist of the third and
fourth routed passes has 146,538 cells, of which 136,667 are logic cells (sign-off `size`).
The fourth pass placed 149,805 cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` generates the sine table |
| `tb/` | Top-level bench, gate-level benches, SRAM, clock-gate and flop models, vectors |
| `model/` | Reference model, vector generator, model tests |
| `tests/` | Unit benches against the model; hand-written probes in `tests/cases/` |
| `flow/` | ORFS configuration, SDC, hook scripts and the ECO stage |
| `scripts/` | The project's own checks and measurements |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table, run records, reports and `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3.

## Commands

- `.ci/run`: the CI entry point. It runs `make test`.
- `make test`: model tests, vector check, unit benches, then side by side `signoff run --only
  lock,design,bench,coverage,mutants` (6 jobs) and the flow through placement in variant
  `ci` (8 threads, global placement without its timing and routability passes), followed by
  `signoff run --early` on that database and `scripts/check_floorplan.tcl`.
- `make flow`: synthesis through detailed placement with reports.
- `make route`: clock tree, global route, useful skew, detailed route, final report and GDS
  (12 threads).
- `make eco`: the post-route ECO stage on the routed block (variant `eco`); then
  `make measure signoff VARIANT=eco`.
- `make measure`: the project's own checks on the routed block, into `build/measure`. Every
  step runs; the target fails at the end and names each miss in `build/measure/failed`.
- `make signoff`: the flow, `make measure` and a whole sign-off run that records its figures
  into `runs/signoff.csv`; it fails at the end if either missed. On a clean checkout of
  `7bb46f2` it took 2 h 25 min (flow 1 h 47 min, measurements 10 min, sign-off 28 min).
- `make views`: GDS, LEF abstract with the reserved M7 tracks open, Liberty at SS and FF (one
  session each), netlist, SPEF and SDC, into `build/views`; then the LEF's M7 check and a
  read-back of LEF and Liberty on a one-instance top (`runs/views.rst`). After `make signoff`,
  `make -o route -o flow views` builds them without revisiting the flow's stages.

Every result goes under `build/`.
