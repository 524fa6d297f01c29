.. ============================================================================
.. integration.rst : datasheet for placing uhuru_sync in the SoC
.. ============================================================================

===============================
Uhuru-SYNC integration notes
===============================

The SoC holds three copies of ``uhuru_sync``, one per radio. This datasheet gives what the
top needs to place, supply, clock, time and test each copy. Figures marked with a run come
from the signed-off fourth routed pass (``runs/fourth_pass.rst``, sign-off run of ``make signoff``
on a clean checkout of ``7bb46f2``) and the 1.2 views. Release 2.0 keeps the outline, pins,
placement rules, grid, clocks, budgets and views of this datasheet. Its figures will replace
these from the 2.0 release run; pass C's figures are in the README (workload power 73.7 mW,
IR drop 1.92%).

Releases 1.0, 1.1 and 1.2 compute a wrong joint slope, or declare a fit degenerate, when a
chain has exactly one weighted tone (``doc/specification.rst`` section 4.5; mended from 2.0 on).

1. Block summary
================

The block's main figures are given in the table below.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Die                            274.752 x 172.800 um (47,477.1 um2)
Core                           270.432 x 168.480 um at (2.160, 2.160) um
Macros                         8 ``fakeram_256x64``, inside the block
Signal layers used             M1 to M7
Supply pins                    VDD and VSS straps on M9
Clocks                         ``core_clk`` 1.0 GHz, ``axi_clk`` 500 MHz
Power on the workload, TT      83.2 mW
Static IR drop, worst rail     1.91% (13.3 mV)
=============================  ==================================================

2. Placement
============

Each copy is placed unmirrored (R0) at an x that is a multiple of 0.192 um. The block keeps
every third M7 track, counted from its west edge (tracks 0, 3, 6 ... at x = 0.192 k um), free
of its own shapes, and those tracks line up with the SoC's reserved M7 tracks only under that
placement. The SoC's radio sample buses may use every reserved track over the whole block.
The die width is 1,431 reserved-track groups of 0.192 um. A mirrored or rotated copy breaks
the alignment of the tracks and of the pins' edges, so only R0 is allowed.

The LEF abstract (section 9) blocks M1 to M6 over the whole block, M7 between the reserved
tracks (each stripe one M7 spacing clear of a reserved wire), and M8 at the block's straps.
The top must not route on M1 to M6 over the block, nor on M7 outside the reserved tracks.

Keep-outs are given in the table below.

============================  ===================================================
Keep-out                      Rule
============================  ===================================================
Top cells over the block      none; the block fills its die
Top routing M1 to M6          none over the block
Top routing M7                reserved tracks only (0.032 um wide, on track)
Top routing M8 and M9         the SoC grid of section 3 only
============================  ===================================================

Pins are on three edges. CSI in is on the west edge (M4), the corrected CSI and fit records
on the east edge (M4), and the AXI4-Lite port, clocks, reset and scan on the north edge (M5),
west of the SRAM columns. The south edge has no pins.

3. Power grid and IR drop
=========================

The block's supply pins are its M9 straps. The SoC grid on M8 and M9 is drawn inside the
block and must continue outside it on the same pitch and lines. The exact strap positions
are those of the LEF's M9 pins and M8 obstructions.

==================  ==========================================================
Layer               Grid inside the block
==================  ==========================================================
M8                  VDD and VSS straps 1.6 um wide, 10 um pitch
M9                  two straps 1.6 um wide per bump column, 4 um either side of
                    the column's centre
Bumps               columns 25 um apart alternating VDD and VSS (50 um per
                    rail), bumps 50 um apart along a column, VSS columns
                    staggered by 25 um, pattern centred on the die
==================  ==========================================================

The static drop inside the block is computed from bumps at that pitch, with 2.5 mW for each
SRAM while it is accessed. The block's share of the drop is 3% of the supply on each rail.
Drops of the levels add, so the top must hold its package, bump and top-grid drop to the
SoC's budget less 3% for each rail. The block's measured drop is below its share (1.91%), but
the top must not count on the difference, since the share is the block's limit.

