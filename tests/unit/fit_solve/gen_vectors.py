# =============================================================================
# gen_vectors.py : fit_solve unit-test vectors from the model
# =============================================================================
"""Usage: gen_vectors.py OUT_FILE [--seed N] [--corrupt INDEX]

Writes one vector a line: fit_solve's inputs and the expected degenerate flag,
slope and intercept, all in hex. Sums come from model.track_and_accumulate on
measurements with a one-tone chain (each slope held to the exact quotient of
its sums) and on random ones, or are drawn directly within the accumulators'
widths.
--corrupt flips the expected slope of vector INDEX, to show the bench fails.
"""

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import uhuru_model as model  # noqa: E402

TRACKED_VECTORS = 700
DIRECT_VECTORS = 1500
LENGTHS = [1, 2, 3, 511, 512]


# -----------------------------------------------------------------------------
# Random measurements
# -----------------------------------------------------------------------------
def random_slope_turns(rng):
    choice = rng.random()
    if choice < 0.3:
        return rng.choice([-1, 1]) * rng.uniform(0.49, 0.5)
    if choice < 0.5:
        return rng.uniform(-0.02, 0.02)
    return rng.uniform(-0.5, 0.5)


def random_weights(rng, n_tones, fade, chain_state):
    if chain_state == "faded":
        return [rng.randrange(0, max(fade, 1)) for _ in range(n_tones)]
    weights = [rng.randrange(fade, 64) for _ in range(n_tones)]
    for _ in range(rng.randrange(0, 6)):
        first = rng.randrange(n_tones)
        for k in range(first, min(n_tones, first + rng.randrange(1, 11))):
            weights[k] = rng.randrange(0, max(fade, 1))
    if rng.random() < 0.2:
        weights[0] = 0
    return weights


def tracked_case(rng, n_tones):
    settings = dict(model.SETTINGS_RESET)
    settings["ref_chain"] = rng.randrange(4)
    settings["track_shift"] = rng.randrange(2, 6)
    settings["fade_thresh"] = rng.randrange(1, 12)
    fade = settings["fade_thresh"]

    slope = random_slope_turns(rng)
    noise = rng.choice([0.0, 30.0, 300.0, 2000.0])
    states = []
    for c in range(4):
        if c == settings["ref_chain"] and rng.random() < 0.08:
            states.append("faded")
        elif rng.random() < 0.1:
            states.append("faded")
        else:
            states.append("normal")

    angles = [[0] * 4 for _ in range(n_tones)]
    weights = [[0] * 4 for _ in range(n_tones)]
    for c in range(4):
        intercept = rng.uniform(0, 1)
        chain_weights = random_weights(rng, n_tones, fade, states[c])
        for k in range(n_tones):
            phase = (intercept + slope * k) * 65536 + rng.gauss(0, noise)
            angles[k][c] = int(math.floor(phase)) & 0xFFFF
            weights[k][c] = chain_weights[k]

    prev_valid = rng.random() < 0.5
    if prev_valid:
        prev_slope = model.sat(int(slope * 65536 * 1024) + rng.randrange(-20000, 20001), 27)
        prev_intercept = rng.randrange(1 << 30)
        seed_line = prev_slope
    else:
        prev_slope = 0
        prev_intercept = 0
        seed_line = None

    chains, seed_known, seed_int = model.track_and_accumulate(angles, weights, settings, seed_line)
    return (chains, seed_known, seed_int, settings["ref_chain"],
            prev_valid, prev_slope, prev_intercept)


