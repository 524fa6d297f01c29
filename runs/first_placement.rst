.. ============================================================================
.. first_placement.rst : first floorplan and placement of the full RTL
.. ============================================================================

First floorplan and placement of the full RTL
=============================================

1. What was run
---------------

On the netlist of the first synthesis (see the record of that run):

::

    flow/run.sh size
    flow/run.sh floorplan
    flow/run.sh place
    flow/run.sh report
    flow/run.sh check

Eight threads (``NUM_CORES=8``). Outline from ``flow/size_die.tcl``: die
274.752 x 172.800 um, core 270.432 x 168.480 um (margin 2.16 um), 52.1%
expected utilisation. Timing in ``uhuru_setup.rpt`` is read with
``flow/uhuru_sync.sdc`` in func mode at the slow corner, with placement
parasitics and ideal clocks.

2. Failed attempt: scan enable in timing-driven placement
---------------------------------------------------------

The first attempt connected every scan flop's SE pin to ``scan_en`` in the
floorplan step. Timing-driven global placement's first non-virtual
``repair_design`` then printed no progress for over 20 minutes:

::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    125226

``scan_en`` had 9,161 loads; the next largest non-clock net had under 200. The
run was stopped. ``flow/scan_swap.tcl`` now leaves SE open, and
``flow/scan_stitch.tcl`` builds the scan enable tree after global placement by
location: a BUFx8 per chain at its flops' centroid and a BUFx2 for every 24
flops along the chain. The same repair then completed, and the whole place
stage took 23 min 46 s.

3. Results
----------

Step times of the completed run:

=======================================  ==========
Step                                     Time
=======================================  ==========
Floorplan (2_1, with setup repair)       8 min 22 s
Macros, taps, grid (2_2 to 2_4)          about 1 min
Global placement, timing-driven (3_3)    13 min 10 s
Repair (3_4)                             4 min 20 s
Detailed placement (3_5)                 5 min 37 s
=======================================  ==========

Figures from ``uhuru_place.rpt`` and ``check_floorplan.tcl``:

===================================  ============  ============
Figure                               Synthesis     Placement
===================================  ============  ============
Cells (logic, no taps)               133,169       156,758
Buffers                              9,078         32,655
Cell area (um2)                      15,789        18,390
Taps and end caps                    --            5,688
Scan flops                           0             9,145
SLVT share of cells                  12.5%         7.6%
Utilisation (cells, taps, macros)    --            53.1%
Densest 20 um window                 --            59.8%
===================================  ============  ============

Worst setup slack by path group, func mode, SS:

==============  ===========  ==============================================
Group           Slack (ps)   Endpoint
==============  ===========  ==============================================
core_clk        -330.7       ``u_solve.op_a[16]`` from ``u_solve.select[11]``
axi_clk         +387.0       ``u_csr.s_axil_arready`` (SI, from the lockup)
input_ports     +62.1        ``u_out.u_tone_fifo.out_data[103]`` from ``m_axis_tready``
output_ports    +198.5       ``m_fit_tvalid``
==============  ===========  ==============================================

TNS is -315,049 ps over 1,970 failing endpoints, all in ``core_clk``:
``u_angle`` 1,077, ``u_acc`` 477, ``u_solve`` 192, ``u_corr`` 114,
``u_track`` 88, ``u_phasor`` 22.

Scan: eight chains of 1,144 and 1,143 flops, the 104 ``axi_clk`` flops at
the end of chain 4 behind ``scan_lockup_4``. All 47 checks of
``scripts/check_floorplan.tcl`` passed, among them 1,431 of 1,431 reserved M7
tracks and no supply wire on them.

4. What follows
---------------

* The placed cell count is 3.1 times the plan of about 50,000 and 1.6 times
  the ceiling of 100,000 cells; the core is 1.9 times the plan's 23,500 um2.
  This goes back to the RTL owners with the synthesis record's tables.
* Setup misses by up to 331 ps before the clock tree, across the angle lanes,
  accumulators and solver. Repair after placement was not run at this stage.

5. Not checked
--------------

* Hold, clock tree, routing, drop and sign-off's ``--early`` run: not run.
* The timing-driven placement's own estimate (``GPL-0106``, -0.9 ns) uses the
  flow's SDC with ``scan_en`` free; only the func-mode report above is quoted.
