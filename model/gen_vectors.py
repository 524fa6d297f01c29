# ============================================================================
# gen_vectors.py : stimulus and expected outputs for uhuru_sync_tb
# ============================================================================
"""Write the testbench's command, input and expected-output files.

Usage: python3 model/gen_vectors.py [--out DIR] [--check]

For every run NAME the files DIR/NAME_cmd.hex, NAME_in.hex, NAME_axis.hex
and NAME_fit.hex are written (default DIR: tb/vectors).
--check compares with the files already there and writes nothing.
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import uhuru_model as model  # noqa: E402

TURN = 1 << 16
TONES_MAX = 512
CORE_CYCLES_PER_CSR = 24

# Depths of the testbench's memories
IN_DEPTH = 8192
AXIS_DEPTH = 8192
FIT_DEPTH = 512
CMD_DEPTH = 2048

# Register addresses
ADDR_ID = 0x00
ADDR_CTRL = 0x04
ADDR_REF_CHAIN = 0x08
ADDR_TRACK_SHIFT = 0x0C
ADDR_FADE_THRESH = 0x10
ADDR_WEIGHT_SHIFT = 0x14
ADDR_MEAS_COUNT = 0x18
ADDR_OVERLEN_COUNT = 0x1C
ADDR_DEGEN_COUNT = 0x20
ADDR_SESSION_SEL = 0x24
ADDR_SESSION_LO = 0x28
ADDR_SESSION_HI = 0x2C
ID_VALUE = 0x55530100

FIELD_MASK = {ADDR_CTRL: 0x1, ADDR_REF_CHAIN: 0x3, ADDR_TRACK_SHIFT: 0x7,
              ADDR_FADE_THRESH: 0x3F, ADDR_WEIGHT_SHIFT: 0xF, ADDR_SESSION_SEL: 0xF}
SETTING_OF = {ADDR_REF_CHAIN: "ref_chain", ADDR_TRACK_SHIFT: "track_shift",
              ADDR_FADE_THRESH: "fade_thresh", ADDR_WEIGHT_SHIFT: "weight_shift"}

# Testbench opcodes
OP_SEED = 0x01
OP_WATCHDOG = 0x02
OP_RESET = 0x03
OP_SEND = 0x04
OP_WAIT_IN = 0x05
OP_DRAIN = 0x06
OP_WAIT = 0x07
OP_WRITE = 0x08
OP_READ = 0x09
OP_READ_WRITE = 0x0A
OP_READY_AXIS = 0x0B
OP_READY_FIT = 0x0C
OP_GAPS = 0x0D
OP_NO_ACCEPT = 0x0E
OP_FIGURES = 0x0F
OP_NOTE = 0x10
OP_RELEASE_FIT = 0x11
OP_END = 0xFF

# Flags of OP_RESET
RESET_CSR_IN_FLIGHT = 1   # a write and a read wait for their responses at the reset
RESET_CSR_AT_EDGE = 2     # a CTRL write and a MEAS_COUNT read are taken as the reset is sampled
RESET_AXIS_NEXT = 4       # the bench requires an s_axis beat in the first core_clk cycle after it
RESET_AXIL_NEXT = 8       # the bench requires an AXI4-Lite address in the first axi_clk cycle after it

# Minimum reset length: 4 axi_clk cycles, 8 core_clk cycles (doc/interface.rst, section 5)
RESET_MIN = 8


# ----------------------------------------------------------------------------
# CSI stimulus
# ----------------------------------------------------------------------------
class Channel:
    """Fixed chain offsets and amplitude shapes of one session's channel."""

    def __init__(self, rng, low=3000.0, high=24000.0):
        self.offsets = [0.0] + [rng.random() - 0.5 for _ in range(3)]
        self.levels = [rng.uniform(low, high) for _ in range(4)]
        self.ripple = [rng.uniform(0.0, 0.35) for _ in range(4)]
        self.period = [rng.uniform(40.0, 300.0) for _ in range(4)]
        self.start = [rng.random() for _ in range(4)]

    def level(self, k, c):
        shape = 1.0 + self.ripple[c] * math.sin(2 * math.pi * (k / self.period[c] + self.start[c]))
        return self.levels[c] * shape


def to_s16(value):
    return max(-32768, min(32767, int(round(value))))


def tones(rng, channel, n_tones, slope, intercept, phase_noise=150.0, noise=40.0,
          faded=(), junk=None, fade_level=150.0, overrides=None):
    """tdata of n_tones beats of a noisy phase ramp.

    slope and intercept in turns, phase_noise in binary-angle units rms,
    noise in LSB rms per component. faded holds (tone, chain) pairs at a low
    level with random phase, or the phase junk[(tone, chain)] (turns) off the
    line. overrides maps (tone, chain) to a fixed (i, q).
    """
    faded = set(faded)
    beats = []
    for k in range(n_tones):
        samples = []
        for c in range(4):
            if overrides and (k, c) in overrides:
                samples.append(overrides[(k, c)])
                continue
            phase = intercept + channel.offsets[c] + slope * k
            phase += rng.gauss(0.0, phase_noise) / TURN
            level = channel.level(k, c)
            if (k, c) in faded:
                level = fade_level
                if junk is not None and (k, c) in junk:
                    phase += junk[(k, c)]
                else:
                    phase = rng.random()
            value = level * cmath.exp(2j * math.pi * phase)
            value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
            samples.append((to_s16(value.real), to_s16(value.imag)))
        beats.append(model.pack_beat(samples))
    return beats


def notch(start, width, chains=range(4)):
    return {(k, c) for k in range(start, start + width) for c in chains}


