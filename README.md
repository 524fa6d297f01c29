# Uhuru-SYNC

Uhuru-SYNC (`uhuru_sync`) is the phase-coherent CSI synchronizer of an 802.11bf sensing
access point. It takes the CSI of four receive chains as an AXI4-Stream, one tone a cycle,
fits one weighted least-squares phase line across tones and chains, removes the reference
chain's line from all four chains, and emits the corrected CSI and a 64-bit fit record per
measurement. It is one flat block in ASAP7 at 1.0 GHz with eight `fakeram_256x64` SRAMs.

![Routed layout](runs/route_layout.png)

The picture is the routed block of the third pass (`runs/third_pass.rst`), as the flow's final
report draws it. The eight SRAMs form four facing pairs in the east part, and the standard
cells fill the rest.

## Status

The design is **not signed off**. The last whole sign-off run is of the third routed pass,
built by `make signoff` from a clean checkout of commit `3a9ce2b` (`runs/third_pass.rst`,
log `runs/third_pass/signoff_full3.log`, `runs/signoff.csv`). It ended in SIGNOFF FAIL with
27 checks passed. Its only failed item is a stale row of `signoff/pending`: the row for the
second pass's hold miss, which this pass fixed. Every timing item passed at every corner in
both modes. Three of the project's own checks failed on this pass, so `make measure` stopped
before sign-off and the sign-off run was started by hand with the Makefile's command:

- `scripts/check_floorplan.tcl`: one 20 um window at 60.3% of its free area (limit 60%),
  filled by hold buffers.
- `scripts/scan_flush.sh` and `scripts/reset_x.sh` on the final netlist: one SLVT scan flop
  (`u_solve/step[0]`) that the floorplan step's VT repair made before the dont-use list was
  set. `flow/floorplan_pre.tcl` fixes the cause from the next pass on.

These three stand in `signoff/pending`. The figures below come from that pass and run.

