.. ============================================================================
.. specification.rst : Uhuru-SYNC block specification
.. ============================================================================

==================================
Uhuru-SYNC block specification
==================================

1. Overview
===========

Uhuru-SYNC (``uhuru_sync``) removes the common phase line from the channel state information
(CSI) of one radio of an 802.11bf sensing access point. Each measurement carries up to 512
tones of four receive chains. The block measures the phase of every tone, tracks the phase
step from tone to tone on each chain, fits one weighted least-squares line across tones and
chains, and rotates all four chains by the reference chain's line. Residual CFO, sampling
offset and timing jitter cancel, while the phase between chains is kept. The fitted line is
also reported as a 64-bit fit record, and the line's intercept is unwrapped against the
session's previous fit so that phase stays continuous across the measurements of a session.

The block is one flat level in ASAP7 at 1.0 GHz. It holds eight ``fakeram_256x64`` SRAMs and
about 50,000 placed standard cells. Three copies sit in the SoC, one per radio.

The ports, the fit record layout, the registers and the reset behaviour are specified in
``doc/interface.rst``. The executable reference of every arithmetic step is
``model/uhuru_model.py``. Where this document and the model differ, the model is right and
this document is corrected.

2. Data formats
===============

The formats below are used throughout the datapath.

==================  ================================  =============================================
Quantity            Format                            Notes
==================  ================================  =============================================
CSI sample          I and Q, 16-bit signed            One per chain per tone
Binary angle        16-bit unsigned, modulo 2^16      2^16 units a turn
Magnitude           17-bit unsigned                   CORDIC output, gain 1.6468
Weight ``w``        6-bit unsigned                    min(63, magnitude >> WEIGHT_SHIFT)
Tracker slope       20-bit signed, 2 fraction bits    Non-wrapping copy, wraps at +-2 turns
Residual phase phi  28-bit signed, integer units      Relative to the measurement's seed line
Line slope ``b``    27-bit signed, 10 fraction bits   Range +-1 turn a tone, saturated
Line intercept      30 bits: 4 turn, 16 integer,      Modulo 16 turns
                    10 fraction
Phasor              ``PHASOR_W``-bit signed           Scale 2^(PHASOR_W-1) - 1
==================  ================================  =============================================

3. Normal operation
===================

A measurement enters on ``s_axis`` at one tone a cycle. Its first beat reserves a fit record,
selects a free buffer set, and samples the session ID, the settings and the session's stored
line into the measurement's context. Each tone is written into the set's SRAMs and, at the
same time, passed through the four angle lanes, the seed stage, the four trackers and the four
fit accumulators. After the last tone the accumulators form their cross products, the shared
solver forms the common slope and the reference chain's intercept, and the session state is
written. The line is stored in the set's context, the fit record is queued, and the set's
tones are read back, rotated and sent on ``m_axis``. The next measurement is accepted once the
fit has been written, so a measurement of the same session always starts from the fit before
it.

4. Arithmetic
=============

4.1 Angle lane
--------------

Each chain's sample is converted to an angle and a magnitude by CORDIC vectoring (function
``cordic``). The sample is scaled by 4 into 20-bit x and y. A sample with negative x is first
rotated by half a turn (x, y negated, z = 2^17). Sixteen micro-rotations i = 0 to 15 follow:
when y >= 0, x += y >> i, y -= x >> i, z += A(i); otherwise the signs are reversed. x and y
are both updated from their values before the micro-rotation. Shifts are
arithmetic. A(i) = round(atan(2^-i) / 2 pi * 2^18) is listed in the table below.

==  =====  ==  ====  ==  ====  ==  ===
i   A(i)   i   A(i)  i   A(i)  i   A(i)
==  =====  ==  ====  ==  ====  ==  ===
0   32768  4   2604  8   163   12  10
1   19344  5   1303  9   81    13  5
2   10221  6   652   10  41    14  3
3   5188   7   326   11  20    15  1
==  =====  ==  ====  ==  ====  ==  ===

