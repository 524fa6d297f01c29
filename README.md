# Uhuru-SYNC

Uhuru-SYNC (`uhuru_sync`) is the phase-coherent CSI synchronizer of an 802.11bf sensing
access point. It takes the CSI of four receive chains as an AXI4-Stream, one tone a cycle,
fits one weighted least-squares phase line across tones and chains, removes the reference
chain's line from all four chains, and emits the corrected CSI and a 64-bit fit record per
measurement. It is one flat block in ASAP7 at 1.0 GHz with eight `fakeram_256x64` SRAMs.

![Placed layout](runs/place_layout.png)

The picture is the placed design of `runs/placement.rst`: the eight SRAMs as four facing pairs in the east part, the standard cells elsewhere, the power grid hidden.

## Status

The design is **not signed off**. RTL, bench, model, constraints and the flow through
placement exist at full size. Clock tree, routing, GDS and a whole sign-off run are not done.
Function figures come from `signoff run --only lock,design,bench,coverage,mutants` on the RTL
of commit `b2c0662`. Layout figures come from the placement of
`runs/placement.rst`, flow of commit `dd6f48e` on the same RTL. The RTL has not changed since.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained period, 512-tone measurement | at most 584 cycles | 569 cycles | signoff bench, `workload` |
| Last tone in to first tone out | at most 72 cycles | 67 cycles | signoff bench, `workload` |
| Last tone in to fit record | (plan: fit within 72) | 58 cycles | signoff bench, `workload` |
| Bench runs | all pass | 10 of 10 | signoff `bench` |
| Line coverage / branch coverage | 90% / 90% | 99.4% / 98.5% | signoff `coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | signoff `mutants` |
| Placed cells | about 50,000 | 141,591 (2.8 times) | `runs/placement.rst` |
| Setup slack at SS, placement, ideal clocks | at least -50 ps at this stage | +14.9 ps | `runs/placement.rst` |
| Setup slack at SS after a trial clock tree | 0 ps at sign-off | -33.3 ps (46 endpoints) | `runs/cts_trial.rst` |
| SLVT share | at most 32% | 16.3% | `runs/placement.rst` |
| Utilisation | 52% | 51.5% | `runs/placement.rst` |
| Densest 20 um window | at most 60% | 54.2% | `runs/placement.rst` |
| Static IR drop | within 3% | not run | -- |
| Hold, DRC, LVS, antennas | clean | not run | -- |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Bit-exact Python model (`model/uhuru_model.py`) and its tests against an ideal fit
  (`model/test_model.py`).
- RTL of every unit at full size (`rtl/`), with `PHASOR_W` = 12.
- Self-checking bench (`tb/uhuru_sync_tb.sv`, ten runs) with generated vectors.
- Constraints for both modes (`flow/uhuru_sync.sdc`) and the flow through placement
  (`flow/`), with the floorplan, pin order, M7 track reservation, power grid and scan.

Open:
- Mutant 15 in the fit-record FIFO (`reserved_q[1]` stuck at 0) survives because two
  reservations can never be outstanding (`doc/specification.rst` section 5.5); no test can
  reach it.
- Size: the design is far above the estimate of about 50,000 placed cells (see below).
- After a trial clock tree, setup misses by 33.3 ps at SS and the flow-mode SDC still times
  `scan_en` and the scan ports at 1 ns (`runs/cts_trial.rst`).
- `m_axis_tready` and `m_fit_tready` reach the output FIFOs' pop logic before a flop, against
  the plan's rule that every input goes into a flop near its pin (114.7 ps of slack).
- Clock tree, routing, GDS, hand-off views and the whole sign-off run.
- The outline is not frozen. It is recomputed from each synthesis until RTL freeze.

## Size against the estimate

`PHASOR_W` was set to 12, the legal width that comes nearest 50,000 cells. The design is still
about three times the estimate. The table below gives the synthesised cells of each unit
(all copies) from the hierarchical synthesis of the trial placement, against the plan.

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
adders in every pipelined stage account for most of the difference. Hierarchical synthesis
also keeps equal registers of different units apart. Nothing was padded or cut to move the
count. The planned size is therefore corrected to about 145,000 synthesised cells and 142,000
placed cells before the clock tree. The sign-off size check allows 150,000 logic cells
(1.5 times the locked 100,000); the synthesised netlist has about 137,000 without buffers, so
it passes with little margin.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` generates the sine table |
| `tb/` | Top-level bench, SRAM and clock-gate models, generated vectors |
| `model/` | Reference model, vector generator, model tests |
| `tests/unit/` | Unit benches against the model |
| `flow/` | ORFS configuration, SDC and hook scripts |
| `scripts/` | The project's own floorplan and scan check |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator and Python 3.

## Commands

- `.ci/run`: the CI entry point. It runs `make test`. On a clean clone of commit `444e569`,
  with an empty HOME, it passed in 47 min 30 s and placed the same 141,591 cells.
- `make test`: model tests, vector check, unit benches, `signoff run --only
  lock,design,bench,coverage,mutants`, synthesis, floorplan and placement through detailed
  placement, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`.
- `make flow`: synthesis through detailed placement with reports.
- `make signoff`: the whole flow and a whole sign-off run (hours; outside CI). It cannot pass
  yet, since the flow's routing stages have not been run (see `signoff/pending`).

Every result goes under `build/`.
