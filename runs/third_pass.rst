.. ============================================================================
.. third_pass.rst : third routed pass, from a clean checkout
.. ============================================================================

Third routed pass
=================

1. Run
------

``make signoff`` on a clean clone of ``3a9ce2b`` with an empty ``build/`` folder, started at
16:14 UTC. The flow ran through GDS in 2 h 56 min. ``make measure`` then stopped at its first
step, ``scripts/check_floorplan.tcl`` on the routed database (one failed item, below), so
make did not reach the sign-off run. The sign-off run was started by hand with the command of
the ``signoff`` target (``signoff run signoff/uhuru_sync.toml -D variant=base -j 8
--record``), and the remaining measurement steps of ``make measure`` were run by hand as the
Makefile gives them. Sign-off log: ``runs/third_pass/signoff_full3.log``.

What the pass carries over the second:

* RTL: no tag pipeline in lanes 1 to 3 of ``angle_lane`` and ``corr_lane`` (C-1); angle-lane
  stage registers as plain vectors, without the constant z bits (C-2).
* Flow: parasitics before each SDC read (port reference), and a flow-mode input minimum
  delay 40 ps below the budget (``runs/hold_ports.rst``).

2. Stages
---------

==================  ==========  ==========================================================
Stage               Time        Result
==================  ==========  ==========================================================
Synthesis           10 min 46   146,538 cells (``synth_cells``)
Global placement    9 min 10    timing- and routability-driven
Placement           --          WNS +7.9 ps func SS (placement parasitics, ideal clocks)
Clock tree          9 min 29    ``axi_clk`` chain 10 stages, 350.0 ps against core_clk's
                                398.5 ps estimate (target 342.2 ps); 3,961 hold buffers;
                                WNS +10.4 ps (flow)
Global route        16 min 51   0 overflow; WNS +10.2 ps (flow); 130 hold buffers
Useful skew         --          0 endpoints below 5 ps; nothing written
Detailed route      1 h 37 min  0 violations after 5 iterations; 45.5 GB peak at 12 threads
Finish and report   13 min      GDS, SPEF, report
==================  ==========  ==========================================================

3. Sign-off
-----------

Verdict SIGNOFF FAIL: 27 checks passed. The only failed item is ``slack``'s
``pending/*``: nothing fails under the pending row for the second pass's hold miss, which
this run's pending list still carried. Every timing item passed.

=====================  ===========  ===========  ===========
Worst slack (ps)       SS           TT           FF
=====================  ===========  ===========  ===========
func setup             +12.5        +125.2       +172.4
func hold              +26.8        +17.8        +6.8
shift setup            +4,810.3     +4,863.2     +4,885.8
shift hold             +26.8        +17.8        +6.8
=====================  ===========  ===========  ===========

* Worst setup: ``u_solve/shift_chain[0]`` to ``u_solve/op_a[13]``. Worst hold (FF):
  ``g_angle[2].u_angle/out_weight[0]`` to ``u_seed/out_weight[12]``
  (``runs/third_pass/worst_paths.txt``).
* ``scan_in[4]`` and every other input: worst input-port hold +72.3 ps at SS, on ``rst_n``
  (``runs/hold_ports/third_pass_final.rpt``, sign-off's extraction).
* Clocks: skew 54.0 ps (71.9 ps on the second pass), port skew 18.7 ps, clock slew
  31.9 ps. Mean insertion at SS: ``core_clk`` 326.0 ps, ``axi_clk`` 321.7 ps; at FF
  197.7 ps and 187.8 ps. No useful skew this pass.
* Electrical: 0 slew and 0 capacitance misses at every corner.
* Routing 0 violations, 0 opens, 0 shorts. DRC 0 judged (48,228 stock markers). LVS pass.
* IR: 1.89% (13.2 mV) on VSS, 1.49% on VDD. Power 83.3 mW on the workload (SRAMs 29.4,
  clock 11.5, leakage 1.4).
* ``rtl``: 7 of 7 items; 5 of 32,240 compare points rest on random cycles (``u_track``
  ``out_phi`` bits), against 417 of 31,124 on the second pass.
* equiv, gatesim (20 of 20), coverage 99.4% lines and 98.5% branches, mutants 29 of 30 and
  20 of 20, bench (latency 67 cycles, meas 569 cycles) pass.
* Placed cells 151,495; utilisation 54.0%; wire 644,431 um; 1,477,195 vias; die
  47,477.1 um2.

4. Own measurements
-------------------

* ``scripts/check_floorplan.tcl`` on ``6_final.odb``: 1 failed. The densest 20 um window
  is 60.3% of its free area (limit 60%), at (182.2, 102.2) um, in the band under the north
  SRAM row. It was 54.6% at placement and 57.1% on the second pass's routed block. The
  window holds 200 hold buffers among 1,710 cells (``g_corr[0]`` 562, ``u_buf`` 349,
  ``u_out`` 223). The regions are at most 51.7% (``runs/third_pass/check_final.log``).
* ``scripts/scan_flush.sh`` and ``scripts/reset_x.sh`` on ``6_final.v``: FAIL. The netlist
  holds one SLVT scan flop, ``u_solve/step[0]`` as ``SDFHx1_ASAP7_75t_SL``, and the scripts
  have no model for it. The floorplan step's setup repair swapped the flop to
  ``DFFHQNx1_ASAP7_75t_SL`` (``RSZ-0051 ... 1 VT``) before any stage had set the dont-use
  list, and ``flow/scan_swap.tcl`` kept the VT. ``flow/floorplan_pre.tcl`` now sets the list
  before that repair; a floorplan run with it made 0 VT swaps. ``reset_x`` on the synthesised
  netlist passes.
* M7 reserved tracks: 0 shapes on 5,083 M7 wires (``runs/third_pass/m7_tracks.log``).
* ``axi_clk`` against ``core_clk``: -7.5 ps at SS, -12.2 ps at FF (limit 25 ps).
* Ready inputs: no path from ``m_axis_tready`` or ``m_fit_tready`` to an output; worst setup
  from them +29.6 ps and +50.6 ps at SS (``runs/third_pass/ready_paths.rpt``).

5. Open after this pass
-----------------------

* The density window above. The hold buffers that fill it were not traced to their paths.
* The SLVT flop: fixed in the flow for the next pass, not on this database.
* The pending list: the slack row is removed; the three rows above stand in
  ``signoff/pending``.

The layout picture ``runs/route_layout.png`` is the routing view that the flow's final
report wrote for this pass (``final_routing.webp.png`` of ORFS); ``flow/layout_picture.tcl``
failed to write an image on this machine (``GUI-0078``).
