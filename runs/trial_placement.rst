.. ============================================================================
.. trial_placement.rst : placement after hierarchical synthesis
.. ============================================================================

Trial placement after hierarchical synthesis
============================================

1. What was run
---------------

``flow/run.sh all`` at commit ``7f05978`` (RTL of ``b2c0662``, ``PHASOR_W`` = 12), eight
threads, with ``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0``. The outline
came from ``flow/size_die.tcl`` with a placement growth of 1.10: die 286.848 x 179.280 um,
core 282.528 x 174.960 um. Timing was read with ``flow/uhuru_sync.sdc`` in func mode at SS,
with placement parasitics and ideal clocks.

2. Cause and fix
----------------

The first placement (``runs/first_placement.rst``) missed setup by 330.7 ps, with every
unit near -310 ps. Its worst paths were 20-bit adders that ABC had mapped on the flat
netlist as chains of ``MAJx2`` cells, seven to nine in a row, for example in the tracker
loop:

::

     2    1.8   30.3   16.9  723.3 v _233132_/Y (AOI21x1_ASAP7_75t_L)
     2    1.9   17.4   40.5  799.1 v _233183_/Y (MAJx2_ASAP7_75t_L)
     2    1.7   16.8   38.2  837.3 v _233187_/Y (MAJx2_ASAP7_75t_L)
     ...
                             -217.5   slack (VIOLATED)

The same units, synthesised alone with the same settings, had met 1.0 ns with 148 to
196 ps to spare. The flow was changed to hierarchical synthesis, so ABC maps each unit on
its own. The floorplan step's repair then started at -113.6 ps instead of -274.6 ps and
ended at 0 ps.

3. Results
----------

The table below compares the two placements.

=====================================  ===================  ===================
Figure                                 First placement      Trial placement
=====================================  ===================  ===================
Commit (flow, RTL)                     4aaece0              7f05978, b2c0662
Synthesised cells                      133,169              146,828
Placed cells (no taps)                 156,758              141,756
Buffers                                32,655               5,430
Cell area (um2)                        18,390               17,849
Scan flops                             9,145                10,382
SLVT share                             7.6%                 16.3%
Utilisation (cells, taps, macros)      53.1%                47.8%
Densest 20 um window                   59.8%                53.9%
Worst setup slack, core_clk (ps)       -330.7               -1.4
Setup TNS, func (ps)                   -315,049             -1.4
Failing endpoints, func                1,970                1
=====================================  ===================  ===================

Step times were 9 min 48 s for synthesis, 2 min 58 s for the floorplan, 13 min 31 s for
timing-driven global placement, 5 min 2 s for repair and 5 min 35 s for detailed placement.

The worst path is in the solver's multiplier (``u_solve/row_low[44]``), 1.4 ps short. Its
excerpt is in ``runs/trial_placement/worst_setup_core_clk.txt``, and the worst slack of each
unit in ``runs/trial_placement/slack_by_unit.txt``. The tracker loop has 127 ps to spare, the
angle lanes 22 ps and the correction lanes 23 ps.

``scripts/check_floorplan.tcl`` passed 47 of its 48 items. It failed utilisation: 47.8%
against 52% (plus or minus 4 before freeze). Placement repair removed more buffers than it
added, and the placed cell area came to 0.98 of the scan-swapped synthesised area. The outline
rule in ``flow/size_die.tcl`` now assumes no growth.

4. Not checked
--------------

* Hold, the clock tree, routing and extraction: not run on this database.
* The functional mode only: the shift mode's 10 ns paths were not reported.
* ``m_axis_tready`` and ``m_fit_tready`` drive the output FIFOs' pop logic before any flop
  (fanout 106 after buffering, 120.7 ps of slack). The plan asks for every input into a flop
  near its pin; this input does not meet that rule.
