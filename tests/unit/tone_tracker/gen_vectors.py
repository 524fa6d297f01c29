#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : track_seed and tone_tracker vectors from the model
# ============================================================================
"""Write stimulus (one line per cycle) and expected values (one line per tone).

Usage: gen_vectors.py OUT_DIR [--corrupt]

The expected state after each tone comes from model.track_and_accumulate run
on the measurement's prefix up to that tone.
--corrupt changes one expected weight, to show that the bench fails.
"""

import multiprocessing
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))
import uhuru_model as model  # noqa: E402

SEED = 20261223
WORKERS = 4


# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
def ramp_angles(rng, n_tones, slope, noise):
    angles = []
    offsets = [rng.uniform(0, 65536) for _ in range(4)]
    for k in range(n_tones):
        row = []
        for c in range(4):
            value = offsets[c] + slope * k + rng.gauss(0, noise)
            row.append(int(round(value)) & 0xFFFF)
        angles.append(row)
    return angles


def random_angles(rng, n_tones):
    return [[rng.randrange(65536) for _ in range(4)] for _ in range(n_tones)]


def make_weights(rng, n_tones, thresh, fades):
    low = min(63, thresh + 1)
    weights = [[rng.randint(low, 63) for _ in range(4)] for _ in range(n_tones)]

    def fade(k, c):
        weights[k][c] = rng.randrange(thresh) if thresh > 0 else 0

    if thresh == 0:
        for k in range(n_tones):
            for c in range(4):
                if rng.random() < 0.2:
                    weights[k][c] = 0
        return weights
    if "notches" in fades:
        for _ in range(max(1, n_tones // 40)):
            c = rng.randrange(4)
            start = rng.randrange(n_tones)
            for k in range(start, min(n_tones, start + rng.randint(1, 10))):
                fade(k, c)
    if "tone0" in fades:
        for c in range(4):
            if rng.random() < 0.6:
                fade(0, c)
    if "chain" in fades:
        c = fades["chain"]
        for k in range(n_tones):
            fade(k, c)
    if "sparse" in fades:
        for k in range(n_tones):
            for c in range(4):
                if rng.random() < 0.3:
                    fade(k, c)
    return weights


def make_measurement(rng, n_tones, seeded, shift, style="ramp", fades=None,
                     slope=None, thresh=None, ref=None):
    if ref is None:
        ref = rng.randrange(4)
    if thresh is None:
        thresh = rng.choice([4, 4, 8, 20, rng.randint(1, 63)])
    if fades is None:
        fades = {"notches": True}
    if slope is None:
        slope = rng.uniform(-32767, 32767)
    if style == "ramp":
        noise = rng.choice([0, 20, 300, 3000])
        angles = ramp_angles(rng, n_tones, slope, noise)
    else:
        angles = random_angles(rng, n_tones)
    weights = make_weights(rng, n_tones, thresh, fades)

    seed_line = None
    if seeded:
        if rng.random() < 0.5:
            seed_line = int(slope * 1024) + rng.randint(-200000, 200000)
        else:
            seed_line = rng.randint(-(1 << 26), (1 << 26) - 1)
        seed_line = max(-(1 << 26), min((1 << 26) - 1, seed_line))

    settings = {"ref_chain": ref, "track_shift": shift, "fade_thresh": thresh}
    return {"angles": angles, "weights": weights, "settings": settings,
            "seed_line": seed_line}


def measurement_list(rng):
    shifts = [2, 3, 4, 5]
    plan = []

    # Lengths 1, 2, 3, 511, 512, seeded and not
    for n_tones in [1, 2, 3, 511, 512]:
        for seeded in [False, True]:
            plan.append(make_measurement(rng, n_tones, seeded, rng.choice(shifts)))

    # Slopes near plus and minus half a turn a tone
    for slope in [32767, -32767, 32760, -32760, 32700, -32700, 32500, -32500]:
        for seeded in [False, True]:
            plan.append(make_measurement(rng, rng.randint(40, 120), seeded,
                                         rng.choice(shifts), slope=slope))

    # Fades: tone 0, a whole chain, the whole reference chain, dense fades
    for shift in shifts:
        for seeded in [False, True]:
            plan.append(make_measurement(rng, 60, seeded, shift,
                                         fades={"notches": True, "tone0": True}))
            ref = rng.randrange(4)
            plan.append(make_measurement(rng, 50, seeded, shift, ref=ref,
                                         fades={"chain": ref}))
            plan.append(make_measurement(rng, 50, seeded, shift,
                                         fades={"chain": (ref + 1) % 4, "notches": True}))
            plan.append(make_measurement(rng, 80, seeded, shift,
                                         fades={"sparse": True}))

    # Fade threshold 0 with zero weights, and 63 with most tones faded
    for seeded in [False, True]:
        plan.append(make_measurement(rng, 40, seeded, 3, thresh=0))
        plan.append(make_measurement(rng, 40, seeded, 4, thresh=63))

    # Random angles and short random ramps
    for index in range(64):
        style = "random" if index % 4 == 0 else "ramp"
        plan.append(make_measurement(rng, rng.randint(4, 90), index % 3 == 0,
                                     shifts[index % 4], style=style))
    return plan


# ----------------------------------------------------------------------------
# Expected values
# ----------------------------------------------------------------------------
def expected_tones(measurement):
    """Model state after every tone of one measurement."""
    angles = measurement["angles"]
    weights = measurement["weights"]
    settings = measurement["settings"]
    rows = []
    previous_s0 = [0, 0, 0, 0]
    for k in range(len(angles)):
        chains, seed_known, seed_int = model.track_and_accumulate(
            angles[:k + 1], weights[:k + 1], settings, measurement["seed_line"])
        faded = [weights[k][c] < settings["fade_thresh"] for c in range(4)]
        row = {"k": k, "seed_known": int(seed_known), "seed_int": seed_int,
               "faded": faded, "weight": [], "check_phi": [], "phi": [],
               "started": [], "start_k": [], "start_angle": []}
        for c, chain in enumerate(chains):
            row["weight"].append(chain["S0"] - previous_s0[c])
            row["check_phi"].append(int(chain["started"]))
            row["phi"].append(chain["phi"])
            row["started"].append(int(chain["started"]))
            row["start_k"].append(chain["k0"])
            row["start_angle"].append(chain["angle0"])
            previous_s0[c] = chain["S0"]
        rows.append(row)
    return rows


def hex_of(value, width):
    return f"{value & ((1 << width) - 1):x}"


def bits_of(flags):
    return f"{sum(int(flag) << c for c, flag in enumerate(flags)):x}"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    corrupt = "--corrupt" in sys.argv[2:]

    rng = random.Random(SEED)
    plan = measurement_list(rng)
    with multiprocessing.Pool(WORKERS) as pool:
        expected = pool.map(expected_tones, plan)

    header = "# generated by tests/unit/tone_tracker/gen_vectors.py"
    stimulus_lines = [header]
    expected_lines = [header]
    for index, (measurement, rows) in enumerate(zip(plan, expected)):
        settings = measurement["settings"]
        seeded = int(measurement["seed_line"] is not None)
        seed_line = measurement["seed_line"] if seeded else rng.randint(-(1 << 26), (1 << 26) - 1)
        gap_after = rng.choice([0, 1, 1, 2, 5])
        n_tones = len(rows)

        def stimulus_line(valid, first, last, k, angles, weights):
            fields = [valid, first, last, hex_of(k, 9),
                      "".join(f"{angles[c]:04x}" for c in reversed(range(4))),
                      hex_of(sum(weights[c] << (6 * c) for c in range(4)), 24),
                      settings["ref_chain"], hex_of(settings["fade_thresh"], 6), seeded,
                      hex_of(seed_line, 27), settings["track_shift"]]
            return " ".join(str(f) for f in fields)

        for k, row in enumerate(rows):
            while rng.random() < 0.15:
                stimulus_lines.append(stimulus_line(0, 0, 0, rng.randrange(512),
                                       [rng.randrange(65536) for _ in range(4)],
                                       [rng.randrange(64) for _ in range(4)]))
            first = int(k == 0)
            last = int(k == n_tones - 1)
            stimulus_lines.append(stimulus_line(1, first, last, k, measurement["angles"][k],
                                   measurement["weights"][k]))

            # The start fields are checked at the last tone's output, which
            # the next measurement's first tone must not overtake.
            check_start = int(last and gap_after > 0)
            weights = list(row["weight"])
            if corrupt and index == 8 and k == 300:
                weights[0] ^= 1
            fields = [hex_of(k, 9), first, last, row["seed_known"],
                      hex_of(row["seed_int"], 17), bits_of(row["faded"])]
            fields += [hex_of(w, 6) for w in weights]
            fields.append(bits_of(row["check_phi"]))
            fields += [hex_of(phi, 28) for phi in row["phi"]]
            fields.append(check_start)
            fields.append(bits_of(row["started"]))
            fields += [hex_of(value, 9) for value in row["start_k"]]
            fields += [hex_of(value, 16) for value in row["start_angle"]]
            expected_lines.append(" ".join(str(f) for f in fields))

        for _ in range(gap_after):
            stimulus_lines.append(stimulus_line(0, 0, 0, 0, [0] * 4, [0] * 4))
    for _ in range(8):
        stimulus_lines.append("0 0 0 0 0 0 0 0 0 0 2")

    (out_dir / "stimulus.txt").write_text("\n".join(stimulus_lines) + "\n")
    (out_dir / "expected.txt").write_text("\n".join(expected_lines) + "\n")
    tones = len(expected_lines) - 1
    print(f"gen_vectors: {len(plan)} measurements, {tones} tones, "
          f"{len(stimulus_lines) - 1} cycles")


if __name__ == "__main__":
    main()
