.. ============================================================================
.. hold_ports.rst : hold at the input ports, flow against sign-off
.. ============================================================================

Hold at the input ports
=======================

1. Miss
-------

The second routed pass (flow of ``f1dcda3``, sign-off run ``full2``) missed hold on one
endpoint in both modes. The flow's last repair, after global route, held every path to a
15 ps margin, and its view of this path was much better still.

::

    sign-off full2, func SS:  scan_in[4] -> port_buffer_scan_in_4 -> u_counters/degenerate_count[9]/SI
                              -0.0105 slack (VIOLATED)
    flow, 5_1_grt.odb, SS:    same path  +50.28 ps (reference picked before parasitics)
                                         +38.79 ps (reference picked after parasitics)

2. Diagnosis
------------

``scripts/port_hold.tcl`` (``flow/run.sh port_hold``) reports the worst hold path from
every input port at SS and FF, on global-route estimates or on a SPEF. It was run on the
second pass's ``5_1_grt.odb`` and on sign-off's ``final.odb`` with sign-off's extraction
(``runs/hold_ports/second_pass_grt.rpt``, ``second_pass_final.rpt``).

Two causes account for the gap on ``scan_in[4]`` at SS.

* Port reference. ``at_mean_arrival`` picks the register nearest the mean clock arrival at
  the time the SDC is read. ``flow/cts_post.tcl`` and ``flow/useful_skew.tcl`` read the SDC
  before they estimated parasitics, so the reference was picked on arrivals without wires.
  Picked after the estimate, the same path has 11.5 ps less slack (50.3 to 38.8 ps).
* Long edge net. The chain's first flop sits 115 um from the port buffer, along the top
  row. The flow's layer RC (the platform's ``setRC.tcl``) gives that net 22.6 fF and a
  52.0 ps wire delay with a 196.6 ps slew at the SI pin. The extraction gives 9.9 fF,
  18.5 ps and 78.0 ps. With the buffer's own delay, the data path is 99.3 ps on the
  estimate and 52.0 ps extracted: 47.3 ps of the gap.

Clock arrivals are later on the estimate than extracted (reference 358.3 ps against
314.2 ps), but both clock paths move together and that part cancels.

The same comparison over all 169 input ports (worst path of each, GRT estimate against
extraction, with the reference picked after parasitics on both):

======================  ===========  ===========  ===========  ===========
Port                    GRT SS (ps)  final SS     GRT FF       final FF
======================  ===========  ===========  ===========  ===========
``scan_in[4]``          +38.79       -10.72       +36.13       -6.68
``rst_n``               +38.57       +0.09        +24.30       +1.93
``s_axis_tdata[60]``    +28.49       +15.91       +17.68       +9.09
``scan_in[5]``          +29.29       +21.32       +17.28       +9.95
median gap              -0.6                      -1.4
======================  ===========  ===========  ===========  ===========

The median port path agrees within 1.4 ps. The outliers are long nets: ``rst_n`` reaches
``u_axi_reset`` through ``input30`` and is captured by ``axi_clk``, whose balance chain is
cell delay, while the reference is on ``core_clk``, whose estimate is 44 ps slow at the
reference. The gap there is 38.5 ps at SS.

``scripts/rc_fit.py`` fits per-layer capacitance and resistance to sign-off's extraction
over all 150,991 routed signal nets of the second pass (``runs/hold_ports/rc_fit.txt``):

=====  ===============  ===============  ================  ================
Layer  C flow (fF/um)   C fit (fF/um)    R flow (ohm/um)   R fit (ohm/um)
=====  ===============  ===============  ================  ================
M2     0.185            0.157            46.2              32.2
M3     0.154            0.139            36.3              32.5
M4     0.189            0.172            20.3              18.2
M5     0.172            0.091            19.3              14.5
M6     0.176            0.150            11.9              11.4
=====  ===============  ===============  ================  ================

On average the flow's model is 10 to 18% high in capacitance on M2 to M4 and up to 43% high
in resistance on M2. An isolated net along the die edge has about half the average
capacitance (``port_net_scan_in_4``: 0.082 fF/um on M2). For internal hold paths, which
are short, the error is small; for long input nets it is large and on the unsafe side.

3. Fix
------

* ``flow/cts_post.tcl`` and ``flow/useful_skew.tcl`` estimate parasitics before each
  ``read_sdc``, so the port reference is picked as sign-off picks it.
* The flow-mode SDC holds every input's minimum delay 40 ps below the budget's 0, which
  covers the largest measured gap (49.5 ps at SS, with the flow's 15 ps hold margin).
  Sign-off modes keep 0. ``scan_en`` keeps 0 in the flow, since sign-off holds it constant.

Not done on this attempt: replacing the platform's layer RC with the fit. It would move every
estimate in the flow, the ``axi_clk`` balance offset of ``flow/clock_balance.tcl`` and the
slew margin, which were set against the present model. It is the next attempt if the port
margin does not hold.

4. Result
---------

Third routed pass (clean clone of ``3a9ce2b``, ``runs/third_pass.rst``): hold passes at every
corner in both modes, worst +26.8 ps at SS and +6.8 ps at FF. The worst input-port path is
now ``rst_n`` at +72.3 ps at SS on sign-off's extraction, and ``scan_in[4]`` is no longer
among the worst (``runs/hold_ports/third_pass_final.rpt``). The 40 ps margin buys more than
the gap needs on most ports; the hold buffers it adds were not counted separately.
