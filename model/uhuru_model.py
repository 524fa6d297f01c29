# =============================================================================
# uhuru_model.py : bit-exact reference model of uhuru_sync
# =============================================================================
"""Bit-exact model of the Uhuru-SYNC datapath and its per-measurement control.

Usage: imported by model/gen_vectors.py and model/test_model.py.
Every integer operation below is the one the RTL performs; section numbers
refer to doc/specification.rst.
"""

import math

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
TONES_MAX = 512
PHASOR_W_DEFAULT = 12
CORDIC_ITER = 16
SLOPE_FULL_W = 20          # non-wrapping tracker slope, 2 fraction bits
PHI_W = 28                 # residual unwrapped phase, integer units
LINE_SLOPE_W = 27          # fitted slope, 10 fraction bits
LINE_INTERCEPT_W = 30      # unwrapped intercept: 4 turn bits, 16 integer, 10 fraction

SETTINGS_RESET = {"enable": 1, "ref_chain": 0, "track_shift": 3,
                  "fade_thresh": 4, "weight_shift": 8}


def wrap(value, width):
    """Two's-complement wrap of value to a signed width-bit integer."""
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat(value, width):
    """Saturate value to a signed width-bit integer."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sig_len(value):
    """Bits of value as two's complement, sign bit excluded."""
    return value.bit_length() if value >= 0 else (~value).bit_length()


# -----------------------------------------------------------------------------
# Angle lane: CORDIC vectoring (spec 4.1)
# -----------------------------------------------------------------------------
ATAN_TABLE = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 18) + 0.5))
              for i in range(CORDIC_ITER)]


def cordic(i_in, q_in):
    """Return (angle16, magnitude17) of the sample i_in + j q_in (both s16)."""
    x = i_in * 4
    y = q_in * 4
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 17
    for it in range(CORDIC_ITER):
        if y >= 0:
            x, y, z = x + (y >> it), y - (x >> it), z + ATAN_TABLE[it]
        else:
            x, y, z = x - (y >> it), y + (x >> it), z - ATAN_TABLE[it]
    angle = ((z + 2) >> 2) & 0xFFFF
    magnitude = x >> 2
    return angle, magnitude


def weight_of(magnitude, weight_shift):
    return min(63, magnitude >> weight_shift)


# -----------------------------------------------------------------------------
# Reciprocal: seed table and one Newton-Raphson step (spec 4.6)
# -----------------------------------------------------------------------------
SEED_TABLE = [int(math.floor((1 << 21) / (513 + 2 * idx) + 0.5)) for idx in range(256)]


def reciprocal(x):
    """Return (r, n) with 1/x ~= r * 2**-(n + 22); x > 0, r has 24 bits."""
    assert x > 0
    n = x.bit_length()
    m = x << (24 - n) if n <= 24 else x >> (n - 24)
    seed = SEED_TABLE[(m >> 15) & 0xFF]
    delta = (1 << 35) - m * seed
    r = (seed << 11) + ((seed * delta) >> 24)
    r = min(r, (1 << 23))
    return r, n


def norm32(value):
    """Return (m, e) with value ~= m * 2**e and sig_len(m) == 31 (m s32), by truncation."""
    if value == 0:
        return 0, 0
    shift = sig_len(value) - 31
    if shift >= 0:
        return value >> shift, shift
    return value << (-shift), shift


def shift_sat(value, shift, width):
    """value * 2**shift, floor on right shifts, saturated to a signed width-bit integer."""
    if shift >= 0:
        return sat(value << shift, width)
    return sat(value >> (-shift), width)


def align_sum(terms):
    """Sum float terms (m, e) at the largest exponent of the non-zero terms.

    A zero term adds nothing and sets no exponent: norm32(0) gives exponent 0,
    which could exceed the exponents of small non-zero terms and truncate them.
    """
    exponents = [e for m, e in terms if m != 0]
    if not exponents:
        return 0, 0
    e_max = max(exponents)
    total = 0
    for m, e in terms:
        if m != 0:
            total += m >> min(e_max - e, 63)
    return total, e_max


