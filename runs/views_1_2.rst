.. ============================================================================
.. views_1_2.rst : hand-off views of release 1.2 and their read-backs
.. ============================================================================

Views 1.2: corner-independent SDC, shift models, judged read-backs
==================================================================

1. What was run
---------------

Two builds. The scripts were written and first run on a development build of the release
1.1 database (ECO 1, routed by the 1.1 release run; its sign-off run
``build/signoff/uhuru_sync_eco1`` of that build). The release run of 1.2 (H-9, section 10)
then rebuilt both databases from a clean clone of ``b0f2178`` and ran ``make views`` and
``--release`` on that build. Its judges' outputs equal the development build's byte for
byte, so the tables of sections 4 and 5 hold for both.

Development build:

* ``make views`` (``flow/views_all.sh``), 14:54 to 15:04 UTC on 2026-12-24, 10 min 30 s:
  four model sessions and four SDC sessions (two threads each, four jobs at a time), the SDC
  files, the M7 check, four flat read-backs, four model read-backs. Result: ``views: pass
  apart from the listed misses`` (the four ``views:judge_model_*`` rows of
  ``signoff/pending``); exit 0.
* ``signoff run signoff/uhuru_sync_eco1.toml --release -j 8`` on the same build with the four
  ``views:`` rows in ``signoff/pending``, 15:26 to 15:59 UTC (``--out`` a scratch folder):
  SIGNOFF PASS, 30 passed, ``record`` 17 of 17, setup +16.4 ps, hold +8.8 ps, the figures of
  ``runs/signoff.csv``. The project's own rows do not hold a release back. This is the 1.1
  database again, not the release run of 1.2.
* Earlier sessions of the same scripts while they were written: the H-8 trace (section 2),
  the ``write_timing_model`` derate experiment (section 6), the second model attempt
  (section 5), and the checks' runs on bad inputs (section 7).

Logs and files under ``runs/views_1_2/``: the judges' outputs (``judge_*.log``), the two
delivered SDC files, ``reference.txt``, one model top SDC, the M7 check, the H-8 excerpts and
the negative runs.

2. H-8: registers without a rising clock in shift mode
------------------------------------------------------

Plain ``sta`` on the delivered netlist and SPEF at SS with the 1.1 shift SDC
(``runs/views_1_2/h8_counts.log``; these counts include the eight SRAM clock pins):

* A: ``set_case_analysis 1`` on ``scan_en`` (the 1.1 file): 6,603 of 10,388 clock pins
  without a rising arrival.
* B: no case on ``scan_en``; case 1 on the 10,380 scan flops' SE pins: 0.
* C: case 1 on ``scan_en``; ``set_logic_dc`` on the 15 clock gates' SE pins: 0.

The 1.1 record gave 6,595 from ``flow/view_sdc.tcl`` in ``openroad``; 6,603 is plain ``sta``
on the delivered netlist with the same file. The difference is the eight SRAM clock pins:
``flow/view_sdc.tcl`` leaves macro pins out, and the plain ``sta`` count takes them in. Under
the 1.1 file all eight get no rising arrival (``u_buf/u_ram_a[0]/u_macro/clk`` to
``u_buf/u_ram_b[3]/u_macro/clk``), so 6,603 = 6,595 + 8 (``h8_sram_pins.tcl`` and
``h8_sram_pins.log``, plain ``sta`` at SS on the 1.2 release build's netlist and SPEF,
21:20 UTC).

OpenSTA's report of the clock gate ``g_angle[0].u_angle/u_clock_gate/u_icg``
(``ICGx1_ASAP7_75t_L``) under setting A (``runs/views_1_2/h8_icg_edges.log``):

.. code-block:: text

   SE sim 1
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
   ...
   g_angle[0].u_angle/u_clock_gate/u_icg CLK GCLK constant SE=1