The angle is ((z + 2) >> 2) mod 2^16 and the magnitude is x >> 2. The weight is
min(63, magnitude >> WEIGHT_SHIFT). A tone is faded on a chain when its weight is below
FADE_THRESH.

4.2 Seed
--------

Every chain of a measurement starts from one common seed slope, so that all four chains
unwrap on the same branch.

* When the session holds a fit, the seed is the stored slope b: ``seed_full = b >> 8``
  (2 fraction bits) and ``seed_int = seed_full >> 2``. It is known from tone 0.
* When the session holds no fit, the seed is the first step measured on the reference chain:
  at the first tone k >= 1 where the reference chain's tones k-1 and k are both unfaded,
  ``step = (angle(k) - angle(k-1)) mod 2^16`` read signed, ``seed_full = 4 step`` and
  ``seed_int = step``. The seed is known from that tone on. Tones before it carry no weight.
  When no such pair exists, no chain starts and the fit is degenerate.

4.3 Tone tracker
----------------

Each chain keeps a started flag, a reference angle r, the non-wrapping slope ``slope_full``
(20 bits, 2 fraction bits) and the residual phase phi (28 bits). At the first tone of a
measurement the chain is not started, and every chain's slope is loaded with ``seed_full``
in the cycle the seed becomes known. For each tone k, in order:

* Seed not yet known: the tone has weight 0.
* Not started: the chain starts at its first unfaded tone. There r = angle, phi = 0, the
  start tone ``k0`` and start angle ``angle0`` are kept, and the tone has its weight. The slope
  is not updated at the start tone.
* Started: ``err = (angle - r - (slope_full >> 2)) mod 2^16``, read signed.
  On an unfaded tone, step = (slope_full >> 2) + err,
  ``slope_full += (4 err) >> TRACK_SHIFT`` (arithmetic shift, 20-bit wrap) and r = angle.
  On a faded tone, step = slope_full >> 2, r += slope_full >> 2 (mod 2^16), the slope is held,
  and the weight is 0. In both cases phi += step - seed_int (28-bit wrap).

With FADE_THRESH = 0 no tone is faded, so a chain can start on a tone of weight 0, which
adds nothing to the sums but fixes ``k0`` and ``angle0``.

The reference angle coasts across faded tones, so a notch does not make the unwrapped phase
slip by a turn. The unwrapped step uses the non-wrapping slope, so a slope near half a turn
does not flip later steps by a turn. The slope loop is one cycle: a carry-save reduction of
angle - r - slope, one carry-propagate adder, the shift multiplexer, the slope adder and the
hold and seed multiplexers.

4.4 Fit accumulators
--------------------

Each chain accumulates five sums over the measurement with its effective weight w:
S0 = sum w (15 bits), S1 = sum w k (23 bits), S2 = sum w k^2 (32 bits), P0 = sum w phi
(43 bits signed) and P1 = sum w k phi (52 bits signed). After the last tone the chain's own
multiplier forms D = S0 S2 - S1^2 (47 bits) and Nc = S0 P1 - S1 P0 (68 bits signed), both
exact.

4.5 Solver
----------

The solver forms the joint weighted least-squares slope

    b' = sum_c (Nc_c / S0_c) / sum_c (D_c / S0_c),   over chains with S0_c > 0,

which is the slope of the residual phase, and the reference chain's intercept. Because every
chain's phi is relative to the common seed line, b' is small when tracking is good, and the
reciprocals' relative error costs little absolute precision. The steps are:

1. Reciprocal of each S0_c (section 4.6): r_c and n_c with 1/S0_c ~= r_c 2^-(n_c + 22).
2. ``norm32`` of Nc_c and D_c: a 32-bit two's-complement mantissa with 31 significant bits and
   an exponent, by truncation; a zero value has mantissa 0.
3. X_c = (m(Nc_c) r_c) >> 24 with exponent e(Nc_c) - n_c + 2, and Y_c likewise from D_c.
4. The non-zero X_c are summed at the largest of their exponents, each shifted right
   arithmetically (floor) by its exponent difference; Y_c likewise. A zero term (D_c = 0 or
   Nc_c = 0, as for a chain with one weighted tone) adds nothing and sets no exponent; with no
   non-zero term the sum is 0.
