.. ============================================================================
.. routing.rst : first routed pass and its sign-off run
.. ============================================================================

First routed pass and its sign-off run
======================================

1. What was run
---------------

The flow of commit ``02d6903`` continued from the global route of ``runs/clock_tree.rst``:
``do-5_2_route`` at twelve threads, then fill cells, the final report (extraction with the
platform's RCX rules) and the GDS at eight threads. Then a whole
``signoff run signoff/uhuru_sync.toml -j 6 --record`` on ``base/6_final.odb``, ``6_final.gds``
and ``1_2_yosys.v``, and the project's own measurements (section 4).

2. Detailed routing
-------------------

The router needed eight iterations and 1 h 41 min, with a peak of 45.2 GB at twelve threads.
The violations after each of the first iterations are listed below.

==========  ==========
Iteration   Violations
==========  ==========
0           39,589
1           4,438
2           2,591
3           55
4, 5        7
6           0
==========  ==========

The routed wire is 637,996 um (M2 232,567, M3 237,786, M4 138,002, M5 10,222, M6 19,413,
M7 6 um) with 1,462,386 vias. The clock tree takes most of the M5 and M6 wire.

3. Sign-off
-----------

The verdict was SIGNOFF FAIL. Most failing checks failed only on stale rows of
``signoff/pending``, which listed them as not yet run. The real misses are below.

==============  ================================================================================
Check           Miss
==============  ================================================================================
slack           Setup, func, SS: -4.0 ps, 2 endpoints in ``u_solve`` (``step[0]`` to
                ``norm_exponent[0]``). Hold: -15.4 ps at SS (``scan_in[6]`` to an SI pin), -10.0 ps
                at TT and -8.6 ps at FF (``rst_n`` to ``u_axi_reset``, and ``u_counters`` to
                ``u_csr/s_axil_rdata``); 10, 19 and 16 endpoints
electrical      Slew over 0.32 ns on 41 pins at SS and TT and 47 at FF, worst 0.384 ns on a
                fanout net in ``u_solve/u_recip``; 7 scan ports wired to a flop with no buffer
structure       The lockup latch, the constant AXI4-Lite responses and 33 unread AXI4-Lite input
                bits were not listed under ``[[allow]]``
rtl             42 registers "differ": ``u_solve.op_kind[1:0]`` and the registers decoded from
                it. Synthesis recoded ``op_kind`` one-hot (``op_kind[3:0]`` in the netlist), and
                the check paired the netlist's bits 0 and 1 with the RTL's binary bits by name
==============  ================================================================================

The hold misses on ``axi_clk`` paths come from the clock balance. ``flow/clock_balance.tcl``
sized the ``axi_clk`` root chain on placement estimates, and the routed ``core_clk`` tree came
out faster than estimated. The clock arrivals are given below.

===========  ============  ============  ============
Clock        SS (ps)       TT (ps)       FF (ps)
===========  ============  ============  ============
core_clk     341.6         256.5         208.3
axi_clk      397.6         294.0         232.2
===========  ============  ============  ============

Passed: lock, size, design, bench, coverage (99.4% lines, 98.5% branches), mutants (29 of 30,
20 of 20), gatesim, equiv, crossings, placement, macros, grid, routing (0 router
violations), power, ir, drc (0 violations judged; 47,118 markers in the 16 rules that stock
blocks break too), lvs (metal and vias traced to the cells' pins; the kit has no device
deck), corners, parasitics, clocks, exceptions, constrained, sdc and goals.

The main figures were placed cells 149,237, utilisation 53.6%, clock skew 55.0 ps, clock
latency 397.6 ps, clock slew 27.7 ps, port skew 12.8 ps, ``power_mw`` 83.1 (SRAMs 29.4,
clock 11.7) and ``ir_drop_pct`` 2.04 (14.3 mV). ``runs/signoff.csv`` was written by this run.

The layout picture ``runs/route_layout.png`` is of this database, with M3, M4 and M5 drawn
(``flow/layout_picture.tcl`` at 0.4 um a pixel). The worst setup and hold path of each mode and
corner is in ``runs/routing/worst_paths.txt`` (``scripts/worst_paths.py``).

4. Own measurements
-------------------

``build/measure`` logs, on the routed database of this pass:

* ``scripts/check_floorplan.tcl``: 0 of 53 items failed. Utilisation was 53.6%, the densest
  20 um window 57.3%, and the densest region the band between the SRAM rows at 50.8%. All
  chains were 1,297 or 1,298 flops. SLVT was 15.8% of 149,237 cells. The first run failed
  15 items through two faults of the script itself. It counted filler cells as placed logic,
  and its chain trace stopped at the first buffer on a scan net that also fed functional
  logic. Both were fixed before the run above.
* ``scripts/check_m7_tracks.py``: 5,079 M7 wires, none on a reserved track.
* ``scripts/scan_flush.sh`` on ``6_final.v``: SCAN FLUSH PASS, 8 chains, 955 s.
* ``scripts/reset_x.sh`` on ``1_2_yosys.v`` and ``6_final.v``: RESET X PASS.
* ``scripts/clock_report.tcl`` with the final SPEF: ``axi_clk`` +56.3 ps from ``core_clk``
  at SS (FAIL against the 25 ps limit) and +23.5 ps at FF.

5. What followed
----------------

The scripted ECO stage of ``runs/eco.rst`` (``flow/eco.tcl``) works on this database. It takes two stages off the
``axi_clk`` root chain, buffers the seven scan ports, and repairs slew, setup and hold on the
extracted parasitics. The ``[[allow]]`` entries were added to ``signoff/uhuru_sync.toml``.
The ``rtl`` miss needs a new synthesis that keeps ``op_kind``'s encoding, so it stays open.