# ----------------------------------------------------------------------------
# Run script builder
# ----------------------------------------------------------------------------
class Run:
    """Commands, input beats and expected outputs of one testbench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = model.Block()
        self.commands = []
        self.beats = []
        self.axis = []
        self.fits = []
        self.cycles = 0
        self.registers = {}
        self.snapshot = model.Snapshot()
        self.enable = 1
        self.last_start = None
        self.undrained = False
        self.channels = {}
        self.reset_registers()
        self.command(OP_SEED, a1=seed)
        self.watchdog_index = len(self.commands)
        self.command(OP_WATCHDOG)
        self.reset(16, 0)

    # Command words
    def command(self, op, a0=0, a1=0, a2=0, a3=0, a4=0):
        word = op << 152 | (a0 & 0xFFFFFF) << 128
        for shift, arg in ((96, a1), (64, a2), (32, a3), (0, a4)):
            word |= (arg & 0xFFFFFFFF) << shift
        self.commands.append(word)

    def note(self, step):
        self.command(OP_NOTE, a1=step)

    def wait(self, cycles):
        self.command(OP_WAIT, a1=cycles)
        self.cycles += cycles

    def drain(self, idle=32):
        self.command(OP_DRAIN, a1=idle)
        self.cycles += idle + 100
        self.last_start = None
        self.undrained = False

    def wait_in(self, index):
        self.command(OP_WAIT_IN, a1=index)

    def ready_axis(self, percent, permille=0, low=0, high=0):
        self.command(OP_READY_AXIS, a1=percent, a2=permille, a3=low, a4=high)

    def ready_fit(self, percent, permille=0, low=0, high=0):
        self.command(OP_READY_FIT, a1=percent, a2=permille, a3=low, a4=high)

    def release_fit(self, index, offset):
        """Hold m_fit_tready low until offset cycles after input beat index is taken."""
        self.command(OP_RELEASE_FIT, a1=index, a2=offset)

    def gaps(self, percent, permille=0, low=0, high=0):
        self.command(OP_GAPS, a1=percent, a2=permille, a3=low, a4=high)

    def figures(self, first, count, latency_max, meas_max):
        self.command(OP_FIGURES, a1=first, a2=count, a3=latency_max, a4=meas_max)

    def channel(self, session):
        if session not in self.channels:
            self.channels[session] = Channel(self.rng)
        return self.channels[session]

    # Registers
    def reset_registers(self):
        self.registers = {ADDR_CTRL: 1, ADDR_REF_CHAIN: 0, ADDR_TRACK_SHIFT: 3,
                          ADDR_FADE_THRESH: 4, ADDR_WEIGHT_SHIFT: 8, ADDR_SESSION_SEL: 0}
        self.enable = 1

    def register_value(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr in self.registers:
            return self.registers[addr]
        if addr == ADDR_MEAS_COUNT:
            return self.block.count_meas & 0xFFFFFFFF
        if addr == ADDR_OVERLEN_COUNT:
            return self.block.count_overlength & 0xFFFFFFFF
        if addr == ADDR_DEGEN_COUNT:
            return self.block.count_degenerate & 0xFFFFFFFF
        return 0

    def apply_write(self, addr, data, strb):
        """Register effect of a write, as the interface specification states."""
        if not strb & 1 or addr not in FIELD_MASK:
            return
        value = data & FIELD_MASK[addr]
        if addr == ADDR_TRACK_SHIFT:
            value = min(5, max(2, value))
        if addr == ADDR_CTRL:
            self.enable = value
            if data & 2:
                self.block.clear_sessions()
        self.registers[addr] = value
        if addr in SETTING_OF:
            self.block.settings[SETTING_OF[addr]] = value

    def settles_model(self, addr, data, strb):
        """True when a write changes what the next measurement computes."""
        if not strb & 1:
            return False
        return addr in SETTING_OF or (addr == ADDR_CTRL and data & 2)

    def order_write(self, addr, data, strb):
        """Hold a write back until it lands where the model puts it.

        The last measurement must have started, and a clear must follow its fit.
        """
        if not self.settles_model(addr, data, strb):
            return
        if addr == ADDR_CTRL:
            if self.undrained:
                self.drain()
        elif self.last_start is not None:
            self.wait_in(self.last_start)

    def write(self, addr, data, strb=0xF, order=0, delay=0, bready_delay=0):
        self.order_write(addr, data, strb)
        self.command(OP_WRITE, a0=addr | strb << 8, a1=data, a2=order, a3=delay, a4=bready_delay)
        self.apply_write(addr, data, strb)
        self.cycles += CORE_CYCLES_PER_CSR + 2 * (delay + bready_delay)
        if self.settles_model(addr, data, strb):
            self.wait(8)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, rready_delay=0):
        if expect is None:
            expect = self.register_value(addr)
            if addr in FIELD_MASK:
                mask = FIELD_MASK[addr] | 0x2 * (addr == ADDR_CTRL)
        if addr == ADDR_SESSION_LO:
            if self.undrained:
                self.drain()
            self.take_snapshot()
            expect, mask = self.snapshot.session_lo()
        if addr == ADDR_SESSION_HI:
            expect, mask = self.snapshot.session_hi()
        self.command(OP_READ, a0=addr, a1=expect, a2=mask, a3=rready_delay)
        self.cycles += CORE_CYCLES_PER_CSR + 2 * rready_delay

    def read_write(self, addr, data, strb=0xF):
        """Read and write one address in the same cycle."""
        self.order_write(addr, data, strb)
        old = self.register_value(addr)
        self.apply_write(addr, data, strb)
        new = self.register_value(addr)
        mask = FIELD_MASK.get(addr, 0xFFFFFFFF)
        self.command(OP_READ_WRITE, a0=addr | strb << 8, a1=data, a2=old, a3=new, a4=mask)
        self.cycles += CORE_CYCLES_PER_CSR
        if self.settles_model(addr, data, strb):
            self.wait(8)

    def take_snapshot(self):
        self.snapshot.take(self.block.sessions[self.registers[ADDR_SESSION_SEL]])

    def check_settings(self):
        for addr in (ADDR_ID, ADDR_CTRL, ADDR_REF_CHAIN, ADDR_TRACK_SHIFT, ADDR_FADE_THRESH,
                     ADDR_WEIGHT_SHIFT, ADDR_SESSION_SEL):
            self.read(addr)

    def check_counters(self):
        self.drain()
        for addr in (ADDR_MEAS_COUNT, ADDR_OVERLEN_COUNT, ADDR_DEGEN_COUNT):
            self.read(addr)

    def check_session(self, session):
        if self.undrained:
            self.drain()
        self.write(ADDR_SESSION_SEL, session)
        self.read(ADDR_SESSION_LO)
        self.read(ADDR_SESSION_HI)

    # Reset
    def reset(self, length, phase, flags=0):
        self.command(OP_RESET, a1=length, a2=phase, a3=flags)
        self.cycles += length + 8
        self.block.reset()
        self.snapshot.reset()
        self.reset_registers()
        self.last_start = None

    # Measurements
    def append_outputs(self, outputs, record, session):
        for k, tdata in enumerate(outputs):
            self.axis.append((tdata, session, int(k == len(outputs) - 1)))
        self.fits.append(record)

    def stream(self, packet, drop_fit=False, cut=False):
        """Model the block on a list of (tdata, tuser, tlast) beats.

        Returns the numbers of output beats and records it produces. With cut
        the packet may end inside a measurement, which is then not modelled.
        """
        axis_count = 0
        fit_count = 0
        current = []
        session = 0
        dropping = False
        for tdata, tuser, tlast in packet:
            if dropping:
                dropping = not tlast
                continue
            if not current:
                session = tuser
            current.append(tdata)
            overlength = len(current) == TONES_MAX and not tlast
            if tlast or overlength:
                outputs, record = self.block.measure(current, session, overlength, drop_fit)
                self.append_outputs(outputs, record, session)
                axis_count += len(outputs)
                fit_count += 1
                current = []
                dropping = overlength
        if (current or dropping) and not cut:
            raise ValueError(f"{self.name}: packet ends inside a measurement")
        return axis_count, fit_count

    def send_packet(self, packet, during=(), drop_fit=False):
        """Queue raw beats; during holds (tone, action, args) of the first measurement."""
        first = len(self.beats)
        self.beats.extend(packet)
        resets = [tone for tone, action, _ in during if action == "reset"]
        if resets:
            # Measurements closed before the reset may leave in part; the
            # testbench drops what is still pending when the reset starts.
            axis_count, fit_count = self.stream(packet[:min(resets) + 1], drop_fit, cut=True)
        else:
            axis_count, fit_count = self.stream(packet, drop_fit)
        self.command(OP_SEND, a1=first, a2=len(packet), a3=axis_count, a4=fit_count)
        self.last_start = first
        self.undrained = True
        self.cycles += max(len(packet), 100) + 120
        return first

    def send(self, session, beats, during=(), tuser_noise=False, tlast=True):
        """Queue one measurement of session; during acts at a tone of it."""
        packet = []
        for k, tdata in enumerate(beats):
            tuser = session if k == 0 or not tuser_noise else self.rng.randrange(16)
            packet.append((tdata, tuser, int(tlast and k == len(beats) - 1)))
        clears = any(action == "clear" for _, action, _ in during)
        first = self.send_packet(packet, during, drop_fit=clears)

        for tone, action, args in sorted(during, key=lambda item: item[0]):
            if tone < 8 or tone > len(beats) - 64:
                raise ValueError(f"{self.name}: event at tone {tone} too near an end")
            self.wait_in(first + tone)
            if action == "write":
                addr, data = args
                self.command(OP_WRITE, a0=addr | 0xF << 8, a1=data)
                self.apply_write(addr, data, 0xF)
                self.cycles += CORE_CYCLES_PER_CSR
            elif action == "clear":
                self.command(OP_WRITE, a0=ADDR_CTRL | 0xF << 8, a1=2 | self.enable)
                self.block.clear_sessions()
                self.cycles += CORE_CYCLES_PER_CSR
            elif action == "reset":
                length, phase, flags = args
                self.reset(length, phase, flags)
        return first

    def measurement(self, session, n_tones, slope, intercept, **options):
        """Queue one measurement of a noisy ramp on the session's channel."""
        during = options.pop("during", ())
        tuser_noise = options.pop("tuser_noise", False)
        beats = tones(self.rng, self.channel(session), n_tones, slope, intercept, **options)
        return self.send(session, beats, during, tuser_noise)

    def no_accept(self, index, cycles):
        self.command(OP_NO_ACCEPT, a1=index, a2=cycles)
        self.cycles += cycles

    # Output
    def finish(self):
        self.command(OP_DRAIN, a1=64)
        self.command(OP_END)
        watchdog = 20000 + 3 * self.cycles
        self.commands[self.watchdog_index] = OP_WATCHDOG << 152 | watchdog << 96
        checks = [(len(self.beats), IN_DEPTH, "input beats"), (len(self.axis), AXIS_DEPTH, "output beats"),
                  (len(self.fits), FIT_DEPTH, "records"), (len(self.commands), CMD_DEPTH, "commands")]
        for used, depth, what in checks:
            if used > depth:
                raise ValueError(f"{self.name}: {used} {what}, testbench holds {depth}")

    def files(self):
        head = f"// generated by model/gen_vectors.py: run {self.name},"
        beat_lines = [f"{tlast << 132 | (tuser & 0xF) << 128 | tdata:034x}" for tdata, tuser, tlast in self.beats]
        axis_lines = [f"{tlast << 132 | tuser << 128 | tdata:034x}" for tdata, tuser, tlast in self.axis]
        return {
            "cmd": [f"{head} commands {{op[7:0], a0[23:0], a1, a2, a3, a4}}"]
            + [f"{word:040x}" for word in self.commands],
            "in": [f"{head} input beats {{3'b0, tlast, tuser[3:0], tdata[127:0]}}"] + beat_lines,
            "axis": [f"{head} expected beats {{3'b0, tlast, tuser[3:0], tdata[127:0]}}"] + axis_lines,
            "fit": [f"{head} expected fit records [63:0]"] + [f"{record:016x}" for record in self.fits],
        }


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_workload():
    """Seven back-to-back 512-tone measurements of one session."""
    run = Run("workload", 101)
    for index in range(7):
        slope = 0.0123 * (1.0 + 0.02 * math.sin(index))
        run.measurement(6, 512, slope, 0.13 * index + 0.05)
    run.drain()
    run.figures(0, 7, 72, 584)
    run.check_counters()
    run.check_session(6)
    return run


