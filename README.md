# Uhuru-SYNC

Uhuru-SYNC (`uhuru_sync`) is the phase-coherent CSI synchronizer of an 802.11bf sensing
access point. It takes the CSI of four receive chains as an AXI4-Stream, one tone a cycle,
fits one weighted least-squares phase line across tones and chains, removes the reference
chain's line from all four chains, and emits the corrected CSI and a 64-bit fit record per
measurement. It is one flat block in ASAP7 at 1.0 GHz with eight `fakeram_256x64` SRAMs.

![Routed layout of 2.0, pass C](runs/route_layout_2_0_c.png)

The picture is the routed 2.0 block of pass C (commit `107d524`), as the flow's final report
draws it after the timing ECO stage (routing view, reduced to 1,200 pixels). The eight SRAMs
form four facing pairs in the east part, and the standard cells fill the rest at 49.3%
utilisation of the unchanged 1.2 outline. The timing ECO stage swapped 52 cells to their SLVT
twins and moved no shape.

## Status

Release 1.2 (`b0f2178`) is **signed off** and remains the released design. `main` carries
release 2.0, a power and area recovery of the same block: the same function, ports, pin order,
outline, macro placement, M7 reservation, SoC grid, modes, port budgets and limits, with less
power and cell area (`runs/recovery.rst`). 2.0 is **not released yet**: it was signed off on
development builds, and the release run (one uninterrupted `make signoff` of the release
commit on a clean clone, then `make views` and `--release` on the same build) has not been
made.

**Solver fault in 1.0, 1.1 and 1.2.** When a chain has exactly one weighted tone, its zero
terms (D = 0, Nc = 0) set the alignment exponent of the solver's sums, and the terms of chains
with few tones were truncated away: the joint slope came out wrong (135.67 in place of 102.00
units a tone on the reported case), or a fit with a positive Y sum was declared degenerate at
FADE_THRESH 1 to 3. Releases 1.0, 1.1 and 1.2 and the first 2.0 development build (`1d97305`)
carry the fault; `main` from `35ecfbd` on is mended in the specification (4.5), the model and
the RTL (`runs/solver_mend.rst` section 1).

