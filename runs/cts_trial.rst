.. ============================================================================
.. cts_trial.rst : clock tree on the trial placement
.. ============================================================================

Clock tree on the trial placement
=================================

1. What was run
---------------

``flow/run.sh cts`` on a copy of the trial placement's database (``runs/trial_placement.rst``,
flow of commit ``7f05978``), eight threads, with the stock tree settings and
``flow/cts_post.tcl`` (SDC read again after the tree, then repair). The SRAM clock pins were
not detached from the tree, and the clock wires were estimated with the platform's default
resistance. Timing was then read with ``scripts/report_endpoints.tcl`` in func mode at SS,
with propagated clocks and placement parasitics. Only the SS libraries were loaded, so the
hold figure below is at SS alone.

2. Results
----------

=====================================  ===================  ===================
Figure                                 Placement            After the tree
=====================================  ===================  ===================
Worst setup slack, func, SS (ps)       -1.4 (ideal clocks)  -33.3
Setup TNS, func, SS (ps)               -1.4                 -586.7
Failing setup endpoints, func          1                    46
Worst hold slack, func, SS (ps)        --                   +7.2
Hold buffers inserted                  --                   7,122
Cell area (um2)                        17,849               18,386
Step time                              --                   19 min 27 s
=====================================  ===================  ===================

The tree built one register tree of 3,682 sinks on ``core_clk`` and a branch behind each of
the 15 clock gates (for example 779 sinks behind the solver's gate and 512 behind each angle
lane's). The largest latency was 495.5 ps at ``u_angle[3]/valid_q[2]``, against 242.9 ps at
that lane's clock gate, so the gate's enable check carries 282.7 ps of skew. The worst
setup endpoints were in ``u_csr`` (-33.3 ps), ``u_solve`` (-28.1 ps, 36 endpoints) and
``u_acc`` (-15.8 ps).

In the flow's own mode, with ``scan_en`` free, repair stopped at -106.7 ps on ``scan_en``
paths into scan-enable pins (``u_csr/s_axil_arready/SE``), with 7,739 failing endpoints, and
at -176.9 ps on ``scan_out[3]``. Neither path exists in a sign-off mode: ``scan_en`` is a
constant in func mode and the clocks are at 10 ns in shift mode.

3. What follows
---------------

* The flow-mode SDC should not time ``scan_en`` and the scan ports at 1 ns, so that repair
  works on functional paths. Hold repair on the shift paths must stay.
* The SRAM clock pins should be hung on the register tree after it is built, and the
  clock wires estimated on M5, as the kit's notes advise, to cut the 495 ps latency.
* The clock gates' enable paths need their skew balanced, or the gates moved to the root of
  their branches.

4. Not checked
--------------

* Hold at FF, routing, extraction, and the shift mode.