5. When the Y sum is not positive, the fit is degenerate. Otherwise the reciprocal of the Y sum
   is formed, the X sum is normalised, their product is shifted to 10 fraction bits (floor on
   right shifts, saturated at 40 bits), seed_int 2^10 is added, and the slope b is saturated to
   27 bits.
6. Intercept: num = P0_ref 2^10 - (b - seed_int 2^10) S1_ref, normalised, multiplied by
   r_ref, shifted to 10 fraction bits, then a = a'' + angle0_ref 2^10 - seed_int k0_ref 2^10,
   modulo 2^26.
7. Unwrap: when the session holds a fit with intercept p, diff = (a - p) mod 2^26 read signed
   and the new intercept is (p + diff) mod 2^30. Otherwise the intercept is a with turn bits 0.

The fit is degenerate when the seed was never known, when the reference chain has S0 = 0
(fully faded) or when the Y sum is not positive. A degenerate fit leaves the session state
unchanged. The measurement is then corrected with the session's stored line, or with the
zero line when the session holds none, and its record carries that line and the degenerate
flag.

4.6 Reciprocal
--------------

The reciprocal is the seed-table method with one Newton-Raphson step ("A Newton Raphson
Divider Based on Improved Reciprocal Approximation Algorithm", sections 3.2.2 and 3.3.2).
For x > 0 with n significant bits, the mantissa m = x shifted to 24 bits (truncated) lies in
[2^23, 2^24). Its eight bits below the leading one address a table of 256 12-bit seeds,
SEED(i) = round(2^21 / (513 + 2i)), the reciprocal of the interval's midpoint. One step then
gives delta = 2^35 - m SEED(i) and r = SEED(i) 2^11 + ((SEED(i) delta) >> 24), limited to 2^23.
The relative error of r is below 2^-17.8.

4.7 Phasor
----------

The line is theta(k) = a + b k in a 26-bit accumulator with 10 fraction bits:
theta(0) = a mod 2^26 and theta(k+1) = theta(k) + b mod 2^26. The phase is
p = ((theta + 2^9) >> 10) mod 2^16. A quarter-wave table T(j) = round(4 A sin(pi j / 256)),
j = 0 to 128, with A = 2^(PHASOR_W-1) - 1, is interpolated linearly: for x in [0, 2^14],
j = x >> 7, f = x mod 128, v = T(j) + (((T(j+1) - T(j)) f) >> 7) (v = T(128) at x = 2^14),
and the value is (v + 2) >> 2. With quadrant q = p >> 14 and remainder x = p mod 2^14,
sin_q = V(x) and cos_q = V(2^14 - x). The table below gives (cos, sin) by quadrant.

========  ==========  ==========
q         cos         sin
========  ==========  ==========
0         cos_q       sin_q
1         -sin_q      cos_q
2         -cos_q      -sin_q
3         sin_q       -cos_q
========  ==========  ==========

4.8 Correction lane
-------------------

Each chain is multiplied by the conjugate phasor. With s = PHASOR_W - 1,
I' = sat16(rhaz(I cos + Q sin, s)) and Q' = sat16(rhaz(Q cos - I sin, s)), where
rhaz(v, s) rounds v / 2^s half away from zero. Each output is the exact sum of two products,
rounded once. All chains use the same phasor, so the phase between chains is kept.

5. Measurement control
======================

5.1 Context
-----------

Each buffer set carries the context of the measurement written into it: session, N, the
overlength and no-previous-fit flags, and, once the fit completes, the degenerate flag and
the line (slope and intercept). The correction and the fit record read only their own set's
context. Each tone in the correction pipeline also carries its own session and last-tone flag,
so a set's context can be reused as soon as its last word has been read. The settings (reference
chain, tracker shift, fade threshold, weight shift) and the session's stored line are sampled
at the first beat into the analysis context, which the angle lanes, the seed stage, the
trackers and the solver read.

5.2 Buffer sets
---------------

