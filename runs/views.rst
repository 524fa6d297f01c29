.. ============================================================================
.. views.rst : hand-off views, their M7 check and read-back
.. ============================================================================

Hand-off views and their read-back
==================================

1. Source
---------

* Database: ``build/flow/results/asap7/uhuru_sync/base/6_final.odb`` with ``6_final.spef``.
* It is the second routed pass (``runs/second_pass.rst``, flow of commit ``f1dcda3``).
* That pass is not signed off: its sign-off run ``full2`` ended in SIGNOFF FAIL on one hold
  endpoint (``scan_in[4]``, -10.5 ps at SS).
* Scripts: the working tree on commit ``ab0d19b`` with the changes of this record,
  uncommitted.
* Outputs went to ``build/views_dev`` (``UHURU_VIEWS_DIR``), not to ``build/views``.

2. Views
--------

==========================  ==================================================================
File                        What it is
==========================  ==================================================================
``uhuru_sync.lef``          LEF abstract: outline, signal and supply pins, obstructions.
                            ``flow/views.tcl`` in the SS session.
``uhuru_sync_slow.lib``     Liberty timing model at SS (0.63 V, 100 C), func mode,
                            propagated clocks, the final SPEF. ``write_timing_model``.
``uhuru_sync_fast.lib``     The same at FF (0.77 V, 0 C), in a session of its own.
``uhuru_sync.gds``          Copy of ``6_final.gds`` (``make views`` only).
``uhuru_sync.v``            Copy of ``6_final.v`` (``make views`` only).
``uhuru_sync.spef``         Copy of ``6_final.spef`` (``make views`` only).
``uhuru_sync.sdc``          Copy of ``flow/uhuru_sync.sdc`` (``make views`` only).
``uhuru_sync_top.v``        Top with one ``uhuru_sync`` instance, written by
                            ``scripts/views_check.tcl`` for the read-back.
``logs/``                   Logs of both views sessions, the M7 check and both read-backs.
==========================  ==================================================================

The four copies were not made in this run; ``make views`` makes them.

3. What was run
---------------

Each openroad session at 4 threads, started after a ``date`` check (first at 16:30 UTC, last
at 16:43 UTC):

::

    UHURU_VIEWS_DIR=build/views_dev NUM_CORES=4 flow/run.sh views FLOW_VARIANT=base \
        CORNERS=slow LOG_DIR=$PWD/build/views_dev/logs
    UHURU_VIEWS_DIR=build/views_dev NUM_CORES=4 flow/run.sh views FLOW_VARIANT=base \
        CORNERS=fast LOG_DIR=$PWD/build/views_dev/logs
    python3 scripts/check_m7_lef.py build/views_dev/uhuru_sync.lef
    UHURU_VIEWS_DIR=build/views_dev NUM_CORES=4 flow/run.sh views_check FLOW_VARIANT=base \
        CORNERS=slow LOG_DIR=$PWD/build/views_dev/logs
    UHURU_VIEWS_DIR=build/views_dev NUM_CORES=4 flow/run.sh views_check FLOW_VARIANT=base \
        CORNERS=fast LOG_DIR=$PWD/build/views_dev/logs

* ``views``: 1 min 56 s at SS, 1 min 36 s at FF (shell ``date`` before and after).
* ``LOG_DIR`` keeps the logs out of ``build/flow``. Nothing under ``build/flow`` changed.
* ``make views`` was not run. ``make -n views VARIANT=base`` printed its commands without
  running any.

4. LEF abstract
---------------

``write_abstract_lef`` has two modes (``openroad`` help): ``-bloat_occupied_layers`` covers
every used layer whole, and ``-bloat_factor`` writes the merged shapes of every layer, grown by
that many pitches. In OpenROAD's ``lefout.cpp`` both modes add the block's own obstructions,
which include the 1431 M7 reservations of ``flow/m7_reserve.tcl``. The first mode was run and
closes M7 (section 5); the second was not run. ``flow/views.tcl`` keeps the tool's header and
pins and writes its own OBS section:

* M1 to M6: one rectangle over the block. Cells, signal wires and straps fill these layers.
* M7: 1431 stripes over the full height, x = 0.064 + 0.192 k to 0.160 + 0.192 k um. Each
  reserved wire (0.192 k to 0.192 k + 0.032 um) keeps one M7 spacing (0.032 um) free on both
  sides. The stripes cover tracks 1 and 2 of each group.
