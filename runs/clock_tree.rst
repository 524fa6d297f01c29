.. ============================================================================
.. clock_tree.rst : frozen outline, clock tree and global route
.. ============================================================================

Frozen outline, clock tree and global route
===========================================

1. What was run
---------------

The flow of commit ``dc8eccb`` on the RTL of ``b2c0662`` (unchanged), with the synthesised
netlist of ``runs/placement.rst``. Eight threads through global routing.

* ``flow/run.sh freeze`` on the placement of ``runs/placement.rst`` wrote ``flow/die_area.mk``.
* ``do-1_synth`` (the new flow-mode SDC), ``do-floorplan``, ``do-place``, ``report`` and
  ``check`` on the frozen outline.
* ``do-4_1_cts`` with ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``, then ``do-5_1_grt``.
* ``flow/run.sh clocks`` (``scripts/clock_report.tcl``) on ``4_cts.odb``, once at SS and once at
  FF, with placement parasitics and the M5 clock-wire estimate. Reports in
  ``runs/clock_tree/``.

Three changes follow ``runs/cts_trial.rst``:

* The flow-mode SDC takes setup from ``scan_en`` and ``scan_in`` and to ``scan_out`` out of the
  1 ns timing. Hold on those paths stays.
* Clock wires are estimated with M5's resistance and routed on M5 to M7
  (``MIN_CLK_ROUTING_LAYER``).
* ``axi_clk`` gets a chain of ``BUFx4_ASAP7_75t_L`` at its root until its mean insertion is
  within half a stage of ``core_clk``'s (``flow/clock_balance.tcl``).

2. Frozen outline
-----------------

``flow/freeze_outline.tcl`` read 17,836.3 um2 of cells, 165.9 um2 of taps and 5,617.9 um2 of
macros (23,620.1 um2) from the scan-inserted placement and divided by 0.52:

=========================  ======================================
Item                       Value
=========================  ======================================
Die                        274.752 x 172.800 um (47,477.1 um2)
Core                       270.432 x 168.480 um (45,562.4 um2)
Aspect                     1.590
Die width                  1,431 x 0.192 um
Utilisation at freeze      51.8%
=========================  ======================================

3. Results
----------

The table below compares the trial tree with this run.

=====================================  ===================  ===================
Figure                                 Trial tree           This run
=====================================  ===================  ===================
Placed cells before the tree           141,756              141,581
Setup WNS at placement, ideal (ps)     -1.4                 +7.9
core_clk mean insertion, SS (ps)       467.0                416.4
core_clk sink spread, SS (ps)          90.3                 63.4
axi_clk mean insertion, SS (ps)        106.0                428.0
Setup WNS after the tree repair (ps)   -33.3                +0.15 (flow mode)
Hold buffers after the tree            7,122                5,325
Setup WNS after global route (ps)      --                   +0.02 (flow mode)
Hold buffers at global route           --                   160
Global route overflow                  --                   0
=====================================  ===================  ===================

Insertion at each corner, from ``runs/clock_tree/clocks_cts_*.rpt``:

=========================  ============  ==========  ============  ==========
Group                      SS mean       SS spread   FF mean       FF spread
=========================  ============  ==========  ============  ==========
``core_clk``, all sinks    416.4         63.4        251.5         56.7
``core_clk``, ungated      414.9         38.7        251.3         32.3
SRAMs (set A, set B)       407.3, 405.8  28.1, 27.6  272.5, 270.7  27.7, 27.1
Clock-gate CLK pins        256.4         66.7        159.2         39.0
``axi_clk``                428.0         4.6         248.6         3.6
=========================  ============  ==========  ============  ==========

The tree builder put the 15 clock gates on a tree of their own and 3,682 ungated registers on
another, and built a branch below each gate (4 to 779 sinks). The gates are clocked about
160 ps before their registers, which the enable paths absorb at this stage. The SRAMs are
clocked through the buffer sets' two gates, so they stay on gated branches rather than being
hung on the register tree. Their arrivals lie within 11 ps of the register mean at SS, so the
detach and reattach step was not needed.

``axi_clk`` took 13 stages. Its mean insertion moved from 91.4 ps to 422.6 ps at SS in the
step's own estimate, and reads 428.0 ps at SS and 248.6 ps at FF in the report, 11.6 ps later
and 2.9 ps earlier than ``core_clk``.

After the tree, repair met setup (32 endpoints, worst -8.6 ps in ``u_solve``) and hold at both
corners. The worst hold endpoints were the SRAM write-data and address pins (-79.8 ps), as the
SRAM model needs about 50 ps of hold. Global routing had no overflow. The highest usage was
M2 at 43.6%, M7 held no signal, and the wire length was 859,859 um. Repair at global route met
setup again (178 endpoints, worst -5.6 ps) with 349 resizes and 19 buffers, and added 160
hold buffers.

Step times: clock tree 8 min 23 s (of which the repair after the tree 6 min 40 s), global
route 22 min 7 s (pin access 9 min 6 s).

4. Not checked
--------------

* The slacks above are the flow's, in flow mode, with both corners loaded and estimated or
  global-route parasitics. The sign-off figures come from the routed database.
* The shift mode is not timed separately here.