Each set holds one ``fakeram_256x64`` per chain, with two tones per word (even tone in the low
32 bits). A chain writes one word every two tones, and a final half word with an upper half of
zero for odd N. A set moves from free to writing at the first beat, to full after the last tone,
and to reading when its correction starts. It is free again when its last word has been read.
Corrections run in measurement order. The clock gate of a set is closed while the set is free,
so the four macro clocks of an idle set stop.

5.3 Input flow control
----------------------

``s_axis_tready`` is a flop. It is high while a measurement is received or its overlength beats
are dropped. Between measurements it rises when ``enable`` is 1, a set is free, the fit-record
FIFO has an unreserved entry and the previous measurement's fit has been written. The
analysis pipeline never stalls.

5.4 Output flow control
-----------------------

The correction pipeline (SRAM read, phasor, lanes) advances on one enable derived from the
occupancy of the two-entry ``m_axis`` output FIFO, which is registered state only. The lane
clock gates use that enable. The fit-record FIFO holds two entries. An entry is reserved when a
first beat is accepted and filled when the fit completes, so a record is never lost under
``m_fit_tready`` backpressure.

5.5 Throughput and latency
--------------------------

The requirements fix a sustained period of 584 cycles for a 512-tone measurement and a
latency of at most 72 cycles from the last input tone to the first corrected tone. The plan
budgets the latency by unit as the table below shows. Figures measured by the bench's
``workload`` run are given in the README with their run.

==================================  ========  ============
Stage                               Budget    RTL
==================================  ========  ============
Input register                      1         1
Angle lane                          10        10
Seed stage and tracker              3         3
Fit accumulators, D and Nc          14        13
Solver to session write             30        30
Phasor, correction lane, output     14        10
Total, last tone to first output    72        67 (bench)
==================================  ========  ============

The RTL column gives each unit's latency and, for the total, the figure ``latency_cycles``
measured by the bench's ``workload`` run. Because the input is released when the fit is
written, the period is 512 cycles plus the time from the last tone to the fit, within 584.
The fit-record FIFO never holds two reservations at once, since a first beat is accepted
only after the previous measurement's fit has released its reservation.

6. Errors and special cases
===========================

The cases below have the stated behaviour.

==============================  =============================================================
Case                            Behaviour
==============================  =============================================================
Overlength (over 512 beats)     Closed at tone 512 with the overlength flag; beats up to and
                                including TLAST are dropped; OVERLEN_COUNT advances
Missing TLAST                   Handled as overlength; the next packet's beats are dropped up
                                to its TLAST
TUSER change mid-packet         Ignored; the session is the first beat's
Degenerate fit                  Session unchanged; line of the session or zero; flag set;
                                DEGEN_COUNT advances
Session clear, fit in flight    The clear wins; the fit is not written; its record and
                                correction still use it
Reset mid-stream                Measurements in flight are lost; see ``doc/interface.rst``
==============================  =============================================================

7. Clocks, reset, scan and clock gating
=======================================

``core_clk`` (1.0 GHz) clocks every unit but ``csr``, which runs on ``axi_clk`` (500 MHz).
Both come from one source with aligned rising edges and are timed together, so the register
settings, the counters and the session read-back cross between them as ordinary paths within
one 1 ns cycle. The ``axi_clk`` tree is balanced to ``core_clk``'s insertion delay: after the tree is built, a
chain of ``BUFx4_ASAP7_75t_L`` is put at the ``axi_clk`` root until its mean insertion is
within half a stage of a target at SS (``flow/clock_balance.tcl``). The flow estimates wires
with a per-layer RC fitted to sign-off's extraction (``flow/layer_rc.tcl``). On the signed-off
1.2 block that estimate put ``core_clk``'s mean insertion 25.5 ps and ``axi_clk``'s 6.8 ps below
sign-off's at SS, because ``core_clk``'s tree is mostly wire and the chain mostly cells, so the
target is ``core_clk``'s estimated mean plus 18.7 ps (``runs/recovery.rst``). The two mean
insertions
must then lie within 25 ps of each other at SS and at FF (``scripts/clock_report.tcl``). The reset
``rst_n`` is synchronous, registered once in each domain, and clears control state only.

