.. ============================================================================
.. interface.rst : ports, registers and flow control of uhuru_sync
.. ============================================================================

=====================================
Uhuru-SYNC interface specification
=====================================

1. Ports
========

The block has one top module, ``uhuru_sync``. Every port is listed in the table below.
Directions are seen from the block.

=========================  ====  =====  ==========  =====================================
Port                       Dir   Width  Clock       Function
=========================  ====  =====  ==========  =====================================
``core_clk``               in    1      --          Datapath clock, 1.0 GHz
``axi_clk``                in    1      --          Register clock, 500 MHz, rising edges
                                                    aligned with ``core_clk``
``rst_n``                  in    1      both        Synchronous reset, active low
``s_axis_tdata``           in    128    core_clk    CSI in, one tone of four chains
``s_axis_tuser``           in    4      core_clk    Session ID
``s_axis_tlast``           in    1      core_clk    Last tone of a measurement
``s_axis_tvalid``          in    1      core_clk    CSI in valid
``s_axis_tready``          out   1      core_clk    CSI in ready, from a flop
``m_axis_tdata``           out   128    core_clk    Corrected CSI
``m_axis_tuser``           out   4      core_clk    Session ID of the tone
``m_axis_tlast``           out   1      core_clk    Last tone of the measurement
``m_axis_tvalid``          out   1      core_clk    Corrected CSI valid
``m_axis_tready``          in    1      core_clk    Corrected CSI ready
``m_fit_tdata``            out   64     core_clk    Fit record
``m_fit_tvalid``           out   1      core_clk    Fit record valid
``m_fit_tready``           in    1      core_clk    Fit record ready
``s_axil_awaddr``          in    8      axi_clk     Write address (byte)
``s_axil_awvalid``         in    1      axi_clk
``s_axil_awready``         out   1      axi_clk
``s_axil_wdata``           in    32     axi_clk
``s_axil_wstrb``           in    4      axi_clk
``s_axil_wvalid``          in    1      axi_clk
``s_axil_wready``          out   1      axi_clk
``s_axil_bresp``           out   2      axi_clk     Always OKAY (0)
``s_axil_bvalid``          out   1      axi_clk
``s_axil_bready``          in    1      axi_clk
``s_axil_araddr``          in    8      axi_clk     Read address (byte)
``s_axil_arvalid``         in    1      axi_clk
``s_axil_arready``         out   1      axi_clk
``s_axil_rdata``           out   32     axi_clk
``s_axil_rresp``           out   2      axi_clk     Always OKAY (0)
``s_axil_rvalid``          out   1      axi_clk
``s_axil_rready``          in    1      axi_clk
``scan_en``                in    1      --          Scan shift enable
``scan_in``                in    8      --          Scan chain inputs
``scan_out``               out   8      --          Scan chain outputs
=========================  ====  =====  ==========  =====================================

Each 128-bit beat holds chain ``c`` in bits ``[32c+31:32c]``, with I in the low half and Q in
the high half, both 16-bit two's complement. The corrected beat uses the same layout.
In the RTL ``scan_out`` is tied low. The scan chains are stitched after placement.

2. CSI input
============

A measurement is the sequence of beats from its first beat up to and including the beat
with ``s_axis_tlast`` high. The tone index ``k`` counts beats from 0. ``N`` is the number of
tones kept, from 1 to 512.

* The session ID is taken from ``s_axis_tuser`` of the first beat. Later beats' TUSER is ignored.
* The settings of section 6 are sampled at the first beat. A register write that lands
  later takes effect at the next measurement.
* A measurement is closed at its 512th tone. If that beat does not carry TLAST, the
  measurement is overlength: its record has the overlength flag, and the beats that follow,
  up to and including the next beat with TLAST, are accepted and dropped. A missing TLAST
  is therefore handled as an overlength measurement.
* ``s_axis_tready`` comes from a flop. It is high while a measurement is being received
  or dropped. Between measurements it rises only when all of these hold: ``enable`` is 1,
  a buffer set is free, the fit-record FIFO has an unreserved entry, and the fit of the
  previous measurement has been written. The next measurement's tracker then always sees
  the previous fit, whatever the sessions are.

3. Outputs
==========

``m_axis_tready`` and ``m_fit_tready`` are not registered at the pins. Each goes through
logic into the pop side of its output FIFO (``u_out/u_tone_fifo`` and
``u_out/u_record_fifo``) within the same ``core_clk`` cycle, so the sink may drive them
anywhere within the 520 ps input budget of ``doc/specification.rst`` section 8. Neither
reaches an output port without a flop between. Every ``m_axis`` and ``m_fit`` output comes
from a flop.

3.1 Corrected CSI
-----------------

Every kept tone of a measurement leaves on ``m_axis`` in tone order, once, with
``m_axis_tuser`` equal to the measurement's session and ``m_axis_tlast`` high on tone
``N-1``. Measurements leave in the order they arrived. ``m_axis_tvalid`` stays high until
the beat is taken. Backpressure stalls the correction pipeline and never loses a beat.

3.2 Fit record
--------------

One 64-bit record leaves on ``m_fit`` for each measurement, in arrival order. A record is
reserved when the measurement's first beat is accepted, so a record is never lost while
``m_fit_tready`` is low. The record may leave before or after the measurement's corrected
tones. Its layout is given in the table below.

=========  =============  ==========================================================
Bits       Field          Meaning
=========  =============  ==========================================================
[3:0]      session        Session ID
[13:4]     n_tones        N, 1 to 512
[14]       degenerate     The fit could not be formed; the line is the session's
                          previous one (or zero when it has none)
[15]       overlength     The measurement was closed at tone 512 without TLAST
[16]       no_prev_fit    The session held no fit when the measurement started
[41:17]    slope          Slope of the removed line, signed, 8 fraction bits,
                          in binary-angle units per tone (2^16 units a turn)
