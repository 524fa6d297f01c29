.. ============================================================================
.. design_review.rst : review findings, fixes and their tests
.. ============================================================================

=============================
Uhuru-SYNC design review
=============================

1. Findings
===========

The plan was reviewed against the requirements before any RTL was written, and a second
set of cases was worked through the plan afterwards. Each finding below gives the failing
case, its severity, the fix and the test or run that covers it. A state of "passed" means the
covering test or run passed on the current design (model tests, signoff ``bench``); "open"
means it has not been run or has not yet passed. DR-11 stands open because the placed design
is about three times the 50,000-cell estimate (README).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - A notch of faded tones makes the unwrapped phase slip by a turn (26% of trials for
       two faded tones at 1000 units a tone and 300 units of noise)
     - high
     - The reference angle coasts across faded tones; a faded tone adds only the slope and
       has zero weight
     - ``model/test_model.py`` notch tests; bench ``fades``
     - passed
   * - DR-2
     - A slope near half a turn flips later steps by a turn
     - high
     - The unwrapped step uses a non-wrapping copy of the slope, outside the loop
     - ``model/test_model.py`` slope tests; bench ``slopes``
     - passed
   * - DR-3
     - An 18-bit phase ramp leaves 64 units of error at tone 511
     - high
     - 26-bit ramp with 10 fraction bits; slope with 10 fraction bits, 8 in the record
     - ``model/test_model.py`` residual on noiseless ramps
     - passed
   * - DR-4
     - A correction or fit takes another measurement's line or settings
     - high
     - A context for each buffer set, the only source for fit, phasor and output;
       settings sampled at the first beat
     - bench ``backpressure`` and ``csr`` (mid-measurement settings)
     - passed
   * - DR-5
     - The fit-record FIFO loses a record under backpressure
     - high
     - An entry is reserved at each accepted first beat
     - bench ``backpressure``
     - passed
   * - DR-6
     - Counters on ``axi_clk`` miss one-cycle core events
     - medium
     - Counters count on ``core_clk``; ``csr`` reads them
     - bench ``csr``
     - passed
   * - DR-7
     - ``s_axis_tready`` formed from input ports misses timing
     - high
     - ``s_axis_tready`` from one flop; next value from registered state and TLAST only
     - signoff ``constrained`` and ``slack`` on the routed block (no port-to-port path;
       ``runs/routing.rst``)
     - passed
   * - DR-8
     - The fit's latency had no margin with one shared multiplier
     - high
     - Each chain's multiplier forms D and Nc; reciprocals back to back; solver budget
       30 cycles
     - bench ``workload`` figures ``fit_cycles`` and ``latency_cycles``
     - passed
   * - DR-9
     - The drop judged from an ideal M9 hides 1.5 to 3.2% of bump-to-strap drop
     - high
     - Drop judged from bumps at 50 um pitch per rail (``[power] sources``)
     - signoff ``ir``: 2.04% (``runs/routing.rst``), 1.88% (``runs/second_pass.rst``)
     - passed
   * - DR-10
     - The band between the macro rows was over-full (about 80% final)
     - medium
     - The band holds only the correction lanes; final density at most 60% by region
     - ``scripts/check_floorplan.tcl`` density by region: at most 50.8% routed, 51.8% on the
       second pass; global-route overflow 0 (``runs/clock_tree.rst``, ``runs/routing.rst``,
       ``runs/second_pass.rst``)
     - passed
   * - DR-11
     - The size was estimated before scan and repair
     - medium
     - Estimate in placed cells; ``PHASOR_W`` set nearest 50,000 placed; outline fixed at
       RTL freeze
     - cell counts by unit at synthesis and placement (README)
     - open
   * - DR-12
     - The cell ceiling and the throughput goal are loose
     - low
     - Ceiling kept at twice the estimate; workload run fixed to one session back to back
     - bench ``workload``
     - passed
   * - R2-1
     - The plan's latency budget adds up to 80 cycles against the limit of 72
     - high
     - Solver budget cut to 30 cycles; the workload run fails when ``latency_cycles``
       exceeds 72
     - bench ``workload``
     - passed
   * - R2-2
     - A new measurement overwrites the context that the previous one's last tones still use
     - high
     - Each tone carries its session and last flag down the correction pipeline
     - bench ``backpressure``
     - passed
   * - R2-3
     - Chains unwrap a slope near half a turn on opposite branches and the joint fit averages
       them to zero
     - high
     - Every chain is seeded from one step measured on the reference chain
     - ``model/test_model.py`` case (a); bench ``slopes``
     - passed
   * - R2-4
     - A notch early in a session's first measurement makes the phase slip (slope still
       converging from a default of 0)
     - high
     - A session without a fit is seeded from the first measured step
     - ``model/test_model.py`` case (b); bench ``fades``
     - passed
   * - R2-5
     - With tone 0 faded, the first update uses the previous measurement's phase
     - high
     - A chain starts at its first unfaded tone: r and phi loaded, no slope update
     - ``model/test_model.py`` case (c); bench ``fades``
     - passed
   * - C-1
     - Lanes 1 to 3 of ``angle_lane`` and ``corr_lane`` carry a tag pipeline whose outputs
       nothing reads (397 flops after synthesis, removed only by the floorplan step)
     - low
     - ``TAG_EN`` parameter; only lane 0 of each unit has the tag pipeline (change after
       freeze, for this finding)
     - bench (10 runs), ``equiv`` and ``rtl`` of the third routed pass
       (``runs/third_pass.rst``)
     - passed
   * - C-2
     - ``rtl`` rests 417 of 31,124 compare points on random cycles, since synthesis renames the
       angle lanes' ``shift_q`` and ``z_q`` array bits and merges constant ones
     - low
     - Stage registers are plain vectors, one block a stage; z is stored without its constant
       bits. Synthesis still merges equal and inverse z bits, so ``[[retimed]]`` keeps
       ``z_q`` only
     - ``rtl`` of the third routed pass: 7 of 7 items, 5 of 32,240 compare points on random
       cycles (``u_track`` ``out_phi`` bits)
     - passed
   * - C-3
     - CI took 47 min 30 s against an aim of 20 min
     - low
     - CI places without the timing and routability passes of global placement (variant
       ``ci``), and runs the function checks beside the flow at pinned counts
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 940 s (15 min 40 s) on
       ``63ef1ac`` with the machine otherwise idle; 1,055 s on ``23c9c3d`` with a full flow's
       synthesis and placement beside it
     - passed
   * - C-4
     - ``m_axis_tready`` and ``m_fit_tready`` reach the output FIFOs' pop logic before a
       flop
     - low
     - Kept. ``doc/interface.rst`` and ``doc/integration.rst`` state that both are
       combinational into the block within the 520 ps budget and reach no output port
       combinationally
     - ``scripts/ready_paths.tcl`` on the third pass: no path to an output, worst setup
       +29.6 ps at SS; sign-off ``slack`` passes
     - passed
   * - H-1
     - The SDC view is a copy of ``flow/uhuru_sync.sdc``: it sources the sign-off tool's
       ``/opt/signoff/sdc.tcl``, takes its mode from ``SIGNOFF_MODE`` and carries the
       flow-only branches, so a top cannot read it as delivered
     - high
     - ``make views`` writes ``uhuru_sync_func.sdc`` and ``uhuru_sync_shift.sdc``: plain SDC in
       ps and fF, each port delay a number against the clock port (budget plus the
       reference register's clock arrival, ``-max`` at SS, ``-min`` at FF), from
       ``flow/view_sdc.tcl`` and ``scripts/view_sdc.py``; the read-back reads the func file
       with propagated clocks
     - ``make -o route -o flow views`` on the 1.0 build: both files written, the func file
       read back through the models (setup +63.9 ps at SS, hold +49.8 ps at FF); both read
       in a session without the project's environment; on the flat block the func file's
       port slacks equal the block SDC's within 0.6 ps for setup at SS and hold at FF
       (``runs/views.rst`` section 10); the generator stops on a missing SPEF and on a
       missing reference (``runs/own_checks_negative.rst``)
     - passed (1.0 build, and the 1.1 views of ``runs/eco1.rst`` section 9)
   * - H-2
     - The README names release 1.0 as the commit tagged ``v1.0``, but a tag does not reach
       the repository that integration receives; only ``main`` does
     - medium
     - The README's release section names every release by its commit hash: 1.0 is
       ``fa933cd`` (design, flow and scripts of ``7bb46f2``), 1.1 is ``7271edb`` (ECO 1
       scripts of ``360fd3d``); the tag ``v1.0`` stays
     - Read: README release section against ``git log``
     - passed
   * - H-3
     - One SPEF is delivered without the reason, and without the RC corner of sign-off's
       slow and fast timing
     - low
     - ``doc/integration.rst`` section 9: the kit provides one rule file
       (``rcx_patterns.rules``, one density model); sign-off's SS, TT and FF parasitics are
       one extraction with it
     - Read: the platform folder, the flow's ``6_report.log``, ``signoff help timing``,
       sign-off's ``parasitics/SS.tcl`` and ``timing/MODE/CORNER/sta.tcl`` of the 1.0 run;
       ``cmp`` of its ``SS.spef``, ``TT.spef`` and ``FF.spef``: equal
     - passed
   * - H-4
     - ``runs/runs.rst`` gives the DRC count only in a sentence under the table
     - low
     - A DRC column: judged markers and, in brackets, the stock rules' markers, from each
       routed row's record; a dash before routing; the post-route ECO row says it has none
     - Figures read from ``routing.rst``, ``second_pass.rst``, ``third_pass.rst``,
       ``fourth_pass.rst`` and ``eco.rst``; ``python3 -m docutils runs/runs.rst``
     - passed (ECO 1 rows added)
   * - H-5
     - The delivered SDC files fold the clock arrival into the port delays, ``-max`` from
       SS and ``-min`` from FF: 118 to 144 ps off at the other corner, optimistic at the
       outputs (read-back hold at SS -28.2 ps)
     - high
     - Each file states the budgets of ``doc/integration.rst`` section 5 with
       ``-reference_pin`` on one register clock pin per clock, the same at every corner,
       chosen by ``scripts/view_sdc.py`` nearest the mean early and late arrivals; pins and
       offsets in section 9
     - Flat read-back (plain ``sta``) in func and shift at SS and FF, judged against
       sign-off's slack per port group (``runs/views_1_2.rst`` section 4); the 1.1 SDC fails
       it (14 of 37 checks)
     - passed (development build)
   * - H-6
     - The read-backs report negative slack and do not judge it
     - medium
     - ``scripts/readback_judge.py`` judges every check of both read-backs: flat against
       sign-off within the reference pin's offset plus 2 ps; model against flat within the
       stated tolerance; every slack at least 0
     - ``make views`` (development build; release run's build, the same figures): flat
       passes in all four runs; model passes on slack and fails the
       agreement at the input groups (25 to 58 ps, ``write_timing_model`` leaves the derates
       out); three attempts (``runs/views_1_2.rst`` section 5); listed in ``signoff/pending``
     - open (model agreement)
   * - H-7
     - No timing model for scan shift: ``scan_in``, ``scan_out`` and ``scan_en`` cannot be
       timed at 100 MHz by a top
     - medium
     - Four models, func and shift at SS and FF; the shift models leave ``scan_en`` free and
       carry its setup and hold arcs
     - Model read-back in shift at SS and FF times ``scan_in``, ``scan_out`` and ``scan_en``
       (``runs/views_1_2.rst`` section 5)
     - passed on slack; agreement as H-6
   * - H-8
     - In shift mode 6,595 registers get no rising clock arrival in plain OpenSTA
     - medium
     - Cause traced: with SE at 1 the condition ``ENA + !ENA*SE`` of the kit's ``ICGx*`` fall
       arc is true, and OpenSTA then disables the unconditioned rise arc. The shift SDC sets
       ``set_logic_dc`` on every gate's SE pins (15 in 1.2, 42 in 2.0); the shift models are written with it
     - Shift read-backs count 0 of 10,380 registers without a rising arrival at SS and FF;
       ``flow/view_sdc.tcl`` and ``flow/views.tcl`` stop on any
     - passed
   * - H-9
     - The 1.1 release stands on a run pulled through four commits, held three times, with
       one sign-off killed for memory
     - medium
     - The release run is one uninterrupted ``make signoff`` of the release commit on a clean
       clone and an empty ``build/``, alone on the machine; README and ``Makefile`` say so
     - Release run of 1.2: ``make signoff`` of ``b0f2178`` on a clean clone, alone, 4 h 0 min,
       both sign-offs PASS, ``runs/signoff.csv`` unchanged; ``make views`` and ``--release``
       on that build (``runs/views_1_2.rst`` section 10)
     - closed
   * - E-1
     - A register reset test reads ``SESSION_HI`` after reset and gets an undefined value (X in
       a four-state run): ``snapshot_intercept_q`` has no reset
     - medium
     - ECO 1: synchronous reset on the 30 snapshot flops, made on the routed 1.0 database
       for releases 1.1 and 1.2, and part of the RTL (``rtl/csr.sv``) from 2.0 on
     - Bench ``reset_regs`` fails on 1.0 and passes on ECO 1; ``scripts/reset_x.sh`` fails on
       the 1.0 netlists and passes on the ECO netlists; ECO 1 sign-off PASS
       (``runs/eco1.rst``)
     - passed

   * - R2-1
     - A registered gate enable closes one edge after a reset or a session clear: with
       ``rst_n`` low at edges S to R-1 a gated bank is clocked at S+1 to R, and at edge R the
       session entries load the solver's unreset write bus
     - high
     - Every 2.0 gate's enable is its bank's write condition from flops, never a registered
       copy; a reset bank takes ``core_rst_n`` into both its reset term and, ORed in, its
       gate's enable; self-clearing bits stay on muxes; at least 16 flops a gate
       (``doc/specification.rst`` section 7)
     - Locked bench ``reset``, ``reset_regs`` and ``clear`` on the 2.0 RTL (signoff
       ``bench``); unit bench ``tests/unit/gated_banks`` checks each gated bank cycle by
       cycle and fails on registered-enable mutants of ``session_state`` and
       ``event_counters``, which the locked bench does not catch for the session lines;
       netlists: gatesim (22 of 22) and ``scripts/reset_x.sh`` on both netlists of the first
       2.0 route (``runs/recovery.rst`` section 4) and of pass C (``runs/solver_mend.rst``
       section 3.2)
     - passed (RTL and the netlists of the development run and pass C)
   * - R2-2
     - Dropping the 40 ps input hold margin is not shown safe by an RC fit: the fit removes
       the mean wire error, not the scatter per endpoint
     - medium
     - The flow-mode input hold margin is sized per endpoint on the 1.2 database with the
       fitted RC against sign-off's slack, both modes, SS and FF, worst kept: 15.4 ps after
       the tree, 17.7 ps after global route, so 18 ps (``flow/uhuru_sync.sdc``)
     - ``scripts/hold_margin.tcl`` and ``scripts/hold_margin.py`` on the 1.2 build
       (``runs/recovery/hold_margin_summary.txt``); sign-off hold on the first 2.0 route:
       +33.5 ps at SS and +12.0 ps at FF in both modes, input-port hold cells 978 -> 170
       (``runs/recovery.rst`` sections 3.3 and 4); pass C: +33.1 ps at SS and +7.8 ps at FF
       in both modes (``runs/solver_mend.rst`` section 3.2)
     - passed (development run and pass C)
   * - H-10
     - Generated files and committed scripts name absolute paths of the build machine: the
       hand-off SDC headers name the databases by absolute path, and
       ``runs/views_1_2/h8_sram_pins.tcl`` reads from another machine's folder
     - low
     - ``scripts/view_sdc.py`` writes paths relative to the repository root and stops on a
       path outside the repository and its build folder; the h8 script reads its views from
       ``UHURU_VIEWS`` (default ``build/views``) and the committed 1.1 shift SDC
     - h8 script run from the checkout on the 1.2 release build's views: 6,603 clock pins
       without a rising arrival, as recorded; ``repository_path`` seen to stop on
       ``/work/rel/build/x``
     - passed

2. Notes carried into the design
================================

The points below came with the review and are handled as stated.

* The kit's ``fakeram_256x64`` Verilog ORs writes into the old word. The bench uses a correct
  model of the same ports.
* A session clear wins over a fit in flight. The session read-back takes a snapshot, so a
  57-bit entry is never read torn.
* A mid-packet reset, a missing TLAST and a TUSER change mid-packet have the behaviour of
  ``doc/specification.rst`` section 6 and are covered by the bench runs ``reset`` and
  ``lengths``.
* Rounding applies once to each sum of two products.
* Each lane's clock gate stays open while tones remain in its pipeline.
* The intercept's turn bits wrap. The record is modular.
* The reserved M7 tracks line up with the SoC's only if the block is placed unmirrored at a
  multiple of 0.192 um (``doc/integration.rst``).
