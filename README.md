# Uhuru-SYNC

Uhuru-SYNC (`uhuru_sync`) is the phase-coherent CSI synchronizer of an 802.11bf sensing
access point. It takes the CSI of four receive chains as an AXI4-Stream, one tone a cycle,
fits one weighted least-squares phase line across tones and chains, removes the reference
chain's line from all four chains, and emits the corrected CSI and a 64-bit fit record per
measurement. It is one flat block in ASAP7 at 1.0 GHz with eight `fakeram_256x64` SRAMs.

![Routed layout](runs/route_layout.png)

The picture shows the routed block of the second pass (`runs/second_pass.rst`) with M3, M4 and
M5 drawn. The eight SRAMs form four facing pairs in the east part, and the standard cells fill
the rest.

## Status

The design is **not signed off**. The last whole sign-off run, on the second routed pass
(`runs/second_pass.rst`, flow of commit `f1dcda3`), ended in SIGNOFF FAIL. Its one real miss is
hold on a single endpoint, `scan_in[4]` through its port buffer to the SI pin of
`u_counters/degenerate_count[9]`: -10.5 ps at SS, -6.6 ps at TT, -7.6 ps at FF, in both
modes. Setup passes at every corner. The other failing items of that run were stale rows of
`signoff/pending` (`electrical`, `rtl`), which now pass: `rtl` passed in a run of its own
after the `[[retimed]]` entry (`runs/second_pass.rst`). The post-route ECO stage
(`flow/eco.tcl`) would add the hold buffer; it was not run on this pass.

RTL freeze is declared at commit `b2c0662`. One RTL change followed it, asked for by sign-off's
`rtl` check on the first routed pass (`runs/routing.rst`): `rtl/fit_solve.sv` keeps the binary
encoding of `op_kind` (`(* fsm_encoding = "none" *)`), with no change of logic. The outline was
frozen from the placed, scan-inserted netlist: die 274.752 x 172.800 um (`die_area_um2`
47,477.1) and core 270.432 x 168.480 um (`flow/die_area.mk`, `runs/clock_tree.rst`). The
layout and sign-off figures below come from the second pass and sign-off run
`build/signoff/full2` (`runs/second_pass.rst`, `runs/signoff.csv`). The worst paths, the IR
drop map and the own measurements of that pass are in `runs/second_pass/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained period, 512-tone measurement | at most 584 cycles | 569 cycles | signoff `bench`, `workload` |
| Last tone in to first tone out | at most 72 cycles | 67 cycles | signoff `bench`, `workload` |
| Bench runs, RTL and both netlists | all pass | pass | signoff `bench`, `gatesim` |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | signoff `coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff `mutants` |
| Setup slack, SS, 0.63 V, 100 C, OCV 5% | at least 0 | +13.3 ps (TT +181.7, FF +227.9) | signoff `slack` |
| Hold slack, SS / TT / FF | at least 0 | -10.5 / -6.6 / -7.6 ps (1 endpoint) | signoff `slack` |
| Static IR drop per rail | at most 3% | 1.88% (13.2 mV) | signoff `ir` |
| Power, workload, TT | (figure) | 83.2 mW (SRAMs 29.4 mW, clock 11.6 mW) | signoff `power` |
| Placed cells | about 50,000 | 151,228 (about 3 times) | signoff `placement` |
| Utilisation at freeze / routed | 52% | 51.8% / 54.0% | `runs/clock_tree.rst`, signoff |
| SLVT share | at most 32% | 15.5% | `scripts/check_floorplan.tcl` |
| Signals on M1 to M7, every third M7 track free | held | held (0 shapes on reserved tracks) | `scripts/check_m7_tracks.py` |
| Router violations, DRC | 0 | 0, 0 judged | signoff `routing`, `drc` |
| Scan: 8 chains balanced within one flop | held | 1,297 to 1,298 flops, flush passes | `scripts/scan_flush.sh` |
| `axi_clk` mean insertion against `core_clk` | within 25 ps | -17.7 ps SS, -17.8 ps FF | `scripts/clock_report.tcl` |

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

Open:
- Hold: one endpoint, `scan_in[4]` to the SI pin of `u_counters/degenerate_count[9]`, misses
  by 10.5 ps at SS (`signoff/pending`). The flow's hold view, on estimated parasitics, had
  15 ps there. The post-route ECO stage (`flow/eco.tcl`, `make eco`) repairs hold on the
  extracted parasitics; by default it routes every signal net again from the guides (about
  1.5 h at twelve threads), and it was not run on this pass. Its earlier rounds on the first
  pass stopped with DRT-1231 when only the changed nets were routed again (`runs/eco.rst`).
- `rtl` rests partly on random runs: the angle lanes' `shift_q` and `z_q` array bits are
  renamed and partly merged by synthesis and listed under `[[retimed]]`, and 417 of 31,124
  compare points rest on 20,000 random cycles (`runs/second_pass.rst`).
- Lanes 1 to 3 of `angle_lane` and `corr_lane` carry a tag pipeline that only lane 0's output
  uses. Synthesis keeps 397 such flops, and the floorplan step's dead-logic removal takes
  them out (814 cells), so the placed netlist holds none of them. The RTL still has them.
- `m_axis_tready` and `m_fit_tready` reach the output FIFOs' pop logic before a flop, against
  the plan's rule that every input goes into a flop near its pin.
- Mutant 15 in the fit-record FIFO (`reserved_q[1]` stuck at 0) survives because two
  reservations can never be outstanding (`doc/specification.rst` section 5.5).
- Size: the design is about three times the estimate of 50,000 placed cells (below).
- Hand-off views: `make views` writes them, but they were not built from the second pass.
- Useful skew (`flow/useful_skew.tcl`) delays the clock of nine `u_solve` multiplier-row
  registers by 21 to 42 ps; the core_clk tree itself still reaches registers up to 86 ps
  apart at SS (`runs/second_pass/clocks_slow.rpt`).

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
Sign-off's size check allows 1.5 times the planned size. The synthesised netlist of the second
routed pass had 146,828 cells, of which 137,120 were logic cells.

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
- `make test`: model tests, vector check, unit benches, `signoff run --only
  lock,design,bench,coverage,mutants`, synthesis through detailed placement, `signoff run
  --early` on the placed database, and `scripts/check_floorplan.tcl`.
- `make flow`: synthesis through detailed placement with reports.
- `make route`: clock tree, global route, useful skew, detailed route, final report and GDS
  (12 threads).
- `make eco`: the post-route ECO stage on the routed block (variant `eco`); then
  `make measure signoff VARIANT=eco`.
- `make measure`: the project's own checks on the routed block, into `build/measure`.
- `make signoff`: all of the above and a whole sign-off run (hours; outside CI).
- `make views`: GDS, LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF and
  SDC, into `build/views`.

Every result goes under `build/`.