def run_sessions():
    """Alternating sessions, seeding, intercept wrap over turns."""
    run = Run("sessions", 102)
    slopes = {1: -0.3, 2: 0.05, 9: 0.41, 15: -0.012, 0: 0.0007}
    drifts = {1: 0.21, 2: -0.17, 9: 0.33, 15: 0.4, 0: -0.44}
    count = {session: 0 for session in slopes}
    for session in (1, 2, 1, 2, 9, 1, 9, 2, 15, 0, 15, 0):
        phase = 0.6 + drifts[session] * count[session]
        run.measurement(session, 160, slopes[session] * (1.0 + 0.01 * count[session]), phase,
                        tuser_noise=True)
        count[session] += 1

    # Intercept wrap: more than 16 turns up on session 11 and down on 12
    run.note(1)
    for index in range(38):
        run.measurement(11, 24, 0.0211, 0.9 + 0.45 * index, phase_noise=60.0)
        run.measurement(12, 24, -0.137, 0.2 - 0.37 * index, phase_noise=60.0)
    run.check_counters()

    # Snapshot: SESSION_HI returns the intercept read with SESSION_LO
    run.note(2)
    run.write(ADDR_SESSION_SEL, 11)
    run.read(ADDR_SESSION_LO)
    run.measurement(11, 24, 0.0211, 0.9 + 0.45 * 38, phase_noise=60.0)
    run.drain()
    run.write(ADDR_SESSION_SEL, 12)
    run.read(ADDR_SESSION_HI)

    run.note(3)
    for session in range(16):
        run.check_session(session)
    return run


