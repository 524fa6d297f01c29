# ============================================================================
# test_model.py : model checks against an ideal floating-point fit
# ============================================================================
"""Hold model/uhuru_model.py to an ideal floating-point fit and correction.

Usage: python3 model/test_model.py

Every test runs on the model and then on a copy of the model with one
deliberate fault. The test must pass on the model and fail on its faulty
copy; the script exits non-zero otherwise.
"""

import cmath
import math
from fractions import Fraction
import os
import random
import sys
import types

MODEL_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "uhuru_model.py")
TURN = 1 << 16
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(16))

# Bounds, in binary-angle units (2^16 a turn)
LINE_BOUND = 1.0
SLIP_BOUND = 256.0
# Slope against the exact quotient: the 10-bit floor plus 2^-15 of the residual
# slope b' for the reciprocals (each within 2^-17.8) and the 31-bit truncations
QUOTIENT_FLOOR = 1.0 / 1024
QUOTIENT_RELATIVE = 2.0 ** -15
RAMP_AMPLITUDE = 20000.0


def residual_bound(phasor_w):
    """Largest residual phase after correction on a noiseless ramp, in units.

    Four errors add up in the worst case:
      phasor, half an LSB of A = 2^(PHASOR_W-1) - 1 on each component:
        2^16 / (2 pi) * 0.5 * sqrt(2) / A (3.60 units at 12 bits)
      phase rounded to whole units before the table: 0.5 units
      removed line against the ideal one: LINE_BOUND
      corrected CSI rounded to integers, half an LSB on each component of a
        RAMP_AMPLITUDE sample: 2^16 / (2 pi) * 0.5 * sqrt(2) / RAMP_AMPLITUDE
        (0.37 units)
    That is 5.47 units at 12 bits and 2.77 at 14. At 12 bits the interpolated
    table is up to about 0.2 units worse than half an LSB. The ramps meet the
    line term with room to cover it.
    """
    units_per_radian = TURN / (2 * math.pi)
    half_lsb_pair = 0.5 * math.sqrt(2)
    phasor_scale = (1 << (phasor_w - 1)) - 1
    phasor_error = units_per_radian * half_lsb_pair / phasor_scale
    csi_error = units_per_radian * half_lsb_pair / RAMP_AMPLITUDE
    return phasor_error + 0.5 + LINE_BOUND + csi_error


# ----------------------------------------------------------------------------
# Model copies
# ----------------------------------------------------------------------------
def load_model(name, edits=()):
    """Load the model source as a new module, after exact text replacements."""
    with open(MODEL_PATH, encoding="utf-8") as handle:
        source = handle.read()
    for old, new in edits:
        if source.count(old) != 1:
            raise RuntimeError(f"fault {name}: text to replace found {source.count(old)} times")
        source = source.replace(old, new)
    module = types.ModuleType(name)
    exec(compile(source, MODEL_PATH, "exec"), module.__dict__)
    return module


def truncated_slope_model():
    """Fitted slope kept with 2 fraction bits, as an 18-bit phase ramp would."""
    model = load_model("fault_slope_precision")
    exact_solve = model.solve

    def coarse_solve(*args):
        degenerate, slope, intercept = exact_solve(*args)
        return degenerate, slope & ~0xFF, intercept

    model.solve = coarse_solve
    return model


FAULTS = {
    "ramp": truncated_slope_model,
    "fade": lambda: load_model("fault_fade_step", [
        ('                    step = slope_int\n'
         '                    ch["r"] = (ch["r"] + slope_int) & 0xFFFF',
         '                    step = slope_int + err\n'
         '                    ch["r"] = angle')]),
    "half_turn": lambda: load_model("fault_modular_slope", [
        ("SLOPE_FULL_W = 20", "SLOPE_FULL_W = 18")]),
    "branch": lambda: load_model("fault_own_seed", [
        ('                ch["slope_full"] = seed_full',
         '                own = chains.index(ch)\n'
         '                ch["slope_full"] = wrap(angles[k][own] - angles[k - 1][own], 16) * 4')]),
    "first_step": lambda: load_model("fault_zero_seed", [
        ("        seed_known = False\n", "        seed_known = True\n")]),
    "zero_term": lambda: load_model("fault_zero_term_exponent", [
        ('    exponents = [e for m, e in terms if m != 0]\n',
         '    exponents = [e for m, e in terms]\n'),
        ('        if m != 0:\n'
         '            total += m >> min(e_max - e, 63)',
         '        if True:\n'
         '            total += m >> min(e_max - e, 63)')]),
    "start": lambda: load_model("fault_start_faded", [
        ('            elif not ch["started"]:\n'
         '                if not faded[c]:',
         '            elif not ch["started"]:\n'
         '                if True:')]),
}


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def pack(samples):
    tdata = 0
    for c, (i_val, q_val) in enumerate(samples):
        tdata |= (i_val & 0xFFFF) << (32 * c)
        tdata |= (q_val & 0xFFFF) << (32 * c + 16)
    return tdata