# -----------------------------------------------------------------------------
# Tracker and accumulation over one measurement (spec 4.2 to 4.4)
# -----------------------------------------------------------------------------
def track_and_accumulate(angles, weights, settings, seed_line):
    """angles[k][c], weights[k][c]; seed_line is the session slope (s27, 10 frac) or None.

    Returns per-chain sums and the start data the solver needs.
    """
    n_tones = len(angles)
    ref = settings["ref_chain"]
    shift = settings["track_shift"]
    fade = settings["fade_thresh"]

    if seed_line is not None:
        seed_known = True
        seed_full = seed_line >> 8
        seed_int = seed_full >> 2
    else:
        seed_known = False
        seed_full = 0
        seed_int = 0

    chains = []
    for _ in range(4):
        chains.append({"started": False, "slope_full": seed_full, "r": 0, "phi": 0,
                       "k0": 0, "angle0": 0,
                       "S0": 0, "S1": 0, "S2": 0, "P0": 0, "P1": 0})

    for k in range(n_tones):
        faded = [weights[k][c] < fade for c in range(4)]

        if not seed_known and k >= 1 and not faded[ref] and not weights_prev_faded[ref]:
            step = wrap(angles[k][ref] - angles[k - 1][ref], 16)
            seed_known = True
            seed_full = step * 4
            seed_int = step
            for ch in chains:
                ch["slope_full"] = seed_full

        for c in range(4):
            ch = chains[c]
            angle = angles[k][c]
            weight = 0
            if not seed_known:
                pass
            elif not ch["started"]:
                if not faded[c]:
                    ch["started"] = True
                    ch["r"] = angle
                    ch["phi"] = 0
                    ch["k0"] = k
                    ch["angle0"] = angle
                    weight = weights[k][c]
            else:
                slope_int = ch["slope_full"] >> 2
                err = wrap(angle - ch["r"] - slope_int, 16)
                if not faded[c]:
                    step = slope_int + err
                    delta = (err * 4) >> shift
                    ch["slope_full"] = wrap(ch["slope_full"] + delta, SLOPE_FULL_W)
                    ch["r"] = angle
                    weight = weights[k][c]
                else:
                    step = slope_int
                    ch["r"] = (ch["r"] + slope_int) & 0xFFFF
                ch["phi"] = wrap(ch["phi"] + step - seed_int, PHI_W)

            if weight:
                phi = ch["phi"]
                ch["S0"] += weight
                ch["S1"] += weight * k
                ch["S2"] += weight * k * k
                ch["P0"] += weight * phi
                ch["P1"] += weight * k * phi
        weights_prev_faded = faded

    return chains, seed_known, seed_int


# -----------------------------------------------------------------------------
# Solver (spec 4.5)
# -----------------------------------------------------------------------------
def solve(chains, seed_known, seed_int, ref):
    """Return (degenerate, slope s27 10 frac, intercept mod 2**26 10 frac)."""
    ref_chain = chains[ref]
    if not seed_known or ref_chain["S0"] == 0:
        return True, 0, 0

    x_terms = []
    y_terms = []
    recips = []
    for ch in chains:
        s0 = ch["S0"]
        if s0 == 0:
            recips.append(None)
            continue
        d = s0 * ch["S2"] - ch["S1"] * ch["S1"]
        nc = s0 * ch["P1"] - ch["S1"] * ch["P0"]
        r, n = reciprocal(s0)
        recips.append((r, n))
        m_n, e_n = norm32(nc)
        m_d, e_d = norm32(d)
        x_terms.append(((m_n * r) >> 24, e_n - n + 2))
        y_terms.append(((m_d * r) >> 24, e_d - n + 2))

    x_sum, x_exp = align_sum(x_terms)
    y_sum, y_exp = align_sum(y_terms)
    if y_sum <= 0:
        return True, 0, 0

    r_y, n_y = reciprocal(y_sum)
    m_x, e_x = norm32(x_sum)
    quotient = m_x * r_y
    b_resid = shift_sat(quotient, e_x + x_exp - y_exp - n_y - 12, 40)
    slope = sat((seed_int << 10) + b_resid, LINE_SLOPE_W)
    b_used = slope - (seed_int << 10)

    r_ref, n_ref = recips[ref]
    numerator = (ref_chain["P0"] << 10) - b_used * ref_chain["S1"]
    m_a, e_a = norm32(numerator)
    a_resid = shift_sat(m_a * r_ref, e_a - n_ref - 22, 40)
    intercept = (a_resid + (ref_chain["angle0"] << 10)
                 - ((seed_int * ref_chain["k0"]) << 10)) & ((1 << 26) - 1)
    return False, slope, intercept