The reset's minimum length is 4 ``axi_clk`` cycles, which is 8 ``core_clk`` cycles (8 ns).

* ``rst_n`` is the only reset.
* The ``CTRL`` session clear is not a reset. It is one register write with no length, and it
  clears only the sessions' fits (``doc/interface.rst``, section 6).
* A reset is in phase 0 when the first edge that samples it low is an ``axi_clk`` edge.
* A reset is in phase 1 when that edge is the ``core_clk`` edge between two ``axi_clk`` edges.
* A reset of 8 ``core_clk`` cycles is released in the phase it was asserted in.
* A reset of 9 ``core_clk`` cycles is released in the other phase.
* In phase 1, a reset of 9 ``core_clk`` cycles spans 4 ``axi_clk`` edges, the minimum in that domain.

The bench's ``reset`` run covers the reset cases in the table below. A step is a ``note`` of
``run_reset()`` in ``model/gen_vectors.py``.

===========================================  ================================================
Case                                         Run, step
===========================================  ================================================
Within a measurement, output streaming       reset 1 (phase 0, 8 cycles); reset 5
Idle, fit records held                       reset 2 (phase 1, 8 cycles)
While overlength beats are dropped           reset 4 (phase 1, 8 cycles)
Minimum length, 8 ``core_clk`` cycles        reset 1, 2, 4, 6; reset 5 (phase 0 and phase 1)
Minimum ``axi_clk`` length, 9 cycles         reset 5 (phase 1)
Asserted in phase 0, released in phase 0     reset 1; reset 5
Asserted in phase 0, released in phase 1     reset 3 (9 cycles); reset 5
Asserted in phase 1, released in phase 1     reset 2; reset 4; reset 5
Asserted in phase 1, released in phase 0     reset 5
Write and read awaiting their responses      reset 3
Write and read taken as the reset acts       reset 5: a ``CTRL`` write of 2 (enable 0 and a
                                             session clear) and a ``MEAS_COUNT`` read, taken
                                             on the edge that first samples the reset
                                             (phase 0) or one ``core_clk`` cycle before it
                                             (phase 1), in all four phase combinations
Random start state                           reset 6: six resets of 8 cycles; sessions,
                                             lengths, input gaps, output readiness, the
                                             reset's point and its phase are drawn from
                                             the run's seed (110)
``s_axis`` beat in the first cycle after     reset 1; reset 4; reset 5
AXI4-Lite read and write in the first cycle  reset 1; reset 2; reset 3; reset 5
Together with another reset                  none: ``rst_n`` is the only reset
Power-up from a random flop state            not in the bench; signoff ``gatesim``
===========================================  ================================================

* A reset flagged ``RESET_AXIS_NEXT`` fails the bench unless an ``s_axis`` beat is offered in
  the first ``core_clk`` cycle after its release.
* A reset flagged ``RESET_AXIL_NEXT`` fails the bench unless an AXI4-Lite address is offered in
  the first ``axi_clk`` cycle after its release.
* With seed 110, reset 6 draws 5 resets within a measurement, after its tone 13 to 63.
* With seed 110, reset 6 draws 1 reset after a wait of 68 ``core_clk`` cycles behind a
  measurement's last beat.
* With seed 110, reset 6 draws 4 resets in phase 0 and 2 in phase 1.
* After every reset the bench checks the outputs that ``doc/interface.rst`` section 5 holds at 0.
* After every reset the bench fails on an ``m_axis`` or ``m_fit`` valid before a new input beat
  is taken.
* Each step then reads back the settings, the counters or the session state and compares them
  with the model's.

Clock gates are the kit's ``ICGx1_ASAP7_75t_L`` behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``, so scan shift opens every gate. Every flop is replaced by a scan
flop after synthesis, and eight chains balanced within one flop are stitched by location after
global placement, the flops of one gate in one run, with a lockup latch where a chain passes
from one clock's tree to the other's. SRAM ``ce_in`` is held low while ``scan_en`` is high.

