.. ============================================================================
.. fourth_pass.rst : fourth routed pass, signed off from a clean checkout
.. ============================================================================

Fourth routed pass
==================

1. Run
------

``make signoff`` on a clean clone of ``7bb46f2`` with an empty ``build/`` folder, started at
21:56 UTC. The flow ran through GDS in 1 h 47 min, ``make measure`` passed, and the sign-off
run that the target starts ended in SIGNOFF PASS at 00:21 UTC (28 min). ``make views`` ran
on the same build after the measurements (``make -o route -o flow views``, so that make did
not revisit the finished flow stages). The check lines of the sign-off run are in
``runs/fourth_pass/signoff_verdicts.log``.

What the pass carries over the third:

* Scan stitching by clock gate (``runs/scan_hold.rst``).
* The dont-use list set before the floorplan step's repair (``flow/floorplan_pre.tcl``): the
  floorplan step made 0 VT swaps.
* ORFS's make runs serially under any caller's ``MAKEFLAGS``; ``make signoff`` runs every own
  measurement and then the sign-off run.

The pending list of the clean clone still held the three own rows of the third pass
(``check_floorplan``, ``scan_flush``, ``reset_x``). They are not sign-off keys, so the
sign-off run did not judge them. All three measurements passed, and the rows were removed
afterwards.

2. Stages
---------

The stages are given in the table below, with the flow's own figures.

==================  ==========  ==========================================================
Stage               Time        Result
==================  ==========  ==========================================================
Synthesis           about 10    146,538 cells (``synth_cells``)
                    min
Global placement    6 min 57    timing- and routability-driven; 8 chains stitched by gate
Placement           --          WNS +10.2 ps func SS (placement parasitics, ideal clocks);
                                142,292 cells, utilisation 52.0%
Clock tree          5 min 09    ``axi_clk`` chain 10 stages, 349.2 ps against core_clk's
                                399.4 ps estimate (target 343.1 ps); 2,656 hold buffers;
                                WNS +10.2 ps (flow)
Global route        12 min 35   0 overflow; 339 setup endpoints repaired, WNS +6.6 ps
                                (flow); 73 hold buffers
Useful skew         --          0 endpoints below 5 ps; nothing written
Detailed route      47 min 37   0 violations; 45.1 GB peak at 12 threads
Final report, GDS   about 8     --
                    min
==================  ==========  ==========================================================

3. Sign-off
-----------

SIGNOFF PASS with 29 checks passed; frozen, antenna, rebuilt, levels and faults had nothing
to judge. The worst slack of each mode and corner is given in the table below, in ps.

=====================  ===========  ===========  ===========
Item                   SS           TT           FF
=====================  ===========  ===========  ===========
func setup             +15.5        +146.9       +204.2
func hold              +27.3        +17.4        +8.9
shift setup            +4,799.0     +4,847.1     +4,868.7
shift hold             +27.3        +17.4        +8.9
=====================  ===========  ===========  ===========

* Worst setup: ``u_solve/shift_chain[0]`` to ``u_solve/op_a[13]``. Worst hold (FF):
  ``g_angle[2].u_angle/out_weight[0]`` to ``u_seed/out_weight[12]``
  (``runs/fourth_pass/worst_paths.txt``).
* Clocks: skew 57.2 ps, port skew 32.5 ps, clock slew 42.6 ps. Mean insertion of
  ``core_clk`` 329.2 ps at SS, 246.5 ps at TT and 199.7 ps at FF; of ``axi_clk`` 323.4 ps,
  239.0 ps and 188.7 ps.
* Electrical 13 of 13. Routing 0 violations. DRC 0 judged (48,164 stock markers). LVS pass.
* IR: 1.91% (13.3 mV). Power 83.2 mW on the workload (SRAMs 29.4, clock 11.5, leakage 1.4).
* ``rtl`` 7 of 7, equiv 6 of 6, gatesim 20 of 20, coverage 99.4% lines and 98.5% branches,
  mutants 29 of 30 and 20 of 20, bench (latency 67 cycles, period 569 cycles).
* Placed cells 149,805 (151,495 on the third pass); utilisation 53.8%; wire 653,547 um;
  1,475,968 vias; die 47,477.1 um2.
* ``record``: 17 of 17 figures within 2% of the third pass's ``runs/signoff.csv``.

4. Own measurements
-------------------

Every step of ``make measure`` passed (``runs/fourth_pass/``):

* ``scripts/check_floorplan.tcl`` on ``6_final.odb``: 0 failed. The densest 20 um window is
  58.4% of its free area at (182.2, 102.2) um (60.3% on the third pass). SLVT 16.5%.
  Utilisation 53.8%.
* M7 reserved tracks: 0 shapes on 5,084 M7 wires.
* ``axi_clk`` against ``core_clk``: -9.0 ps at SS, -13.3 ps at FF (limit 25 ps).
* Scan flush: 8 chains of 1,297 to 1,298 flops, PASS.
* ``reset_x`` on the synthesised and the final netlist: PASS.
* Ready inputs: no path to an output; worst setup from ``m_axis_tready`` +30.5 ps and from
  ``m_fit_tready`` +49.6 ps at SS.

5. Views
--------

``make views`` wrote GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into
``build/views`` and read them back on a one-instance top (``runs/fourth_pass/views.log``):

* LEF: M1 to M6 whole, 1,431 M7 stripes, 34 M8 obstructions; ``scripts/check_m7_lef.py``
  found 0 shapes on reserved tracks, nearest clearance 0.032 um.
* Read-back at SS: worst setup 0.460 ns, worst hold 0.121 ns. At FF: 0.581 ns and 0.062 ns.
  Both pass.

6. Not run on this pass
-----------------------

* The post-route ECO stage. Sign-off passed without it, and ``make signoff`` does not run it.
* ``scripts/port_hold.tcl``. Sign-off's hold passed at every input port at every corner.

7. Record and release runs
--------------------------

Two more whole sign-off runs read the same build, each into a folder of its own:

* ``signoff run signoff/uhuru_sync.toml -D variant=base -j 8 --record --out
  build/signoff/record`` on checkout ``d840c61`` (00:22 to 00:46 UTC): SIGNOFF PASS, 28
  checks, record not compared; it wrote ``runs/signoff.csv``. A first try with ``--release
  --record`` together stopped with ``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``.
* ``signoff run signoff/uhuru_sync.toml -D variant=base -j 8 --release --out
  build/signoff/release`` on checkout ``63ef1ac`` (00:46 to 01:11 UTC): SIGNOFF PASS, 29
  checks (``runs/fourth_pass/release_verdicts.log``).

Both checkouts differ from ``7bb46f2`` in documents, run records, ``runs/signoff.csv``, the
emptied ``signoff/pending`` and the ``--record`` option of the Makefile's ``signoff`` target.
