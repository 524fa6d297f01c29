# Uhuru-SYNC

Uhuru-SYNC (`uhuru_sync`) is the phase-coherent CSI synchronizer of an 802.11bf sensing
access point. It takes the CSI of four receive chains as an AXI4-Stream, one tone a cycle,
fits one weighted least-squares phase line across tones and chains, removes the reference
chain's line from all four chains, and emits the corrected CSI and a 64-bit fit record per
measurement. It is one flat block in ASAP7 at 1.0 GHz with eight `fakeram_256x64` SRAMs.

![Routed layout](runs/route_layout.png)

The picture shows the routed block of `runs/routing.rst` with M3, M4 and M5 drawn. The eight
SRAMs form four facing pairs in the east part, and the standard cells fill the rest.

## Status

The design is **not signed off**. The last whole sign-off run, on the first routed pass,
ended in SIGNOFF FAIL (`runs/routing.rst`). Its real misses are:

- setup slack -4.0 ps and hold slack -15.4 ps;
- slew on 41 to 47 pins, and seven scan ports without a buffer;
- the `rtl` check (see the open items).

Every other check passed. The post-route ECO stage (`flow/eco.tcl`, `runs/eco.rst`) targets
the first two misses. Its routing had not finished at this commit, and no sign-off run has
read its result.

RTL freeze is declared at commit `b2c0662`, and the RTL is unchanged since. The outline was
frozen from the placed, scan-inserted netlist: die 274.752 x 172.800 um (`die_area_um2`
47,477.1) and core 270.432 x 168.480 um (`flow/die_area.mk`, `runs/clock_tree.rst`). The
layout and sign-off figures below come from the flow and sign-off run of commit `02d6903`
(`runs/routing.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained period, 512-tone measurement | at most 584 cycles | 569 cycles | signoff `bench`, `workload` |
| Last tone in to first tone out | at most 72 cycles | 67 cycles | signoff `bench`, `workload` |
| Bench runs, RTL and both netlists | all pass | pass | signoff `bench`, `gatesim` |
| Line / branch coverage | 90% / 90% | 99.4% / 98.5% | signoff `coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff `mutants` |
| Setup slack, SS, 0.63 V, 100 C, OCV 5% | at least 0 | -4.0 ps (2 endpoints) | signoff `slack` |
| Hold slack, SS / TT / FF | at least 0 | -15.4 / -10.0 / -8.6 ps | signoff `slack` |
| Static IR drop per rail | at most 3% | 2.04% (14.3 mV) | signoff `ir` |
| Power, workload, TT | (figure) | 83.1 mW (SRAMs 29.4 mW) | signoff `power` |
| Placed cells | about 50,000 | 149,237 (about 3 times) | signoff `placement` |
| Utilisation at freeze / routed | 52% | 51.8% / 53.6% | `runs/clock_tree.rst`, signoff |
| SLVT share | at most 32% | 15.8% | `scripts/check_floorplan.tcl` |
| Signals on M1 to M7, every third M7 track free | held | held (0 shapes on reserved tracks) | `scripts/check_m7_tracks.py` |
| Router violations, DRC | 0 | 0, 0 judged | signoff `routing`, `drc` |
| Scan: 8 chains balanced within one flop | held | 1,297 to 1,298 flops, flush passes | `scripts/scan_flush.sh` |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Bit-exact Python model (`model/`), self-checking bench (`tb/uhuru_sync_tb.sv`, ten runs).
- RTL of every unit at full size (`rtl/`), with `PHASOR_W` = 12.
- Constraints for both modes (`flow/uhuru_sync.sdc`), and the flow from synthesis to GDS
  with the project's hooks: floorplan, SRAM and pin placement, M7 reservation, power grid to
  M9, scan swap and stitch, clock tree hooks with the `axi_clk` balance, and a post-route ECO
  stage (`flow/eco.tcl`).
- The project's own checks, each seen to fail once on a bad input
  (`runs/check_floorplan_negative.rst`, `runs/gate_checks_negative.rst`,
  `runs/own_checks_negative.rst`).

Open:
- Timing: setup -4.0 ps and hold -15.4 ps on the first routed pass, with slew misses and seven unbuffered scan ports (`signoff/pending`). `flow/eco.tcl` repairs them on the routed database; its result is not yet signed off.
- `rtl` (RTL against the final netlist): 42 registers are reported as different. Synthesis
  recoded `u_solve.op_kind` one-hot, and the check pairs the netlist's bits 0 and 1 with the
  RTL's binary bits by name (`runs/routing.rst`). `equiv` (synthesised against final netlist)
  and the gate-level bench pass. The next synthesis must keep the encoding of `op_kind`.
- Lanes 1 to 3 of `angle_lane` and `corr_lane` carry a tag pipeline that only lane 0's output
  uses. Synthesis keeps 397 such flops, and the floorplan step's dead-logic removal takes
  them out (814 cells), so the placed netlist holds none of them. The RTL still has them.
- `m_axis_tready` and `m_fit_tready` reach the output FIFOs' pop logic before a flop, against
  the plan's rule that every input goes into a flop near its pin.
- Mutant 15 in the fit-record FIFO (`reserved_q[1]` stuck at 0) survives because two
  reservations can never be outstanding (`doc/specification.rst` section 5.5).
- Size: the design is about three times the estimate of 50,000 placed cells (below).
- Hand-off views: `make views` writes them, but they were not built in the run above.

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
to move the count. Sign-off's size check allows 150,000 synthesised cells (1.5 times the
locked 100,000). The synthesised netlist has 146,828 cells, of which 137,120 are logic cells.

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
- `make route`: clock tree, routing, final report and GDS (12 threads), then the ECO stage.
- `make measure`: the project's own checks on the routed block, into `build/measure`.
- `make signoff`: all of the above and a whole sign-off run (hours; outside CI).
- `make views`: GDS, LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF and
  SDC, into `build/views`.

Every result goes under `build/`.