* M8: the block's 34 straps (1.6 um). The bounding box of every via with an M8 pad lies inside
  a strap, so no via adds a rectangle.
* M9: no obstruction. Every M9 wire and via box lies inside a supply pin.
* ``LVTN``, ``LVTP``, ``SLVTN``, ``SLVTP``: as the tool writes them (the whole block).

Pins, as read back by ``views_check``:

* 454 signal pins, all on an edge: 336 on M4 (west and east edges), 118 on M5 (north edge).
* ``VDD``: 12 rectangles on M9. ``VSS``: 10 rectangles on M9. No other layer.
* Outline 274.752 x 172.800 um, ``CLASS BLOCK``.

The session log line:

::

    [INFO FLW-0941] Abstract: M1 to M6 whole, 1431 M7 stripes, 34 M8 and 0 M9 obstructions.

The M4 and M5 obstructions cover the pin shapes, as in the tool's abstract.

5. M7 check of the LEF (``scripts/check_m7_lef.py``)
----------------------------------------------------

The check reads the OBS and PIN shapes on M7 and fails on any overlap with a reserved track. It
fails when the LEF has no M7 obstruction, and exits 2 on a statement it does not understand.

On the delivered LEF (``build/views_dev/logs/m7_lef.log``), exit 0:

::

    check_m7_lef: 456 pins, 1431 M7 OBS and 0 M7 PIN shapes, nearest clearance to a reserved wire 0.032 um, 0 shapes on reserved tracks

Bad input: the delivered LEF with one M7 OBS rectangle across the block, inserted after the
M7 ``LAYER`` line of OBS (``build/views_dev/bad/uhuru_sync_m7_closed.lef``):

::

    sed '/^    LAYER M7 ;$/a\     RECT  0.000 0.000 274.752 172.800 ;' \
        build/views_dev/uhuru_sync.lef > build/views_dev/bad/uhuru_sync_m7_closed.lef
    python3 scripts/check_m7_lef.py build/views_dev/bad/uhuru_sync_m7_closed.lef
    FAIL  OBS: M7 x 0.000 to 274.752 um
    check_m7_lef: 456 pins, 1432 M7 OBS and 0 M7 PIN shapes, nearest clearance to a reserved wire 0.000 um, 1 shapes on reserved tracks
    (exit 1)

The abstract of ``write_abstract_lef -bloat_occupied_layers`` alone
(``build/views_dev/explore/raw.lef``, from a standalone session on the same database) fails the
same way: ``FAIL  OBS: M7 x 0.000 to 274.752 um``, exit 1.

6. Read-back (``scripts/views_check.tcl``)
------------------------------------------

``flow/run.sh views_check`` reads the platform's tech LEF, ``SC_LEF`` and
``fakeram_256x64.lef``, the block LEF and the block Liberty of one corner. It writes
``uhuru_sync_top.v``, links ``uhuru_sync_top`` and places ``u_uhuru_sync`` at (0, 0), ``R0``.

Constraints of the read-back:

* ``core_clk`` 1.0 ns, ``axi_clk`` 2.0 ns, ideal.
* ``s_axil_*`` ports against ``axi_clk``, all others against ``core_clk``.
* Input and output delays: 20% of the clock's period (max), 0 (min).
* ``scan_en`` at 0, as in the model's func mode. 5 fF on every output.

The script prints ``views_check: pass`` only when every check passed, and the stage fails
without that line. Lines of the SS run (``build/views_dev/logs/6_uhuru_views_check_slow.log``;
the ``report_checks`` paths left out):

