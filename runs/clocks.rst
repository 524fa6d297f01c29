.. ============================================================================
.. clocks.rst : core_clk arrival spread by branch
.. ============================================================================

Clock tree by branch
====================

1. Figures
----------

Sign-off run ``full2`` gave a ``core_clk`` skew of 71.9 ps at SS on the second routed pass.
``scripts/clock_report.tcl`` groups the clock pins by the clock gate that drives them and
reports the late arrival at SS (``runs/second_pass/clocks_slow.rpt``, flow extraction of the
routed block).

::

    clock    group                              sinks      min      max     mean   spread
    core_clk u_angle\[0\]/u_clock_gate/u_icg      622    327.4    351.0    340.6     23.6
    core_clk u_acc\[0\]/u_clock_gate/u_icg        652    335.9    350.5    342.6     14.6
    core_clk u_acc\[1\]/u_clock_gate/u_icg        652    364.6    374.1    369.5      9.5
    core_clk u_buf/g_set_clock\[0\].u_clock_gate    4    312.1    333.6    320.7     21.5
    core_clk u_solve/u_clock_gate/u_icg           777    353.0    396.0    357.1     43.0
    core_clk ungated                             3682    352.4    383.5    369.7     31.1
    core_clk all_sinks                          10285    310.1    396.0    359.9     85.9

2. Findings
-----------

The 68.6 ps between the earliest and latest register has three parts.

* Gated branches. Each clock gate drives a subtree of its own. The branch means spread from
  19.3 ps below the mean (``u_angle[0]``) to 9.6 ps above it (``u_acc[1]``). The four angle
  lanes come out 10 to 19 ps early, and two of the four accumulators are 17 and 11 ps early
  while the other two are 8 and 10 ps late. CTS balanced the branches on its estimate, which
  puts the M5 clock wires at 0.172 fF/um against 0.091 fF/um extracted
  (``runs/hold_ports/rc_fit.txt``). Which branches lose most to that error was not measured.
* The ungated register tree holds 3,682 pins with 31.1 ps between its earliest and latest
  leaf. It was not broken down further.
* Useful skew. Nine ``u_solve`` registers are delayed on purpose (``flow/useful_skew.tcl``).
  They set the maximum of 396.0 ps, 36.1 ps over the mean, and the ``u_solve`` spread of
  43.0 ps.

The SRAM clock pins sit on the buffer sets' gated branches and arrive 33 to 39 ps before the
register mean. ``axi_clk`` has a spread of 8.3 ps and its mean is 17.7 ps before ``core_clk``'s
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

``core_clk`` skew 54.0 ps at SS in sign-off (71.9 ps before), with no useful skew on this
pass; all sinks span 314.9 to 373.2 ps (``runs/third_pass/clocks_slow.rpt``). The tree's
settings did not change, so the gated branches' spread remains.

5. Fourth pass
--------------

The tree's settings did not change. Sign-off gave a ``core_clk`` skew of 57.2 ps at SS
(``runs/fourth_pass.rst``). By branch at SS (``runs/fourth_pass/clocks_slow.rpt``, flow
extraction), the means of the register branches behind clock gates lie between 338.1 ps
(``u_solve``) and 372.1 ps (``g_corr[2]``) against an all-sink mean of 352.6 ps, a spread of
34 ps. The two buffer-set branches, which hold the SRAM clock pins, are at 324.6 ps and
331.3 ps.
The ungated tree spans 315.2 to 373.7 ps (58.6 ps). ``axi_clk``'s mean is 9.0 ps before
``core_clk``'s at SS and 13.3 ps at FF.

The spread between gated branches also made the scan chains' hold buffers where a chain
crossed from one branch to another. That was fixed in the stitching, not in the tree
(``runs/scan_hold.rst``). The candidates of section 3 were not run.
