.. ============================================================================
.. second_pass.rst : second routed pass and its sign-off run
.. ============================================================================

Second routed pass and its sign-off run
=======================================

1. What changed since the first pass
------------------------------------

Each change answers a miss of the first pass (``runs/routing.rst``, ``runs/eco.rst``):

======================================  =========================================================
Change                                  Reason
======================================  =========================================================
``op_kind`` keeps its binary encoding   sign-off ``rtl``: synthesis had recoded it one-hot, and
(``(* fsm_encoding = "none" *)`` in     42 registers were paired with the RTL's by name and
``rtl/fit_solve.sv``)                   reported different. No logic changed.
Buffers at the 16 scan ports at         sign-off ``electrical``: 7 scan ports met a flop with no
stitching (``flow/scan_stitch.tcl``)    buffer. The flow buffers ports before the stitch hook.
``axi_clk`` root chain aimed 56.3 ps    sign-off ``slack``: hold misses on ``axi_clk`` paths, with
below ``core_clk``'s estimated mean     ``axi_clk`` 56.3 ps late at SS after routing
(``flow/clock_balance.tcl``)
``SETUP_SLACK_MARGIN`` 10 ps,           sign-off read setup 4.0 ps and hold about 4 ps worse than
``HOLD_SLACK_MARGIN`` 15 ps,            the flow; slew up to 20% over the flow's estimate
``SLEW_MARGIN`` 20%
Fanout limit of 40 in the flow mode     one ``BUFx10`` in ``u_solve/u_recip`` drove 84 loads and
of the SDC                              broke the slew limit after routing
Useful skew after global route          new in this pass: section 4
(``flow/useful_skew.tcl``)
======================================  =========================================================

2. What was run
---------------

At commit ``bb083df`` and the commits that follow it, all at twelve threads:
``flow/run.sh synth``, then ``floorplan``, ``place``, ``report``, ``check``, ``endpoints``,
``cts`` and ``grt``; then ``flow/run.sh skew`` on ``5_1_grt.odb``; then ``finish``
(detailed route, fill, final report with extraction, GDS). The outline is the frozen one:
die 274.752 x 172.800 um, core 270.432 x 168.480 um.

3. Synthesis, placement and clock tree
--------------------------------------

============================  ==================================================================
Step                          Result
============================  ==================================================================
Synthesis                     146,957 cells (sign-off allows 150,000); ``op_kind[1:0]`` binary
Placement (``3_place.odb``)   142,798 cells, utilisation 52.1%, SLVT 15.8%; WNS -43.0 ps at SS
                              with ideal clocks (15 endpoints in ``u_solve``, the 32 x 12
                              multiplier rows ``row_low`` and ``row_high``)
Scan                          10,380 scan flops in 8 chains, 16 port buffers, 1 lockup latch
Clock tree                    ``axi_clk``: 10 root stages, mean 346.1 ps against ``core_clk``
                              409.3 ps (target 353.0 ps); setup repair to +7.8 ps (flow);
                              6,109 hold buffers
Global route                  0 overflow, 870,252 um; repair left WNS -25.4 ps (flow), 11
                              endpoints in ``u_solve`` below the 10 ps margin; 120 hold
                              buffers
============================  ==================================================================

``scripts/check_floorplan.tcl`` on the placed database: 0 failed.

4. Useful skew after global route
---------------------------------

The worst path after global route ran from ``u_solve/op_b[2]`` to ``u_solve/row_low[42]``.
Its launch clock arrived at 412.5 ps and its capture clock at 355.0 ps at SS: the tree put the
capturing registers 57 ps early. The logic itself (29 cells of the multiplier row) fits the
cycle. ``flow/useful_skew.tcl`` therefore put ``BUFx2`` stages in front of the clock pins of the
nine registers below 5 ps of slack, each checked first against the slack of the paths that it
launches. Its report is ``reports/.../base/useful_skew.rpt``:

============================  ========  ======  ==========  ============  ======================
Register (D pin)              Slack     Stages  Delay       Slack after   Launched paths
                              (ps)              added (ps)  (ps)          (ps, before -> after)
============================  ========  ======  ==========  ============  ======================
``u_solve/row_low[42]``       -26.0     2       41.9        8.0           480.4 -> 441.6
``u_solve/row_low[41]``       -16.1     2       39.9        16.5          413.7 -> 376.5
``u_solve/row_high[43]``      -10.6     1       21.8        6.0           794.0 -> 775.3
``u_solve/row_high[42]``      -8.2      1       21.8        8.3           634.3 -> 615.6
``u_solve/row_low[44]``       -6.8      1       21.3        9.8           301.8 -> 283.1
``u_solve/row_low[40]``       -3.2      1       21.2        13.2          413.2 -> 394.6
``u_solve/row_high[40]``      -0.5      1       21.6        16.0          553.3 -> 534.5
``u_solve/row_low[43]``       -0.2      1       21.4        16.4          468.0 -> 449.2
``u_solve/row_high[41]``      1.8       1       22.1        19.0          608.7 -> 589.1
============================  ========  ======  ==========  ============  ======================

Hold repair then added 6 buffers. After the step the flow read WNS +6.2 ps at SS on the global
routes and a worst hold slack of 15.0 ps. The first two tries of the script stopped in
openroad: ``insert_buffer`` divided by zero in the legaliser until a first
``detailed_placement`` had run in the session, and the new clock net was not found by the name
given to it. Run again on the rewritten database, the script found 0 endpoints below 5 ps
and left the database untouched (``build/logs`` of this pass).

5. Detailed routing and finish
------------------------------