def run_backpressure():
    """Output backpressure with long holds, same-session back to back."""
    run = Run("backpressure", 103)

    # Case (d): three measurements of one session behind a 700-cycle stall
    run.note(1)
    run.ready_axis(0)
    for index in range(3):
        run.measurement(3, 512, 0.0171 * (1.0 + 0.05 * index), 0.31 * index + 0.1)
    run.wait(700)
    run.ready_axis(60, 4, 100, 400)
    run.ready_fit(50, 3, 200, 600)
    run.measurement(3, 512, 0.0164, 1.1)
    run.measurement(3, 512, 0.0178, 1.45)
    run.measurement(8, 300, -0.21, 0.7)
    run.drain()

    # Short measurements while m_fit_tready is held low
    run.note(2)
    run.ready_axis(70, 2, 50, 300)
    run.ready_fit(0)
    for index, n_tones in enumerate((1, 2, 3, 1, 2, 3, 2, 1)):
        session = (3, 8, 4)[index % 3]
        run.measurement(session, n_tones, 0.02 * (index + 1), 0.1 * index)
    run.wait(400)
    run.ready_fit(100)
    run.drain()

    # Both outputs random with holds of several hundred cycles
    run.note(3)
    run.ready_axis(50, 3, 150, 500)
    run.ready_fit(40, 3, 150, 500)
    for index in range(3):
        run.measurement(3, 512, 0.0168 + 0.001 * index, 1.9 + 0.27 * index)
        run.measurement(3, 5 + index, 0.0168, 0.4)
    run.measurement(4, 200, 0.11, 0.2)
    run.drain()
    run.ready_axis(100)
    run.ready_fit(100)

    # Record pushed as the waiting record leaves
    # The first record of a pair waits until m_fit_tready rises, a set offset
    # after the second TLAST handshake. The second record is pushed
    # fit_cycles - 1 cycles after that handshake (55 for a fit_cycles of 56).
    # The offsets reach 10 cycles either side, so one pair still meets it
    # exactly when the fit latency moves a little.
    run.note(4)
    n_tones = 16
    for offset in range(45, 66):
        second_tlast = len(run.beats) + 2 * n_tones - 1
        run.release_fit(second_tlast, offset)
        run.measurement(3, n_tones, 0.0169, 0.1 + 0.03 * offset)
        run.measurement(3, n_tones, 0.0169, 0.2 + 0.03 * offset)
        run.drain()
    run.check_counters()
    return run