def unpack(tdata):
    samples = []
    for c in range(4):
        i_val = (tdata >> (32 * c)) & 0xFFFF
        q_val = (tdata >> (32 * c + 16)) & 0xFFFF
        samples.append(complex(i_val - ((i_val >> 15) << 16), q_val - ((q_val >> 15) << 16)))
    return samples


def to_s16(value):
    return max(-32768, min(32767, int(round(value))))


def ramp(n_tones, slope, intercept, offsets, rng=None, phase_noise=0.0,
         faded=(), junk=None, amplitude=RAMP_AMPLITUDE):
    """Beats and true phases (turns) of a phase ramp on four chains.

    slope and intercept in turns; faded is a set of (tone, chain) at low level;
    junk maps (tone, chain) to a phase offset in turns for faded tones.
    """
    beats = []
    phases = []
    for k in range(n_tones):
        samples = []
        row = []
        for c in range(4):
            phase = intercept + offsets[c] + slope * k
            if rng is not None and phase_noise:
                phase += rng.gauss(0.0, phase_noise) / TURN
            level = amplitude
            shown = phase
            if (k, c) in faded:
                level = 200.0
                if junk is not None and (k, c) in junk:
                    shown = phase + junk[(k, c)]
                elif rng is not None:
                    shown = rng.random()
            value = level * cmath.exp(2j * math.pi * shown)
            samples.append((to_s16(value.real), to_s16(value.imag)))
            row.append(phase)
        beats.append(pack(samples))
        phases.append(row)
    return beats, phases


# ----------------------------------------------------------------------------
# Ideal fit and correction
# ----------------------------------------------------------------------------
def ideal_fit(beats, phases, settings):
    """Weighted least-squares line, joint slope, in turns: (intercept, slope).

    Phases are unwrapped against the true phase, so the fit never slips.
    """
    sums = []
    for c in range(4):
        s0 = s1 = s2 = p0 = p1 = 0.0
        for k, tdata in enumerate(beats):
            sample = unpack(tdata)[c]
            weight = min(63, int(CORDIC_GAIN * abs(sample)) >> settings["weight_shift"])
            if weight < settings["fade_thresh"]:
                continue
            true = phases[k][c]
            error = cmath.phase(sample) / (2 * math.pi) - true
            phi = true + error - round(error)
            s0 += weight
            s1 += weight * k
            s2 += weight * k * k
            p0 += weight * phi
            p1 += weight * k * phi
        sums.append((s0, s1, s2, p0, p1))

    numerator = 0.0
    denominator = 0.0
    for s0, s1, s2, p0, p1 in sums:
        if s0 > 0:
            numerator += (s0 * p1 - s1 * p0) / s0
            denominator += (s0 * s2 - s1 * s1) / s0
    slope = numerator / denominator
    s0, s1, _, p0, _ = sums[settings["ref_chain"]]
    return (p0 - slope * s1) / s0, slope


def wrap_units(value):
    value = math.fmod(value, TURN)
    if value >= TURN / 2:
        value -= TURN
    if value < -TURN / 2:
        value += TURN
    return value


def line_error(model_line, ideal_line, tones):
    """Largest distance, modulo a turn, between the removed and the ideal line."""
    slope, intercept = model_line
    ideal_intercept, ideal_slope = ideal_line
    worst = 0.0
    for k in tones:
        removed = (intercept + slope * k) / 1024.0
        ideal = (ideal_intercept + ideal_slope * k) * TURN
        worst = max(worst, abs(wrap_units(removed - ideal)))
    return worst


