.. ============================================================================
.. integration.rst : datasheet for placing uhuru_sync in the SoC
.. ============================================================================

===============================
Uhuru-SYNC integration notes
===============================

The SoC holds three copies of ``uhuru_sync``, one per radio. This datasheet gives what the
top needs to place, supply, clock, time and test each copy. Figures marked with a run come
from the signed-off fourth routed pass (``runs/fourth_pass.rst``, sign-off run of ``make signoff``
on a clean checkout of ``7bb46f2``).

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
clock ports to the registers are given in the table below (fourth routed pass, sign-off figures
``clock_arrival_*``). The top balances its own registers that talk to the block against
these figures.

============  ==========  ==========  ==========
Clock         SS          TT          FF
============  ==========  ==========  ==========
``core_clk``  329.2 ps    246.5 ps    199.7 ps
``axi_clk``   323.4 ps    239.0 ps    188.7 ps
============  ==========  ==========  ==========

5. Port budgets
===============

Each budget is the part of the clock cycle that is outside the block, in both directions.
It counts from the clock's mean arrival at the block's registers (the register clock pin
nearest the mean, ``at_mean_arrival`` in ``flow/uhuru_sync.sdc``), not from the clock port.
The delivered SDC files give each budget as a number against the clock port (section 9). The top's
launching and capturing registers must therefore be balanced to the block's insertion delay
of section 4.

==========================================  ===========  ===========
Ports                                       Budget       Clock
==========================================  ===========  ===========
``s_axis_*`` in, ``s_axis_tready`` out      400 ps       ``core_clk``
``m_axis_*``, ``m_fit_*`` out and ready in  520 ps       ``core_clk``
``s_axil_*``                                900 ps       ``axi_clk``
``rst_n``                                   400 ps       ``core_clk``
``scan_in``, ``scan_out`` (shift mode)      2000 ps      ``core_clk`` at 10 ns
==========================================  ===========  ===========

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the block's sign-off, and every output
loads 5 fF. ``m_axis_tready`` and ``m_fit_tready`` are combinational into the block: they
reach the output FIFOs' pop logic before a flop, within the same 520 ps budget, and no output
port combinationally.

The Liberty models ``uhuru_sync_slow.lib`` and ``uhuru_sync_fast.lib`` are written in func
mode with propagated clocks and the final SPEF, without the input driver. Their arcs count
from the clock ports, so they include the block's insertion delay. A top that times with the
models needs no budget of its own; a top that times with budgets uses the table above.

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

``make views`` writes the views below into ``build/views`` from the signed-off database.

=========================  =============================================================
File                       View
=========================  =============================================================
``uhuru_sync.gds``         Layout
``uhuru_sync.lef``         Abstract: outline, pins, obstructions of section 2
``uhuru_sync_slow.lib``    Timing model, func mode, SS (0.63 V, 100 C)
``uhuru_sync_fast.lib``    Timing model, func mode, FF (0.77 V, 0 C)
``uhuru_sync.v``           Final netlist
``uhuru_sync.spef``        Parasitics of the routed block, one RC corner
``uhuru_sync_func.sdc``    Constraints, func mode: plain SDC in ps and fF
``uhuru_sync_shift.sdc``   Constraints, scan shift mode: plain SDC in ps and fF
=========================  =============================================================

The views of release 1.0 were built from the fourth routed pass and read back on a top with
one instance at SS and FF (``runs/views.rst`` section 9). The per-mode SDC files were built
and read back on the same database (``runs/views.rst`` section 10).

Constraints
-----------

Each SDC file is plain SDC that a top reads as delivered: no sourced file, no environment
variable, no Tcl variable. ``flow/view_sdc.tcl`` reads the routed block, its SPEF and
``flow/uhuru_sync.sdc`` in the mode, at SS and at FF, as sign-off reads them, and
``scripts/view_sdc.py`` writes the file. Each file holds:

* ``create_clock`` on ``core_clk`` and ``axi_clk`` (func 1000 and 2000 ps, shift 10,000 ps
  each), ideal, with the block's uncertainty (30 ps setup, 8 ps hold).
* ``set_case_analysis`` on ``scan_en``: 0 in func, 1 in shift.
* ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_L`` on every input and 5 fF on every output
  (section 5).
* One ``set_input_delay`` or ``set_output_delay`` number for each port, side and clock.

The port delays count from the clock edge at the block's clock port. Each is the budget of
section 5 plus (inputs) or minus (outputs) the clock arrival at the register clock pin
nearest the mean arrival, on the side that sign-off times: the late arrival for ``-max``, the
early arrival for ``-min``. The ``-max`` delays take that arrival at SS and the ``-min``
delays at FF, so setup at SS and hold at FF match sign-off's port budgets. Setup at FF and
hold at SS with these files are off by the difference of the two corners' arrivals
(118 to 144 ps on the 1.0 build; each file's header lists the arrivals and section 4 the
means): pessimistic at the inputs, optimistic at the outputs. A top that times those checks
adds that difference.

A top that reads the files with the Liberty models propagates its clocks: under ideal clocks
OpenSTA leaves a model's clock tree delay out of its arcs, while these delays count it in.

In shift mode, with the kit's Liberty, OpenSTA gives 6,595 ``core_clk`` registers no rising
clock arrival (``runs/views.rst`` section 10); the shift file's references and means are taken
from the other registers.

The files leave out the block's on-chip-variation derates and ``set_propagated_clock``;
the top sets its own. Func and shift carry no path exception: the block SDC's false paths and
fanout limit belong to the flow mode only.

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
differ at least in their header; they were not compared net by net.