Cell, arc and setting: the kit's ``ICGx*`` Liberty gives ``CLK`` to ``GCLK`` one
``cell_rise`` group without ``when`` and two ``combinational_fall`` groups with
``when : "(ENA) + (!ENA * SE)"`` and ``when : "(!ENA * !SE)"``. OpenSTA takes the group
without a condition as the default arc and disables it once another group's condition is 1;
with SE at 1, ``ENA + !ENA*SE`` is 1. The only arc left passes a falling ``CLK`` as a falling
``GCLK``, so no register behind the gate sees a rising clock. ``sta_cond_default_arcs_enabled``
is 1 (its default) in that session; it governs another rule. Setting C is what the delivered
shift SDC carries and what the shift sessions of ``flow/view_sdc.tcl`` and ``flow/views.tcl``
apply; the shift models leave ``scan_en`` free as well (H-7). The cause lies in the kit's
Liberty together with OpenSTA's rule for default arcs; no kit file was edited or copied.

3. Reference pins and mean arrivals
-----------------------------------

``scripts/view_sdc.py`` (``runs/views_1_2/view_sdc.log``, ``reference.txt``), from the four
``flow/view_sdc.tcl`` sessions; func and shift give the same figures:

============  ======  ==============  ==================  ===========  ==========
Clock         Corner  Mean (midway)   Mean early / late   Pin early    Pin late
============  ======  ==============  ==================  ===========  ==========
``core_clk``  SS      329.5 ps        306.1 / 352.8 ps    +1.0 ps      -1.2 ps
``core_clk``  FF      199.8 ps        186.2 / 213.5 ps    +1.1 ps      +0.3 ps
``axi_clk``   SS      323.4 ps        303.3 / 343.4 ps    +0.1 ps      +0.0 ps
``axi_clk``   FF      188.5 ps        177.2 / 199.8 ps    -0.1 ps      -0.1 ps
============  ======  ==============  ==================  ===========  ==========

Pins: ``core_clk`` ``u_csi_in/beat_data[51]$_DFF_P_/CLK``, ``axi_clk``
``u_csr/s_axil_rdata[13]$_SDFFCE_PN0P_/CLK``. 10,276 ``core_clk`` and 104 ``axi_clk``
registers in every session; none without a rising arrival.

A first ranking by the midway arrival alone chose ``u_track[3]/start_angle[11]$_DFFE_PP_/CLK``
(midway within 0.06 ps of the mean). Its late arrival lay 1.25 ps below the mean late
arrival, while sign-off's SS session took ``g_angle[2].u_angle/g_pre.y_q[2]$_DFF_P_/CLK``,
0.78 ps above; the flat read-back then missed sign-off by 2.0 to 2.1 ps at SS against a
tolerance of 2.0 ps. The ranking by the early and late arrivals replaced it.

4. Flat read-back against sign-off
----------------------------------