def run_gaps():
    """Random gaps on s_axis_tvalid."""
    run = Run("gaps", 104)
    run.gaps(70, 10, 5, 60)
    plan = [(5, 512, 0.031), (5, 300, 0.029), (7, 77, -0.25), (7, 1, 0.0), (5, 2, 0.03),
            (5, 512, 0.0305), (14, 140, 0.37), (7, 511, -0.251)]
    for index, (session, n_tones, slope) in enumerate(plan):
        run.measurement(session, n_tones, slope, 0.2 + 0.15 * index, tuser_noise=True)
    run.gaps(95, 2, 1, 20)
    run.ready_axis(90)
    for index in range(3):
        run.measurement(5, 256, 0.03, 0.6 + 0.1 * index)
    run.drain()
    run.gaps(100)
    run.check_counters()
    return run


def run_lengths():
    """Short, odd and full lengths, overlength and a missing TLAST."""
    run = Run("lengths", 105)
    for n_tones in (1, 2, 3, 1, 511, 512, 7):
        run.measurement(1, n_tones, 0.052, 0.3)

    # Overlength: TLAST on beat 513, on beat 600, and a missing TLAST
    run.note(1)
    run.measurement(2, 513, -0.061, 0.8)
    run.measurement(2, 1, -0.061, 0.1)
    run.measurement(2, 600, -0.062, 0.9, tuser_noise=True)
    first = tones(run.rng, run.channel(3), 300, 0.044, 0.5)
    second = tones(run.rng, run.channel(4), 300, -0.3, 0.1)
    packet = [(tdata, 3, 0) for tdata in first]
    packet += [(tdata, 4, int(k == 299)) for k, tdata in enumerate(second)]
    run.send_packet(packet)
    full = tones(run.rng, run.channel(3), 512, 0.044, 0.6)
    packet = [(tdata, 3, 0) for tdata in full] + [(tones(run.rng, run.channel(3), 1, 0.0, 0.0)[0], 3, 1)]
    run.send_packet(packet)
    run.measurement(3, 2, 0.044, 0.7)

    # Odd lengths, back to back pairs, saturating samples
    run.note(2)
    for n_tones in (255, 257, 2, 2, 2, 9):
        run.measurement(4, n_tones, -0.3, 0.15)
    corners = {}
    for k in range(0, 64, 3):
        for c in range(4):
            corners[(k, c)] = ((-32768, 32767, -32768, 32767)[(k + c) % 4], (32767, -32768, -32768, 32767)[c])
    run.measurement(4, 64, -0.3, 0.25, overrides=corners)
    run.check_counters()
    return run


def run_fades():
    """Notches, fades at tone 0, faded chains and cases (b) and (c)."""
    run = Run("fades", 106)
    slope = 1000.0 / TURN

    # Notches of 1 to 10 tones on every chain, then on single chains
    faded = set()
    for width in range(1, 11):
        faded |= notch(12 + 48 * (width - 1), width)
    run.measurement(5, 512, slope, 0.1, phase_noise=300.0, faded=faded)
    faded = set()
    for width in range(1, 11):
        faded |= notch(10 + 24 * width, width, [width % 4])
    run.measurement(5, 320, slope, 0.35, phase_noise=300.0, faded=faded)

    # Tone 0 faded on a seeded session; case (c): tone 0 half a turn off, notch at 3
    run.note(1)
    run.measurement(5, 128, slope, 0.5, faded=notch(0, 1))
    junk = {(0, c): 0.5 for c in range(4)}
    run.measurement(5, 128, 2500.0 / TURN, 0.62, faded=notch(0, 1) | notch(3, 10), junk=junk)
    run.measurement(6, 128, 0.09, 0.3, faded=notch(0, 1))
    run.measurement(6, 128, 0.09, 0.4, faded=notch(0, 2, [0]) | notch(7, 4, [0]))

    # Faded chains: one chain, the reference chain (seeded and not), all chains
    run.note(2)
    run.measurement(6, 160, 0.09, 0.5, faded=notch(0, 160, [2]))
    run.measurement(6, 160, 0.09, 0.6, faded=notch(0, 160, [0]))
    run.measurement(7, 96, 0.2, 0.6, faded=notch(0, 96, [0]))
    run.measurement(12, 96, 0.2, 0.6, faded={(k, 0) for k in range(0, 96, 2)})
    run.measurement(13, 64, 0.2, 0.6, faded=notch(0, 64))
    run.measurement(6, 160, 0.09, 0.7)

    # Case (b): notch at tones 9 to 18 in a first measurement, shift 5, step 4096
    run.note(3)
    run.write(ADDR_TRACK_SHIFT, 5)
    run.measurement(10, 128, 4096.0 / TURN, 0.25, phase_noise=100.0, faded=notch(9, 10))
    run.measurement(10, 128, 4096.0 / TURN, 0.35, phase_noise=100.0, faded=notch(30, 10))
    run.write(ADDR_TRACK_SHIFT, 3)
    run.check_counters()
    for session in (5, 6, 7, 10, 12, 13):
        run.check_session(session)
    return run


def run_slopes():
    """Slopes of plus and minus 0.49 to 0.5 turn a tone, first and seeded."""
    run = Run("slopes", 107)
    plan = [(2, 0.4993, 400.0), (2, 0.4997, 300.0), (2, 0.5, 300.0), (2, -0.4995, 300.0),
            (3, -0.4992, 400.0), (3, -0.49, 300.0), (4, 0.49, 300.0), (4, 0.495, 300.0),
            (13, 0.5, 400.0), (13, 0.4999, 300.0)]
    for index, (session, slope, noise) in enumerate(plan):
        run.measurement(session, 256, slope, 0.17 * index, phase_noise=noise)
    run.check_counters()
    for session in (2, 3, 4, 13):
        run.check_session(session)
    return run