def residual_error(beats, outputs, ideal_line):
    """Largest phase difference between the model's and the ideal corrected tones."""
    ideal_intercept, ideal_slope = ideal_line
    worst = 0.0
    for k, (tdata, out) in enumerate(zip(beats, outputs)):
        rotation = cmath.exp(-2j * math.pi * (ideal_intercept + ideal_slope * k))
        for sample, corrected in zip(unpack(tdata), unpack(out)):
            ideal = sample * rotation
            angle = cmath.phase(corrected / ideal) / (2 * math.pi) * TURN
            worst = max(worst, abs(angle))
    return worst


def measure_line(block, beats, session):
    """Run one measurement; return its outputs, record and removed line."""
    outputs, record = block.measure(beats, session)
    entry = block.sessions[session]
    if record >> 14 & 1:
        raise AssertionError("degenerate fit")
    return outputs, record, (entry["slope"], entry["intercept"])


# ----------------------------------------------------------------------------
# Tests: each returns (passed, figure text)
# ----------------------------------------------------------------------------
def test_ramp(model):
    """Noiseless ramps: removed line and residual phase after correction."""
    cases = [(0.0131, 0.27), (-0.3712, 0.91), (0.2083, -0.44), (-0.0457, 0.05),
             (0.4987, 0.63), (-0.4991, 0.12), (0.0003, 0.5)]
    offsets = [0.0, 0.11, -0.32, 0.47]
    phasor_w = model.PHASOR_W_DEFAULT
    bound = residual_bound(phasor_w)
    worst_line = 0.0
    worst_residual = 0.0
    block = model.Block(phasor_w)
    for slope, intercept in cases:
        for seeded in (False, True):
            beats, phases = ramp(512, slope, intercept + 0.07 * seeded, offsets)
            outputs, _, line = measure_line(block, beats, 2)
            ideal = ideal_fit(beats, phases, block.settings)
            worst_line = max(worst_line, line_error(line, ideal, [511]))
            worst_residual = max(worst_residual, residual_error(beats, outputs, ideal))
        block.clear_sessions()
    passed = worst_line <= LINE_BOUND and worst_residual <= bound
    figure = (f"removed line at tone 511 within {worst_line:.3f} units (bound {LINE_BOUND}), "
              f"residual after correction {worst_residual:.3f} units "
              f"(bound {bound:.3f} at PHASOR_W {phasor_w})")
    return passed, figure


def slip_figure(model, trials):
    """Run (beats, phases, settings, seeding beats) trials; largest line error."""
    worst = 0.0
    slips = 0
    for beats, phases, settings, seed_beats in trials:
        block = model.Block()
        block.settings.update(settings)
        if seed_beats is not None:
            block.measure(seed_beats, 1)
        _, _, line = measure_line(block, beats, 1)
        ideal = ideal_fit(beats, phases, block.settings)
        error = line_error(line, ideal, range(len(beats)))
        worst = max(worst, error)
        if error > SLIP_BOUND:
            slips += 1
    return worst, slips


def test_fade(model):
    """Notches of 1 to 10 tones with 300 units rms phase noise: no slip."""
    rng = random.Random(11)
    offsets = [0.0, 0.21, -0.17, 0.38]
    trials = []
    for width in range(1, 11):
        for trial in range(4):
            start = rng.randrange(20, 230)
            chains = range(4) if trial % 2 == 0 else [rng.randrange(4)]
            faded = {(k, c) for k in range(start, start + width) for c in chains}
            beats, phases = ramp(256, 1000.0 / TURN, rng.random(), offsets, rng, 300.0, faded)
            trials.append((beats, phases, {}, None))
    worst, slips = slip_figure(model, trials)
    figure = f"{len(trials)} notched measurements, {slips} slips, largest line error {worst:.1f} units"
    return slips == 0, figure


def test_half_turn(model):
    """Slopes of plus and minus 0.49 to 0.5 turn a tone, noisy, first and seeded."""
    rng = random.Random(12)
    offsets = [0.0, -0.26, 0.13, 0.41]
    trials = []
    for slope in (0.49, 0.495, 0.4985, 0.4995, 0.5, -0.49, -0.4975, -0.499, -0.4999):
        seed_beats, _ = ramp(256, slope, rng.random(), offsets, rng, 300.0)
        beats, phases = ramp(256, slope, rng.random(), offsets, rng, 300.0)
        trials.append((beats, phases, {}, None))
        trials.append((beats, phases, {}, seed_beats))
    worst, slips = slip_figure(model, trials)
    figure = f"{len(trials)} measurements near half a turn, {slips} slips, largest line error {worst:.1f} units"
    return slips == 0, figure