# -----------------------------------------------------------------------------
# Direct sums within the accumulators' widths
# -----------------------------------------------------------------------------
def direct_chain(rng):
    if rng.random() < 0.12:
        s0 = 0
    else:
        s0 = rng.choice([rng.randrange(1, 64), rng.randrange(1, 1 << 15)])
    if s0 == 0:
        return {"S0": 0, "S1": 0, "S2": 0, "P0": 0, "P1": 0, "k0": 0, "angle0": 0}
    s1 = rng.randrange(0, min(1 << 23, 511 * s0 + 1))
    s2_min = -(-s1 * s1 // s0)
    s2_span = rng.choice([1, 1000, 1 << 31])
    s2 = rng.randrange(s2_min, max(s2_min + 1, min(1 << 32, s2_min + s2_span)))
    p0 = rng.randrange(-(1 << 42), 1 << 42) >> rng.randrange(43)
    p1 = rng.randrange(-(1 << 51), 1 << 51) >> rng.randrange(52)
    return {"S0": s0, "S1": s1, "S2": s2, "P0": p0, "P1": p1,
            "k0": rng.randrange(512), "angle0": rng.randrange(1 << 16)}


def direct_case(rng):
    chains = [direct_chain(rng) for _ in range(4)]
    seed_known = rng.random() < 0.95
    seed_int = rng.randrange(-(1 << 16), 1 << 16) if seed_known else 0
    prev_valid = rng.random() < 0.5
    prev_slope = rng.randrange(-(1 << 26), 1 << 26) if prev_valid else 0
    prev_intercept = rng.randrange(1 << 30) if prev_valid else 0
    return (chains, seed_known, seed_int, rng.randrange(4),
            prev_valid, prev_slope, prev_intercept)


# -----------------------------------------------------------------------------
# One-tone chains: a chain with D = 0 and Nc = 0 must not change the slope
# -----------------------------------------------------------------------------
def one_tone_cases(rng):
    cases = []
    # Chain 0 on tones 3 and 4 (100 units apart), chain 1 on tone 6, session slope 0
    for theta in (0, 1234, 5000, 20000, 33000, 40000, 60001):
        settings = dict(model.SETTINGS_RESET)
        angles = [[0] * 4 for _ in range(8)]
        weights = [[0] * 4 for _ in range(8)]
        for k in (3, 4):
            phase = (theta + 100 * (k - 3)) * 2 * math.pi / 65536
            angle, magnitude = model.cordic(round(700 * math.cos(phase)), round(700 * math.sin(phase)))
            angles[k][0] = angle
            weights[k][0] = model.weight_of(magnitude, settings["weight_shift"])
        angles[6][1], magnitude = model.cordic(700, 0)
        weights[6][1] = model.weight_of(magnitude, settings["weight_shift"])
        chains, seed_known, seed_int = model.track_and_accumulate(angles, weights, settings, 0)
        cases.append((chains, seed_known, seed_int, 0, True, 0, rng.randrange(1 << 30)))
    # FADE_THRESH 1 to 3: reference chain on two tones, the others on one tone each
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
            chains, seed_known, seed_int = model.track_and_accumulate(angles, weights, settings, 0)
            cases.append((chains, seed_known, seed_int, 0, True, 0, rng.randrange(1 << 30)))
    # Low SNR: every chain on 2 to 4 adjacent tones, one chain on a single tone
    for _ in range(40):
        n_tones = rng.randrange(300, 513)
        settings = dict(model.SETTINGS_RESET, ref_chain=rng.randrange(4))
        single = rng.choice([c for c in range(4) if c != settings["ref_chain"]])
        slope = rng.uniform(-3000, 3000)
        angles = [[0] * 4 for _ in range(n_tones)]
        weights = [[0] * 4 for _ in range(n_tones)]
        for c in range(4):
            width = 1 if c == single else rng.randrange(2, 5)
            first = rng.randrange(n_tones - width)
            offset = rng.uniform(0, 65536)
            for k in range(first, first + width):
                angles[k][c] = int(math.floor(offset + slope * k + rng.gauss(0, 2000))) % 65536
                weights[k][c] = rng.randrange(4, 64)
        seed_line = model.sat(int(slope * 1024) + rng.randrange(-50000, 50001), 27)
        chains, seed_known, seed_int = model.track_and_accumulate(angles, weights, settings, seed_line)
        cases.append((chains, seed_known, seed_int, settings["ref_chain"], True, seed_line,
                      rng.randrange(1 << 30)))
    return cases


def check_quotient(case, result):
    """The model's slope against the exact quotient of the same sums (model/test_model.py bound)."""
    chains, _, seed_int, _, _, _, _ = case
    numerator = Fraction(0)
    denominator = Fraction(0)
    for ch in chains:
        if ch["S0"]:
            numerator += Fraction(ch["S0"] * ch["P1"] - ch["S1"] * ch["P0"], ch["S0"])
            denominator += Fraction(ch["S0"] * ch["S2"] - ch["S1"] * ch["S1"], ch["S0"])
    if denominator == 0:
        raise SystemExit("gen_vectors: one-tone case with Y sum 0")
    residual = float(numerator / denominator)
    error = abs(result[1] / 1024.0 - (seed_int + residual))
    if result[0] or error > 2.0 ** -10 + 2.0 ** -15 * abs(residual):
        raise SystemExit(f"gen_vectors: model slope {result[1] / 1024.0:.4f} is off the exact "
                         f"quotient {seed_int + residual:.4f} (degenerate {result[0]})")


# -----------------------------------------------------------------------------
# Expected result and packing
# -----------------------------------------------------------------------------
def expected(case):
    chains, seed_known, seed_int, ref, prev_valid, prev_slope, prev_intercept = case
    degenerate, slope, intercept = model.solve(chains, seed_known, seed_int, ref)
    if degenerate:
        if prev_valid:
            return True, prev_slope, prev_intercept
        return True, 0, 0
    if prev_valid:
        return False, slope, model.unwrap_intercept(intercept, prev_intercept)
    return False, slope, intercept


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def vector_line(case, result):
    chains, seed_known, seed_int, ref, prev_valid, prev_slope, prev_intercept = case
    degenerate, slope, intercept = result
    d = [ch["S0"] * ch["S2"] - ch["S1"] * ch["S1"] for ch in chains]
    nc = [ch["S0"] * ch["P1"] - ch["S1"] * ch["P0"] for ch in chains]
    assert all(0 <= value < (1 << 47) for value in d)
    assert all(-(1 << 67) <= value < (1 << 67) for value in nc)
    fields = [
        pack([ch["S0"] for ch in chains], 15),
        pack([ch["S1"] for ch in chains], 23),
        pack([ch["P0"] for ch in chains], 43),
        pack(d, 47),
        pack(nc, 68),
        pack([ch["k0"] for ch in chains], 9),
        pack([ch["angle0"] for ch in chains], 16),
        ref,
        int(seed_known),
        seed_int & 0x1FFFF,
        int(prev_valid),
        prev_slope & 0x7FFFFFF,
        prev_intercept,
        int(degenerate),
        slope & 0x7FFFFFF,
        intercept,
    ]
    return " ".join(format(field, "x") for field in fields)


def main():
    parser = argparse.ArgumentParser(description="fit_solve unit-test vectors")
    parser.add_argument("out_file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    directed = one_tone_cases(random.Random(args.seed + 1000))
    cases = list(directed)
    for index in range(TRACKED_VECTORS):
        if index < 4 * len(LENGTHS):
            n_tones = LENGTHS[index % len(LENGTHS)]
        else:
            n_tones = rng.randrange(4, 513)
        cases.append(tracked_case(rng, n_tones))
    for _ in range(DIRECT_VECTORS):
        cases.append(direct_case(rng))

    degenerate_count = 0
    with open(args.out_file, "w") as out:
        for index, case in enumerate(cases):
            result = expected(case)
            if index < len(directed):
                check_quotient(case, result)
            degenerate_count += result[0]
            if index == args.corrupt:
                result = (result[0], result[1] ^ 1, result[2])
            out.write(vector_line(case, result) + "\n")
    print(f"gen_vectors: {len(cases)} vectors ({len(directed)} with a one-tone chain), "
          f"{degenerate_count} degenerate, seed {args.seed}")


if __name__ == "__main__":
    main()
