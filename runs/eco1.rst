.. ============================================================================
.. eco1.rst : ECO 1, the SESSION_HI reset, on the routed 1.0 database
.. ============================================================================

ECO 1: SESSION_HI reads 0 after reset
=====================================

1. Change and reason
--------------------

In release 1.0 the snapshot register ``snapshot_intercept_q`` of ``csr`` has no reset, so a
``SESSION_HI`` (0x2C) read before any ``SESSION_LO`` read returns an undefined value, and X
in a four-state simulation. A register reset test that reads every address after reset
fails on it.

ECO 1 gives the 30 snapshot flops a synchronous reset with the ``axi_clk`` domain's reset
(``eco/eco1/rtl.patch``): ``SESSION_HI`` reads 0 after a reset until the first
``SESSION_LO`` read. No flop, port or scan cell is added. Every other behaviour is that of
1.0. ``doc/interface.rst`` section 6 gives the 1.1 behaviour and notes the 1.0 one.

The frozen ``rtl/`` and ``tb/`` are not edited. ``eco/eco1/prepare.sh`` (``make eco1-src``)
copies them to ``build/eco1/src`` and applies ``eco/eco1/rtl.patch`` and
``eco/eco1/tb.patch``.

Reason shown on 1.0 (``runs/eco1/bench.rst``):

* Bench run ``reset_regs`` on the 1.0 RTL (``eco/eco1/bench_on.sh rtl``): fails, read of
  0x2C expected 0x00000000, got 0x01332bf1 (the snapshot kept through the reset).
* ``scripts/reset_x.sh --tb build/eco1/src/tb`` on the 1.0 netlists (``1_2_yosys.v``,
  ``6_final.v``): RESET X FAIL on both, ``SESSION_HI`` reads ``00xx...``.

2. How the ECO is made
----------------------

``make eco1`` (after ``make route``):

1. ``eco1-src``: the patched RTL and bench in ``build/eco1/src``.
2. ``eco1-synth``: the flow's own synthesis of the patched RTL, variant ``eco1``
   (``flow/run.sh eco1_synth``).
3. ``scripts/eco_cone.py``: compares the 1.0 and ECO syntheses module by module. Every net
   of a differing module gets a signature, its value under 4,096 random patterns from the
   cells' Liberty functions, with module inputs and register outputs drawn from their names.
   A register pin whose signature changes is a changed pin; its cone is copied from the new
   netlist down to nets whose signature an old net has, which are reused; buffers of the
   new netlist are copied, so that new loads keep their fan-out tree.
4. ``flow/eco1.tcl`` on ``base/6_final.odb``: creates the new cells and nets, moves the
   changed D pins onto them, removes the cells that drive nothing any more, places the new
   cells at the mean place of the cells they join, takes fill out only within 2 um and two
   rows of them, legalises them with every start cell locked and one site of padding, and
   routes the changed nets globally, incrementally.
5. ``flow/eco1_route.tcl``: detailed route of the whole block (only the changed nets lack
   wires), antenna check, fill, and a stop on any router violation. On DRT-1231 (a pin
   without access point), ``flow/run.sh eco1`` adds that pin's net to the nets routed again
   and tries again, up to four times.
6. The flow's final report and GDS of the variant ``eco1``.

The stage is redone only when the content of its inputs changes (SHA-256 of the 1.0
database and synthesis, the ECO synthesis and the stage's scripts, in
``build/eco1/stage.sha256``).

The post-route timing ECO stage of 1.0 (``flow/eco.tcl``, ``make eco``) was removed: no pass
needed it, and its route never finished (``runs/eco.rst``).

3. What the patch synthesised to
--------------------------------

===============================  ====================  ====================
Figure                           1.0 (``base``)        ECO 1 (``eco1``)
===============================  ====================  ====================
Synthesised cells, whole block   146,538               146,509
Cells of ``csr``                 622                   635
Cell area (Yosys)                22,998.31 um2         22,994.77 um2
===============================  ====================  ====================