def test_branch(model):
    """Case (a): first measurement near half a turn, all chains on one branch."""
    rng = random.Random(13)
    offsets = [0.0, 0.29, -0.08, 0.36]
    trials = []
    for slope in (0.4990, 0.4996, -0.4993, 0.5):
        for _ in range(3):
            beats, phases = ramp(128, slope, rng.random(), offsets, rng, 400.0)
            trials.append((beats, phases, {}, None))
    worst, slips = slip_figure(model, trials)
    figure = f"{len(trials)} first measurements near half a turn, {slips} slips, largest line error {worst:.1f} units"
    return slips == 0, figure


def test_first_step(model):
    """Case (b): notch at tones 9 to 18 in a first measurement, shift 5, step 4096."""
    rng = random.Random(14)
    offsets = [0.0, 0.14, 0.45, -0.3]
    trials = []
    faded = {(k, c) for k in range(9, 19) for c in range(4)}
    for _ in range(4):
        beats, phases = ramp(128, 4096.0 / TURN, rng.random(), offsets, rng, 100.0, faded)
        trials.append((beats, phases, {"track_shift": 5}, None))
    worst, slips = slip_figure(model, trials)
    figure = f"{len(trials)} measurements, {slips} slips, largest line error {worst:.1f} units"
    return slips == 0, figure


def test_start(model):
    """Case (c): seeded session, tone 0 faded half a turn off, then a notch."""
    rng = random.Random(15)
    offsets = [0.0, -0.4, 0.22, 0.09]
    trials = []
    slope = 2500.0 / TURN
    for notch_start in (2, 3, 4, 5, 6, 8):
        seed_beats, _ = ramp(128, slope, rng.random(), offsets, rng, 100.0)
        faded = {(0, c) for c in range(4)}
        faded |= {(k, c) for k in range(notch_start, notch_start + 10) for c in range(4)}
        junk = {(0, c): 0.5 for c in range(4)}
        beats, phases = ramp(128, slope, rng.random(), offsets, rng, 100.0, faded, junk)
        trials.append((beats, phases, {}, seed_beats))
    worst, slips = slip_figure(model, trials)
    figure = f"{len(trials)} seeded measurements, {slips} slips, largest line error {worst:.1f} units"
    return slips == 0, figure


def exact_sums(chains):
    """sum(Nc/S0) and sum(D/S0) over chains with S0 > 0, exactly."""
    numerator = Fraction(0)
    denominator = Fraction(0)
    for ch in chains:
        if ch["S0"]:
            numerator += Fraction(ch["S0"] * ch["P1"] - ch["S1"] * ch["P0"], ch["S0"])
            denominator += Fraction(ch["S0"] * ch["S2"] - ch["S1"] * ch["S1"], ch["S0"])
    return numerator, denominator


def quotient_error(model, angles, weights, settings, seed_line):
    """Distance of solve()'s slope from the exact quotient of the same sums, over its bound.

    None when the exact Y sum is 0 (a true degenerate fit, also when the seed is unknown).
    """
    chains, seed_known, seed_int = model.track_and_accumulate(angles, weights, settings, seed_line)
    degenerate, slope, _ = model.solve(chains, seed_known, seed_int, settings["ref_chain"])
    numerator, denominator = exact_sums(chains)
    if not seed_known or chains[settings["ref_chain"]]["S0"] == 0 or denominator == 0:
        return None
    if degenerate:
        raise AssertionError("degenerate fit with a positive Y sum")
    residual = float(numerator / denominator)
    error = abs(slope / 1024.0 - (seed_int + residual))
    return error / (QUOTIENT_FLOOR + QUOTIENT_RELATIVE * abs(residual))


def front_end(model, beats, settings):
    """Angles and weights of each tone and chain, as the block forms them."""
    angles = []
    weights = []
    for tdata in beats:
        row_a = []
        row_w = []
        for i_val, q_val in model.unpack_beat(tdata):
            angle, magnitude = model.cordic(i_val, q_val)
            row_a.append(angle)
            row_w.append(model.weight_of(magnitude, settings["weight_shift"]))
        angles.append(row_a)
        weights.append(row_w)
    return angles, weights


