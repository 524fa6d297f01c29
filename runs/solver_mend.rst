.. ============================================================================
.. solver_mend.rst : one-tone chain solver mend and ECO hold guard
.. ============================================================================

Solver mend and timing ECO hold guard
=====================================

This record covers two faults of the laid-out design, mended together, and the layout run
that carries both mends (pass C of 2.0).

1. Solver slope with a one-tone chain
-------------------------------------

1.1 Fault
~~~~~~~~~

A chain with exactly one weighted tone has D = 0 and Nc = 0. ``norm32(0)`` returned exponent 0,
so its zero terms entered the alignment of specification 4.5 step 4 with exponent
2 - n(S0). That exponent could exceed the exponents of chains that carry few tones, whose terms
were then shifted right to it and mostly truncated away. The model (``norm32`` and
``align_sum``) and the RTL (``rtl/fit_solve.sv``: ``term_exponent`` gives 0 for a zero value, and
``y_max`` and ``x_max`` were taken over every active chain) had the same arithmetic, so the
locked bench could not see it. Releases 1.0, 1.1 and 1.2 and the 2.0 development build of
``1d97305`` carry the fault.

The table below gives the slope of the model before the mend on the measurement of the fault
report: after a flat 16-beat measurement of the same session (slope 0), chain 0 with amplitude
700 on tones 3 and 4 (phases theta and theta + 100 units) and chain 1 with amplitude 700 on
tone 6, 8 beats, default settings. "Exact" is seed_int + sum(Nc/S0) / sum(D/S0) of the same
sums, in units a tone.

========  ==============  ==============  =====================
theta     Before (model)  After (model)   Exact quotient
========  ==============  ==============  =====================
0         143.666         107.999         108.000
1234      108.999         81.999          82.000
5000      135.666         101.999         102.000
20000     127.666         95.999          96.000
33000     120.999         90.999          91.000
40000     147.666         110.999         111.000
60001     135.666         101.999         102.000
========  ==============  ==============  =====================

1.2 Mend
~~~~~~~~

A zero term never sets the alignment exponent. The model's ``align_sum`` takes the largest
exponent over the non-zero terms only (an all-zero sum is 0). The RTL takes ``y_max`` and
``x_max`` over the active chains whose term is not zero (``max_counted``). A zero term still
passes through the accumulation and adds 0. When every X term is zero, ``x_max`` stays at its
start value -128, and the quotient is 0 whatever the shift. Specification 4.5 steps 2 and 4 say
the same.

The mend leaves every vector of the locked bench unchanged: ``model/gen_vectors.py --check``
passes, so ``tb/`` is as the lock holds it.

1.3 Tests
~~~~~~~~~

``model/test_model.py`` test ``single_tone_chain`` holds ``solve()``'s slope to the exact quotient
of the same sums, within 2^-10 units a tone plus 2^-15 of the residual slope (the reciprocals'
error of 2^-17.8 and the 31-bit truncations). Its 76 measurements are: the seven of the table
above through the model's front end; FADE_THRESH 1, 2 and 3 with a session slope of 0, the
reference chain on two adjacent tones 100 units apart and each other chain on one tone with
weights (63, 2, 3), (63, 5, 4) and (3, 3, 3); and 60 low-SNR measurements of 300 to 512 tones in
which every chain is weighted on 2 to 4 adjacent tones and one chain on a single tone. Two of
these have a Y sum of 0 and are not judged: neither is seeded, the seed is found on the
reference chain's second tone, so that chain keeps one weighted tone, and every other chain's
tones lie before it; the test requires 60 judged. Result on the mended model:
74 judged, worst 0.354 of the bound. On a copy of the model with the old ``align_sum`` the test
fails: a fit with a positive Y sum is declared degenerate (the FADE_THRESH cases).

The ``fit_solve`` unit bench (``tests/unit/fit_solve``) leads with 56 vectors with a one-tone
chain, built from the model's tracker on the same three kinds of measurement (7, 9 and 40). Its
generator holds the model's slope of each to the exact quotient with the same bound and stops
otherwise. The bench compares the RTL with the model cycle by cycle and bit for bit. On the
mended RTL: 2,256 vectors passed. On the RTL of ``853e908`` (before the mend), built with the
same bench and vectors, it stops at vector 0: slope ``0x23eaa`` (143.67 units a tone) against
``0x1afff`` (107.999).

The function checks of sign-off on the mended RTL (``signoff run signoff/uhuru_sync.toml --only
lock,design,bench,coverage,mutants``): lock, design, bench (11 runs), coverage 99.37% of lines
and 98.51% of branches, mutants 29 of 30 and 20 of 20 in control, each as before the mend.

2. Timing ECO stage's hold guard
--------------------------------

2.1 Fault
~~~~~~~~~

Specification section 7 said that a swap taking hold below 5 ps at either corner is undone. In
``flow/eco_timing.tcl`` of ``38b21b0`` only the setup loop tested hold and swapped back. The slew
loop swapped each listed pin's driver and the drivers of its inputs with no test; the session
read the SDC in func mode only, so a swap that sped up a cell on a shift-mode hold path was not
seen; and the final hold went into a log line only, the database being written whatever it was.