* Only ``csr`` and ``fit_recip`` (``u_solve/u_recip``) differ as text. ``fit_recip``'s RTL is
  not patched: synthesis mapped its seed table differently (4,474 fewer lines), and all its
  outputs keep their signatures, so the planner leaves it as it is.
* In ``csr`` exactly the 30 ``snapshot_intercept_q`` D pins change their signature. No
  module output and no other register pin changes.
* The plan (``runs/eco1/plan.txt``): 84 cells to add (30 ``AO21x1``, 30 ``OA211x2``,
  8 ``INVx1``, 15 buffers, 1 ``NAND2x1``), 63 nets reused, 67 old cells left without a load.
  Synthesis restructured the snapshot's enable and reset logic, so the old enable gates die
  and new ones take their place, rather than 30 AND gates behind the old ones.
* The [frozen] goals of ``signoff/uhuru_sync_eco1.toml`` were set from this plan before the
  release run: ``cells_added`` at most 84, ``cells_removed`` at most 67, ``cells_moved`` 0,
  ``nets_rerouted`` at most 354 (twice the 177 nets the plan touches).

4. Development run and its fix
------------------------------

A first plan reused one old net for every buffer output of the same signal. On the
development build (``/var/cache`` copy of the fourth pass's database) it added 72 cells and
removed 63, and routed clean (36 min 46 s, 44.7 GB peak at 8 threads). Its sign-off run
(``runs/eco1/dev_signoff_verdicts.log``, stopped after ``ir`` to free memory for the
release run's route) failed ``electrical``: 57 pins over the 320 ps slew limit at SS,
worst ``u_csr/eco1_cell_22/A1`` 356 ps. All 57 hung on one repair buffer of the old
design, ``u_csr/place19457`` (``BUFx2``), which then drove 51 loads. The planner now copies
the new netlist's buffers (84 cells). On the revised plan's global route the worst slew on a
new cell's pin was 177 ps at SS. The development run's other checks that ran passed,
``frozen`` included (9 of 9, with the 63 removed cells under ``except``).

5. Release run
--------------

``make signoff`` in a clean clone of ``fa933cd`` with an empty ``build/``:

* ``make route`` at ``fa933cd``, 04:08 to 05:45 UTC (1 h 37 min): the 1.0 database. Its
  ``6_final.v`` equals the fourth pass's byte for byte.
* ``git pull`` to ``fb2c31a``, then ``make signoff`` from 05:45 UTC; pulled again to
  ``5fa1005`` (ECO route at 8 threads) and ``360fd3d`` (revised planner) before the ECO
  stage started. None of these touched an input of the 1.0 stages.
* The run was held three times with SIGSTOP to keep it clear of other jobs' memory:
  05:55 to 06:21 (the development route), 06:46 to 06:48 (planner fix), 07:34 to 07:39.
* ECO 1 synthesis 8 min 35 s; ``flow/eco1.tcl`` under 1 min; ECO route 06:55 to 07:32.

The 1.0 sign-off inside this ``make signoff`` ended in SIGNOFF FAIL: its ``routing`` check's
``openroad`` was killed (exit -9) while two other sign-off runs and a measurement ran on the
machine, out of memory. Every other check passed. The 1.0 sign-off was run again alone on
the same build (``signoff run signoff/uhuru_sync.toml -j 8 --record``): see section 8.

6. Edit, placement and route
----------------------------

==================================  ==========================================================
Step                                Result
==================================  ==========================================================
Cells added                         84 (``u_csr/eco1_cell_0`` to ``83``)
Cells removed by the sweep          63: 30 ``NOR2x1``, 30 ``AO21x1``, 2 ``BUFx2``, 1 ``AND2x2``
                                    (the old snapshot enable logic; ``eco1_removed.txt``)
Nets reused                         63
Fill taken out, put back            1,286 out around the new cells; 1,390 placed after routing
Legalisation                        84 cells, 100% at the first try; start cells locked
Nets routed again (script)          170 (``eco1_nets.txt``)
Detailed route                      30 min 44 s routing, 44.2 GB peak at 8 threads;
                                    violations 566, 204, 220, 4, 0 by iteration; no DRT-1231
Antennas                            0 nets
Wire                                654,727 um (1.0: 653,547 um, +0.18%)
Vias                                1,477,053 (1.0: 1,475,968)
==================================  ==========================================================

The new cells lie in ``u_csr``'s region, between (100.3, 145.0) and (154.8, 167.7) um
(``runs/eco1_cells.png``: the ECO's cells outlined, cells only, 64 x 32 um).

7. Timing at the ECO's endpoints
--------------------------------

``scripts/eco1_paths.tcl`` on the release run's ``eco1/6_final.odb`` and ``6_final.spef``,
func mode (``runs/eco1/eco1_paths_slow.txt``, ``eco1_paths_fast.txt``):

================================  ==========  ==========
Snapshot D pins (30)              SS          FF
================================  ==========  ==========
Worst setup                       +562.2 ps   +781.2 ps
Worst hold                        +116.5 ps   +57.5 ps
Worst slew at a new cell's pin    161.6 ps    101.2 ps
================================  ==========  ==========

8. Sign-off
-----------

``signoff run signoff/uhuru_sync_eco1.toml -j 8 --record`` inside the release run's
``make signoff``, 08:01 to 08:27 UTC: **SIGNOFF PASS**, 29 checks passed; antenna, rebuilt,
levels and faults had nothing to judge, and ``record`` wrote the ``uhuru_sync_eco1`` rows of
``runs/signoff.csv``. Check lines: ``runs/eco1/signoff_verdicts.log``.

* ``frozen`` 9 of 9: ports, pins, pin order, outline, clock tree, placement (the 63 removed
  cells under ``except``), M8 and M9 unchanged. Figures: ``cells_added`` 84,
  ``cells_removed`` 63, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 350.
* ``goals`` 7 of 7, against the bounds of section 3 (84, 67, 0, 354) and the locked goals.
* ``rtl`` 7 of 7 against the patched RTL (10,483 of 10,490 next states proved, the rest on
  64 random runs of 20,000 cycles, 0 differences); ``equiv`` 6 of 6 against the ECO
  synthesis; ``gatesim`` 22 of 22 (11 runs, both netlists).
* ``bench`` 15 of 15 (11 runs): period 569 cycles, latency 67 cycles. ``coverage`` 99.4%
  lines, 98.5% branches. ``mutants`` 29 of 30 and 20 of 20 (survivor 15, as in 1.0).
* ``electrical`` 13 of 13: worst slew 251.5 ps at SS (``place20231/A``, an old net).
* ``routing`` 0 violations, 0 opens, 0 shorts. ``drc`` 0 judged (48,183 stock markers; 1.0:
  48,164). ``lvs`` 7 of 7.
* ``clocks``: skew 57.0 ps, port skew 32.6 ps, clock slew 42.6 ps.
* ``ir``: VSS 1.91% (13.3 mV), VDD 1.53% (10.7 mV). ``power`` 83.21 mW (SRAMs 29.40, clock
  11.50, leakage 1.43 mW).
* Placed cells 149,826 (1.0: 149,805); synthesised 146,509; utilisation 53.8%; wire
  654,728 um.

Worst setup and hold of every mode and corner, 1.0 (the 1.0 sign-off rerun on the same
build) against ECO 1 (``scripts/slack_table.py``, ``runs/eco1/slack_table.txt``):

===========  =====  ===========  ==========  ===========
Mode/corner  Check  Before (ps)  After (ps)  Change (ps)
===========  =====  ===========  ==========  ===========
func/FF      hold   +8.9         +8.8        -0.1       
func/FF      setup  +204.2       +204.2      -0.0       
func/SS      hold   +27.3        +27.1       -0.2       
func/SS      setup  +15.5        +16.4       +0.8       
func/TT      hold   +17.4        +17.2       -0.1       
func/TT      setup  +146.9       +145.4      -1.4       
shift/FF     hold   +8.9         +8.8        -0.1       
shift/FF     setup  +4868.7      +4868.2     -0.5       
shift/SS     hold   +27.3        +27.1       -0.2       
shift/SS     setup  +4799.0      +4798.5     -0.5       
shift/TT     hold   +17.4        +17.2       -0.1       
shift/TT     setup  +4847.1      +4846.6     -0.5       
===========  =====  ===========  ==========  ===========

The largest change is -1.4 ps (func setup at TT). The worst hold stays
``g_angle[2].u_angle/out_weight[0]`` to ``u_seed/out_weight[12]`` at FF (+8.8 ps).

The 1.0 sign-off rerun (``signoff run signoff/uhuru_sync.toml -j 8 --record`` on the same
build, 07:34 to 08:00 UTC, alone apart from the release run's ECO measurements): SIGNOFF
PASS, 28 checks passed (``runs/eco1/base_signoff_rerun_verdicts.log``); its recorded
figures equal the committed 1.0 rows of ``runs/signoff.csv``. The ``make signoff`` 1.0 run
that failed on memory is in ``runs/eco1/base_signoff_in_make_verdicts.log``.

``signoff run signoff/uhuru_sync_eco1.toml --release`` on the same build (checkout ``360fd3d`` with the new ``runs/signoff.csv`` rows), 08:53 to 09:20 UTC: SIGNOFF PASS, 30 checks passed, ``record`` within 2% of the rows just written, nothing open (``runs/eco1/release_verdicts.log``).

9. Own measurements
-------------------

``make -o route -o eco1 measure VARIANT=eco1`` inside the release run, into
``build/measure_eco1`` (copies in ``runs/eco1/measure/``): measure: pass.

* ``scripts/check_floorplan.tcl`` on ``eco1/6_final.odb``: 0 failed; densest 20 um window
  58.4%; SLVT 16.5% of 149,826 cells; utilisation 53.8%.
* M7 reserved tracks: 0 shapes on 5,084 M7 wires.
* ``axi_clk`` against ``core_clk``: -9.4 ps at SS, -13.6 ps at FF (1.0: -9.0, -13.3 ps).
* Scan flush through all 8 chains: PASS.
* ``reset_x.sh --tb build/eco1/src/tb`` (reads ``SESSION_HI`` after reset) on the ECO
  synthesis and on ``eco1/6_final.v``: RESET X PASS on both; ``SESSION_HI`` reads
  0x00000000 one ``axi_clk`` cycle after the read. On the 1.0 netlists the same run fails
  (section 1).
* Ready inputs: no path to an output; worst setup from ``m_axis_tready`` +30.6 ps, from
  ``m_fit_tready`` +49.6 ps at SS.

Views: ``make -o route -o eco1 views`` on the same build (the release's views, from
``eco1/6_final``): GDS, LEF, Liberty SS and FF, netlist, SPEF, ``uhuru_sync_func.sdc`` and
``uhuru_sync_shift.sdc`` (copies of the SDCs in ``runs/eco1/views/``). LEF: 0 shapes on
reserved M7 tracks. Read-back on the one-instance top with the func SDC: SS setup +63.9 ps,
FF setup +85.1 ps, FF hold +49.9 ps, pass at both corners. SS hold reads -28.2 ps because
the file's ``-min`` delays are FF's (``doc/integration.rst`` section 9); the read-back
reports it and does not judge it (``runs/eco1/views/views_summary.log``).

10. Not run, open
-----------------

* The ECO does not resize or repair old cells; none needed it (``electrical`` above).
* The development run's sign-off stopped after ``ir``; its ``routing``, ``drc``, ``rtl``,
  ``gatesim`` and ``goals`` did not run. The release run's did.