def run_csr():
    """Every register, settings changed mid-measurement, counters, enable."""
    run = Run("csr", 108)

    # Reset values and unused addresses
    run.note(1)
    run.check_settings()
    for addr in (ADDR_MEAS_COUNT, ADDR_OVERLEN_COUNT, ADDR_DEGEN_COUNT, ADDR_SESSION_LO, ADDR_SESSION_HI):
        run.read(addr)
    for addr in (0x30, 0x34, 0x40, 0x7C, 0x80, 0xC4, 0xFC):
        run.read(addr, 0)

    # Write and read back every field, TRACK_SHIFT clamp, WSTRB
    run.note(2)
    for value in (1, 2, 3, 0):
        run.write(ADDR_REF_CHAIN, value)
        run.read(ADDR_REF_CHAIN)
    for value in (0, 1, 2, 4, 5, 6, 7, 3):
        run.write(ADDR_TRACK_SHIFT, value)
        run.read(ADDR_TRACK_SHIFT)
    for value in (0x3F, 0, 17, 4):
        run.write(ADDR_FADE_THRESH, value)
        run.read(ADDR_FADE_THRESH)
    for value in (15, 0, 5, 8):
        run.write(ADDR_WEIGHT_SHIFT, value)
        run.read(ADDR_WEIGHT_SHIFT)
    for value in (15, 7, 0):
        run.write(ADDR_SESSION_SEL, value)
        run.read(ADDR_SESSION_SEL)
    for addr in (ADDR_REF_CHAIN, ADDR_TRACK_SHIFT, ADDR_FADE_THRESH, ADDR_WEIGHT_SHIFT, ADDR_SESSION_SEL):
        run.write(addr, 0xFFFFFFFF)
        run.read(addr)
    run.write(ADDR_REF_CHAIN, 0x3, strb=0xE)
    run.read(ADDR_REF_CHAIN)
    run.write(ADDR_REF_CHAIN, 0x1, strb=0x0)
    run.read(ADDR_REF_CHAIN)
    run.write(ADDR_REF_CHAIN, 0x2, strb=0x1)
    run.read(ADDR_REF_CHAIN)
    run.write(ADDR_TRACK_SHIFT, 0x0, strb=0x1)
    run.read(ADDR_TRACK_SHIFT)

    # Channel order, response delays, read-only and unused writes
    run.note(3)
    run.write(ADDR_FADE_THRESH, 9, order=1, delay=3)
    run.read(ADDR_FADE_THRESH, rready_delay=3)
    run.write(ADDR_WEIGHT_SHIFT, 6, order=2, delay=5, bready_delay=4)
    run.read(ADDR_WEIGHT_SHIFT)
    for addr in (ADDR_ID, ADDR_MEAS_COUNT, ADDR_OVERLEN_COUNT, ADDR_DEGEN_COUNT, ADDR_SESSION_LO,
                 ADDR_SESSION_HI, 0x30, 0x80, 0xFC):
        run.write(addr, 0xFFFFFFFF)
    run.check_settings()
    for addr in (ADDR_MEAS_COUNT, ADDR_OVERLEN_COUNT, ADDR_DEGEN_COUNT, 0x30, 0x80, 0xFC):
        run.read(addr)

    # Read and write in the same cycle
    run.note(4)
    run.read_write(ADDR_REF_CHAIN, 3)
    run.read(ADDR_REF_CHAIN)
    run.read_write(ADDR_TRACK_SHIFT, 5)
    run.read(ADDR_TRACK_SHIFT)
    for addr, value in ((ADDR_REF_CHAIN, 0), (ADDR_TRACK_SHIFT, 3), (ADDR_FADE_THRESH, 4),
                        (ADDR_WEIGHT_SHIFT, 8)):
        run.write(addr, value)

    # Settings written mid-measurement act from the next measurement
    run.note(5)
    weak = notch(40, 30, [1, 3])
    run.measurement(1, 512, 0.071, 0.2, faded=weak, fade_level=700.0,
                    during=[(64, "write", (ADDR_REF_CHAIN, 2)), (64, "write", (ADDR_TRACK_SHIFT, 5)),
                            (64, "write", (ADDR_FADE_THRESH, 12)), (64, "write", (ADDR_WEIGHT_SHIFT, 7))])
    run.measurement(1, 512, 0.072, 0.3, faded=weak, fade_level=700.0,
                    during=[(100, "write", (ADDR_REF_CHAIN, 0)), (100, "write", (ADDR_TRACK_SHIFT, 3)),
                            (100, "write", (ADDR_FADE_THRESH, 4)), (100, "write", (ADDR_WEIGHT_SHIFT, 8))])
    run.measurement(1, 300, 0.073, 0.4, faded=weak, fade_level=700.0)

    # Shift change on noisy ramps
    # At 8000 units rms some steps come near half a turn, and the tracked
    # slope decides on which turn they are unwrapped. The fit then shows
    # whether the shift of the first beat was kept.
    noisy = 8000.0
    run.write(ADDR_TRACK_SHIFT, 2)
    run.measurement(6, 512, 0.052, 0.3, phase_noise=noisy, during=[(96, "write", (ADDR_TRACK_SHIFT, 5))])
    run.measurement(6, 512, 0.053, 0.5, phase_noise=noisy, during=[(96, "write", (ADDR_TRACK_SHIFT, 2))])
    run.write(ADDR_TRACK_SHIFT, 3)

    # Counters: an overlength and a degenerate measurement
    run.note(6)
    run.measurement(2, 530, 0.02, 0.1)
    run.measurement(9, 64, 0.02, 0.1, faded=notch(0, 64, [0]))
    run.check_counters()

    # Session read-back: SESSION_LO takes the snapshot
    run.note(7)
    run.write(ADDR_SESSION_SEL, 1)
    run.read(ADDR_SESSION_LO)
    run.measurement(1, 200, 0.074, 0.75)
    run.drain()
    run.read(ADDR_SESSION_HI)
    run.read(ADDR_SESSION_LO)
    run.write(ADDR_SESSION_SEL, 2)
    run.read(ADDR_SESSION_HI)
    run.write(ADDR_SESSION_SEL, 9)
    run.read(ADDR_SESSION_LO)
    run.read(ADDR_SESSION_HI)

    # Enable off: the next measurement waits until enable is set again
    run.note(8)
    run.measurement(1, 256, 0.075, 0.9, during=[(100, "write", (ADDR_CTRL, 0))])
    run.read(ADDR_CTRL)
    waiting = run.measurement(1, 128, 0.075, 1.0)
    run.no_accept(waiting, 300)
    run.write(ADDR_CTRL, 1)
    run.read(ADDR_CTRL)
    run.measurement(1, 64, 0.075, 1.1)
    run.check_counters()
    return run