2.2 Mend
~~~~~~~~

The stage now runs three passes, each on a fresh read of the routed database
(``6_1_fill_route.odb``) with ``6_final.spef`` at SS and FF:

* ``swap``: func mode. Each cell on a path with less than 10 ps of setup slack is one swap; each
  slew pin's driver with the drivers of its inputs is one swap. A swap is undone when the worst
  hold over both corners falls below the floor: 5 ps, or the hold before the pass where lower.
* ``shift``: shift mode, with ``scan_en`` free and the clock gates' SE pins at X as in the shift
  timing views (with SE at 1 OpenSTA passes no rising edge through the kit's ICG cells). The
  swaps kept by ``swap`` are applied again one at a time under the same test. The session also
  keeps the flow-mode input delay of ``scan_en`` from the database's SDC, so paths from that
  port are timed too; they can only undo more swaps than sign-off's shift mode would need.
* ``final``: func mode. The swaps kept in both modes are applied, and only this pass writes
  ``6_1_fill.odb``.

A pass whose hold at its end is below its floor stops the stage with ``FLW-0965``, and no
database is written. ``UHURU_ECO_HOLD_FLOOR`` replaces the floor and ``UHURU_ECO_PASSES`` runs a
subset of the passes; both serve the negative test below only.

2.3 Runs
~~~~~~~~

On the routed database of pass C (section 3), ``flow/run.sh eco_timing`` at 8 threads
(``runs/solver_mend/eco_timing_passes.txt``, swaps in ``runs/solver_mend/eco_timing.rpt``):

======  =====  ===========================  ===============  ===============  =======
Pass    Mode   Setup WNS before, after      Hold WNS         Swaps kept       Undone
======  =====  ===========================  ===============  ===============  =======
swap    func   -9.1 ps, +17.1 ps            +7.9 ps          52 cells         0
shift   shift  +4,828.5 ps (10 ns clock)    +7.9 ps          52 cells         0
final   func   -9.1 ps, +17.1 ps            +7.9 ps          52 cells         --
======  =====  ===========================  ===============  ===============  =======

The figures are the flow's own view (OpenSTA on the final report's extraction). No pin came
within 20 ps of the slew limit in that view, so the slew loop swapped nothing.

The guard was run twice on a bad input: a floor of 8.0 ps, above the database's 7.9 ps, in a
folder of its own (``FLOW_VARIANT=eco_guard``, links to the routed database, the SDC and the
SPEF of pass C):

* every pass (``runs/solver_mend/eco_guard_negative_swap.txt``): all 52 swaps of the setup loop
  were undone (``FLW-0964``), and the ``swap`` pass stopped with ``FLW-0965``, exit status 2;
* the ``shift`` pass alone on the kept swaps of pass C
  (``runs/solver_mend/eco_guard_negative_shift.txt``): all 52 were undone in shift mode and the
  pass stopped with ``FLW-0965``, exit status 2.

Not run: a bad input on which the slew loop's group is undone (no pin of pass C is within
20 ps of the limit in the flow's view), and one on which only the ``final`` pass fails.

3. Layout run with both mends (pass C)
--------------------------------------

3.1 Run
~~~~~~~

Pass C laid the block out once from commit ``35ecfbd`` (the solver mend) with the flow of
``853e908`` in the project's build folder (``build/``, empty at the start): the steps of ``make
route`` up to detailed routing (``make flow``, then ``flow/run.sh grt``, ``skew`` and ``finish`` at
12 threads), then the timing ECO stage of ``107d524`` (section 2.3) at 8 threads. The flow files
of the two commits differ in ``flow/eco_timing.tcl`` and ``flow/run.sh``'s ``eco_timing`` stage
only, which run after detailed routing. It was not a release run: the build was not a clean
clone, and the negative tests of section 2.3 and ``make measure`` ran beside sign-off. The outer
``make flow`` stopped once after placement, because ``flow/run.sh`` was edited while it ran; it
was started again and resumed at the report step, every database up to ``3_place.odb`` being up
to date.

The flow's figures by stage are given in the table below (OpenSTA, SS, func mode; "flow" is
the flow's own view).

=================  ==========  ====================================  ==============================
Stage              Time        Setup                                 Other
=================  ==========  ====================================  ==============================
synthesis          about 2 m   --                                    123,910 cells, 15,597.7 um2
placement          about 8 m   +18.6 ps, TNS 0 (ideal clocks)        16,107.2 um2, SLVT 23.8%
clock tree         4 m 53 s    +2.0 -> +16.5 ps (flow), hold +15     2,104 hold buffers
global route       8 m 39 s    -26.3 -> +10.7 ps (flow)              overflow 0, 154 hold buffers
useful skew        --          4 registers below 5 ps, 4 buffers     --
detailed route     55 m 12 s   --                                    0 violations, 43.9 GB peak
timing ECO         about 7 m   -9.1 -> +17.1 ps (flow)               52 cells to SLVT
=================  ==========  ====================================  ==============================