The 42 gates are listed in the table below. The first 15 gate whole units while they work. The
other 27 gate banks that are written seldom, so that the bank carries no hold mux and its clock
pins are still between writes. The load share is the share of ``core_clk`` cycles on which the
gate is open in the steady part of the bench's ``workload`` run.

=======================================  =====  =======  =====================================  ==========
Gate (below ``uhuru_sync``)              Gates  Flops    Enable                                 Load share
=======================================  =====  =======  =====================================  ==========
``u_buf/g_set_clock[s]``                 2      SRAMs,   ``ram_write_q[s] | read_fire[s]``      --
                                                4 each
``g_angle[c].u_angle``                   4      512-622  a tone in the lane's pipeline          --
``g_corr[c].u_corr``                     4      258-278  ``advance &`` a tone in the pipeline   --
``u_acc[c]``                             4      652      tones or post-products in flight       --
``u_solve``                              1      777      ``start | busy``                       5.3%
``u_sessions/g_entry[i]``                16     57 each  ``wr_en & ~clear & wr_session == i``   0.18% (one
                                                                                                entry)
``u_csi_in``                             1      72       ``beat_valid & beat_first``            0.18%
``u_buf/g_set_state[s]``                 2      52 each  ``fit_done & analysis_set_q == s``     0.07%,
                                                                                                0.11%
``u_counters`` (three counters)          3      32 each  ``~rst_n |`` the counter's event       0.18%, 0, 0
``u_out/u_record_fifo/g_tail_gate``      1      64       ``push & out_valid``                   0
``u_track[c]`` (start tone and angle)    4      25 each  ``start_now``                          0.18%
=======================================  =====  =======  =====================================  ==========

A gate is clocked ahead of its flops by its branch's delay, so its enable is timed to the gate.
Each enable is the bank's write condition formed from flop outputs in the cycle of the write,
never a registered copy of it, which would close the gate one edge late. A gated bank that is
reset takes its reset from one registered signal (``core_rst_n``, the output of
``u_core_reset``) that drives both the bank's reset term and, ORed in with no enable flop
between, the gate's enable, so the gate is open on exactly the edges on which D holds the
reset value (design review R2-1). The session lines are not reset, and the session clear
blocks a line's write through ``~clear`` in the enable. The session valid bits, which the reset
and the clear act on, stay on ``core_clk`` with their muxes. A self-clearing bit is never
gated, and no gate serves fewer than 16 flops. The record FIFO's tail loads on every push
behind a valid head, one more load than 1.2's condition in the case where the only entry leaves
in the same cycle. The word loaded then is never read, because the tail is empty, so no port
changes.

The banks examined and left on muxes are ``fit_solve``'s result and step banks (already behind
the solver's gate), the session valid bits (no common load edge), the buffer sets'
``session_q`` and ``last_k_q`` (under 16 flops), the FIFO heads and the tone FIFO's tail (their
loads depend on a ready port), ``track_seed``'s seed line (its enable is a deep fade compare),
and the register file's settings (1 to 6 flops a field, loaded from AXI4-Lite in the same
cycle). ``runs/recovery.rst`` gives their figures.

``fit_solve`` keeps two copies of its shift index, ``shift_chain`` and ``shift_chain_nc``, each
written by a block of its own with a ``keep`` attribute so that synthesis does not merge them.
The first drives the D mantissa, both zero counts and the reciprocal select, and the second the
Nc mantissa select. In 1.2 one flop drove all 153 selects through a buffer tree and started the
worst setup path.

The tree uses ``BUFx12``, ``BUFx8`` and ``BUFx4`` (LVT) and is routed on M5 to M7. Each clock
gate drives a branch of its own. After the tree is built, each gate whose registers arrive on
average more than half a stage before the ungated registers' mean gets ``BUFx4_ASAP7_75t_L``
stages in front of its clock pin until it is within half a stage (``flow/branch_balance.tcl``,
about 26 ps a stage at SS). Late branches are left as they are. The SRAMs are clocked through
the buffer sets' gates, so they sit on gated branches and are not moved to the register tree.
Their arrival is checked against the register mean after the tree instead
(``scripts/clock_report.tcl``).

