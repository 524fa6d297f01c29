.. ============================================================================
.. hold_margin.rst : input hold margin sized on the 1.2 routed database
.. ============================================================================

Input hold margin
=================

1. Method
---------

The flow-mode SDC sets every input's minimum delay 40 ps below the budget's 0, because the
platform's layer RC overstated input paths' hold slack by up to 49.5 ps at SS
(``runs/hold_ports.rst``). Release 2.0 replaces that RC with the project's fit
(``runs/hold_ports/rc_fit.txt``), and the margin is sized again here on the signed-off 1.2
database (``eco1/6_final.odb`` of the 1.2 build folder).

``scripts/hold_margin.tcl`` times one corner in one sign-off mode per session. It loads
sign-off's libraries, the routed database and the fitted RC, and writes the hold slack of
every hold endpoint three times: on the placement estimate (the flow's view after the clock
tree), on the global-route estimate (after global route) and on sign-off's SPEF for the
corner. The SDC is read with ``SIGNOFF_MODE`` set, so inputs keep the budget's 0, with
propagated clocks, the SDC's 5% OCV derates and OCV analysis as in sign-off. It is read again
after each change of parasitics, so ``at_mean_arrival`` picks the port reference on the
parasitics in use, as the flow does. The routed database still holds the global-route guides
on all 149,600 connected signal nets, so the global-route estimate was made on the signed-off
netlist and ``5_1_grt.odb`` was not needed.

The fitted RC was applied with these commands (resistance in kohm/um, capacitance in fF/um):

::

    set_layer_rc -layer M2 -resistance 0.03218 -capacitance 0.1574
    set_layer_rc -layer M3 -resistance 0.03254 -capacitance 0.1392
    set_layer_rc -layer M4 -resistance 0.01820 -capacitance 0.1717
    set_layer_rc -layer M5 -resistance 0.01447 -capacitance 0.0908
    set_layer_rc -layer M6 -resistance 0.01136 -capacitance 0.1503
    foreach via {V1 V2 V3 V4 V5 V6} { set_layer_rc -via $via -resistance 0.01449 }
    set_wire_rc -signal -h_resistance 0.02608 -h_capacitance 0.1619 -v_resistance 0.03177 -v_capacitance 0.1371
    set_wire_rc -clock -resistance 0.01447 -capacitance 0.0908

The placement estimate takes one RC per direction, so the signal values are the fit averaged
over each direction's routed length (M2, M4, M6 horizontal and M3, M5 vertical). The clock
uses M5, as ``flow/layer_rc.tcl`` does. M1 and M7 carry too little routing for the fit and keep
the platform's values, and the fit's via capacitance (0.0047 fF a via) has no place in
``set_layer_rc``.

``scripts/hold_margin.py`` joins the reports per endpoint. The difference is the estimate's
slack minus sign-off's slack, so a positive difference is an optimistic estimate. Each
endpoint is reported on its worst path. Separately, every endpoint reached from a data input
port is reported on its worst path from any input, since the SDC margin acts on those
paths alone.

2. Checks
---------

The join stops on any endpoint found in one report and not the other. The session's own
sign-off slack is also compared with the 1.2 sign-off record (``sta.tsv`` of each mode and
corner) and must agree within 0.01 ps. It agrees exactly at all four corners and modes, on
21,605 endpoints in func mode and 21,597 in shift mode, so the session reproduces sign-off.
Both checks were made to fail once: a report with one endpoint removed stopped the join, and
a sign-off slack moved by 1 ps stopped the comparison with the record.

3. Figures
----------

The differences in ps are listed below. Func and shift mode agree to 0.01 ps on every
maximum and percentile, because the same clock edges are checked and ``scan_en`` is constant
in both.

===================  ======  =============  =============  ========  ========
Estimate             Corner  Input max      Input p99.9    All max   All p99.9
===================  ======  =============  =============  ========  ========
placement (CTS)      SS      15.42          15.40          42.61     29.92
placement (CTS)      FF      12.87          12.62          33.23     22.84
global route         SS      17.67          17.31          31.98     22.22
global route         FF       9.73           9.31          18.87     16.08
===================  ======  =============  =============  ========  ========

The median difference over all endpoints is within 1.6 ps of zero in every case, so the fit
removes the mean error. The 660 input-port endpoints scatter by up to 17.7 ps. The worst
input paths after global route end in ``u_out/u_record_fifo`` (17.7 ps, estimate +147.8 ps,
sign-off +130.2 ps), and after the clock tree in ``u_csi_in`` (15.4 ps on ``tone_q[2]``).

The largest differences over all endpoints are on internal registers with ample slack
(``u_buf/write_low_q[53]``, 42.6 ps at SS on the placement estimate, signed off at
+223.0 ps). Endpoints that the estimate puts under 50 ps, which are the ones hold repair
works on, scatter much less (counts of func mode):

=================  ======  =========  ==========  ========
Estimate           Corner  Endpoints  p99.9       Max
=================  ======  =========  ==========  ========
placement (CTS)    SS      4,655       9.78       10.71
placement (CTS)    FF      16,281      8.80       16.22
global route       SS      4,362       6.77       10.27
global route       FF      15,716      7.47       10.81
=================  ======  =========  ==========  ========

The endpoint that signed off at +8.8 ps at FF in 1.2 (``u_seed/out_weight[12]``) has
+15.0 ps on the fitted placement estimate and +13.6 ps on the fitted global-route estimate,
a difference of 6.2 and 4.8 ps.

Per-endpoint listings with the worst 20 endpoints and their class are in
``hold_margin_<mode>_<corner>.txt``, and the summary in ``hold_margin_summary.txt``.

4. Margin
---------

The margin is the worst difference on input-port paths over both modes and both corners,
rounded up to the next ps:

====================  ==================  ===========
Stage                 Worst difference    Margin
====================  ==================  ===========
after CTS             15.42 ps (SS)       16 ps
after global route    17.67 ps (SS)       18 ps
====================  ==================  ===========

The flow reads one SDC at both stages, so ``in_min`` of the flow mode becomes -18 with the
fitted RC in place. This holds only with the fitted RC. On the platform's RC the 40 ps margin
stays. The flow's 15 ps ``HOLD_SLACK_MARGIN`` still applies on top and is not counted into the
figure above. Counted in, 3 ps would cover the input paths. The worst difference over all
endpoints after the clock tree (42.6 ps) exceeds ``HOLD_SLACK_MARGIN``, but only on endpoints
that the estimate puts above 50 ps. Under 50 ps the worst is 16.2 ps after the clock tree and
10.8 ps after global route, where the last repair is made.

5. Not covered
--------------

* The tree as built at CTS against the routed tree. Both estimates were made on the final
  placement and netlist, so the figures hold the wire-model error on the same tree. The
  change of clock arrivals from ``4_cts.odb`` to the route (detailed placement, hold buffers,
  antenna diodes, the ECO) was not measured.
* The TT corner, which the flow does not time.
* A flow run with the fitted RC. The hold buffers saved and sign-off timing on the first 2.0
  route remain to be checked.