::

    PASS  LEF macro uhuru_sync read
    PASS  Liberty cell uhuru_sync read from uhuru_sync_slow.lib
    PASS  CLASS BLOCK
    PASS  outline 274.752 x 172.8 um
    PASS  VDD (POWER): 12 shapes on M9
    PASS  VSS (GROUND): 10 shapes on M9
    PASS  supply pins: VDD VSS
    PASS  454 signal pins, 0 off the edge
    PASS  u_uhuru_sync at (0, 0) to (274752, 172800) dbu, R0
    PASS  LEF signal pins without a Liberty pin: 0
    views_check: core_clk 145 inputs, 208 outputs, 0.2 ns outside
    views_check: axi_clk 57 inputs, 41 outputs, 0.4 ns outside
    Warning: There are 4 unconstrained endpoints.
    tns max 0.000
    tns min 0.000
    worst slack max 0.527
    worst slack min 0.037
    PASS  timed paths through the model at slow
    views_check: slow worst setup 0.527 ns, worst hold 0.037 ns, TNS setup 0.000 ns, hold 0.000 ns
    views_check: pass (slow)

The FF run (``6_uhuru_views_check_fast.log``) has the same PASS lines and:

::

    tns max 0.000
    tns min 0.000
    worst slack max 0.640
    worst slack min 0.021
    PASS  timed paths through the model at fast
    views_check: fast worst setup 0.640 ns, worst hold 0.021 ns, TNS setup 0.000 ns, hold 0.000 ns
    views_check: pass (fast)

Worst paths through the models:

======  =====================================  ==========  =====================================  ==========
Corner  Setup path                             Slack (ns)  Hold path                              Slack (ns)
======  =====================================  ==========  =====================================  ==========
SS      ``m_axis_tready`` to ``core_clk``      +0.527      ``rst_n`` to ``axi_clk``               +0.037
FF      ``m_fit_tready`` to ``core_clk``       +0.640      ``rst_n`` to ``axi_clk``               +0.021
======  =====================================  ==========  =====================================  ==========

* The slacks rest on the read-back's simple budgets, not on the SDC's port budgets.
* The setup and hold checks at the inputs include the block's clock insertion
  ("macro clock tree delay", 0.269 to 0.359 ns at SS).
* The 4 unconstrained endpoints are ``s_axil_bresp[1:0]`` and ``s_axil_rresp[1:0]``: the
  models give these outputs no arc.
* Inputs without a check in the models: ``scan_en``, ``s_axil_araddr[1:0]``,
  ``s_axil_awaddr[1:0]``, ``s_axil_wdata[31:6]``, ``s_axil_wstrb[3:1]``.
* Each model has 170 setup and 170 hold checks, 245 clock-to-output arcs and a
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arc on each clock pin.

Bad input: ``build/views_dev/bad/`` with the SS Liberty and the delivered LEF with
``SIZE 274.944 BY 172.8`` in place of ``SIZE 274.752 BY 172.8``:

::

    UHURU_VIEWS_DIR=build/views_dev/bad NUM_CORES=4 flow/run.sh views_check FLOW_VARIANT=base \
        CORNERS=slow LOG_DIR=$PWD/build/views_dev/bad/logs
    FAIL  outline 274.944 x 172.8 um
    FAIL  454 signal pins, 201 off the edge {m_axis_tdata[0]} {m_axis_tdata[100]} ...
    FAIL  u_uhuru_sync at (0, 0) to (274944, 172800) dbu, R0
    [ERROR FLW-0983] views_check: 3 checks failed at slow.
    (flow/run.sh exit 2)

7. Make target
--------------

``make views VARIANT=...`` runs the ``views`` stage at SS and FF into ``build/views``, copies
the GDS, netlist, SPEF and SDC, runs ``scripts/check_m7_lef.py`` on the LEF and the
``views_check`` stage at SS and FF. All logs go to ``build/views/logs``. It stops at the first
failing step. Since section 10 it writes the two per-mode SDC files in place of the copy, and
``VIEWS=DIR`` puts every view in ``DIR``.

8. Not run, not checked
-----------------------

* ``make views`` was not run on the second pass. It was run on the fourth pass (section 9).
* No top was routed over the abstract; whether a router reaches the M4 and M5 pins through
  the whole-layer obstructions is not checked.
* The M7 check tests overlap only. That the block's own M7 metal lies inside the stripes,
  clear of the 0.032 um spacing beside each reserved wire, is not checked;
  ``scripts/check_m7_tracks.py`` on the routed DEF checks only overlap with the tracks.
* The models were not compared with a flat timing run of the block under the same budgets.
* The read-back times the instance at one corner a session, with ideal top clocks.

9. Fourth pass
--------------