def run_clear():
    """Session clear with a fit in flight and while idle."""
    run = Run("clear", 109)
    run.measurement(4, 256, 0.061, 0.2)
    run.measurement(7, 128, -0.2, 0.4)
    run.measurement(4, 256, 0.062, 0.5, during=[(150, "clear", None)])
    run.measurement(4, 256, 0.063, 0.7)
    run.measurement(7, 128, -0.21, 0.8)

    # Clear while idle
    run.note(1)
    run.measurement(4, 128, 0.064, 0.9)
    run.write(ADDR_CTRL, 3)
    run.measurement(4, 128, 0.065, 1.0)

    # Clear in the first measurement of a session, and with outputs stalled
    run.note(2)
    run.measurement(9, 256, 0.33, 0.1, during=[(120, "clear", None)])
    run.measurement(9, 128, 0.33, 0.2)
    run.drain()
    run.ready_axis(0)
    run.measurement(4, 256, 0.066, 1.1)
    run.measurement(9, 256, 0.331, 0.3, during=[(100, "clear", None)])
    run.wait(300)
    run.ready_axis(100)
    run.measurement(9, 128, 0.332, 0.4)
    run.measurement(4, 128, 0.067, 1.2)
    run.check_counters()
    for session in (4, 7, 9):
        run.check_session(session)
    return run


def run_reset():
    """Reset in mid-stream, at its minimum length, in each axi_clk phase, from random states."""
    run = Run("reset", 110)
    run.measurement(5, 256, 0.041, 0.2)
    run.write(ADDR_REF_CHAIN, 1)
    run.write(ADDR_TRACK_SHIFT, 4)
    run.write(ADDR_FADE_THRESH, 6)
    run.write(ADDR_WEIGHT_SHIFT, 7)
    run.measurement(5, 256, 0.042, 0.3)

    # Mid-measurement reset with output still streaming, phase 0, minimum length
    run.note(1)
    run.ready_axis(50)
    run.measurement(5, 512, 0.043, 0.4)
    both_next = RESET_AXIS_NEXT | RESET_AXIL_NEXT
    run.measurement(5, 512, 0.044, 0.5, during=[(300, "reset", (RESET_MIN, 0, both_next))])
    run.measurement(5, 128, 0.045, 0.6)
    run.read_write(ADDR_SESSION_SEL, 5)
    run.ready_axis(100)
    run.check_counters()
    run.check_settings()
    run.check_session(5)

    # Idle reset with records held, phase 1, minimum length
    run.note(2)
    run.ready_fit(0)
    run.measurement(5, 64, 0.046, 0.7)
    run.measurement(6, 64, 0.2, 0.1)
    run.wait(200)
    run.reset(RESET_MIN, 1, RESET_AXIL_NEXT)
    run.read_write(ADDR_SESSION_SEL, 3)
    run.ready_fit(100)
    run.wait(60)
    run.measurement(5, 64, 0.047, 0.8)
    run.read_write(ADDR_FADE_THRESH, 5)
    run.check_counters()
    run.check_session(5)

    # Reset with register transfers in flight, phase 0, released in phase 1
    run.note(3)
    run.measurement(6, 256, 0.2, 0.2,
                    during=[(128, "reset", (9, 0, RESET_CSR_IN_FLIGHT | RESET_AXIL_NEXT))])
    run.read_write(ADDR_REF_CHAIN, 2)
    run.measurement(6, 128, 0.21, 0.3)
    run.check_settings()

    # Reset while an overlength packet is dropped, phase 1
    run.note(4)
    run.measurement(7, 700, 0.1, 0.4, during=[(600, "reset", (RESET_MIN, 1, RESET_AXIS_NEXT))])
    run.measurement(7, 96, 0.1, 0.5)
    run.measurement(7, 96, 0.1, 0.6)
    run.check_counters()
    run.check_session(7)

    # A CTRL write (enable 0, session clear) and a MEAS_COUNT read taken as the
    # reset is sampled, mid-measurement with output streaming, asserted and
    # released in each phase: 8 cycles keep the phase, 9 change it. In phase 1,
    # 9 cycles hold 4 axi_clk edges, the minimum in that domain.
    run.note(5)
    run.ready_axis(50)
    for index, (length, phase) in enumerate(((RESET_MIN, 0), (RESET_MIN + 1, 0),
                                             (RESET_MIN, 1), (RESET_MIN + 1, 1))):
        flags = RESET_CSR_AT_EDGE | both_next
        run.measurement(8, 160, 0.07, 0.1 + 0.3 * index)
        run.measurement(8, 200, 0.071, 0.2 + 0.3 * index,
                        during=[(120, "reset", (length, phase, flags))])
        run.measurement(8, 96, 0.072, 0.3 + 0.3 * index)
        run.read_write(ADDR_SESSION_SEL, 8)
    run.ready_axis(100)
    run.check_counters()
    run.check_settings()
    run.check_session(8)

    # Resets from random states: sessions, lengths, input gaps, output
    # readiness, the reset's point and its phase are drawn from the run's seed.
    # A reset lands within a measurement or up to 160 cycles after its last beat.
    run.note(6)
    run.gaps(85, 20, 1, 16)
    run.ready_axis(70, 10, 1, 60)
    run.ready_fit(60, 10, 1, 60)
    sessions = (2, 5, 11)
    for _ in range(6):
        session = run.rng.choice(sessions)
        run.measurement(session, run.rng.randrange(72, 200), run.rng.uniform(-0.2, 0.2),
                        run.rng.random())
        session = run.rng.choice(sessions)
        n_tones = run.rng.randrange(72, 200)
        slope = run.rng.uniform(-0.2, 0.2)
        intercept = run.rng.random()
        phase = run.rng.randrange(2)
        if run.rng.randrange(2):
            tone = run.rng.randrange(8, n_tones - 63)
            run.measurement(session, n_tones, slope, intercept,
                            during=[(tone, "reset", (RESET_MIN, phase, 0))])
        else:
            first = run.measurement(session, n_tones, slope, intercept)
            run.wait_in(first + n_tones - 1)
            run.wait(run.rng.randrange(160))
            run.reset(RESET_MIN, phase)
    run.measurement(5, 96, 0.05, 0.5)
    run.gaps(100)
    run.ready_axis(100)
    run.ready_fit(100)
    run.check_counters()
    run.check_settings()
    for session in sessions:
        run.check_session(session)
    return run