[63:42]    intercept      Unwrapped intercept of the reference chain, 2 fraction bits,
                          16 integer bits and 4 turn bits, modulo 16 turns
=========  =============  ==========================================================

4. Flow-control figures
=======================

* ``meas_cycles``: ``core_clk`` cycles between the first beats of consecutive measurements,
  averaged over a run of back-to-back 512-tone measurements of one session with both
  outputs always ready. Goal: at most 584.
* ``latency_cycles``: ``core_clk`` edges from the edge that takes a measurement's TLAST beat
  to the first edge that samples its first corrected beat valid, with ``m_axis_tready`` and
  ``m_fit_tready`` high. Limit: at most 72, or at most 2 after the edge that takes the
  previous measurement's last corrected beat, whichever is later.
* ``fit_cycles``: ``core_clk`` edges from the edge that takes a measurement's TLAST beat to
  the first edge that samples its fit record valid, with ``m_axis_tready`` and
  ``m_fit_tready`` high.

5. Reset
========

``rst_n`` is synchronous and active low. It is registered once in each clock domain. Both
domains are always reset together,
since the block has a single reset port. The minimum reset length is 4 ``axi_clk`` cycles
(8 ``core_clk`` cycles, 8 ns).

Each of ``s_axis_tready``, ``m_axis_tvalid``, ``m_fit_tvalid``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` is 0 from the
first edge of its clock that samples ``rst_n`` low up to the second edge of that clock that
samples it high. A reset clears the
sessions, the counters, the settings (to their reset values) and every measurement in
flight. Tones and records of an interrupted measurement are lost. After the reset no output
beat appears until a new measurement has been received.

6. Registers
============

The register file is an AXI4-Lite slave on ``axi_clk``, with 8-bit byte addresses and
32-bit data. Addresses are decoded on bits [7:2]. A write updates a field only when
``s_axil_wstrb[0]`` is 1. Writes to read-only registers and to unused addresses are ignored;
unused addresses read 0. Bits outside the listed fields read 0 and are ignored on write. Both responses are always OKAY. The write address and write data
channels are accepted independently, the write takes effect on the edge that accepts the
later of the two, and a response is given then. A write lands on the edge on which it takes
effect. Neither channel is accepted while a write response waits, nor on the edge that takes
it. One read is handled at a time, and the next address is accepted at the earliest on the
edge after the one that takes its data. A read's data is sampled on the edge that accepts
its address. When a read and a write are accepted in the same cycle, the read returns
the value from before the write.

A settings write applies to every measurement whose first beat is accepted 8 ``core_clk``
cycles or more after its write response. A write that lands nearer to a first beat may apply
to that measurement or to the next one. Settings writes reach measurements in the order
they land. A measurement that uses a write also uses every earlier one.

===========  =================  ====  ==========  ====================================================
Address      Name               Type  Reset       Fields
===========  =================  ====  ==========  ====================================================
0x00         ``ID``             RO    0x55530100  Block identifier
0x04         ``CTRL``           RW    0x1         [0] enable: accept new measurements.
                                                  [1] clear_sessions: writing 1 marks every session
                                                  as holding no fit; reads 0
0x08         ``REF_CHAIN``      RW    0           [1:0] reference chain
0x0C         ``TRACK_SHIFT``    RW    3           [2:0] tracker shift. Written values below 2 are
                                                  stored as 2 and values above 5 as 5. The clamp
                                                  applies to wdata[2:0] (a write of 8 stores 2)
0x10         ``FADE_THRESH``    RW    4           [5:0] a tone is faded when its weight is below this
0x14         ``WEIGHT_SHIFT``   RW    8           [3:0] weight = min(63, magnitude >> WEIGHT_SHIFT)
0x18         ``MEAS_COUNT``     RO    0           Fits completed (records produced), modulo 2^32
0x1C         ``OVERLEN_COUNT``  RO    0           Overlength measurements, modulo 2^32
0x20         ``DEGEN_COUNT``    RO    0           Degenerate fits, modulo 2^32
0x24         ``SESSION_SEL``    RW    0           [3:0] session for read-back
0x28         ``SESSION_LO``     RO    --          A read takes a snapshot of session SESSION_SEL and
                                                  returns [0] valid, [27:1] slope (10 fraction bits)
0x2C         ``SESSION_HI``     RO    0           [29:0] intercept of the snapshot (10 fraction bits,
                                                  16 integer bits, 4 turn bits)
===========  =================  ====  ==========  ====================================================

While valid is 0, the slope and the ``SESSION_HI`` snapshot are undefined. ``SESSION_HI``
reads 0 after a reset until the first ``SESSION_LO`` read takes a snapshot,
because the snapshot register is reset with ``rst_n``. Release 1.0 had no reset on that
register (a ``SESSION_HI`` read before any ``SESSION_LO`` read was undefined). Releases 1.1 and
1.2 added the reset as a functional ECO on the routed database, and from 2.0 on it is part
of the RTL.

The counters count on ``core_clk``. ``MEAS_COUNT`` and ``DEGEN_COUNT`` advance when a fit
completes and ``OVERLEN_COUNT`` when an overlength measurement is closed. A fit's session
write (if any), its counter updates and the push of its record happen on one ``core_clk``
edge. A read accepted on a later edge returns them. A session clear
wins over a fit in flight: a fit of a measurement that started before the clear is not
written to the session state, though its record and correction use it as usual. A clear that
lands on the edge that accepts a first beat counts as landing before that measurement: the measurement
sees its session as holding no fit, and its fit is written. When ``enable`` falls between
measurements, ``s_axis_tready`` falls with it. A first beat can still be accepted on the
``core_clk`` edge after the one on which the write lands, and none later.