Hold is repaired after the tree with the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, which the
platform's ``*xp*`` rule otherwise bars. They are freed for hold repair alone, so that no setup
or slew repair picks a weak cell. Input ports keep a flow-mode hold margin of 18 ps, the worst
over-estimate of an input path's hold slack by the fitted RC on the 1.2 block, in both modes at
SS and FF (design review R2-2, ``runs/recovery.rst``).

After global route and the flow's repair, a register whose D pin still has less than 5 ps of
setup slack at SS gets up to three ``BUFx2_ASAP7_75t_L`` stages of its own in front of its
clock pin, if every path that it launches keeps 10 ps more slack than the delay added (useful
skew, ``flow/useful_skew.tcl``). Hold into those registers is repaired after.

After detailed routing, the timing ECO stage (``flow/eco_timing.tcl``) reads the routed
database with the final report's extraction at SS and FF. Every LVT logic cell on a path with
less than 10 ps of setup slack in func mode, and the driver of every pin within 20 ps of the
320 ps slew limit at SS together with the drivers of that driver's inputs, takes its SLVT twin,
which has the same footprint and pins, so no wire moves. A swap is one cell on a setup path, or
one slew pin's driver with its drivers. A swap that takes hold below 5 ps at either corner (or
below the hold slack before the stage, where that is lower) is undone: first in func mode, then
in shift mode on a fresh read of the routed database, where ``scan_en`` is free and the clock
gates' SE pins are X as in the shift timing views. The swaps kept in both modes are applied once
more and judged in func mode. The stage fails, and writes no database, when the final hold is
below that floor in either mode. The final report and GDS are then written again.

8. Interface assumptions for timing
===================================

The figures below are the block's contract with its neighbours and appear in the SDC.

=========================  =============================================
Item                       Value
=========================  =============================================
Input driver               ``BUFx4_ASAP7_75t_L`` on every input and clock
Output load                5 fF on every output
CSI in budget              400 ps outside the block, both directions
CSI out and fit budget     520 ps outside the block, both directions
AXI4-Lite budget           900 ps in and out, against ``axi_clk``
``rst_n`` budget           400 ps against ``core_clk``
Scan ports, shift mode     2000 ps against the 10 ns shift clock
=========================  =============================================

9. Floorplan and power
======================

The outline is a rectangle of about 1.6 to 1, fixed at RTL freeze at 52% utilisation. The
eight SRAMs sit in the east part as four facing pairs: pair c is A_c mirrored (pins east) and
B_c (pins west) with a 12 um channel between them for the buffer's write, capture and control
registers. Pairs 0 and 1 are flush with the core's north edge and pairs 2 and 3 with its south
edge, all about 8 um clear of the east edge, where a strip holds the output register stage.
The band between the rows holds only the four correction lanes. The west part holds the input
stage at the west edge, the four angle lanes as bands (chain 0 north), the trackers and
accumulators at their east end, and the solver, session state, phasor generator and fit-record
FIFO in the centre. ``csr`` sits north-centre under the AXI4-Lite pins.

The outline was fixed from the placed, scan-inserted netlist by ``flow/freeze_outline.tcl``
and is committed in ``flow/die_area.mk``. The core area is the area of the placed cells, taps
and macros (23,620.1 um2) divided by 0.52. The core keeps the ratio of 1.6 to 1 and a margin
of 2.16 um (eight rows) on every side for the pins, and the die width is a multiple of
1.728 um, which is a multiple of both the 0.192 um M7 reservation pitch and the site width.
The frozen outline is given in the table below. It does not change after RTL freeze.

=========================  ======================================
Item                       Value
=========================  ======================================
Die                        274.752 x 172.800 um (47,477.1 um2)
Core                       270.432 x 168.480 um, origin (2.160, 2.160)
Utilisation when frozen    51.8% (cells, taps and macros)
=========================  ======================================

