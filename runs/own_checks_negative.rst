.. ============================================================================
.. own_checks_negative.rst : clock and M7 checks on bad inputs
.. ============================================================================

Clock and M7 track checks on bad inputs
=======================================

Each of the project's own checks below was run once on an input that it must reject. The
floorplan check is recorded in ``runs/check_floorplan_negative.rst`` and the gate-level
checks in ``runs/gate_checks_negative.rst``.

1. Clock balance (``scripts/clock_report.tcl``)
-----------------------------------------------

The check fails when the mean insertions of ``axi_clk`` and ``core_clk`` differ by more than
25 ps. The bad input is the trial tree of ``runs/cts_trial.rst``, built before
``flow/clock_balance.tcl`` existed:

::

    UHURU_ODB=build/flow/results/asap7/uhuru_sync/trial1/4_cts.odb \
        flow/run.sh clocks FLOW_VARIANT=trial1 CORNERS=slow

The report's last line and the tool's error were:

::

    FAIL  axi_clk mean insertion -314.2 ps from core_clk's (limit 25 ps)
    Error: clock_report.tcl, 135 FLW-0923

The run exited with status 2. The same check passes on the balanced tree of
``runs/clock_tree.rst`` (+11.6 ps at SS, -2.9 ps at FF).

2. Reserved M7 tracks (``scripts/check_m7_tracks.py``)
------------------------------------------------------

Two hand-written DEF files in ``tests/cases/m7_tracks/`` hold an M7 supply strap, and a signal
net that climbs from M6 to M7 through ``VIA67`` at x = 0.080 um, which is a free track.
``bad.def`` adds a net with an M7 wire at x = 0.208 um, which is a reserved track.

::

    python3 scripts/check_m7_tracks.py tests/cases/m7_tracks/bad.def \
        $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
    FAIL  bad_net: M7 wire x 0.208 to 0.208 um
    check_m7_tracks: 3 M7 wires, 1 shapes on reserved tracks          (exit 1)

    python3 scripts/check_m7_tracks.py tests/cases/m7_tracks/good.def ...
    check_m7_tracks: 2 M7 wires, 0 shapes on reserved tracks          (exit 0)

A first version of ``good.def`` put the via at x = 0.225 um. The check flagged it, since the
via's M7 pad (0.209 to 0.241 um) overlaps the reserved track at 0.208 um (0.192 to
0.224 um). The probe was wrong, not the check, and the via was moved.

``scripts/drop_map.py``
-----------------------

The drop map script is a figure generator, not a check, but it stops on input it cannot read.
A two-column file in place of ``VDD.voltage.csv``:

::

    python3 scripts/drop_map.py /tmp/bad.csv build/signoff/full2/ir/VSS.voltage.csv 0.7 /tmp/x.png
    drop_map: unexpected header in /tmp/bad.csv: ['a', 'b']                (exit 2)

``scripts/ready_paths.tcl``
---------------------------

Seen to fail on a bad database. Its failing case is a path from ``m_axis_tready`` or
``m_fit_tready`` to an output port. The bad input is the fourth pass's ``6_final.odb`` with the
port ``m_axis_tvalid`` cut from its driver and driven by a new ``BUFx2_ASAP7_75t_L`` from
``m_axis_tready``'s net (odb edits: ``dbNet_create``, ``dbBTerm disconnect`` and ``connect``,
``dbInst_create``, then ``write_db``)::

    UHURU_ODB=/var/cache/bad_ready/bad_ready.odb UHURU_OUT=.../ready_paths_bad.rpt \
        flow/run.sh ready_paths CORNERS=slow
    m_axis_tready  paths to outputs 1, endpoints 270, worst setup -105.2 ps at m_axis_tvalid
    m_fit_tready   paths to outputs 0, endpoints 130, worst setup 164.9 ps at u_out/...
    [ERROR FLW-0974] a ready input reaches an output port; see .../ready_paths_bad.rpt
    (flow/run.sh exit 2)

``scripts/trace_hold_buffers.tcl`` is a diagnostic, not a check. It stops with FLW-0975 when
the database holds no hold buffer; that case was not run.

``scripts/check_m7_lef.py`` and ``scripts/views_check.tcl``
-----------------------------------------------------------

Both were seen to fail on broken inputs (``runs/views.rst``).

Hand-off SDC generator (``flow/view_sdc.tcl``, ``scripts/view_sdc.py``)
-----------------------------------------------------------------------

Both steps were seen to stop on a bad input without writing a file. The runs were made on the
1.0 build (base variant) with the working tree of ``fa933cd`` and the changes of
``runs/views.rst`` section 10, uncommitted, after the ``make views`` run of that section.

