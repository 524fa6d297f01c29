.. ============================================================================
.. placement.rst : placement on the corrected outline
.. ============================================================================

Placement on the corrected outline
==================================

1. What was run
---------------

``flow/run.sh synth``, ``size``, ``floorplan``, ``place``, ``report``, ``endpoints`` and
``check`` at commit ``dd6f48e`` (RTL of ``b2c0662``, ``PHASOR_W`` = 12), eight threads. The
only change from the trial placement (``runs/trial_placement.rst``) is the outline rule, which
no longer adds 10% for placement growth. The outline came to die 276.480 x 172.800 um and core
272.160 x 168.480 um. Timing was read in func mode at SS with placement parasitics and ideal
clocks.

2. Results
----------

The table below compares the two placements of the same netlist.

=====================================  ===================  ===================
Figure                                 Trial placement      This placement
=====================================  ===================  ===================
Core (um)                              282.528 x 174.960    272.160 x 168.480
Placed cells (no taps)                 141,756              141,591
Cell area (um2)                        17,849               17,836
SLVT share                             16.3%                16.3%
Utilisation (cells, taps, macros)      47.8%                51.5%
Densest 20 um window                   53.9%                54.2%
Worst setup slack, core_clk (ps)       -1.4                 +14.9
Failing setup endpoints, func          1                    0
Check items passed                     47 of 48             48 of 48
=====================================  ===================  ===================

Step times were 2 min 58 s for the floorplan, 12 min 43 s for global placement, 5 min 21 s
for repair and 5 min 26 s for detailed placement. The worst path of each group is in
``runs/placement/worst_setup_by_group.txt``, and the worst slack of each unit in
``runs/placement/slack_by_unit.txt``. The worst core_clk path is in the solver's multiplier
(``u_solve/row_high[40]``, +14.9 ps). The angle lanes have +18.9 ps, the correction lanes
+22.6 ps and the tracker loop +79.4 ps. The densest 20 um window stays under the 60% limit
(DR-10) before the tree.

3. Not checked
--------------

* Clock tree, hold, routing and extraction on this database. A tree on the trial placement
  is recorded in ``runs/cts_trial.rst``.
* The shift mode's paths.