4. Clocks
=========

``core_clk`` and ``axi_clk`` must come from one source with aligned rising edges, since paths
between them are timed in one ``core_clk`` cycle. The SoC's clock tree must deliver both to
the block's ports with the same latency. Inside the block, the mean insertion delays from the
clock ports to the registers are given in the table below: the mean over all registers of
each register's early and late arrival midway (the mean that sign-off counts budgets from),
and the means of the early and the late arrivals alone, with the block's 5% on-chip-variation
derates. Figures of ``make views`` on the release 1.1 database (``runs/views_1_2.rst``
section 3); func and shift give the same figures. The top balances its own registers that
talk to the block against these figures.

============  ======  ================  ================  ==========================
Clock         Corner  Mean (midway)     Early / late      Registers
============  ======  ================  ================  ==========================
``core_clk``  SS      329.5 ps          306.1 / 352.8 ps  10,276
``core_clk``  FF      199.8 ps          186.2 / 213.5 ps  10,276
``axi_clk``   SS      323.4 ps          303.3 / 343.4 ps  104
``axi_clk``   FF      188.5 ps          177.2 / 199.8 ps  104
============  ======  ================  ================  ==========================

At TT, sign-off's figures of the fourth routed pass were 246.5 ps (``core_clk``) and 239.0 ps
(``axi_clk``); no view is written at TT.

5. Port budgets
===============

Each budget is the part of the clock cycle that is outside the block, in both directions.
It counts from the clock's mean arrival at the block's registers, not from the clock port.
The delivered SDC files state each budget as it stands below, against one named register
clock pin of each clock whose arrival lies at the mean (section 9); the numbers are the same
at every corner. The top's launching and capturing registers must be balanced to the
block's insertion delay of section 4.

==========================================  ===========  ===========  ===========
Ports                                       ``-max``     ``-min``     Clock
==========================================  ===========  ===========  ===========
``s_axis_*`` in, ``s_axis_tready`` out      400 ps       0 ps         ``core_clk``
``m_axis_*``, ``m_fit_*`` out and ready in  520 ps       0 ps         ``core_clk``
``s_axil_*``                                900 ps       0 ps         ``axi_clk``
``rst_n``                                   400 ps       0 ps         ``core_clk``
``scan_in``, ``scan_out`` in func mode      200 ps       0 ps         ``core_clk``
``scan_in``, ``scan_out`` in shift mode     2000 ps      0 ps         ``core_clk`` at 10 ns
==========================================  ===========  ===========  ===========

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the block's sign-off, and every output
loads 5 fF. ``m_axis_tready`` and ``m_fit_tready`` are combinational into the block: they
reach the output FIFOs' pop logic before a flop, within the same 520 ps budget, and no output
port combinationally.

A top that times the block through its Liberty models (section 9) has no register pin to
refer to. It gives each port delay against the ideal clock edge at the block's clock pin,
from the figures of section 4 at that corner: inputs budget plus the mean insertion, outputs
budget minus the mean insertion. For example, at SS a CSI input has ``-max`` 729.5 ps
(400 + 329.5) and ``-min`` 329.5 ps, a CSI output ``-max`` 190.5 ps (520 - 329.5) and
``-min`` -329.5 ps. ``scripts/model_top_sdc.py`` writes these files
(``readback/model_top_MODE_CORNER.sdc`` in the views folder). Section 9 says how far such a
top's results lie from the block's sign-off.

6. Reset
========

``rst_n`` is synchronous to ``core_clk`` and registered once in each domain. It must be
held low for at least 4 ``axi_clk`` cycles (8 ``core_clk`` cycles) and must arrive within its
400 ps budget. No port accepts a transfer while the logic behind it is in reset
(``doc/specification.rst`` section 7).