The session step on a results folder that holds ``6_final.odb`` (a link to the base build's)
and no ``6_final.spef``:

::

    UHURU_VIEWS_DIR=/var/cache/uhuru_h2/bad/views NUM_CORES=4 flow/run.sh view_sdc \
        WORK_HOME=/var/cache/uhuru_h2/bad/work FLOW_VARIANT=base CORNERS=slow VIEW_MODE=func \
        LOG_DIR=/var/cache/uhuru_h2/bad/views/logs
    [ERROR FLW-0952] Missing input /var/cache/uhuru_h2/bad/work/results/asap7/uhuru_sync/base/6_final.spef.
    Error: view_sdc.tcl, 33 FLW-0952
    (flow/run.sh exit 2; no sdc folder, no file but the logs)

The writer on a copy of the run's ``sdc`` folder whose FF arrival file lacks the line of the
reference pin that the FF effective SDC names:

::

    sed -i '/^reference u_out/d' /var/cache/uhuru_h2/bad/writer_final/arrival_shift_fast.txt
    python3 scripts/view_sdc.py shift /var/cache/uhuru_h2/bad/writer_final \
        /var/cache/uhuru_h2/bad/writer_final/uhuru_sync_shift.sdc
    view_sdc: error: no measured arrival at reference pin u_out/u_record_fifo/out_data[33]$_DFFE_PP_/CLK (fast)
    (exit 1; no uhuru_sync_shift.sdc written)

On an unchanged copy the same command wrote a file equal to the run's
``uhuru_sync_shift.sdc`` (exit 0, ``cmp``).

``scripts/views_check.tcl`` with the SDC
----------------------------------------

The read-back's SDC checks were seen to fail on a views folder (``/var/cache/uhuru_h2/bad/readback``)
with the run's LEF and SS Liberty and the shift file copied in as ``uhuru_sync_func.sdc``:

::

    UHURU_VIEWS_DIR=/var/cache/uhuru_h2/bad/readback NUM_CORES=4 flow/run.sh views_check \
        FLOW_VARIANT=base CORNERS=slow LOG_DIR=/var/cache/uhuru_h2/bad/readback/logs
    FAIL  core_clk from uhuru_sync_func.sdc: period 10000.000000 ps
    FAIL  axi_clk from uhuru_sync_func.sdc: period 10000.000000 ps
    FAIL  scan_en held at 1 (func mode)
    [ERROR FLW-0983] views_check: 3 checks failed at slow.
    (flow/run.sh exit 2)

``scripts/eco_cone.py``
-----------------------

The ECO planner stops on a netlist pair that it cannot serve. Both runs are on the 1.0
synthesis (``base/1_2_yosys.v``) of the fourth pass's build.

The same netlist as old and new (no change):

::

    python3 scripts/eco_cone.py base/1_2_yosys.v base/1_2_yosys.v /tmp/plan_same.tcl
    eco_cone: error: no register pin changes its function
    (exit 1; no plan written)

The ECO 1 synthesis with the inverter that drives the ``csr`` output ``s_axil_awready`` made a
buffer (``INVx3_ASAP7_75t_SL`` to ``BUFx3_ASAP7_75t_SL``, ``/tmp/bad_output.v``):

::

    python3 scripts/eco_cone.py base/1_2_yosys.v /tmp/bad_output.v /tmp/plan_bad.tcl
    eco_cone: error: csr$uhuru_sync.u_csr: output s_axil_awready changes its function; only register cones are handled
    (exit 1; no plan written)

On the unchanged ECO 1 synthesis the same command writes the plan of ``runs/eco1.rst``.

Router violations after the ECO route
-------------------------------------

``flow/eco1_route.tcl`` stops with FLW-0991 when the router's report
(``5_route_drc_eco1.rpt``) names a violation. The script was not run on a database that
leaves one. Its count (``regexp -all -line {^violation type:}``) was run in ``tclsh`` on the
report of the fourth pass's detailed route after iteration 5
(``base/5_route_drc.rpt-5.rpt``, one Metal Spacing marker): it counted 1, as ``grep -c``
does.

View SDC and read-back checks
-----------------------------

Each was run on a bad input on the development build of the 1.1 database
(``runs/views_1_2.rst`` section 7, logs under ``runs/views_1_2/``):

* ``scripts/readback_judge.py flat`` on the flat read-back of the 1.1 func SDC at SS: FAIL,
  14 of 37 checks (``negative_flat_sdc_1_1.log``).
* ``scripts/readback_judge.py model`` with one model slack set to -5.0 ps: FAIL, exit 1
  (``negative_model_judge.log``).
* ``scripts/view_sdc.py`` with 6,603 registers without a rising arrival in one session's
  file: error, exit 1, no SDC written (``negative_view_sdc.log``).
* ``scripts/readback_flat.tcl`` with a missing Liberty file: error, ``sta`` exit 1, no file
  written.