The floorplan's main sizes follow from the outline, the SRAM footprint (16.720 x 42.000 um,
``fakeram_256x64.lef``) and the rules above, as the table below derives them.

==============================  =================================  =====================
Size                            Derivation                         Value
==============================  =================================  =====================
SRAM pair width                 2 x 16.720 + 12 um channel         45.44 um
SRAM row (two pairs)            2 x 45.44                          90.88 um
East strip                      east of the SRAM rows              8.0 um
Band between the rows           168.48 - 2 x 42.0                  84.48 um
West part                       270.432 - 90.88 - 8.0              171.55 um
M7 reservation pitch            3 x 0.064 um track pitch           0.192 um
Die width in M7 groups          274.752 / 0.192                    1,431
Bump columns                    25 um apart, VDD and VSS           50 um per rail
==============================  =================================  =====================

The margins held in the flow and in sign-off are given in the table below.

==============================  =================================  =====================
Margin                          Where                              Value
==============================  =================================  =====================
Setup uncertainty               SDC, every clock                   30 ps
Hold uncertainty                SDC, every clock                   8 ps
On-chip variation               SDC, cells and nets                +-5% (SRAMs +-10%)
Setup margin in repair          flow (``SETUP_SLACK_MARGIN``)      10 ps
Hold margin in repair           flow (``HOLD_SLACK_MARGIN``)       15 ps
Input hold, flow mode only      SDC, every input but ``scan_en``   18 ps
Utilisation at freeze           outline                            52%
Density                         any 20 um window, any region       at most 60%
Latency                         72-cycle budget, 67 in the RTL     5 cycles
Sustained period                584-cycle goal, 569 measured       15 cycles
Static IR drop                  per rail                           at most 3%
==============================  =================================  =====================

Signals route on M1 to M7. Every third M7 track, counted from the die's west edge, is kept free
over the whole block for the radio sample buses of the SoC, so the die width is a multiple of
0.192 um and the block is placed unmirrored at an x that is a multiple of 0.192 um. The power
grid has rails on M1 and M2, straps on M5 to M7 and the SoC grid on M8 and M9. The block's
supply pins are its M9 straps. The static drop is judged from the SoC's bumps, at a pitch of
50 um per rail, with 2.5 mW for each SRAM while it is accessed. The drop within the block is
limited to 3% of the supply; the SoC's own share of the drop is outside this budget.

10. Verification
================

The Python model is bit-exact and generates the bench's vectors and expected outputs. The
model's own tests hold it to an ideal floating-point fit and correction (``model/test_model.py``).
The self-checking bench ``tb/uhuru_sync_tb.sv`` has the runs listed in the table below.

===============  ==================================================================
Run              Purpose
===============  ==================================================================
workload         Back-to-back 512-tone measurements of one session; throughput and
                 latency figures; activity for power
sessions         Alternating sessions, seeding, intercept wrap
backpressure     Long output stalls, same-session measurements, records held, a record
                 popped in the cycle the next one is pushed
gaps             Random input gaps
lengths          N = 1, 2, 3, 511, 512, overlength and missing TLAST
fades            Notches, fade at tone 0, faded chain and reference chain
slopes           Slopes near plus and minus half a turn a tone
csr              Registers, counters, mid-measurement settings (a TRACK_SHIFT change on
                 noisy measurements among them), read-back, enable
clear            Session clear with a fit in flight and while idle
reset            Reset mid-stream, minimum length, each phase of assertion and release,
                 register transfers at the reset edge, random start states, access in
                 the first cycle after reset (section 7)
reset_regs       Every register read right after a minimum-length reset in each phase,
                 with ``SESSION_HI`` read before any ``SESSION_LO`` read (it must read 0)
===============  ==================================================================

The runs reach 99.4% of the RTL's lines and 98.5% of its branches, and catch 29 of 30 mutants
over all modules and 20 of 20 in control logic (signoff ``coverage`` and ``mutants``). The one
survivor holds bit 1 of the fit-record FIFO's reservation count at 0. That bit is never set,
because a first beat is accepted only after the previous fit has released its reservation
(section 5.5), so no input sequence can show the mutant.
