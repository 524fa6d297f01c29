#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : fit_acc vectors from the reference model
# ============================================================================
"""Write fit_acc stimulus (one line per cycle) and expected sums (one line per measurement).

Usage: gen_vectors.py OUT_DIR [--corrupt]

Tracked measurements take each tone's effective weight and phi from
model.track_and_accumulate run on the measurement's prefixes, and their sums
from its final state. Range measurements drive extreme weights and phases
straight in; their sums use the model's accumulation. D and Nc are formed as
in model.solve.
--corrupt changes one expected Nc, to show that the bench fails.
"""

import multiprocessing
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))
import uhuru_model as model  # noqa: E402

SEED = 20261224
WORKERS = 4
DONE_CYCLES = 13
PHI_MAX = (1 << 27) - 1
PHI_MIN = -(1 << 27)


# ----------------------------------------------------------------------------
# Tracked measurements
# ----------------------------------------------------------------------------
def tracked_inputs(rng, n_tones, seeded):
    slope = rng.uniform(-32767, 32767)
    noise = rng.choice([0, 300, 3000])
    offsets = [rng.uniform(0, 65536) for _ in range(4)]
    angles = []
    weights = []
    for k in range(n_tones):
        angles.append([int(round(offsets[c] + slope * k + rng.gauss(0, noise))) & 0xFFFF
                       for c in range(4)])
        weights.append([rng.randrange(64) if rng.random() < 0.1 else rng.randint(4, 63)
                        for _ in range(4)])
    seed_line = int(slope * 1024) + rng.randint(-300000, 300000) if seeded else None
    settings = {"ref_chain": rng.randrange(4), "track_shift": rng.randint(2, 5),
                "fade_thresh": 4}
    return angles, weights, settings, seed_line


def tracked_tones(job):
    """Per-tone (weight, phi) of one chain and the model's final sums."""
    angles, weights, settings, seed_line, chain = job
    tones = []
    previous_s0 = 0
    for k in range(len(angles)):
        chains, _, _ = model.track_and_accumulate(angles[:k + 1], weights[:k + 1],
                                                  settings, seed_line)
        state = chains[chain]
        tones.append((state["S0"] - previous_s0, state["phi"]))
        previous_s0 = state["S0"]
    return tones, {key: state[key] for key in ("S0", "S1", "S2", "P0", "P1")}


# ----------------------------------------------------------------------------
# Range measurements
# ----------------------------------------------------------------------------
def range_tones(rng, n_tones, style):
    tones = []
    for k in range(n_tones):
        if style == "max":
            weight = 63
            phi = PHI_MAX if (k * 7) % 3 else PHI_MIN
        elif style == "min":
            weight = 63
            phi = PHI_MIN
        elif style == "zero":
            weight = 0
            phi = rng.randint(PHI_MIN, PHI_MAX)
        else:
            weight = rng.choice([0, 1, 63, rng.randrange(64)])
            phi = rng.choice([PHI_MIN, PHI_MAX, 0, -1, rng.randint(PHI_MIN, PHI_MAX)])
        tones.append((weight, phi))
    return tones


def accumulate(tones):
    """The accumulation of model.track_and_accumulate over (weight, phi) tones."""
    sums = {"S0": 0, "S1": 0, "S2": 0, "P0": 0, "P1": 0}
    for k, (weight, phi) in enumerate(tones):
        if weight:
            sums["S0"] += weight
            sums["S1"] += weight * k
            sums["S2"] += weight * k * k
            sums["P0"] += weight * phi
            sums["P1"] += weight * k * phi
    return sums


def cross_products(sums):
    """D and Nc as formed in model.solve."""
    d = sums["S0"] * sums["S2"] - sums["S1"] * sums["S1"]
    nc = sums["S0"] * sums["P1"] - sums["S1"] * sums["P0"]
    return d, nc


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    corrupt = "--corrupt" in sys.argv[2:]
    rng = random.Random(SEED)

    # Tracked measurements
    jobs = []
    for n_tones, seeded in [(512, True), (511, False), (1, True), (2, True), (3, False),
                            (40, False), (97, True), (200, False)]:
        angles, weights, settings, seed_line = tracked_inputs(rng, n_tones, seeded)
        jobs.append((angles, weights, settings, seed_line, rng.randrange(4)))
    with multiprocessing.Pool(WORKERS) as pool:
        tracked = pool.map(tracked_tones, jobs)
    for tones, sums in tracked:
        if accumulate(tones) != sums:
            sys.exit("gen_vectors: per-tone values do not rebuild the model's sums")

    # Range measurements
    measurements = [(tones, sums) for tones, sums in tracked]
    for n_tones, style in [(512, "max"), (512, "min"), (512, "random"), (511, "random"),
                           (1, "max"), (2, "random"), (3, "random"), (64, "zero"),
                           (1, "zero")]:
        tones = range_tones(rng, n_tones, style)
        measurements.append((tones, accumulate(tones)))
    for _ in range(40):
        tones = range_tones(rng, rng.randint(1, 60), "random")
        measurements.append((tones, accumulate(tones)))
    rng.shuffle(measurements)

    header = "# generated by tests/unit/fit_acc/gen_vectors.py"
    stimulus_lines = [header]
    expected_lines = [header]
    for index, (tones, sums) in enumerate(measurements):
        scan_rate = rng.choice([0.0, 0.0, 0.3])
        gap_rate = rng.choice([0.0, 0.2])
        n_tones = len(tones)
        for k, (weight, phi) in enumerate(tones):
            while rng.random() < gap_rate:
                stimulus_lines.append(f"0 0 0 {rng.randrange(512):x} {rng.randrange(64):x} "
                                  f"{rng.getrandbits(28):x} {int(rng.random() < scan_rate)}")
            stimulus_lines.append(f"1 {int(k == 0)} {int(k == n_tones - 1)} {k:x} {weight:x} "
                              f"{phi & 0xFFFFFFF:x} {int(rng.random() < scan_rate)}")
        for _ in range(DONE_CYCLES + rng.randint(1, 6)):
            stimulus_lines.append(f"0 0 0 0 0 0 {int(rng.random() < scan_rate)}")

        d, nc = cross_products(sums)
        if corrupt and index == len(measurements) // 2:
            nc += 1
        expected_lines.append(f"{sums['S0']:x} {sums['S1']:x} {sums['P0'] & ((1 << 43) - 1):x} "
                         f"{d:x} {nc & ((1 << 68) - 1):x}")

    (out_dir / "stimulus.txt").write_text("\n".join(stimulus_lines) + "\n")
    (out_dir / "expected.txt").write_text("\n".join(expected_lines) + "\n")
    print(f"gen_vectors: {len(measurements)} measurements, {len(stimulus_lines) - 1} cycles")


if __name__ == "__main__":
    main()
