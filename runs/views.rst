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
failing step.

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
