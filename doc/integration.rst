.. ============================================================================
.. integration.rst : notes for placing uhuru_sync in the SoC
.. ============================================================================

===============================
Uhuru-SYNC integration notes
===============================

1. Placement in the SoC
=======================

The SoC holds three copies of ``uhuru_sync``, one per radio. Each copy is placed unmirrored
at an x that is a multiple of 0.192 um. The block keeps every third M7 track, counted from its
west edge, free of its own shapes, and those tracks line up with the SoC's reserved M7 tracks
only under that placement. The radio sample buses of the SoC may use those tracks over the
block.

The block's supply pins are its M9 straps. The SoC's grid on M8 and M9 is drawn in the block
and continues outside it. The static drop inside the block was computed from bumps at a 50 um
pitch per rail. The SoC must add its own drop from the package to the bumps, which this
block's 3% does not include.

2. Clocks and reset
===================

``core_clk`` and ``axi_clk`` must come from one source with aligned rising edges, since paths
between them are timed in one ``core_clk`` cycle. The SoC's clock tree must deliver both to
the block's ports with the same latency. Inside the block, the mean insertion delay from
the clock ports to the registers is 326.0 ps at SS, 244.1 ps at TT and 197.7 ps at FF for
``core_clk``, and 321.7 ps, 237.8 ps and 187.8 ps for ``axi_clk``, on the third routed pass
(sign-off figures ``clock_arrival_*``, ``runs/signoff.csv``). That pass is not signed off. ``rst_n`` is synchronous to ``core_clk`` and must
arrive within the 400 ps budget of ``doc/specification.rst`` section 8. It must be held low for
at least 4 ``axi_clk`` cycles (8 ``core_clk`` cycles, ``doc/specification.rst`` section 7).

3. Neighbours
=============

The CSI input comes from the adjacent channel estimator on the west edge, with 400 ps of the
cycle outside the block in both directions. The corrected CSI and the fit records go to the
sensing DMA on the east edge, with 520 ps outside the block. ``m_axis_tready`` and
``m_fit_tready`` are combinational into the block: they reach the output FIFOs' pop logic
before a flop, within the same 520 ps budget, and no output port combinationally. The AXI4-Lite port is on the north
edge and has 900 ps outside the block in each direction against ``axi_clk``.

4. Test
=======

The scan chains are entered on ``scan_in[7:0]`` and leave on ``scan_out[7:0]`` with
``scan_en`` high, at up to 100 MHz. The eight chains hold 1,297 or 1,298 flops each
(10,380 in all), and chain 3 crosses between the ``axi_clk`` and ``core_clk`` trees
through one lockup latch. The chains are inverting, since the kit's scan flop has
only an inverted output. ``scan_en`` must be low in functional mode.