``make views`` ran on the signed-off build of the fourth pass (``runs/fourth_pass.rst``, clean
clone of ``7bb46f2``), as ``make -o route -o flow views`` after ``make signoff`` had finished.
It wrote every view of section 2 into ``build/views`` and passed every step
(``runs/fourth_pass/views.log``)::

    [INFO FLW-0941] Abstract: M1 to M6 whole, 1431 M7 stripes, 34 M8 and 0 M9 obstructions.
    check_m7_lef: 456 pins, 1431 M7 OBS and 0 M7 PIN shapes, nearest clearance to a reserved wire 0.032 um, 0 shapes on reserved tracks
    views_check: slow worst setup 0.460 ns, worst hold 0.121 ns, TNS setup 0.000 ns, hold 0.000 ns
    views_check: fast worst setup 0.581 ns, worst hold 0.062 ns, TNS setup 0.000 ns, hold 0.000 ns

The flow extracts one parasitic corner, so ``uhuru_sync.spef`` is the only SPEF; sign-off
extracts its own. The SDC is one file whose mode is chosen by ``SIGNOFF_MODE`` (func or
shift). No view is committed, so ``[[rebuilt]]`` lists none. The items of section 8 other
than the first still stand.

10. Per-mode SDC files on the 1.0 build
---------------------------------------

Source and tree:

* Database: the fourth pass's signed-off build, ``build/flow/results/asap7/uhuru_sync/base``
  (``6_final.odb``, ``6_final.spef``).
* Scripts: the working tree of ``fa933cd`` with the changes of this section, uncommitted.
* Outputs: ``/var/cache/uhuru_h2/views``, logs in its ``logs`` folder, the SDC sessions'
  outputs in its ``sdc`` folder. Nothing under ``build/flow`` or ``build/signoff`` changed.

Command (04:45:04 to 04:53:35 UTC, 8 min 31 s), every session at 4 threads:

::

    make -o route -o flow views VIEWS=/var/cache/uhuru_h2/views

It passed every step:

* ``views`` at SS and FF: ``[INFO FLW-0941] Abstract: M1 to M6 whole, 1431 M7 stripes, 34 M8
  and 0 M9 obstructions.``
* ``view_sdc`` for func and shift at SS and FF (``flow/view_sdc.tcl``), then
  ``scripts/view_sdc.py`` for each mode: ``2 clocks, 404 input and 498 output delays`` each.
* ``check_m7_lef``: 1431 M7 OBS, nearest clearance 0.032 um, 0 shapes on reserved tracks.
* ``views_check`` at SS and FF with ``uhuru_sync_func.sdc``: ``views_check: pass``.

What the sessions measured
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``view_sdc`` session reads the database, the SPEF and ``flow/uhuru_sync.sdc`` with
``SIGNOFF_MODE`` set and propagated clocks, as sign-off reads them, and writes the constraints
as read (``write_sdc``) with their reference pins. Mean arrivals over the edge-triggered
registers, against sign-off's ``clock_arrival_*`` figures of the fourth pass
(``build/signoff/uhuru_sync/report.json``):

=====  ======  ============  ===========  ===========  =============
Mode   Corner  Clock         Registers    Mean (ps)    Sign-off (ps)
=====  ======  ============  ===========  ===========  =============
func   SS      ``core_clk``  10,276       329.2        329.2
func   SS      ``axi_clk``   104          323.4        323.4
func   FF      ``core_clk``  10,276       199.7        199.7
func   FF      ``axi_clk``   104          188.7        188.7
shift  SS      ``core_clk``  3,681        327.8        329.2
shift  FF      ``core_clk``  3,681        200.3        199.7
=====  ======  ============  ===========  ===========  =============

In shift mode 6,595 ``core_clk`` registers have no rising clock arrival in these sessions
(``FLW-0955``; the first is ``g_angle[0].u_angle/g_pre.shift_q[1]$_DFF_P_/CLK``). At that pin
only the falling transition arrives (5,318.8 to 5,367.4 ps at SS, a probe session with
``$vertex path_iterator``). The cause was not traced. The kit's clock-gate cells carry
``when`` conditions on ``ENA`` and ``SE`` on their ``CLK`` to ``GCLK`` arcs (for example
``combinational_fall`` of ``ICGx1_ASAP7_75t_L`` in ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``),
and sign-off's timing sessions read the SEQ Liberty from their own folder
(``timing/shift/SS/sta.tcl``). These registers are left out of the shift means, and the shift
file's reference at SS for ``core_clk`` is another pin than sign-off's (below).