7. Test
=======

The scan chains are entered on ``scan_in[7:0]`` and leave on ``scan_out[7:0]`` with
``scan_en`` high, at up to 100 MHz. The eight chains hold 1,297 or 1,298 flops each (10,380 in
all). The ``axi_clk`` flops form one segment at the end of one chain, behind a lockup latch
on the last ``core_clk`` flop's clock. The chains are inverting, since the kit's scan flop
has only an inverted output. ``scan_en`` must be low in functional mode and held for the
whole shift.

8. Power
========

Power on the bench's workload run at TT is given in the table below (fourth routed pass, sign-off
``power``). The SRAM figure uses 2.5 mW for each SRAM while it is accessed; it is an
estimate, since the SRAM model is an abstract.

=====================  ==========
Part                   Power
=====================  ==========
Total                  83.2 mW
SRAMs                  29.4 mW
Clock network          11.5 mW
Leakage                1.4 mW
=====================  ==========

9. Views
========

``make views`` (``flow/views_all.sh``) writes the views below into ``build/views`` from the
ECO 1 database of release 1.1 and reads them back. It needs the sign-off run of the same
build (``build/signoff/uhuru_sync_eco1``), whose timing the flat read-back is judged against.

===============================  ===========================================================
File                             View
===============================  ===========================================================
``uhuru_sync.gds``               Layout
``uhuru_sync.lef``               Abstract: outline, pins, obstructions of section 2
``uhuru_sync_func_slow.lib``     Timing model, func mode, SS (0.63 V, 100 C)
``uhuru_sync_func_fast.lib``     Timing model, func mode, FF (0.77 V, 0 C)
``uhuru_sync_shift_slow.lib``    Timing model, scan shift mode, SS
``uhuru_sync_shift_fast.lib``    Timing model, scan shift mode, FF
``uhuru_sync.v``                 Final netlist
``uhuru_sync.spef``              Parasitics of the routed block, one RC corner
``uhuru_sync_func.sdc``          Constraints, func mode: plain SDC in ps and fF
``uhuru_sync_shift.sdc``         Constraints, scan shift mode: plain SDC in ps and fF
``readback/model_top_*.sdc``     Top constraints for the models, per mode and corner
===============================  ===========================================================

Constraints
-----------

Each SDC file is plain SDC that a top reads as delivered: no sourced file, no environment
variable, no Tcl variable, and no number that depends on the corner. ``flow/view_sdc.tcl``
reads the routed block, its SPEF and ``flow/uhuru_sync.sdc`` in each mode at SS and at FF,
as sign-off reads them, and writes each register's early and late clock arrival;
``scripts/view_sdc.py`` writes both files. Each file holds:

* ``create_clock`` on ``core_clk`` and ``axi_clk`` (func 1000 and 2000 ps, shift 10,000 ps
  each), with the block's uncertainty (30 ps setup, 8 ps hold).
* ``set_case_analysis`` on ``scan_en``: 0 in func, 1 in shift; in shift, ``set_logic_dc`` on
  the SE pins of every clock gate (15 in 1.2, 42 in 2.0; below).
* ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_L`` on every input and 5 fF on every output
  (section 5).
* The budgets of section 5 as ``set_input_delay`` and ``set_output_delay``, each with
  ``-reference_pin`` on the register clock pin of its clock below.

Sign-off counts budgets from the mean clock arrival at the registers. OpenSTA times a delay
with a reference pin from that pin's late arrival for ``-max`` and its early arrival for
``-min``. The reference pin of each clock is therefore the register whose early and late
arrivals lie nearest the means of all registers' early and late arrivals, at the worst of
func and shift, SS and FF. It is the same pin at every corner and in both files. Its
offsets (``runs/views_1_2.rst`` section 3):

