# Uhuru-SYNC

Uhuru-SYNC (`uhuru_sync`) is the phase-coherent CSI synchronizer of an 802.11bf sensing
access point. It takes the CSI of four receive chains as an AXI4-Stream, one tone a cycle,
fits one weighted least-squares phase line across tones and chains, removes the reference
chain's line from all four chains, and emits the corrected CSI and a 64-bit fit record per
measurement. It is one flat block in ASAP7 at 1.0 GHz with eight `fakeram_256x64` SRAMs.

![Routed layout](runs/route_layout.png)

The picture is the routed block of release 1.1 (ECO 1, `runs/eco1.rst`), as the flow's final
report draws it. The eight SRAMs form four facing pairs in the east part, and the standard
cells fill the rest. `runs/eco1_cells.png` outlines the ECO's 84 cells in `u_csr`'s region.

## Status

Release 1.2 (`b0f2178`) is **signed off** and remains the released design. It is rebuilt
from its own commit (section Releases). `main` now carries release 2.0, a power and area
recovery of the same block (same function, pins, outline, macro placement and limits, with
the locked goals of at most 79.0 mW on the workload and at most 17,000 um2 of standard-cell
area). 2.0 is not signed off yet.

ECO 1 is part of the RTL from 2.0 on: the `SESSION_HI` snapshot register has its synchronous
reset in `rtl/csr.sv`, the model writes the `reset_regs` vectors with the others, and the
bench in `tb/` is release 1.1's bench, with eleven runs. The ECO's patch folder and its
sign-off configuration are gone from `main`. The functional ECO stage stays for the next ECO
(section Commands, `make eco`).

The figures below are those of release 1.2.

The release run (`runs/views_1_2.rst` section 10) was `make signoff` of `b0f2178` in a clean
clone with an empty `build/`, alone on the machine, neither pulled nor held: 2026-12-24,
16:46 to 20:47 UTC, 4 h 0 min 41 s, exit 0, 45.5 GB peak resident.
- 1.0 flow rebuilt; `make measure` pass; sign-off with `--record`: **SIGNOFF PASS, 28 checks**.
- ECO 1 rebuilt (synthesis, cone copy, route, report, GDS); `make measure VARIANT=eco1` pass;
  sign-off with `--record`: **SIGNOFF PASS, 29 checks**.
- Both `--record` runs left `runs/signoff.csv` unchanged. The rebuilt `6_final.v` of both
  variants equals the 1.1 release build's byte for byte.
- `make -o route -o eco1 views` on the same build: 5 min 14 s, `views: pass apart from the
  listed misses` (below).
- `signoff run signoff/uhuru_sync_eco1.toml --release` on the same build: **SIGNOFF PASS,
  30 checks**, `record` 17 of 17, 25 min 51 s (`runs/views_1_2/release/release_verdicts.log`).

The views (`runs/views_1_2.rst`, `doc/integration.rst` sections 4, 5 and 9): one plain SDC
per mode with the budgets against one named register clock pin per clock, the same at every
corner; Liberty models of func and shift at SS and FF; a flat read-back in plain OpenSTA that
passes against sign-off in both modes at both corners; a model read-back that passes on slack
but misses its agreement with the flat one at the input groups. That miss stands after three
attempts and is listed under the project's own keys in `signoff/pending`
(`views:judge_model_func_slow`, `_func_fast`, `_shift_slow`, `_shift_fast`); `make views`
reports the four as listed misses, and the release goes on with them. `tb/pending` is
empty. No sign-off check is pending.

Release 1.1 (`7271edb`, `runs/eco1.rst` section 5) stood on a `make signoff` that was moved
through three later commits while it ran, held three times with SIGSTOP, and whose 1.0
sign-off was killed for memory by other jobs and passed only when run again alone. Release 1.2
replaces that record; its databases are the same.

The targets are given against the ECO 1 sign-off of the 1.2 release run in the table below.
"signoff" means that run; a script name means `make measure VARIANT=eco1` of the same release
run. Every figure equals the 1.1 release run's.

