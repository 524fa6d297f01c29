==========================================
ECO 1 bench: run ``reset_regs`` and resets
==========================================

ECO 1 (release 1.1) resets the session snapshot register ``snapshot_intercept_q`` of
``csr``, so that ``SESSION_HI`` (0x2C) reads 0 after a reset until the first ``SESSION_LO``
(0x28) read (``eco/eco1/rtl.patch``, ``doc/interface.rst`` section 6). This record gives
the bench run that checks it, the run that shows release 1.0 failing it, the four-state
reset run on the 1.0 netlists, and the sign-off ``design``, ``bench``, ``coverage`` and
``mutants`` checks of ``signoff/uhuru_sync_eco1.toml``.

The frozen ``rtl/`` and ``tb/`` are not edited. The ECO's bench is ``eco/eco1/tb.patch``,
applied by ``eco/eco1/prepare.sh`` to a copy in ``build/eco1/src``.

Files
=====

* ``model/uhuru_model.py``: class ``Snapshot``, the ``SESSION_LO`` and ``SESSION_HI``
  read-back, selectable by release (``RELEASES = ("1.0", "1.1")``). In 1.0 a reset keeps the
  snapshot. In 1.1 a reset sets it to 0, and ``SESSION_HI`` is then compared on all 32 bits.
* ``model/gen_vectors.py``: the ``Snapshot`` of release 1.0 for the ten 1.0 runs; run
  ``reset_regs`` (seed 111, release 1.1); option ``--eco1 DIR``, which writes only
  ``reset_regs_cmd.hex``, ``reset_regs_in.hex``, ``reset_regs_axis.hex`` and
  ``reset_regs_fit.hex`` to ``DIR``.
* ``eco/eco1/tb.patch`` (patch ``-p1`` on ``tb/``):

  * ``tb/uhuru_sync_tb.sv``: plusarg ``+vectors=DIR``, default ``tb/vectors``. The bench
    runs from the project's root, and the ECO's vectors are in
    ``build/eco1/src/tb/vectors``. No opcode is added.
  * ``tb/reset_x_tb.sv``: after the ``ID`` read, a ``SESSION_HI`` read. It fails on any X or
    Z bit of ``s_axil_rdata`` and on a value other than 0.

* ``eco/eco1/design.json``: ``+test=reset_regs +vectors=build/eco1/src/tb/vectors`` added.
  The ten 1.0 runs keep their plusargs and names (``test=workload`` and so on), so that
  ``[power] workload = "test=workload"`` names the same run as in 1.0. They read
  ``tb/vectors``, which ``gen_vectors.py --check`` shows equal to what the model writes;
  ``data`` lists both folders.
* ``eco/eco1/bench_on.sh RTL_DIR``: Verilator builds the patched bench against the 22 RTL
  files in ``RTL_DIR`` and runs ``+test=reset_regs``. Exit 1 unless the bench's last line is
  ``BENCH PASS``.
* ``scripts/reset_x.sh``: options ``--tb DIR`` (bench folder, default ``tb``) and
  ``--work DIR`` (work files, default ``build/gatesim/reset_x``). With neither option it
  runs as before.
* ``eco/eco1/prepare.sh`` is not changed: its vectors line already calls
  ``gen_vectors.py --eco1``.

Run ``reset_regs``
==================

Resets
------

The run applies the minimum reset of each phase of ``doc/specification.rst`` section 7.
Each reset is flagged ``RESET_AXIL_NEXT``, so the bench fails unless the first read is
offered in the first ``axi_clk`` cycle after the release.

=====  ================================  =====  ================
Step   Reset                             Phase  Session streamed
=====  ================================  =====  ================
1      8 ``core_clk`` cycles (4 edges)   0      3
2      8 ``core_clk`` cycles             1      9
3      9 ``core_clk`` cycles (4 edges)   1      14
=====  ================================  =====  ================

State before each reset
-----------------------

Every register that a reset sets holds another value, so a register that keeps its value
through the reset reads wrong:

* three measurements of the step's session: 96 tones; 530 tones, an overlength measurement;
  64 tones with chain 0 faded, a degenerate fit. ``MEAS_COUNT``, ``OVERLEN_COUNT`` and
  ``DEGEN_COUNT`` are then above 0.
* writes: ``REF_CHAIN`` 2, ``TRACK_SHIFT`` 5, ``FADE_THRESH`` 9, ``WEIGHT_SHIFT`` 6,
  ``SESSION_SEL`` the session, ``CTRL`` 0 (enable off).