def unwrap_intercept(intercept, previous):
    """Unwrap a 26-bit intercept against the previous 30-bit one."""
    diff = wrap(intercept - (previous & ((1 << 26) - 1)), 26)
    return (previous + diff) & ((1 << LINE_INTERCEPT_W) - 1)


# -----------------------------------------------------------------------------
# Phasor and correction (spec 4.7, 4.8)
# -----------------------------------------------------------------------------
def quarter_table(phasor_w):
    amp = (1 << (phasor_w - 1)) - 1
    return [int(math.floor(math.sin(math.pi / 2 * j / 128) * amp * 4 + 0.5)) for j in range(129)]


def quarter_sin(x, table):
    """sin(pi/2 * x / 2**14) at the phasor's scale, x in 0..2**14."""
    j = x >> 7
    f = x & 127
    if j == 128:
        v4 = table[128]
    else:
        v4 = table[j] + (((table[j + 1] - table[j]) * f) >> 7)
    return (v4 + 2) >> 2


def phasor(phase16, table):
    quadrant = phase16 >> 14
    rem = phase16 & 0x3FFF
    s_q = quarter_sin(rem, table)
    c_q = quarter_sin((1 << 14) - rem, table)
    if quadrant == 0:
        return c_q, s_q
    if quadrant == 1:
        return -s_q, c_q
    if quadrant == 2:
        return -c_q, -s_q
    return s_q, -c_q