| Target | Requirement | Measured (1.2 release run) | Run |
|---|---|---|---|
| Sustained period, 512-tone measurement | at most 584 cycles | 569 cycles | signoff `bench`, `workload` |
| Last tone in to first tone out | at most 72 cycles | 67 cycles | signoff `bench`, `workload` |
| Bench runs, RTL and both netlists | all pass | 11 of 11; gatesim 22 of 22 | signoff `bench`, `gatesim` |
| `SESSION_HI` after reset | reads 0 | 0 (`reset_regs`; four-state run) | signoff `bench`, `scripts/reset_x.sh` |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | signoff `coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff `mutants` |
| Setup slack, SS / TT / FF, func | at least 0 | +16.4 / +145.4 / +204.2 ps | signoff `slack` |
| Setup slack, SS / TT / FF, shift | at least 0 | +4,798.5 / +4,846.6 / +4,868.2 ps | signoff `slack` |
| Hold slack, SS / TT / FF, both modes | at least 0 | +27.1 / +17.2 / +8.8 ps | signoff `slack` |
| Static IR drop per rail | at most 3% | 1.91% VSS (13.3 mV), 1.53% VDD | signoff `ir` |
| Power, workload, TT | (figure) | 83.2 mW (SRAMs 29.4 mW, clock 11.5 mW, leakage 1.4 mW) | signoff `power` |
| Placed cells | planned 150,000 (requirements: about 50,000) | 149,826 | signoff `placement` |
| Die area | at most 47,477.2 um2 | 47,477.1 um2 | signoff `goals` |
| ECO size: cells added / removed / moved, nets rerouted | at most 84 / 67 / 0 / 354 (from the plan) | 84 / 63 / 0 / 350 | signoff `frozen`, `goals` |
| Frozen: ports, pins, pin order, outline, clock tree, placement, M8, M9 | unchanged | unchanged | signoff `frozen` |
| Density, any 20 um window | at most 60% | 58.4% | `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% | 16.5% | `scripts/check_floorplan.tcl` |
| Signals on M1 to M7, every third M7 track free | held | 0 shapes on reserved tracks (5,084 M7 wires) | `scripts/check_m7_tracks.py` |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0 judged (48,183 stock markers), pass | signoff `routing`, `drc`, `lvs` |
| Scan: 8 chains, flush | held | 1,297 to 1,298 flops; flush passes | signoff `structure`, `scripts/scan_flush.sh` |
| No unknown control output after reset | held | pass on both netlists | `scripts/reset_x.sh` |
| `axi_clk` mean insertion against `core_clk` | within 25 ps | -9.4 ps SS, -13.6 ps FF | `scripts/clock_report.tcl` |
| `core_clk` skew, clock slew, port skew | (figures) | 57.0 ps, 42.6 ps, 32.6 ps | signoff `clocks` |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`, rows H-1 to H-4 of the 1.0 hand-off), integration datasheet
  (`doc/integration.rst`).
- Bit-exact Python model (`model/`), self-checking bench (`tb/uhuru_sync_tb.sv`, ten runs; the
  ECO's bench adds `reset_regs`).
- RTL of every unit at full size (`rtl/`), with `PHASOR_W` = 12 and ECO 1's snapshot reset.
- Constraints for both modes (`flow/uhuru_sync.sdc`), and the flow from synthesis to GDS with
  the project's hooks: floorplan, SRAM and pin placement, M7 reservation, power grid to M9, scan
  swap and stitching by clock gate, clock tree hooks with the `axi_clk` balance, useful skew
  after global route.
- Functional ECO stage (`make eco ECO=eco/NAME`): cone planner by simulation signatures
  (`scripts/eco_cone.py`), cone copy, sweep and locked placement (`flow/eco.tcl`), route with
  DRT-1231 retries (`flow/eco_route.tcl`). The 1.0 timing ECO stage (then `flow/eco.tcl`,
  `make eco`) was removed: no pass needed it and its route never finished (`runs/eco.rst`).
- Hand-off views of 1.2 from the ECO 1 database (`runs/views_1_2.rst`, `doc/integration.rst`
  sections 4, 5 and 9): SDC files that state the budgets against one reference register pin
  per clock, the same at every corner (H-5); func and shift models at SS and FF (H-7); flat
  read-back judged against sign-off, every check judged (H-6); the shift-mode clock-gate cause
  traced to the kit's `ICGx*` rise arc and OpenSTA's default-arc rule, with `set_logic_dc` on
  the gates' SE pins in the shift SDC and the shift sessions (H-8); the 1.1 record's two
  counts (6,595 and 6,603) differ by the eight SRAM clock pins. Built and read back on the
  1.2 release run's build, with the figures of the development build.
- Release run alone (H-9): one uninterrupted `make signoff` of the release commit on a clean
  clone (`runs/views_1_2.rst` section 10).
- The project's own checks, each seen to fail once on a bad input
  (`runs/check_floorplan_negative.rst`, `runs/gate_checks_negative.rst`,
  `runs/own_checks_negative.rst`).

Open:
- Model read-back: every slack through the models is positive, but at the input groups the
  model is 25.2 to 58.1 ps more optimistic than the flat read-back, beyond the stated
  tolerance (16.4 to 29.5 ps). `write_timing_model` leaves the session's derates out of the
  model (the same arcs with and without them). Three attempts were made; the third (an SDF
  with the derates folded into its delays) did not annotate. Listed in `signoff/pending`
  (`runs/views_1_2.rst` sections 5 and 6).
- The ECO copies whole changed cones: synthesis restructured the snapshot enable, so 84 cells
  replace 63 rather than 30 gates being added. The ECO does not resize old cells.
- Clock tree: gated register branches spread over 34 ps of mean insertion, and `core_clk` skew
  is 57.0 ps (`runs/clocks.rst`). Not changed.
- The flow keeps a 40 ps input hold margin instead of a calibrated RC model (about 920 hold
  buffers), and same-gate scan links need about 1,400 hold buffers (`runs/scan_hold.rst`).
- One SPEF: the kit provides one extraction rule file (`doc/integration.rst` section 9).
- Mutant 15 (`reserved_q[1]` stuck at 0) survives: two reservations are never outstanding
  (`doc/specification.rst` section 5.5).
- Size: 149,826 placed cells, about three times the requirements' estimate (below).
- LEF and Liberty are not committed, so `rebuilt` is N/A.

## Releases

Releases are named by commit on `main` (the tag `v1.0` also marks 1.0).

| Release | Commit | Design | Runs behind it |
|---|---|---|---|
| 1.0 | `fa933cd` | RTL, flow and scripts of `7bb46f2` | fourth pass: `make signoff` on a clean checkout of `7bb46f2`, SIGNOFF PASS; `--release` PASS (`runs/fourth_pass.rst`) |
| 1.1 | `7271edb` | 1.0 plus ECO 1 (`eco/eco1/`), on the 1.0 routed database; ECO scripts of `360fd3d` | release run of `runs/eco1.rst`: ECO 1 SIGNOFF PASS, 29 checks; `--release` PASS; views read back |
| 1.2 | `b0f2178` | the 1.1 design; new views (`flow/views_all.sh` and its scripts) | release run of `runs/views_1_2.rst` section 10: `make signoff` alone on a clean clone, 1.0 SIGNOFF PASS (28), ECO 1 SIGNOFF PASS (29); views: model agreement listed; `--release` PASS (30) |
| 2.0 | not released | ECO 1 in the RTL; power and area recovery (`runs/recovery.rst`) | none yet |

A release is rebuilt from a clean clone of its commit with an empty `build/`, by `make
signoff` and then `make views` (releases 1.1 and 1.2: `make -o route -o eco1 views`),
alone on the machine. Each commit's README names the commands of that commit.

CI: `.ci/run` on a clean clone of `b296778` (the 1.2 release record) with an empty HOME passed
in 14 min 7 s; on `7271edb` (1.1) it passed in 14 min 39 s.

`runs/signoff.csv` holds the recorded figures under each configuration's name: `uhuru_sync`
(1.0 until 2.0 is recorded) and `uhuru_sync_eco1` (1.1 and 1.2). The `record` check and
`--record` read and write only the rows of the running configuration.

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
  the routed database (variant `base`, 12 threads).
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