The flow's times are from its logs (``build/flow/logs/asap7/uhuru_sync/base``), and the
synthesis and placement times are read off the console log's clock lines. The whole run to the
routed database took 1 h 38 min (09:39 to 11:16, with the restart), and the timing ECO stage
with its final report (7 m 26 s) and GDS 15 min.

3.2 Sign-off
~~~~~~~~~~~~

``signoff run signoff/uhuru_sync.toml -j 8 --record`` on that build: **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable), 25 min
(``runs/solver_mend/signoff.log``; figures in ``runs/signoff.csv``, rows ``uhuru_sync``; worst
paths in ``runs/worst_paths_2_0_c.txt``). The figures are given in the table below beside the
2.0 development run of ``1d97305`` (``runs/recovery.rst`` section 4), which had the fault.

==================================  =========================  =========================
Figure                              Development run (dev)      Pass C
==================================  =========================  =========================
Power on the workload, TT           73.66 mW                   73.71 mW
Cell area                           16,688.5 um2               16,680.2 um2
Placed cells, synthesised cells     125,644, 123,904           125,530, 123,910
Hold cells                          2,324 (232 um2)            2,258 (226 um2)
Setup SS / TT / FF, func            +8.5 / +132.1 / +198.8     +16.2 / +136.2 / +185.8 ps
Hold SS / TT / FF, both modes       +33.5 / +21.1 / +12.0      +33.1 / +18.4 / +7.8 ps
Worst slew at SS                    319.0 ps                   263.1 ps (limit 320)
``core_clk`` skew, clock slew       49.8, 43.3 ps              59.3, 54.5 ps
Port skew                           15.6 ps                    18.2 ps
Static IR drop                      1.96%                      1.92% (13.4 mV)
DRC judged (stock markers)          0 (48,846)                 0 (48,987)
LVS, equivalence, gatesim           pass                       pass, pass, 22 of 22
Coverage, mutants                   99.37 / 98.51%, 29/30      99.37 / 98.51%, 29/30
==================================  =========================  =========================

The worst setup path at SS starts at ``u_solve/step[0]`` and ends at ``u_solve/x_max[5]``, the
register that the mend changed. The worst hold path at FF (+7.8 ps) runs from
``u_seed/out_angle[43]`` into ``u_track[2]/start_angle[11]``, a flop behind the tracker's start
gate: the gated branch is about 30 ps later than the launching leaf, and the hold repair's
15 ps margin in the flow's estimate came out as 7.8 ps at sign-off. The flow's view after the
timing ECO gave 7.9 ps.

``make -o route measure VARIANT=base`` on that build: pass (``runs/solver_mend/measure.log``):
utilisation 49.3%, densest 20 um window 57.9%, SLVT 23.2%, 0 shapes on the reserved M7 tracks
(5,082 M7 wires), eight chains of 1,297 and 1,298 flops and the scan flush, the four-state reset
on both netlists, ``axi_clk`` mean insertion +16.1 ps at SS and +6.1 ps at FF from
``core_clk``'s (limit 25 ps).

The power groups of ``scripts/recovery_breakdown.py build --signoff uhuru_sync --measure measure
--variant base --prefix pass_c_2_0`` (``runs/recovery/pass_c_2_0_*.txt``) are 8.5 mW clock
network, 12.8 mW registers, 22.5 mW combinational, 28.4 mW SRAMs and 1.4 mW leakage.

Not run on pass C: ``signoff run signoff/uhuru_sync.toml --release``. ``make views`` ran and
failed (section 3.4).

3.3 Layout
~~~~~~~~~~

``runs/route_layout_2_0_c.png`` is the routing view that the flow's final report wrote after the
timing ECO (``final_routing.webp.png``), reduced to 1,200 pixels wide with ImageMagick's
``convert``.

3.4 Views
~~~~~~~~~

``make -o route views`` on pass C (``runs/solver_mend/views/views.log``) failed. The LEF's M7
check passed (0 shapes on reserved tracks), every register has a rising clock arrival in each
session, and the flat read-back passed at SS in both modes. At FF the flat read-back missed its
tolerance (the reference pin offset plus 2 ps) on two groups in both modes, the read-back being
more optimistic than sign-off:

=========  =====  ==================  ===================  ===========  =========
Group      Check  Read-back (func)    Sign-off (func)      Difference   Tolerance
=========  =====  ==================  ===================  ===========  =========
axil_in    setup  +776.2 ps           +774.2 ps            +2.0 ps      2.0 ps
dma_ready  setup  +189.1 ps           +185.8 ps            +3.4 ps      3.1 ps
=========  =====  ==================  ===================  ===========  =========

The ``dma_ready`` figure is the path from ``m_axis_tready`` to
``u_out/u_tone_fifo/tail_data_q[87]`` in both. The delivered SPEF is the flow's final extraction
(``6_final.spef``), and sign-off reads its own export (``parasitics/FF.spef``, of another
size); that difference was not traced, and the cause of the miss is not established. On the
development run the same groups differed by +1.0 and +0.8 ps. The model read-back against the
flat one stays a listed miss (``signoff/pending``): -4.9 to +63.2 ps at SS and -5.5 to
+36.6 ps at FF over the groups.