def run_reset_regs():
    """Every register right after a minimum-length reset in each phase, SESSION_HI included.

    SESSION_HI reads 0 from a reset until the first SESSION_LO read. Before each reset the block holds a state unlike the
    reset values: fits in a session, all three counters above 0, every setting
    and SESSION_SEL written, enable 0, and a snapshot of a fit, so a register
    that keeps its value through the reset reads wrong.
    """
    run = Run("reset_regs", 111)
    all_bits = 0xFFFFFFFF
    # (rst_n low in core_clk cycles, phase): the minimum in phase 0, and in
    # phase 1 the core_clk minimum and the axi_clk minimum (specification, section 7)
    resets = ((RESET_MIN, 0), (RESET_MIN, 1), (RESET_MIN + 1, 1))
    sessions = (3, 9, 14)
    for step, ((length, phase), session) in enumerate(zip(resets, sessions), start=1):
        run.note(step)
        run.measurement(session, 96, 0.031 * step, 0.27 * step)
        run.measurement(session, 530, 0.032 * step, 0.3 * step)
        run.measurement(session, 64, 0.02, 0.1, faded=notch(0, 64, [0]))
        run.drain()
        for addr, value in ((ADDR_REF_CHAIN, 2), (ADDR_TRACK_SHIFT, 5), (ADDR_FADE_THRESH, 9),
                            (ADDR_WEIGHT_SHIFT, 6), (ADDR_SESSION_SEL, session), (ADDR_CTRL, 0)):
            run.write(addr, value)
        run.read(ADDR_SESSION_LO)
        run.read(ADDR_SESSION_HI)

        # The first read is offered in the first axi_clk cycle after the
        # release (RESET_AXIL_NEXT). SESSION_HI comes before SESSION_LO,
        # whose read would replace the snapshot.
        run.reset(length, phase, RESET_AXIL_NEXT)
        run.read(ADDR_SESSION_HI, *run.snapshot.session_hi())
        for addr in (ADDR_ID, ADDR_CTRL, ADDR_REF_CHAIN, ADDR_TRACK_SHIFT, ADDR_FADE_THRESH,
                     ADDR_WEIGHT_SHIFT, ADDR_MEAS_COUNT, ADDR_OVERLEN_COUNT, ADDR_DEGEN_COUNT,
                     ADDR_SESSION_SEL):
            run.read(addr, run.register_value(addr), all_bits)
        # Every session is empty after a reset: SESSION_LO reads valid 0
        run.read(ADDR_SESSION_LO)

    # A fit after the last reset: SESSION_LO and SESSION_HI of that fit, and
    # SESSION_HI keeps it while a later fit updates the session
    run.note(len(resets) + 1)
    run.measurement(sessions[0], 128, 0.041, 0.6)
    run.check_session(sessions[0])
    run.measurement(sessions[0], 128, 0.042, 0.9)
    run.drain()
    run.read(ADDR_SESSION_HI)
    run.check_session(sessions[0])
    return run


RUNS = [run_workload, run_sessions, run_backpressure, run_gaps, run_lengths, run_fades,
        run_slopes, run_csr, run_clear, run_reset, run_reset_regs]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of uhuru_sync.")
    parser.add_argument("--out", default="tb/vectors", help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files there")
    args = parser.parse_args()

    builds, out = RUNS, args.out
    os.makedirs(out, exist_ok=True)
    stale = []
    for build in builds:
        run = build()
        run.finish()
        for kind, lines in run.files().items():
            path = os.path.join(out, f"{run.name}_{kind}.hex")
            text = "\n".join(lines) + "\n"
            if args.check:
                with open(path, encoding="ascii") as handle:
                    if handle.read() != text:
                        stale.append(path)
                continue
            with open(path, "w", encoding="ascii") as handle:
                handle.write(text)
        print(f"{run.name}: {len(run.beats)} input beats, {len(run.axis)} output beats, "
              f"{len(run.fits)} records, {len(run.commands)} commands")
    if stale:
        print("stale: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