============  ==============================================  ==============  ==============
Clock         Reference pin                                   SS early/late   FF early/late
============  ==============================================  ==============  ==============
``core_clk``  ``u_csi_in/beat_data[51]$_DFF_P_/CLK``          +1.0 / -1.2 ps  +1.1 / +0.3 ps
``axi_clk``   ``u_csr/s_axil_rdata[13]$_SDFFCE_PN0P_/CLK``    +0.1 / +0.0 ps  -0.1 / -0.1 ps
============  ==============================================  ==============  ==============

Its midway arrival lies -0.1 ps (SS) and +0.7 ps (FF) from the ``core_clk`` mean, and +0.1
and -0.1 ps from the ``axi_clk`` mean. A top reads the files with propagated clocks: the
delays then count from the pin's arrival in the top's own timing of the block, at whatever
latency the top's tree gives the clock ports.

The files leave out the block's on-chip-variation derates (5% early and late on cells and
nets, 10% on the SRAM, which has one Liberty view) and ``set_propagated_clock``; the top sets
its own. Func and shift carry no path exception: the block SDC's false paths and fanout
limit belong to the flow mode only.

Shift mode and the clock gates
------------------------------

In shift mode every scan flop takes SI and every clock gate is open: ``scan_en`` is 1, and it
reaches the SE pin of each of the 15 ``ICGx1_ASAP7_75t_L`` clock gates. With the kit's
Liberty, OpenSTA then gives the gated registers no rising clock: in the 1.1 read-back 6,595
``core_clk`` registers had none (6,603 with the delivered netlist in plain OpenSTA,
``runs/views_1_2.rst`` section 2).

The cause lies in the kit's Liberty and in how OpenSTA reads it. The ``CLK`` to ``GCLK``
timing of ``ICGx*`` has three groups: a ``cell_rise`` group with no ``when``, and two
``combinational_fall`` groups with ``when : "(ENA) + (!ENA * SE)"`` and
``when : "(!ENA * !SE)"``. OpenSTA treats a group without a condition, between pins that
also have conditional groups, as the default arc, and disables it when another group's
condition evaluates to 1. With SE at 1, ``ENA + !ENA*SE`` is 1, so the rise arc is disabled
by the constant and only the fall arc of that condition stays: a rising clock at ``CLK``
reaches no register behind the gate. OpenSTA's own report of one gate (``report_edges`` in
plain ``sta``, shift mode):

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 17.09:18.98
     v -> v 17.11:18.73
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 17.25:18.88
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 17.11:18.73

``report_disabled_edges`` names the setting: ``u_icg CLK GCLK constant SE=1``.

What a top must set: the clock gates' SE pins stay X for timing while ``scan_en`` is 1,

.. code-block:: tcl

   set_logic_dc [get_pins {g_angle[0].u_angle/u_clock_gate/u_icg/SE ...}]

with the 15 pins that ``uhuru_sync_shift.sdc`` lists. No condition then evaluates to 1, the
rise arc stays, and every register has a rising clock arrival: 0 of 10,380 in the shift
read-backs at SS and FF (``runs/views_1_2.rst`` section 4). OpenSTA reports the setting with
``Warning 1521: propagated logic value 1 differs from constraint value of X`` on those pins.
The block's sign-off times these registers by its own means. The kit's files are not edited
or copied.

Timing models
-------------

