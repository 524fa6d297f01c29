.. ============================================================================
.. scan_hold.rst : hold buffers of the scan chains and the density window
.. ============================================================================

Scan-chain hold buffers and the density window
==============================================

1. Symptom
----------

On the third routed pass the densest 20 um window of ``scripts/check_floorplan.tcl`` was 60.3%
of its free area (limit 60%), at (182.2, 102.2) um, with 200 hold buffers among its cells
(``runs/third_pass.rst``). The window was 54.6% at placement.

A clean-clone flow of commit ``23c9c3d`` reproduced it. At placement the densest window was
54.3%. After the clock tree and its repair (``4_cts.odb``) the same window was 60.1%::

    [INFO RSZ-0046] Found 3087 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3762 hold buffers.
    FAIL  densest 20 um window 60.1% of its free area at (182.2, 102.2) um (limit 60%)

2. Diagnosis
------------

``scripts/trace_hold_buffers.tcl`` (``flow/run.sh hold_trace``) follows every hold buffer
(``hold*``) back to the cell that drives its chain and forward to the pins that it reaches, and
names the clock gate above each flop. On that ``4_cts.odb`` (``runs/scan_hold/before_all.txt``):

=========================================  ==========
Hold buffers, whole block                  4,810
Driven from input ports                    908
Driven from flops                          3,311
Sinks on SI pins, driver under same gate   1,232
Sinks on SI pins, driver under other gate  2,118
Sinks on D pins                            550
=========================================  ==========

In the 20 um window, 149 of the 165 hold buffers feed SI pins, and 109 of them link an
ungated ``core_clk`` flop with a flop under the clock gate of ``g_angle[0].u_angle`` or
``g_corr[0].u_corr`` (``runs/scan_hold/before_window.txt``). The SRAMs drive none of them.

The cause is the scan stitching. ``flow/scan_stitch.tcl`` ordered each chain by location only,
so 1,156 of the 10,371 flop-to-flop shift links joined flops under different clock gates. A
gated branch's mean insertion differs from the ungated tree's by 10 to 20 ps at SS
(``runs/clocks.rst``), and a shift link is a direct QN to SI wire with no logic, so each such
link needs delay for hold. Where the units' gated and ungated flops are mixed, as in the band
under the north SRAM row, the buffers pile up.

3. Fix
------

Within each half of a chain's stripe, the flops of one clock gate (or of the ungated tree) are
stitched in one run, in the serpentine order as before. The groups follow in the order of
their centroids along the half's direction, and alternate groups start from opposite ends, so
that one group ends near where the next begins. Chain lengths, the ``axi_clk`` segment and its
lockup latch are unchanged.

Stitching ``3_2_place_iop.odb`` of the same flow with the new script gave 25 shift links
between gates, against 1,156 in that flow's ``3_3_place_gp.odb``.

4. Result
---------

The clean-clone flow of commit ``7bb46f2`` (this fix) from the same synthesis, at the clock
tree stage (``runs/scan_hold/after_all.txt``, ``check_cts_*.log``)::

    [INFO RSZ-0046] Found 2302 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2656 hold buffers.
    PASS  densest 20 um window 58.3% of its free area at (182.2, 102.2) um (limit 60%)

The figures before and after, both on ``4_cts.odb``, are given in the table below.

=========================================  ============  ============
Figure                                     ``23c9c3d``   ``7bb46f2``
=========================================  ============  ============
Shift links between clock gates            1,156         25
Hold endpoints found at the clock tree     3,087         2,302
Hold buffers inserted at the clock tree    3,762         2,656
Hold buffers in the block                  4,810         2,998
Sinks on SI, driver under another gate     2,118         87
Sinks on SI, driver under the same gate    1,232         1,424
Hold buffers driven from input ports       908           921
Hold buffers in the densest window         165           78
Densest 20 um window                       60.1%         58.3%
=========================================  ============  ============

The same-gate shift links still take 1,424 sinks' worth of buffers, since a direct QN to SI
link is shorter than the 15 ps hold margin plus the hold uncertainty at FF. The 908 to 921
buffers on the inputs come from the flow-mode input hold margin of 40 ps
(``runs/hold_ports.rst``). Neither was changed. The routed figures of this flow are in
``runs/fourth_pass.rst``.