RTL freeze is declared at commit `b2c0662`. Two RTL changes followed it, each for a finding:
`rtl/fit_solve.sv` keeps the binary encoding of `op_kind` (sign-off's `rtl` check,
`runs/routing.rst`), and lanes 1 to 3 of `angle_lane` and `corr_lane` lost an unread tag
pipeline while the angle lanes' stage registers became plain vectors (review C-1 and C-2,
`doc/design_review.rst`). The outline was frozen from the placed, scan-inserted netlist: die
274.752 x 172.800 um (`die_area_um2` 47,477.1) and core 270.432 x 168.480 um
(`flow/die_area.mk`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained period, 512-tone measurement | at most 584 cycles | 569 cycles | signoff `bench`, `workload` |
| Last tone in to first tone out | at most 72 cycles | 67 cycles | signoff `bench`, `workload` |
| Bench runs, RTL and both netlists | all pass | pass | signoff `bench`, `gatesim` |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | signoff `coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff `mutants` |
| Setup slack, SS / TT / FF, func | at least 0 | +12.5 / +125.2 / +172.4 ps | signoff `slack` |
| Hold slack, SS / TT / FF | at least 0 | +26.8 / +17.8 / +6.8 ps | signoff `slack` |
| Static IR drop per rail | at most 3% | 1.89% (13.2 mV) | signoff `ir` |
| Power, workload, TT | (figure) | 83.3 mW (SRAMs 29.4 mW, clock 11.5 mW) | signoff `power` |
| Placed cells | planned 150,000 (requirements: about 50,000) | 151,495 | signoff `placement` |
| Die area | at most 47,477.2 um2 | 47,477.1 um2 | signoff `goals` |
| Utilisation at freeze / routed | 52% | 51.8% / 54.0% | `runs/clock_tree.rst`, signoff |
| Densest 20 um window | at most 60% | 60.3% (miss) | `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% | 16.3% | `scripts/check_floorplan.tcl` |
| Signals on M1 to M7, every third M7 track free | held | held (0 shapes on reserved tracks) | `scripts/check_m7_tracks.py` |
| Router violations, DRC | 0 | 0, 0 judged | signoff `routing`, `drc` |
| Scan: 8 chains balanced within one flop | held | 1,297 to 1,298 flops; flush fails on one SLVT flop | `scripts/check_floorplan.tcl`, `scripts/scan_flush.sh` |
| `axi_clk` mean insertion against `core_clk` | within 25 ps | -7.5 ps SS, -12.2 ps FF | `scripts/clock_report.tcl` |
| `core_clk` skew | (figure) | 54.0 ps SS | signoff `clocks` |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Bit-exact Python model (`model/`), self-checking bench (`tb/uhuru_sync_tb.sv`, ten runs).
- RTL of every unit at full size (`rtl/`), with `PHASOR_W` = 12.
- Constraints for both modes (`flow/uhuru_sync.sdc`), and the flow from synthesis to GDS
  with the project's hooks: floorplan, SRAM and pin placement, M7 reservation, power grid to
  M9, scan swap and stitch with port buffers, clock tree hooks with the `axi_clk` balance,
  useful skew after global route (`flow/useful_skew.tcl`), and a post-route ECO stage
  (`flow/eco.tcl`).
- The project's own checks, each seen to fail once on a bad input
  (`runs/check_floorplan_negative.rst`, `runs/gate_checks_negative.rst`,
  `runs/own_checks_negative.rst`).

Closed on the third pass:
- Hold at the input ports: the flow picked its port reference before parasitics and its
  layer RC overstates long edge nets; both are fixed in the flow (`runs/hold_ports.rst`).
  Hold passes at every corner.
- Review C-1 (unread tag pipelines removed from the RTL), C-2 (`rtl` rests 5 of 32,240
  compare points on random cycles, down from 417; `[[retimed]]` keeps the merged `z_q` bits),
  C-4 (the ready inputs are documented as combinational into the block within their 520 ps
  budget; no path reaches an output).

Open:
- Not signed off: no whole sign-off run has read an empty `signoff/pending`. The next pass
  must start from a clean checkout with the floorplan fix.
- Density: one 20 um window at 60.3% after routing (limit 60%), with 200 hold buffers in it
  (`runs/third_pass.rst`). The hold paths behind those buffers were not traced.
- One SLVT scan flop in the third pass's netlist; scan flush and the reset four-state run fail
  on it. Fixed in the flow (`flow/floorplan_pre.tcl`), not yet on a routed database.
- `make signoff` stops at the first failing own check and does not yet run the ECO stage
  (`flow/eco.tcl`, on demand with `make eco`); the requirements ask for ECOs inside
  `make signoff`.
- The flow's layer RC is 10 to 18% high in capacitance on M2 to M4 against the extraction and
  about twice on M5 and on isolated edge nets; the flow keeps a 40 ps input hold margin for
  it instead of a calibrated model (`runs/hold_ports/rc_fit.txt`).
- Clock tree: gated branches' mean insertions spread over about 29 ps at SS; skew 54.0 ps
  (`runs/clocks.rst`). Not changed yet.
- CI (C-3): the flow part took 1,829 s on a clean clone of `134f7ac` while a sign-off run
  held 8 jobs on the machine (synthesis 13 min 15 s of it); the function checks took about
  6 min 30 s beside it. The aim is 20 minutes; synthesis alone is about 11 minutes. CI was
  not timed on an idle machine, and an earlier attempt stopped in the floorplan step while
  the router held 45 GB.
- Mutant 15 in the fit-record FIFO (`reserved_q[1]` stuck at 0) survives because two
  reservations can never be outstanding (`doc/specification.rst` section 5.5).
- Size: 151,495 placed cells, about three times the requirements' estimate (below).
- Hand-off views: `make views` builds them and reads them back (`runs/views.rst`, from the
  second pass's database); they were not built from the third pass. No release is tagged.
- The bench's reset run covers the reset cases of `doc/specification.rst` section 7, but a
  power-up from random flop contents rests on sign-off's `gatesim` only.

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
Sign-off's size check allows 1.5 times the planned size. The synthesised netlist of the third
routed pass has 146,538 cells, of which 136,667 are logic cells (sign-off `size`).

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
- `make measure`: the project's own checks on the routed block, into `build/measure`.
- `make signoff`: all of the above and a whole sign-off run (hours; outside CI).
- `make views`: GDS, LEF abstract with the reserved M7 tracks open, Liberty at SS and FF (one
  session each), netlist, SPEF and SDC, into `build/views`; then the LEF's M7 check and a
  read-back of LEF and Liberty on a one-instance top (`runs/views.rst`).

Every result goes under `build/`.