* a ``SESSION_LO`` read and a ``SESSION_HI`` read of the session's fit. The snapshot then
  holds a non-zero intercept.

Reads after each reset
----------------------

All 12 addresses are read, back to back, from the first ``axi_clk`` cycle after the
release:

* ``SESSION_HI`` first, since a ``SESSION_LO`` read would replace the snapshot. Expected:
  0 on all 32 bits.
* ``ID``, ``CTRL``, ``REF_CHAIN``, ``TRACK_SHIFT``, ``FADE_THRESH``, ``WEIGHT_SHIFT``,
  ``MEAS_COUNT``, ``OVERLEN_COUNT``, ``DEGEN_COUNT`` and ``SESSION_SEL``. Expected: the reset
  values of ``doc/interface.rst`` section 6, on all 32 bits.
* ``SESSION_LO``. Expected: valid bit 0. A reset clears every session (``doc/interface.rst``
  section 5), and the model's session entries are empty after a reset. The slope field of an
  empty session is not reset in the RTL (``session_state`` lines have no reset), so only
  bit 0 is compared.

After the last reset (step 4)
-----------------------------

* A 128-tone measurement of session 3.
* ``SESSION_SEL`` 3, then ``SESSION_LO`` and ``SESSION_HI``, compared with the model's fit.
* A second measurement of session 3. ``SESSION_HI`` still returns the snapshot of the first
  fit; ``SESSION_LO`` and ``SESSION_HI`` then return the second fit.

Run size, from ``reset_regs_cmd.hex`` and the run's log (``runs/eco1/reset_regs_eco1.log``):

* 4 resets: the bench's 16-cycle start and the 3 steps.
* 47 register reads, 20 register writes.
* 2326 input beats, 2272 output beats, 11 fit records.
* 5344 ``core_clk`` cycles.

Vectors
-------

* ``python3 model/gen_vectors.py --check``: the 40 files of the ten 1.0 runs are
  byte-identical to ``tb/vectors``. Exit 0.
* The ten 1.0 runs generated with release 1.1 give the same 40 files: no 1.0 run reads
  ``SESSION_HI`` after a reset before a ``SESSION_LO`` read. This was a one-off Python check,
  not a script in the project.
* ``python3 model/gen_vectors.py --eco1 build/eco1/src/tb/vectors --check``: the 4
  ``reset_regs`` files match. Exit 0.
* ``python3 model/test_model.py``: ``model tests: PASS, 6 tests, each fault detected``.
* ``eco/eco1/prepare.sh``: ``reset_regs: 2326 input beats, 2272 output beats, 11 records,
  107 commands``. ``build/eco1/src`` holds the patched ``rtl/`` and ``tb/``, with the 44
  vector files.

Release 1.0 fails the run
=========================

Command: ``eco/eco1/bench_on.sh rtl``. Log: ``runs/eco1/reset_regs_rtl10.log``. Exit 1.

::

    note: reset of 8 core_clk cycles, phase 0, flags 8, released at cycle 1448
    BENCH FAIL: reset_regs: read of 0x2c: expected 00000000 (mask ffffffff), got 01332bf1 at cycle 1454
    reset_regs: FAIL on /work/main/rtl

``01332bf1`` is the intercept of the snapshot taken before the reset: in 1.0 the snapshot
register keeps it through the reset.

Command: ``eco/eco1/bench_on.sh build/eco1/src/rtl``. Log:
``runs/eco1/reset_regs_eco1.log``. Result: ``BENCH PASS``, exit 0.

Sign-off checks
===============

``design`` and ``bench``
------------------------

Command::

    signoff run signoff/uhuru_sync_eco1.toml --only design,bench --out /var/cache/uhuru_h1/eco1_bench -j 4

Verdict lines: ``runs/eco1/bench_verdicts.log``.

* ``design``: PASS, 14 of 14 items; ``bench/runs``: 11 runs (at most 12).
* ``bench``: PASS, 15 of 15 items, 13 s including the Verilator build. All 11 runs end in
  ``BENCH PASS``.
* Run time: the 11 runs take 0.53 s of simulator wall time together (Verilator's
  ``walltime`` lines in ``/var/cache/uhuru_h1/eco1_bench/bench/run.*.log``). ``reset_regs``
  takes 0.043 s. The limit is 40 s.