``do-5_2_route`` at twelve threads needed five iterations and 1 h 29 min, with a peak of
44.6 GB. Violations after each iteration: 39,580, 4,559, 2,544, 34, 0. The routed wire is
645,258 um (M2 234,759, M3 239,139, M4 136,567, M5 10,688, M6 24,096, M7 6 um) with 1,476,441
vias; the antenna check found 0 violations. Fill, the final report (extraction with the
platform's RCX rules, 10 min) and the GDS took 13 min in all.

The layout picture ``runs/route_layout.png`` is of ``base/6_final.odb`` of this pass, with M3,
M4 and M5 drawn (``flow/layout_picture.tcl`` at 0.4 um a pixel).

6. Own measurements
-------------------

``build/measure`` logs, on ``base/6_final.odb``, ``6_final.spef`` and ``6_final.v`` of this pass
(copies in ``runs/second_pass/``):

* ``scripts/check_floorplan.tcl``: 0 failed. Utilisation 54.0%; region densities west 48.3%,
  band 51.8%, north row 34.1%, south row 36.8%, east 23.4% (limit 60%); chains of 1,297 and
  1,298 flops, every one of the 10,380 scan flops on a chain; SLVT 15.5% of 151,228 cells.
* ``scripts/check_m7_tracks.py``: 5,088 M7 wires, 0 shapes on reserved tracks.
* ``scripts/clock_report.tcl`` with the final SPEF: ``axi_clk`` mean insertion 17.7 ps before
  ``core_clk``'s at SS (342.2 against 359.9 ps) and 17.8 ps at FF (199.5 against 217.3 ps):
  PASS against the 25 ps limit. The aim of ``flow/clock_balance.tcl`` (56.3 ps below the
  estimate) overshot by 17.7 ps: ``core_clk`` came out 49.4 ps faster than its estimate of
  409.3 ps this time, not 56.3 ps.
* ``scripts/reset_x.sh`` on ``1_2_yosys.v`` and ``6_final.v``: RESET X PASS.
* ``scripts/scan_flush.sh`` on ``6_final.v``: SCAN FLUSH PASS, 8 chains of 1,297 to 1,298 flops,
  1,076 s.

7. Sign-off
-----------

``signoff run signoff/uhuru_sync.toml -j 6 --record --out build/signoff/full2`` on
``base/6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v`` of this pass, with the pending list of
the first pass. Its log is ``runs/second_pass/signoff_full2.log``; it wrote
``runs/signoff.csv``.

The verdict was SIGNOFF FAIL: 25 checks passed; ``electrical`` failed only on its stale pending
row; ``rtl`` and ``slack`` were open. The misses:

==============  ================================================================================
Check           Miss
==============  ================================================================================
slack           Hold, both modes: -10.5 ps at SS, -6.6 ps at TT, -7.6 ps at FF, one endpoint:
                ``scan_in[4]``, its port buffer, the SI pin of
                ``u_counters/degenerate_count[9]``. The input's budget starts at a register's
                arrival of 314.4 ps; the capturing register's clock arrives at 363.6 ps.
rtl             160 registers of the angle lanes (``out_angle``, ``out_weight``, ``shift_q``,
                ``z_first``) could not be paired: synthesis named the bits of the unpacked
                arrays ``shift_q`` and ``z_q`` after a flattened array (RTL ``shift_q[k][b]`` is
                the netlist's ``shift_q[k/2][4 (k mod 2) + b]``) and merged 32 constant or equal
                bits of ``z_q``. The ``op_kind`` differences of the first pass are gone.
==============  ================================================================================

After the run, ``[[retimed]]`` in ``signoff/uhuru_sync.toml`` lists the RTL's ``u_angle*.shift_q*``
and ``u_angle*.z_q*``. ``signoff run ... --only rtl --out build/signoff/rtl2`` then passed all
seven items of ``rtl`` (its log: ``runs/second_pass/signoff_rtl2.log``); 417 of 31,124 compare
points rest on 20,000 random cycles. That run failed only on the stale ``rtl`` row of
``signoff/pending``, which is now removed, as is the ``electrical`` row. No whole run has read
the present pending list.

Passed: lock, size, design, bench (10 runs), coverage (99.4% lines, 98.5% branches), mutants
(29 of 30, 20 of 20), gatesim, equiv, structure, crossings, placement, macros, grid, routing
(0 violations, 0 opens, nothing above M7), power, ir, drc (0 judged; 47,743 markers of the
stock blocks' rules), lvs, corners, parasitics, clocks, exceptions, constrained, sdc, goals;
``electrical`` had no real miss (slew, capacitance and port buffers all passed).

Main figures: setup slack +13.3 ps at SS, +181.7 ps at TT, +227.9 ps at FF (func); placed cells
151,228; utilisation 54.0%; cell area 18,797.5 um2; clock latency 336.1 ps, clock skew
71.9 ps, port skew 23.1 ps, clock slew 38.4 ps; ``power_mw`` 83.2 (SRAMs 29.4, clock 11.6,
leakage 1.4); ``ir_drop_pct`` 1.88 (13.2 mV); wire 645,258 um. The worst setup and hold path
of each mode and corner is in ``runs/second_pass/worst_paths.txt``.

The drop map ``runs/second_pass/ir_drop_map.png`` is drawn by ``scripts/drop_map.py`` from the
``ir`` check's ``VDD.voltage.csv`` and ``VSS.voltage.csv`` of this run (nominal 0.7 V): VDD
drop on the left, worst 11.42 mV; VSS rise on the right, worst 13.19 mV; one pixel per um,
blue at 0 and red at 13.19 mV. The SRAMs are the black blocks. The VSS rise is highest along
the south edge under the SRAM rows.

8. Not run
----------

* The post-route ECO stage on this pass (``make eco``), which would add the hold buffer at
  ``u_counters/degenerate_count[9]``.
* A whole sign-off run with the present pending list and ``[[retimed]]`` entry.
* ``make views`` on this pass.