def test_single_tone_chain(model):
    """A chain with one weighted tone adds nothing: slope equals the exact quotient."""
    errors = []
    # Session slope 0 from a flat measurement, then chain 0 on tones 3 and 4, chain 1 on tone 6
    for theta in (0, 1234, 5000, 20000, 33000, 40000, 60001):
        block = model.Block()
        block.measure([model.pack_beat([(12000, 5000)] * 4)] * 16, 5)
        seed_line = block.sessions[5]["slope"]
        beats = []
        for k in range(8):
            samples = [(0, 0)] * 4
            if k in (3, 4):
                phase = (theta + 100 * (k - 3)) * 2 * math.pi / TURN
                samples[0] = (to_s16(700 * math.cos(phase)), to_s16(700 * math.sin(phase)))
            if k == 6:
                samples[1] = (700, 0)
            beats.append(model.pack_beat(samples))
        angles, weights = front_end(model, beats, block.settings)
        errors.append(quotient_error(model, angles, weights, block.settings, seed_line))
    # FADE_THRESH 1 to 3, session slope 0: reference chain on two tones, the others on one each
    for fade in (1, 2, 3):
        for single in ((63, 2, 3), (63, 5, 4), (3, 3, 3)):
            settings = dict(model.SETTINGS_RESET, fade_thresh=fade)
            angles = [[0] * 4 for _ in range(64)]
            weights = [[0] * 4 for _ in range(64)]
            angles[10][0], angles[11][0] = 5000, 5100
            weights[10][0] = weights[11][0] = fade
            for c, (tone, weight) in enumerate(zip((20, 30, 40), single), start=1):
                angles[tone][c] = 1000 * c
                weights[tone][c] = weight
            errors.append(quotient_error(model, angles, weights, settings, 0))
    # Low SNR: every chain on 2 to 4 adjacent tones, one chain on a single tone
    rng = random.Random(16)
    for _ in range(60):
        n_tones = rng.randrange(300, 513)
        settings = dict(model.SETTINGS_RESET, ref_chain=rng.randrange(4))
        single = rng.choice([c for c in range(4) if c != settings["ref_chain"]])
        slope = rng.uniform(-3000, 3000)
        angles = [[0] * 4 for _ in range(n_tones)]
        weights = [[0] * 4 for _ in range(n_tones)]
        for c in range(4):
            width = 1 if c == single else rng.randrange(2, 5)
            first = rng.randrange(n_tones - width)
            offset = rng.uniform(0, TURN)
            for k in range(first, first + width):
                phase = offset + slope * k + rng.gauss(0, 2000)
                angles[k][c] = int(math.floor(phase)) % TURN
                weights[k][c] = rng.randrange(4, 64)
        seed_line = int(slope * 1024) + rng.randrange(-50000, 50001) if rng.random() < 0.5 else None
        errors.append(quotient_error(model, angles, weights, settings, seed_line))
    judged = [error for error in errors if error is not None]
    worst = max(judged)
    figure = (f"{len(judged)} measurements with a one-tone chain ({len(errors) - len(judged)} with "
              f"Y sum 0 not judged), largest slope error {worst:.3f} of the bound "
              f"(2^-10 units a tone plus 2^-15 of the residual slope) from the exact quotient")
    return worst <= 1.0 and len(judged) >= 60, figure


TESTS = [
    ("ramp_residual", test_ramp, "ramp"),
    ("fade_notches", test_fade, "fade"),
    ("half_turn_slopes", test_half_turn, "half_turn"),
    ("case_a_one_branch", test_branch, "branch"),
    ("case_b_early_notch", test_first_step, "first_step"),
    ("case_c_faded_start", test_start, "start"),
    ("single_tone_chain", test_single_tone_chain, "zero_term"),
]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    model = load_model("uhuru_model")
    failures = 0
    for name, test, fault in TESTS:
        passed, figure = test(model)
        print(f"{name}: {'PASS' if passed else 'FAIL'}: {figure}")
        failures += not passed

        broken = FAULTS[fault]()
        try:
            broken_passed, broken_figure = test(broken)
        except AssertionError as error:
            broken_passed, broken_figure = False, str(error)
        if broken_passed:
            print(f"{name}: FAIL: not sensitive to fault {broken.__name__}: {broken_figure}")
            failures += 1
        else:
            print(f"{name}: fault {broken.__name__} detected: {broken_figure}")

    if failures:
        print(f"model tests: FAIL, {failures} failures")
        return 1
    print(f"model tests: PASS, {len(TESTS)} tests, each fault detected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