* Figures: ``bench_meas_cycles`` 569 cycles, ``bench_fit_cycles`` 58 cycles,
  ``bench_latency_cycles`` 67 cycles. These are the 1.0 figures (``runs/fourth_pass.rst``).

``coverage`` and ``mutants``
----------------------------

Command::

    signoff run signoff/uhuru_sync_eco1.toml --only design,bench,coverage,mutants --out /var/cache/uhuru_h1/eco1_mutants -j 3

Verdict lines: ``runs/eco1/mutants_verdicts.log``. Result: PASS for ``design``, ``bench``,
``coverage`` and ``mutants``.

* Lines: 99.367%, 1256 of 1264 (1.0: 99.366%, 1254 of 1262).
* Branches: 98.525%, 668 of 678 (1.0: 98.523%, 667 of 677). Both arms of the new
  ``if (!rst_n)`` on the snapshot are reached.
* Mutants, all modules: 29 of 30 caught, 1 proved equivalent, 1 set aside, 21 set aside and
  redrawn by rule.
* Mutants, control logic: 20 of 20 caught.
* Mutants check time: 285 s.
* Survivor: mutant 15, ``csi_out.sv:88``, ``u_out.reserved_q[1]`` stuck at 0.
* 1.0 comparison: ``mutants.csv`` of the 1.0 sign-off, ``build/signoff/uhuru_sync``, was
  compared with this run's, ``/var/cache/uhuru_h1/eco1_mutants``. All 52 mutants have the
  same place, change and verdict. Mutant 15 survived in 1.0 too: no input sequence can show
  it (``doc/specification.rst`` section 5.5). No mutant that 1.0 caught survives, and no new
  mutant is drawn, so no test was added.
* The draw has no mutant on the ECO's line. The lost reset of the snapshot is the 1.0 RTL
  itself, which ``reset_regs`` fails (above).

Four-state reset run
====================

``scripts/reset_x.sh`` with the patched bench, ``--tb build/eco1/src/tb``, on the 1.0
netlists. Work files are in ``/var/cache/uhuru_h1/reset_x``, so that the 1.0 work files in
``build/gatesim/reset_x`` stay as recorded.

=====================  =============================  ===========================================
Netlist (1.0, base)    Log                            Result
=====================  =============================  ===========================================
``1_2_yosys.v``        ``reset_x_10_synth.log``       RESET X FAIL: ``SESSION_HI`` data
                                                      ``00xxxxxxxxxxxxxxxxxxxxxxxxxxxxxx``; 33 s
``6_final.v``          ``reset_x_10_final.log``       RESET X FAIL: the same data; 40 s
=====================  =============================  ===========================================

In both runs the ``ID`` read returns ``55530100``. The 30 snapshot bits are X: the 1.0
netlist has no reset on them.

With the unpatched bench (default ``--tb``) on ``1_2_yosys.v``
(``runs/eco1/reset_x_10_synth_default.log``): RESET X PASS, ``failures 0``, 34 s. The
output is the same as ``build/gatesim/reset_x/base_1_2_yosys_reset_8/reset_x.log`` of 1.0,
apart from the bench's path in the ``$finish`` line.

The patched ``reset_x_tb.sv`` was also run once by hand on RTL, in Icarus
(``iverilog -g2012``, ``vvp``). The point was to show that the check can pass.

* ECO 1 RTL (``runs/eco1/reset_x_rtl_eco1.log``): ``SESSION_HI read: data 00000000``,
  ``failures 0``.
* 1.0 RTL (``runs/eco1/reset_x_rtl_10.log``): ``SESSION_HI`` has X bits, ``failures 1``.
* Both logs hold assertion messages from ``fit_acc.sv:133`` between 1.5 ns and 4.5 ns. These
  come from the lead-in cycles before the reset, when the RTL's state is X (release at
  12 ns). They come from the RTL's assertion, not from this check.

Not run
=======

* ``reset_x.sh`` on the ECO 1 netlists: ``build/flow/results/asap7/uhuru_sync/eco1/`` does
  not exist yet.
* Sign-off checks other than ``design``, ``bench``, ``coverage`` and ``mutants``:
  ``gatesim``, ``equiv``, ``power`` and the layout checks need the ECO netlists.
* A first version put ``+vectors`` on all 11 entries, which renamed the runs
  ``test=NAME,vectors=vectors``. Only ``reset_regs`` now carries it. ``--only design,bench``
  on that configuration: both pass, 11 runs, figures as above
  (``/var/cache/uhuru_h1/eco1_bench2``, not kept).