Plain ``sta``, delivered netlist, SPEF and SDC, propagated clocks, the block's derates.
Recorded slack (worst of the group's paths that are the worst at their endpoint) against
sign-off's record (SO) of the same build, in ps; tolerance 3.2 ps on ``core_clk`` groups and
2.1 ps on ``axi_clk`` groups. Func mode (``judge_flat_func_*.log``):

==========  =====  ========  ========  =====  ====  ========  ========  =====  ====
Group       Check  Flat SS   SO SS     Diff   Vrd.  Flat FF   SO FF     Diff   Vrd.
==========  =====  ========  ========  =====  ====  ========  ========  =====  ====
axil_in     hold     +110.6    +110.5   +0.1  pass     +52.5     +52.6   -0.1  pass
axil_in     setup    +563.1    +563.2   -0.1  pass    +790.1    +790.0   +0.1  pass
axil_out    hold      +93.1     +93.2   -0.1  pass     +44.7     +44.5   +0.1  pass
axil_out    setup    +903.3    +903.2   +0.1  pass    +987.2    +987.3   -0.1  pass
csi_in      hold      +81.1     +79.3   +1.8  pass     +55.8     +55.5   +0.3  pass
csi_in      setup    +242.9    +240.9   +2.0  pass    +369.4    +370.5   -1.1  pass
csi_ready   hold     +191.3    +193.1   -1.8  pass    +115.1    +115.3   -0.3  pass
csi_ready   setup    +331.8    +333.8   -2.0  pass    +419.7    +418.5   +1.1  pass
dma_out     hold      +94.9     +96.7   -1.8  pass     +50.2     +50.5   -0.3  pass
dma_out     setup    +185.0    +187.0   -2.0  pass    +320.1    +319.0   +1.1  pass
dma_ready   hold     +126.2    +124.4   +1.8  pass     +57.8     +57.5   +0.3  pass
dma_ready   setup     +32.5     +30.6   +2.0  pass    +203.0    +204.2   -1.1  pass
reset_in    hold      +71.8     +70.0   +1.8  pass     +37.5     +37.2   +0.3  pass
reset_in    setup    +192.3    +190.3   +2.0  pass    +339.8    +340.9   -1.1  pass
scan_in     hold      +67.0     +65.2   +1.8  pass     +41.5     +41.3   +0.3  pass
scan_in     setup    +471.1    +469.2   +2.0  pass    +610.4    +611.5   -1.1  pass
scan_out    hold      +95.5     +97.3   -1.8  pass     +44.9     +45.2   -0.3  pass
scan_out    setup    +539.3    +541.3   -2.0  pass    +634.9    +633.7   +1.1  pass
==========  =====  ========  ========  =====  ====  ========  ========  =====  ====


Shift mode gives the same hold figures and the same differences; its setup slacks are
9,000 ps larger at the 10 ns clock (``judge_flat_shift_*.log``). All four runs pass: 37 checks
each (18 recorded figures, 18 worst slacks, the register count). The worst slack over all of
a group's paths is lower than the recorded one where another path is worse at the same
endpoint: ``reset_in`` setup +129.9 ps at SS (recorded +192.3 ps), ``dma_ready`` hold
+115.9 ps (recorded +126.2 ps); all are positive. Every register has a rising clock arrival
in all four runs (0 of 10,380).

A first comparison took the worst slack over all the group's paths against sign-off's
per-endpoint record; ``reset_in`` setup then differed by 60.4 ps at SS and ``dma_ready`` hold
by 8.3 ps, since sign-off records one path per endpoint. The recorded figure compares like
with like.

5. Model read-back against the flat one
---------------------------------------

One ``uhuru_sync`` instance, LEF and model of the mode and corner, top SDC of
``scripts/model_top_sdc.py`` (budget plus or minus the mean insertion of section 3). LEF and
link checks pass in all four runs; every slack is positive. Agreement with the flat "group"
slack, func mode (``judge_model_func_*.log``); tolerance 29.5 ps on ``core_clk`` groups at SS,
25.1 ps on ``axi_clk`` at SS, 19.7 and 16.4 ps at FF:

==========  =====  ========  ========  =====  ====  ========  ========  =====  ====
Group       Check  Model SS  Flat SS   Diff   Vrd.  Model FF  Flat FF   Diff   Vrd.
==========  =====  ========  ========  =====  ====  ========  ========  =====  ====
axil_in     hold     +155.9    +110.6  +45.4  fail     +78.3     +52.5  +25.8  fail
axil_in     setup    +621.2    +563.1  +58.1  fail    +821.8    +789.1  +32.6  fail
axil_out    hold     +116.1     +93.1  +23.0  pass     +56.7     +44.7  +12.0  pass
axil_out    setup    +896.9    +903.3   -6.3  pass    +984.6    +987.2   -2.6  pass
csi_in      hold     +125.5     +81.1  +44.4  fail     +74.9     +49.7  +25.2  fail
csi_in      setup    +295.4    +242.9  +52.6  fail    +402.9    +369.4  +33.5  fail
csi_ready   hold     +219.0    +191.3  +27.7  pass    +133.8    +115.1  +18.7  pass
csi_ready   setup    +339.2    +331.8   +7.3  pass    +421.9    +419.7   +2.2  pass
dma_out     hold     +120.5     +94.9  +25.6  pass     +66.8     +50.2  +16.6  pass
dma_out     setup    +182.5    +185.0   -2.5  pass    +315.6    +320.1   -4.4  pass
dma_ready   hold     +162.6    +115.9  +46.7  fail     +80.7     +55.1  +25.6  fail
dma_ready   setup     +88.0     +32.5  +55.5  fail    +238.9    +203.0  +35.8  fail
reset_in    hold     +117.0     +71.8  +45.2  fail     +62.7     +37.5  +25.3  fail
reset_in    setup    +186.5    +129.9  +56.6  fail    +330.4    +293.0  +37.5  fail
scan_in     hold     +114.3     +67.0  +47.3  fail     +68.2     +41.5  +26.7  fail
scan_in     setup    +521.3    +471.1  +50.1  fail    +642.0    +610.4  +31.6  fail
scan_out    hold     +121.2     +95.5  +25.7  pass     +60.6     +44.9  +15.7  pass
scan_out    setup    +535.6    +539.3   -3.7  pass    +630.6    +634.9   -4.2  pass
==========  =====  ========  ========  =====  ====  ========  ========  =====  ====


Shift mode gives the same differences (``judge_model_shift_*.log``); ``scan_en``, timed only
through the shift model, has +176.5 ps hold and +7,375.3 ps setup at SS, +51.1 and
+7,582.1 ps at FF. Each model run fails 10 checks, all at the input groups: the model is
25.2 to 58.1 ps more optimistic there. The outputs lie from -6.3 to +27.7 ps.

Attempt 2 (``scripts/model_top_sdc.py --ocv``, func only, ``attempt2/``): port delays from
the mean late insertion where sign-off takes the reference's late arrival and the mean
early one elsewhere, and ``set_timing_derate`` of 5% on the model instance's delay arcs.
Inputs +11.6 to +38.1 ps, outputs -55.0 to -10.5 ps; 8 checks fail in each run. The
derates on the clock-to-output arcs overcorrect the outputs, and the input checks stay
without the data path's derate. Attempt 1 is kept, as the issue defines the model top.

Attempt 3 (``attempt3/``, func SS only, 16:00 to 16:04 UTC): fold the block's derates into
the delays the model is built from. One ``openroad`` session wrote the block's SDF
(``write_sdf``), scaled every IOPATH and INTERCONNECT delay by 0.95 (early) and 1.05 (late),
0.90 and 1.10 on the SRAM (``scale_sdf.py``), took the derates off, read the scaled SDF back
and wrote the model. ``read_sdf`` did not annotate the block: it found no instance whose
name holds an escaped ``/`` (STA-0195, over 1,000 times, then the message limit) and no
conditional IOPATH of several cells (STA-0191), so the session's timing was a mix of
annotated and computed delays (``s_axis_tlast`` setup +285.2 ps, against +277.6 ps with the
derates). No model of it was judged. The misses stand in ``signoff/pending``
(``views:judge_model_func_slow`` and the three others) and ``make views`` reports them as
listed misses.

6. Why the model is optimistic at the inputs
--------------------------------------------

``write_timing_model`` leaves the session's ``set_timing_derate`` out. One ``openroad``
session at SS (func) wrote the model twice, with the block's derates and after
``unset_timing_derate``; the two models give the same arcs
(``runs/views_1_2/model_derate_experiment.log``): ``s_axis_tlast`` setup -58.41 ps and hold
190.04 ps, ``m_fit_tdata[35]`` clock-to-output 553.01 ps at the smallest load, in both. The
flat timing derates the data path late by 5% and the capture clock early by 5%, and counts
the input's budget from the reference pin's late arrival (23.4 ps above the mean at SS);
the model top counts from the mean and the model has neither derate. At the outputs the
flat timing's clock reconvergence credit between the launching register and the reference
pin offsets most of the difference. The tool's behaviour was read from the two models; its
source was not read.

7. Checks seen to fail on bad inputs
------------------------------------

* Flat read-back with the 1.1 func SDC (``-max`` from SS, ``-min`` from FF folded into the
  numbers) at SS: ``readback_judge: flat func SS: FAIL, 14 of 37 checks failed``, for
  example ``csi_in`` hold -39.0 ps against sign-off's +79.3 ps
  (``negative_flat_sdc_1_1.log``).
* Model judge with the model's ``csi_ready`` setup slack set to -5.0 ps in a copy of its
  file: ``FAIL func SS csi_ready setup: -5.0 ps``, exit 1 (``negative_model_judge.log``).
* ``scripts/view_sdc.py`` with ``left_out 6603`` in a copy of ``arrival_shift_slow.txt``:
  ``error: ... 6603 registers without a rising clock arrival``, exit 1, no file written
  (``negative_view_sdc.log``).
* ``scripts/readback_flat.tcl`` with a missing Liberty file: ``readback_flat: missing input
  /nonexistent.lib``, ``sta`` exit 1, no file written.

8. What failed on the way
-------------------------

* ``suppress_message`` does not exist in plain ``sta``: the first four flat runs stopped
  at line 38 (exit 1). Removed.
* The recorded-slack search read each endpoint's slack while it walked the path list; the
  slack query freed the paths and ``sta`` crashed (exit 139) in all four runs. The names
  are now taken first.
* ``scripts/views_check.tcl`` converted the slack of ``get_property`` once more with
  ``sta::time_sta_ui``; the first model figures were 1e12 times too large. Removed.
* The reference ranking and the first comparison of section 3 and 4.
* ``scripts/model_top_sdc.py`` read the reference file with the wrong field count after its
  format changed, and stopped with ``no mean`` (exit 1).

9. Not run
----------

* ``make views`` on the 1.0 database (``VIEWS_VARIANT=base``).
* A read of the SPEF net by net against sign-off's; the ``axi_clk`` groups agree within
  0.1 ps.

10. Release run (H-9)
---------------------

One uninterrupted ``make signoff`` of ``b0f2178`` on 2026-12-24, as the ``Makefile`` comment
states it: a clean clone (``git clone`` of ``main``), ``build/`` a link to an empty folder,
started at the beginning of a session with no other job on the machine, neither pulled nor
held while it ran. Excerpts under ``runs/views_1_2/release/``.

* ``make signoff``: 16:46:28 to 20:47:09 UTC, 4 h 0 min 41 s, exit 0, 45.5 GB peak resident
  (``/usr/bin/time -v``; ``make_signoff.log``).

  ====================================  ===============  ==========================================
  Step                                  UTC              Result
  ====================================  ===============  ==========================================
  1.0 flow (``make route``)             16:46 to 18:24   5,710 s of stages; detailed route 3,143 s,
                                                         44,450 MB
  1.0 ``make measure``                  18:24 to 18:42   ``measure: pass``
  1.0 sign-off, ``--record``            18:42 to 19:06   SIGNOFF PASS, 28 checks
                                                         (``base_signoff_verdicts.log``)
  ECO 1 synthesis to GDS (``eco1``)     19:06 to 20:02   detailed route 19:14 to 19:56
  ECO 1 ``make measure``                20:02 to 20:20   ``measure: pass``
  ECO 1 sign-off, ``--record``          20:20 to 20:47   SIGNOFF PASS, 29 checks
                                                         (``eco1_signoff_verdicts.log``)
  ====================================  ===============  ==========================================

* Both ``--record`` runs left ``runs/signoff.csv`` unchanged (``git status`` of the clone
  clean after the run): the rebuilt databases give the committed figures of both
  configurations. Setup +16.4 ps and hold +8.8 ps (ECO 1), +15.5 ps and +8.9 ps (1.0).
* The rebuilt ``6_final.v`` and ``6_final.sdc`` of both variants equal those of the 1.1
  release build byte for byte (``md5sum``); the detailed route's database hash
  (``9183ac2ca9da35b3de4d``, the flow's elapsed table) equals the 1.1 run's.
* ``make -o route -o eco1 views`` on the same build: 20:47:16 to 20:52:30 UTC, 5 min 14 s,
  exit 0, ``views: pass apart from the listed misses`` (``make_views.log``). Flat read-back:
  pass in all four runs, 37 checks each. Model read-back: the four listed misses of
  section 5, with the same figures. The judges' logs and ``m7_lef.log`` equal the
  development build's byte for byte; the two SDC files differ only in the path of the
  database in their header comment.
* ``signoff run signoff/uhuru_sync_eco1.toml --release -j 8`` on the same build (``--out
  build/signoff/uhuru_sync_eco1_release``): 20:52:48 to 21:18:39 UTC, 25 min 51 s,
  SIGNOFF PASS, 30 passed, ``record`` 17 of 17, setup +16.4 ps, hold +8.8 ps, with the four
  ``views:`` rows in ``signoff/pending`` (``release_verdicts.log``).