Reference pins (the register clock pin nearest the mean, as the block SDC picks it in the
session) and their clock arrivals, early and late:

=====  ======  ====================================================  ============
Mode   Corner  Reference pin                                         Early, late
                                                                     (ps)
=====  ======  ====================================================  ============
func   SS      ``g_angle[3].u_angle/g_stage[2].x_q[7]$_DFF_P_/CLK``  304.9, 353.5
func   SS      ``u_csr/snapshot_intercept_q[21]$_DFFE_PP_/CLK``      303.4, 343.5
func   FF      ``u_track[2]/out_phi[24]$_SDFFE_PP0P_/CLK``           186.9, 212.5
func   FF      ``u_csr/s_axil_rdata[14]$_SDFFCE_PN0P_/CLK``          177.4, 200.0
shift  SS      ``u_seed/out_angle[33]$_DFF_P_/CLK``                  305.9, 349.8
shift  SS      ``u_csr/snapshot_intercept_q[21]$_DFFE_PP_/CLK``      303.4, 343.5
shift  FF      ``u_out/u_record_fifo/out_data[33]$_DFFE_PP_/CLK``    187.5, 213.2
shift  FF      ``u_csr/s_axil_rdata[14]$_SDFFCE_PN0P_/CLK``          177.4, 200.0
=====  ======  ====================================================  ============

The func pins are those of sign-off's effective SDC of the fourth pass
(``timing/func/SS/effective.sdc`` and ``timing/func/FF/effective.sdc``). Sign-off's shift
sessions took the func pins at SS and ``u_track[2]/out_phi[24]`` at FF.

The files
~~~~~~~~~

Each port delay is the budget plus (inputs) or minus (outputs) the reference pin's late
arrival at SS for ``-max`` and its early arrival at FF for ``-min``, rounded by 0.1 ps to the
pessimistic side. The numbers of ``uhuru_sync_func.sdc`` (ps):

=============================================  ========  ======  ======
Ports                                          Clock     -max    -min
=============================================  ========  ======  ======
``s_axis_*`` in, ``rst_n``                     core_clk  753.5   186.9
``m_axis_tready``, ``m_fit_tready``            core_clk  873.5   186.9
``scan_in``                                    core_clk  553.5   186.9
``s_axil_*`` in                                axi_clk   1243.5  177.4
``s_axis_tready``                              core_clk  46.6    -187.0
``m_axis_*``, ``m_fit_*`` out                  core_clk  166.6   -187.0
``scan_out``                                   core_clk  -153.4  -187.0
``s_axil_*`` out                               axi_clk   556.6   -177.5
=============================================  ========  ======  ======

``uhuru_sync_shift.sdc`` has 10,000 ps clocks, ``scan_en`` at 1, ``scan_in`` -max 2349.8,
``scan_out`` -max 1650.3; its other ``core_clk`` -max delays differ from func's by 3.7 ps and
its ``core_clk`` -min delays by 0.5 ps, from its own reference pins; its ``axi_clk`` delays
equal func's. Both set ``BUFx4_ASAP7_75t_L`` on every input
and 5 fF on every output, and carry no derate, no propagated clock and no exception.

Read without the project's environment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each file was read by ``sta`` started with ``env -i PATH=/usr/local/bin:/usr/bin:/bin``
(no ``SIGNOFF_MODE``, no ``FLOW_HOME``) on the kit's SS Liberty and ``6_final.v``; neither file
names ``/opt/signoff``, ``SIGNOFF_MODE`` or ``::env`` (``grep``). Session scripts and logs:
``/var/cache/uhuru_h2/fresh/plain_read_*``.

* func: clocks ``core_clk`` 1000 ps and ``axi_clk`` 2000 ps, ``scan_en`` at 0, no
  unconstrained endpoint, exit 0.
* shift: clocks 10,000 ps each, ``scan_en`` at 1, exit 0; ``check_setup`` lists 10,775
  unconstrained endpoints, among them ``scan_out[0]`` to ``[2]``, ``[6]``, ``[7]`` and the
  ``SI`` pins of ``g_angle[0].u_angle`` registers.

