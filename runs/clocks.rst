.. ============================================================================
.. clocks.rst : core_clk arrival spread by branch
.. ============================================================================

Clock tree by branch
====================

1. Figures
----------

Sign-off run ``full2`` gave a ``core_clk`` skew of 71.9 ps at SS on the second routed pass.
``scripts/clock_report.tcl`` groups the clock pins by the clock gate that drives them and
reports the late arrival at SS (``runs/second_pass/clocks_slow.rpt``, flow extraction). The
same grouping on sign-off's own extraction, read from its ``final.odb`` and ``SS.spef``, gave
the figures below to 0.1 ps; the useful-skew registers are listed there on their own.

::

    core_clk: 10277 register pins, mean 359.9, min 327.4, max 396.0
    branch                               pins      min     mean      max   spread mean-all
    leaf_u_buf/set_clk[1] (SRAM)            4    312.1    320.7    333.6     21.5    -39.2
    leaf_u_buf/set_clk[0] (SRAM)            4    310.1    326.8    350.7     40.6    -33.1
    u_angle[0]/lane_clk                   622    327.4    340.6    351.0     23.6    -19.3
    u_acc[0]/acc_clk                      652    335.9    342.6    350.5     14.6    -17.3
    ...
    u_acc[1]/acc_clk                      652    364.6    369.5    374.1      9.5     +9.6
    core_clk_regs                        3682    352.4    369.7    383.5     31.1     +9.8
    useful_skew_1_net31041                  1    395.8    395.8    395.8      0.0    +35.9

    axi_clk: 104 register pins, mean 342.2, min 338.1, max 346.4

2. Findings
-----------

The 68.6 ps between the earliest and latest register has three parts.

* Gated branches. Each clock gate drives a subtree of its own. The branch means spread from
  19.3 ps below the mean (``u_angle[0]``) to 9.6 ps above it (``u_acc[1]``). The four angle
  lanes come out 10 to 19 ps early, and two of the four accumulators are 17 and 11 ps early
  while the other two are 8 and 10 ps late. CTS balanced the branches on its estimate, which
  puts the M5 clock wires at 0.172 fF/um against 0.091 fF/um extracted
  (``runs/hold_ports/rc_fit.txt``). The branches with long trunks to their gates gain the
  most on the extraction.
* The ungated register tree. ``core_clk_regs`` holds 3,682 pins with 31.1 ps between its
  earliest and latest leaf. Most of it is the difference between leaf depths of the top-level
  fan-out.
* Useful skew. Nine ``u_solve`` registers are delayed on purpose, by up to 36.1 ps over the
  mean (``flow/useful_skew.tcl``). They set the maximum.

The SRAM clock pins sit on the buffer sets' gated branches and arrive 33 to 39 ps before the
register mean. Their capture flops are on the same gated branches, so the read paths see
little of it. ``axi_clk`` has a spread of 8.3 ps and its mean is 17.7 ps before ``core_clk``'s
(``runs/second_pass/clocks_slow.rpt``).

3. What changed
---------------

Nothing in the tree for the third pass, which was started before this breakdown. The
candidates for the next pass, in order:

* Level balancing across the gated branches (``clock_tree_synthesis -balance_levels``
  through ``CTS_ARGS``).
* Clock wire estimate from the fit (M5 at 0.091 fF/um) in ``flow/cts_pre.tcl``, so that CTS
  balances the branches on the delays that the router gives. This also moves the
  ``axi_clk`` balance offset, which is set against the present estimate.

4. Third pass
-------------

See ``runs/third_pass.rst``.