def round_half_away(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def correct(i_in, q_in, cos_v, sin_v, phasor_w):
    shift = phasor_w - 1
    i_out = sat(round_half_away(i_in * cos_v + q_in * sin_v, shift), 16)
    q_out = sat(round_half_away(q_in * cos_v - i_in * sin_v, shift), 16)
    return i_out, q_out


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------
def unpack_beat(tdata):
    samples = []
    for c in range(4):
        i_val = wrap((tdata >> (32 * c)) & 0xFFFF, 16)
        q_val = wrap((tdata >> (32 * c + 16)) & 0xFFFF, 16)
        samples.append((i_val, q_val))
    return samples


def pack_beat(samples):
    tdata = 0
    for c, (i_val, q_val) in enumerate(samples):
        tdata |= (i_val & 0xFFFF) << (32 * c)
        tdata |= (q_val & 0xFFFF) << (32 * c + 16)
    return tdata


def fit_record(session, n_tones, degenerate, overlength, no_prev, slope, intercept):
    rec = session & 0xF
    rec |= (n_tones & 0x3FF) << 4
    rec |= int(degenerate) << 14
    rec |= int(overlength) << 15
    rec |= int(no_prev) << 16
    rec |= ((slope >> 2) & ((1 << 25) - 1)) << 17
    rec |= ((intercept >> 8) & ((1 << 22) - 1)) << 42
    return rec


# -----------------------------------------------------------------------------
# Session read-back snapshot (doc/interface.rst, section 6)
# -----------------------------------------------------------------------------
SNAPSHOT_INTERCEPT_MASK = (1 << LINE_INTERCEPT_W) - 1


class Snapshot:
    """SESSION_LO and SESSION_HI as the register file returns them.

    session_lo() and session_hi() give (expected value, mask of the defined bits).
    The snapshot is reset: SESSION_HI reads 0 from a reset until the next
    SESSION_LO read.
    """

    def __init__(self):
        self.lo = 0
        self.intercept = 0
        self.hi_mask = 0

    def take(self, entry):
        """A SESSION_LO read of a session entry: the intercept is defined when the entry holds a fit."""
        slope = entry["slope"] & ((1 << LINE_SLOPE_W) - 1)
        self.lo = int(entry["valid"]) | slope << 1
        self.intercept = entry["intercept"] & SNAPSHOT_INTERCEPT_MASK
        self.hi_mask = SNAPSHOT_INTERCEPT_MASK if entry["valid"] else 0

    def reset(self):
        """The whole SESSION_HI word reads 0 until the next SESSION_LO read."""
        self.intercept = 0
        self.hi_mask = 0xFFFFFFFF

    def session_lo(self):
        return self.lo, 0x0FFFFFFF if self.lo & 1 else 0x1

    def session_hi(self):
        return self.intercept, self.hi_mask


# -----------------------------------------------------------------------------
# Block: sessions, settings, counters (spec 5, 6)
# -----------------------------------------------------------------------------
class Block:
    def __init__(self, phasor_w=PHASOR_W_DEFAULT):
        self.phasor_w = phasor_w
        self.table = quarter_table(phasor_w)
        self.reset()

    def reset(self):
        self.settings = dict(SETTINGS_RESET)
        self.sessions = [{"valid": False, "slope": 0, "intercept": 0} for _ in range(16)]
        self.count_meas = 0
        self.count_overlength = 0
        self.count_degenerate = 0

    def clear_sessions(self):
        for entry in self.sessions:
            entry["valid"] = False

    def measure(self, beats, session, overlength=False, drop_fit=False):
        """beats: list of 128-bit tdata, 1 to 512. Returns (output beats, fit record).

        drop_fit models a session clear that lands while this measurement's fit is in flight.
        """
        settings = dict(self.settings)
        n_tones = len(beats)
        entry = self.sessions[session]
        no_prev = not entry["valid"]
        seed_line = entry["slope"] if entry["valid"] else None

        angles = []
        weights = []
        for tdata in beats:
            row_a = []
            row_w = []
            for i_val, q_val in unpack_beat(tdata):
                angle, magnitude = cordic(i_val, q_val)
                row_a.append(angle)
                row_w.append(weight_of(magnitude, settings["weight_shift"]))
            angles.append(row_a)
            weights.append(row_w)

        chains, seed_known, seed_int = track_and_accumulate(angles, weights, settings, seed_line)
        degenerate, slope, intercept = solve(chains, seed_known, seed_int, settings["ref_chain"])

        if degenerate:
            if entry["valid"]:
                slope, line_intercept = entry["slope"], entry["intercept"]
            else:
                slope, line_intercept = 0, 0
            self.count_degenerate += 1
        else:
            if entry["valid"]:
                line_intercept = unwrap_intercept(intercept, entry["intercept"])
            else:
                line_intercept = intercept
            if not drop_fit:
                entry["valid"] = True
                entry["slope"] = slope
                entry["intercept"] = line_intercept

        self.count_meas += 1
        if overlength:
            self.count_overlength += 1

        outputs = []
        theta = line_intercept & ((1 << 26) - 1)
        for k, tdata in enumerate(beats):
            phase = ((theta + (1 << 9)) >> 10) & 0xFFFF
            cos_v, sin_v = phasor(phase, self.table)
            corrected = [correct(i_val, q_val, cos_v, sin_v, self.phasor_w)
                         for i_val, q_val in unpack_beat(tdata)]
            outputs.append(pack_beat(corrected))
            theta = (theta + slope) & ((1 << 26) - 1)

        record = fit_record(session, n_tones, degenerate, overlength, no_prev, slope, line_intercept)
        return outputs, record