The current layout is pass C (`runs/solver_mend.rst` section 3): the mended RTL of `35ecfbd`
laid out once in the project's build (not a clean clone), 0 router violations, then the timing
ECO stage of `107d524`, whose hold guard now judges every swap, the slew swaps too, in func and
shift mode and fails the stage when the final hold is under its floor (section 2). It swapped
52 cells to SLVT (setup -9.1 to +17.1 ps in the flow's view). Sign-off of that database with
`--record`: **SIGNOFF PASS** (28 checks passed, 6 not applicable); `make measure` pass.

ECO 1 is part of the RTL from 2.0 on: the `SESSION_HI` snapshot register has its synchronous
reset in `rtl/csr.sv`, the model writes the `reset_regs` vectors with the others, and `tb/` is
release 1.1's bench with eleven runs. The ECO's patch folder and its sign-off configuration
left `main`, and the functional ECO stage stays for the next ECO (section Commands).

The targets of 2.0 are given below beside 1.2's. "2.0 (pass C)" is the sign-off of pass C
after the timing ECO (`runs/solver_mend.rst` section 3.2); a script name means `make measure`
on that build. The 1.2 column is the 1.2 release run (ECO 1 sign-off).

| Target | Bound | 1.2 | 2.0 (pass C) | Run |
|---|---|---|---|---|
| Power on the workload, TT | at most 79.0 mW (locked goal) | 83.2 mW | **73.7 mW** | signoff `power`, `goals` |
| of it: clock network, registers, combinational, SRAMs, leakage | (figures) | 11.5, 14.8, 27.1, 28.4, 1.4 mW | 8.5, 12.8, 22.5, 28.4, 1.4 mW | `scripts/recovery_breakdown.py` on signoff `power` |
| Standard-cell area | at most 17,000 um2 (locked goal) | 18,716 um2 | **16,680 um2** | signoff `goals` |
| Placed cells, synthesised cells | tracked | 149,826, 146,509 | 125,530, 123,910 | signoff `placement`, `size` |
| Hold cells | tracked | 5,339 (389 um2) | 2,258 (226 um2) | `scripts/recovery_breakdown.py` |
| Setup, func, SS / TT / FF | at least 0 | +16.4 / +145.4 / +204.2 ps | +16.2 / +136.2 / +185.8 ps | signoff `slack` |
| Setup, shift, SS / TT / FF | at least 0 | +4,798.5 / +4,846.6 / +4,868.2 ps | +4,829.2 / +4,877.1 / +4,900.5 ps | signoff `slack` |
| Hold, both modes, SS / TT / FF | at least 0 | +27.1 / +17.2 / +8.8 ps | +33.1 / +18.4 / +7.8 ps | signoff `slack` |
| Worst slew, SS | at most 320 ps | 251.5 ps | 263.1 ps | signoff `electrical` |
| Static IR drop per rail | at most 3% | 1.91% | 1.92% (13.4 mV) | signoff `ir` |
| SLVT share | at most 32% | 16.5% | 23.2% | `scripts/check_floorplan.tcl` |
| Densest 20 um window | at most 60% | 58.4% | 57.9% | `scripts/check_floorplan.tcl` |
| M7 reserved tracks | 0 shapes | 0 (5,084 M7 wires) | 0 (5,082 M7 wires) | `scripts/check_m7_tracks.py` |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0 judged, pass | 0, 0 judged (48,987 stock markers), pass | signoff `routing`, `drc`, `lvs` |
| Die, pins, pin order, macro placement | unchanged | 47,477.1 um2 | 47,477.1 um2, unchanged | signoff `goals`, `macros`, `scripts/check_floorplan.tcl` |
| Measurement period, latency | at most 584, 72 cycles | 569, 67 | 569, 67 | signoff `bench` |
| Bench on RTL and both netlists, equivalence | pass | pass | 11 runs pass; gatesim 22 of 22; equiv pass | signoff `bench`, `gatesim`, `equiv` |
| Coverage, lines / branches | 90% / 90% | 99.4 / 98.5% | 99.4 / 98.5% | signoff `coverage` |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | signoff `mutants` |
| Scan: 8 chains, flush; four-state reset | pass | pass | pass | signoff `structure`, `scripts/scan_flush.sh`, `scripts/reset_x.sh` |
| `axi_clk` mean insertion against `core_clk` | within 25 ps | -9.4 / -13.6 ps | +16.1 / +6.1 ps (SS / FF) | `scripts/clock_report.tcl` |
| `core_clk` skew, clock slew, port skew | (figures) | 57.0, 42.6, 32.6 ps | 59.3, 54.5, 18.2 ps | signoff `clocks` |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`, with the 42 clock gates, their enables and the reset
  rule in section 7), interface (`doc/interface.rst`), review table (`doc/design_review.rst`,
  the 1.0 and 1.2 rows and R2-1, R2-2, H-10), integration datasheet (`doc/integration.rst`,
  1.2's figures).
- Bit-exact Python model (`model/`), self-checking bench (`tb/uhuru_sync_tb.sv`, eleven runs),
  unit benches (`tests/unit/`, among them `gated_banks`, which checks every gated bank cycle by
  cycle and fails on registered-enable mutants).
- Solver mend for chains with one weighted tone (specification 4.5, `model/uhuru_model.py`
  `align_sum`, `rtl/fit_solve.sv`): the model test `single_tone_chain` and 56 leading vectors
  of the `fit_solve` unit bench hold the slope to the exact quotient of the same sums; both fail
  on the code before the mend (`runs/solver_mend.rst` section 1).
- Timing ECO stage's hold guard: every swap, slew swaps too, judged in func and shift mode; the
  stage fails when the final hold is under the floor; seen to undo every swap and fail on a
  floor above the database's hold (`runs/solver_mend.rst` section 2).
- RTL of every unit at full size (`rtl/`), with `PHASOR_W` = 12, ECO 1's snapshot reset, 27
  clock gates on seldom-written banks and a duplicated solver shift index.
- Recovery levers, each with its figures (`runs/recovery.rst`): baseline breakdown of the 1.2
  build (`scripts/recovery_breakdown.py`); the project's ABC script for every unit
  (`flow/abc_map.script`, 1,626 um2 less at synthesis than the speed script); clock gating;
  the fitted wire RC for every stage (`flow/layer_rc.tcl`) with the input hold margin sized per
  endpoint on the 1.2 database (R2-2, 18 ps, `scripts/hold_margin.tcl`); HB delay cells for hold
  repair; branch balance of early gated branches (`flow/branch_balance.tcl`); `axi_clk` offset
  for the fitted estimate. Not taken, with figures: ABC's area script, Booth multipliers,
  sink-buffer sizing, moving the gates to their sinks.
- Constraints for both modes (`flow/uhuru_sync.sdc`), and the flow from synthesis to GDS with
  the project's hooks: floorplan, SRAM and pin placement, M7 reservation, power grid to M9, scan
  swap and stitching by clock gate, clock tree hooks with the branch and `axi_clk` balance,
  useful skew after global route, and the timing ECO stage on the routed database.
- Functional ECO stage (`make eco ECO=eco/NAME`), ready for the next ECO on the 2.0 database.
- Views of 2.0 on the development build of `1d97305`: GDS, LEF (M7 check passes), netlist,
  SPEF, per-mode SDC files, func and shift models at SS and FF; the flat read-back passes in
  both modes at both corners, judged against sign-off's own reference pin
  (`scripts/readback_judge.py`).
- H-10: generated SDC headers name paths relative to the repository, and
  `runs/views_1_2/h8_sram_pins.tcl` runs from a checkout.
- The project's own checks, each seen to fail once on a bad input
  (`runs/check_floorplan_negative.rst` with the frozen-outline rule of 2.0,
  `runs/gate_checks_negative.rst`, `runs/own_checks_negative.rst`, `runs/recovery.rst`).

Open:
- Release 2.0 itself: the release run (a clean clone of the release commit, an empty
  `build/`, alone on the machine: `make signoff`, `make measure`, `--record`, then `make
  views` and `signoff run signoff/uhuru_sync.toml --release` on that build). The figures above
  are pass C's; `doc/integration.rst` keeps 1.2's figures until the release run.
- Hold at FF is +7.8 ps on pass C (+12.0 ps on the first development build): the worst path
  runs into a flop behind a tracker start gate, and the flow's 15 ps hold margin in its own
  estimate came out as 7.8 ps at sign-off.
- Views of pass C: `make views` **fails**. The flat read-back at FF misses its tolerance on
  two groups in both modes (`axil_in` setup +2.0 ps against 2.0 ps, `dma_ready` setup +3.4 ps
  against 3.1 ps, read-back more optimistic than sign-off); the cause is not established
  (`runs/solver_mend.rst` section 3.4). On the development build of `1d97305` the same groups
  differed by +1.0 and +0.8 ps and passed.
- Model read-back of the views: the model read-back agreement (pass C: up to +63.2 ps at SS)
  stays listed in `signoff/pending` (`views:judge_model_*`) with 1.2's cause
  (`write_timing_model` leaves the session's derates out). No fourth attempt was made
  (`runs/recovery.rst` section 5).
- The locked bench does not catch a session-entry gate whose enable is registered (a line
  written one edge late is read no earlier than the next measurement); `tests/unit/gated_banks`
  covers it.
- The timing ECO stage swaps VT only: a net that a swap cannot bring under the slew limit
  would need a repeater, a placement and a reroute, which the stage does not do. Its guard was
  not seen to undo a slew swap alone, nor to fail in the final pass alone (on pass C no pin came
  within 20 ps of the limit in the flow's view).
- One SPEF: the kit provides one extraction rule file (`doc/integration.rst` section 9).
- Mutant 16 (`reserved_q[1]` stuck at 0) survives: two reservations are never outstanding
  (`doc/specification.rst` section 5.5).
- Size: 125,530 placed cells, about 2.5 times the requirements' estimate (below).
- LEF and Liberty are not committed, so `rebuilt` is N/A.

## Releases

Releases are named by commit on `main` (the tag `v1.0` also marks 1.0).

| Release | Commit | Design | Runs behind it |
|---|---|---|---|
| 1.0 | `fa933cd` | RTL, flow and scripts of `7bb46f2` | fourth pass: `make signoff` on a clean checkout of `7bb46f2`, SIGNOFF PASS; `--release` PASS (`runs/fourth_pass.rst`) |
| 1.1 | `7271edb` | 1.0 plus ECO 1 (`eco/eco1/`), on the 1.0 routed database; ECO scripts of `360fd3d` | release run of `runs/eco1.rst`: ECO 1 SIGNOFF PASS, 29 checks; `--release` PASS; views read back |
| 1.2 | `b0f2178` | the 1.1 design; new views (`flow/views_all.sh` and its scripts) | release run of `runs/views_1_2.rst` section 10: `make signoff` alone on a clean clone, 1.0 SIGNOFF PASS (28), ECO 1 SIGNOFF PASS (29); views: model agreement listed; `--release` PASS (30) |
| 2.0 | not released | ECO 1 in the RTL; power and area recovery (`runs/recovery.rst`); solver mend and the ECO stage's hold guard (`runs/solver_mend.rst`) | development run of `1d97305` (with the solver fault): SIGNOFF PASS after the timing ECO (`runs/recovery.rst` section 4); pass C of `35ecfbd` with the ECO stage of `107d524`: SIGNOFF PASS (`runs/solver_mend.rst` section 3); release run not made |

Releases 1.0, 1.1 and 1.2 carry the solver fault of section Status. A release is rebuilt from a clean clone of its commit with an empty `build/`, by `make
signoff` and then `make views` (releases 1.1 and 1.2: `make -o route -o eco1 views`; from 2.0
on: `make -o route views`), alone on the machine. Each commit's README names the commands of
that commit.

CI: `.ci/run` on a clean clone with an empty HOME passed on `8f05e7d` in 9 min 44 s, on
`44ecfee` in 10 min 0 s, on `38b21b0` in 9 min 31 s, on `1d97305` in 12 min 57 s and on
`2c75610` (ECO 1 in the RTL) in 21 min 32 s. Later commits change documents only.

`runs/signoff.csv` holds the recorded figures under each configuration's name: `uhuru_sync`
(2.0, pass C) and `uhuru_sync_eco1` (1.1 and 1.2). The `record` check and
`--record` read and write only the rows of the running configuration.

## Size against the estimate

`PHASOR_W` is 12, the legal width that comes nearest 50,000 cells. The 2.0 synthesis has
123,910 cells (15,598 um2, pass C), against 146,509 in 1.2, and the routed block 125,530. That is still
about 2.5 times the estimate, for the reasons below. The table gives the synthesised cells of
each unit (all copies) of the first synthesis of the full design, against the plan.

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
| `rtl/` | SystemVerilog of the design, one module per file; `rtl/gen/` generates the sine table |
| `tb/` | Top-level bench, gate-level benches, SRAM, clock-gate and flop models, vectors |
| `model/` | Reference model, vector generator, model tests |
| `tests/` | Unit benches against the model; hand-written probes in `tests/cases/` |
| `flow/` | ORFS configuration, SDC, hook scripts, the functional ECO stage, the view sessions and `views_all.sh` |
| `scripts/` | The project's own checks, measurements and the ECO planner |
| `signoff/` | Sign-off configuration, shared settings, locked limits, pending list |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table, run records, reports and `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3, `patch` and `rsync`.

## Commands

- `.ci/run`: the CI entry point. It runs `make test`.
- `make test`: model tests, vector check, unit benches, then side by side `signoff run --only
  lock,design,bench,coverage,mutants` (6 jobs) and the flow through placement in variant `ci`
  (8 threads), followed by `signoff run --early` on that database and
  `scripts/check_floorplan.tcl`.
- `make flow`: synthesis through detailed placement with reports.
- `make route`: clock tree, global route, useful skew, detailed route, final report and GDS of
  the routed database (variant `base`, 12 threads), then the timing ECO stage (VT swaps on
  the routed database chosen in func mode, each undone where hold falls under its floor in
  func or shift mode, then the final report and GDS again; `flow/eco_timing.tcl`). The stage
  fails, writing no database, when the final hold is under the floor.
- `make measure`: the project's own checks on the routed block, into `build/measure`. Every
  step runs; the target fails at the end and names each miss in `failed`.
- `make signoff`: the flow, its measurements and sign-off with `--record`; it fails at the end
  if any step missed. A release run is run alone: a clean clone, an empty `build/`, no other
  job on the machine, no pull and no hold while it runs (the detailed route peaks near 45 GB).
- `make views`: the hand-off views into `build/views`, by `flow/views_all.sh`: GDS, LEF
  abstract with the reserved M7 tracks open, Liberty models of func and shift at SS and FF
  (one session each), netlist, SPEF, `uhuru_sync_func.sdc` and `uhuru_sync_shift.sdc`; the
  LEF's M7 check; the flat read-back in plain `sta` judged against the sign-off run (which
  must exist); the model read-back on a one-instance top judged against the flat one. After
  `make signoff`, `make -o route views` builds them without revisiting the flow's stages.
- `make eco ECO=eco/NAME [ECO_BASE=base]`: a functional ECO on the routed database. The
  folder `eco/NAME` holds the ECO's patches (`patch -p1` against `rtl/`, `tb/` and `model/`).
  `scripts/eco_prepare.sh` applies them to a copy in `build/eco/NAME/src` and writes the
  bench vectors from the patched model; the copy is synthesised as variant `NAME`;
  `scripts/eco_cone.py` plans the changed registers' fan-in cones by simulation signatures;
  `flow/eco.tcl` copies them into the routed database, sweeps the dead cells and places the
  new ones with every old cell locked; `flow/eco_route.tcl` routes them (retrying with more
  nets after DRT-1231); the final report and GDS follow. The stage is redone only when its
  inputs' content changes. Its sign-off needs a configuration of its own that includes
  `signoff/uhuru_sync.limits.toml` and `signoff/uhuru_sync.common.toml`, names the ECO's
  files and design description, and holds a `[frozen]` table against the routed database
  (release 1.1's `signoff/uhuru_sync_eco1.toml` at `b0f2178` is the example). `make measure
  VARIANT=NAME` measures it. The detailed route peaked at 44.7 GB at 8 threads for ECO 1: run
  it alone.

Every result goes under `build/`.