Against the block SDC on the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ``sta`` sessions per corner on the kit's Liberty, ``6_final.v`` and ``6_final.spef``: one
reads ``flow/uhuru_sync.sdc`` with ``SIGNOFF_MODE=func`` and ``clock_tree_built`` set (the
sign-off style), the other reads ``uhuru_sync_func.sdc`` without the environment and adds
propagated clocks and the block SDC's derates. Worst slack of the paths from or to each port
(ps; ``/var/cache/uhuru_h2/fresh/compare_func.txt``):

===================  ===========  ========  ========  ===========  ========  ========
Port                 Check        Block     File      Check        Block     File
                                  SDC, SS   at SS                  SDC, FF   at FF
===================  ===========  ========  ========  ===========  ========  ========
``s_axis_tdata[0]``  setup        266.3     266.6     hold         66.0      66.4
``m_axis_tready``    setup        30.2      30.5      hold         60.4      60.8
``s_axil_wdata[0]``  setup        699.3     699.3     hold         58.8      58.8
``rst_n``            setup        289.6     289.9     hold         36.6      37.0
``m_axis_tdata[0]``  setup        293.5     293.1     hold         68.5      67.9
``s_axis_tready``    setup        334.1     333.7     hold         115.9     115.4
``s_axil_rdata[0]``  setup        937.5     937.4     hold         49.4      49.3
===================  ===========  ========  ========  ===========  ========  ========

* Setup at SS and hold at FF agree within 0.6 ps. The block's worst setup at SS is +15.5 ps
  and its worst hold at FF +8.9 ps with either SDC, sign-off's figures of the fourth pass.
* Hold at SS with the file is 117.6 to 126.0 ps below the block SDC's at the inputs and
  117.6 to 125.9 ps above it at the outputs; setup at FF is 140.5 to 143.5 ps below at the
  inputs and 140.4 to 143.4 ps above at the outputs. These are the SS and FF arrivals'
  differences. The file's worst hold at SS is -49.9 ps (block SDC +27.3 ps).

Read-back through the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views_check`` reads the kit's cell Liberty of the corner (the SDC's driver), the model and
``uhuru_sync_func.sdc``, and propagates the clocks. New lines of the SS log:

::

    PASS  core_clk from uhuru_sync_func.sdc: period 1000.000000 ps
    PASS  axi_clk from uhuru_sync_func.sdc: period 2000.000000 ps
    PASS  scan_en held at 0 (func mode)
    views_check: slow worst setup 63.9 ps, worst hold -25.6 ps, TNS setup 0.0 ps, hold -95.2 ps
    views_check: pass (slow)
    views_check: fast worst setup 85.1 ps, worst hold 49.8 ps, TNS setup 0.0 ps, hold 0.0 ps
    views_check: pass (fast)

* Worst setup at SS: ``m_axis_tready`` +63.9 ps (flat, above: +30.5 ps). Worst hold at FF:
  ``rst_n`` to ``axi_clk`` +49.8 ps (flat +37.0 ps).
* Worst hold at SS: ``rst_n`` -25.6 ps and ``scan_in[7]`` -24.9 ps, from the FF ``-min``
  numbers at SS as above.
* The 4 unconstrained endpoints are ``s_axil_bresp[1:0]`` and ``s_axil_rresp[1:0]``, as in
  section 6.
* A first run of the same command with ideal clocks in the read-back and an earlier writer
  (``-min`` at outputs from the late arrival) reported worst setup -222.8 ps at SS on
  ``m_axis_tready``: under ideal clocks OpenSTA subtracted the model's clock tree delay
  (``macro clock tree delay -272.3``) from the required time while the SDC's delays count
  it in. That run's outputs are in ``/var/cache/uhuru_h2/views_run1``.

Bad inputs of the generator and of the read-back's SDC checks:
``runs/own_checks_negative.rst``.

Not run, not checked:

* The views of release 1.1 (variant ``eco1``) were not built; that run is pending.
* The shift file was not timed through a model: both models are func mode.
* No file for TT was written; no top with its own clock tree read the files.
* The delivered ``uhuru_sync.spef`` and sign-off's extraction were not compared net by net.