``flow/views.tcl`` writes one model per mode and corner, each in a session of its own (with
several corners loaded, the fast view takes the slow clock-to-output). The session reads the
final SPEF and the block SDC with propagated clocks and its derates, without the input driver
(a model counts the driver's delay into every arc), and stops if any register lacks a rising
clock arrival. The func models hold ``scan_en`` at 0 and have no ``scan_en`` arc. The shift
models leave ``scan_en`` free, with the clock gates' SE pins at X as above, so they carry the
setup and hold arcs of ``scan_in`` to the chain heads, the clock-to-output arcs of the chain
tails to ``scan_out`` and the setup and hold arcs of ``scan_en`` against both clocks, at the
10 ns shift clock. The arcs count from the clock pins, so they include the block's insertion
delay; a top propagates its clocks, since under ideal clocks OpenSTA leaves a model's clock
tree delay out of its arcs.

``write_timing_model`` leaves the session's on-chip-variation derates out of the model: the
models written with and without ``set_timing_derate`` are the same (``runs/views_1_2.rst``
section 6). A top that times through the models therefore sees the block without its 5%
derates, and with the budgets counted from the mean rather than from the reference pin's
late or early arrival. At the inputs the model read-back is 25 to 58 ps more optimistic than
the flat one; at the outputs it lies from -6 to +28 ps from it. A top that needs sign-off's
margin at the ports reads the block flat (netlist, SPEF, SDC) or keeps that margin itself.
This miss is listed in ``signoff/pending`` (``views:judge_model_*``).

Read-backs
----------

``make views`` runs two read-backs, each in func and shift at SS and FF, and
``scripts/readback_judge.py`` judges every check they report:

* Flat (``scripts/readback_flat.tcl``, plain ``sta``): the kit's and the SRAM's Liberty at the
  corner, ``uhuru_sync.v``, ``uhuru_sync.spef`` and the delivered SDC, with propagated clocks
  and the block's derates set in the session. It counts the registers without a rising clock
  arrival (must be 0) and reports, for each port group (CSI input, CSI ready output,
  corrected CSI and fit-record outputs, ready inputs, AXI4-Lite in and out, reset, scan in
  and out), the worst setup and hold slack over all the group's paths (must be at least 0)
  and the worst of the paths that are the worst at their endpoint, which is what sign-off's
  per-endpoint record shows. That figure must lie within the reference pin's early or late
  offset plus 2 ps of sign-off's of the same run, on either side.
* Model (``scripts/views_check.tcl``): a top with one ``uhuru_sync`` instance reads the LEF
  and the Liberty model, places the instance and checks outline and pins, then times each
  port group with the top SDC of ``scripts/model_top_sdc.py`` (section 5). In shift mode
  ``scan_en`` is free there with the scan ports' 2000 ps budget. Every slack must be at least
  0 and lie within a tolerance of the flat slack of the same group: half the spread of the
  mean early and late arrival (section 4), the reference pin's offset, 2 ps, and 3 ps for
  the model's tables (25.1 to 29.5 ps at SS, 16.4 to 19.7 ps at FF).

Parasitics
----------

There is one SPEF, ``uhuru_sync.spef``, the flow's extraction of the routed block. The kit
provides one extraction rule file, ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``, with
one density model (``DensityRate 1 0``, ``DensityModel 0``); the platform has no other rule
file for a minimum or maximum RC corner (``setRC.tcl`` holds the layer RC of the flow's
estimates). The flow's final report extracted with that file
(``6_report.log``: ``RCX-0435``, process corner ``X`` with model index 0).

Sign-off extracts afresh. Its ``timing`` help says slow is timed with maximum RC and fast
with minimum RC, and that ASAP7 has one set. Its run on the fourth pass
(``build/signoff/uhuru_sync/parasitics``) holds one extraction script, ``SS.tcl``, which reads
``rcx_patterns.rules`` with model index 0 after setting the via resistances of ``V1`` to
``V9``; ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file byte for byte (``cmp``).
The timing sessions of func and shift at SS read ``SS.spef`` and those at FF read
``FF.spef`` (``timing/MODE/CORNER/sta.tcl``). The slow and fast timing of sign-off therefore
used one RC, the nominal set of ``rcx_patterns.rules``. The delivered SPEF and sign-off's
differ at least in their header; they were not compared net by net. Timed with the delivered
SPEF, the flat read-back's port-group slacks lie within 0.1 ps of sign-off's at the
``axi_clk`` groups, whose reference pin lies within 0.1 ps of the means
(``runs/views_1_2.rst`` section 4).
