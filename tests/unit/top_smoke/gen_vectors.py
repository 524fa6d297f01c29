#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : uhuru_sync smoke vectors from the reference model
# ============================================================================
"""Write the smoke bench's input beats, expected beats and fit records.

Usage: gen_vectors.py OUT_DIR [--corrupt]

Each run NAME gets NAME_in.hex (gap, tlast, tuser, tdata per input beat),
NAME_out.hex (tlast, tuser, tdata per corrected beat), NAME_rec.hex (fit
records), NAME_act.hex (register writes: input beat, address, data) and
NAME_meta.hex (counts). The reset run is sent twice, with a reset part way
through the first pass. --corrupt flips one expected bit.
"""

import cmath
import math
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPO / "model"))
import uhuru_model as model  # noqa: E402

SEED = 20261222
TURN = 65536


def synth_measurement(rng, n_beats, slope, intercept, noise, fades=()):
    """CSI beats of a noisy phase ramp; tones in fades get a tiny amplitude."""
    offsets = [rng.uniform(0, TURN) for _ in range(4)]
    amplitudes = [rng.uniform(6000, 20000) for _ in range(4)]
    beats = []
    for k in range(n_beats):
        samples = []
        for c in range(4):
            amplitude = 300.0 if k in fades else amplitudes[c]
            phase = (intercept + offsets[c] + slope * k) * 2 * math.pi / TURN
            value = amplitude * cmath.exp(1j * phase)
            i_val = int(round(value.real + rng.gauss(0, noise)))
            q_val = int(round(value.imag + rng.gauss(0, noise)))
            samples.append((max(-32768, min(32767, i_val)), max(-32768, min(32767, q_val))))
        beats.append(model.pack_beat(samples))
    return beats


def workload_plan(rng):
    """Six back-to-back 512-tone measurements of one session, no gaps."""
    plan = []
    for _ in range(6):
        beats = synth_measurement(rng, 512, 1234.5, rng.uniform(0, TURN), 200.0)
        plan.append({"session": 3, "beats": beats, "gap": 0})
    return plan


def mixed_plan(rng):
    """Short, odd, overlength and faded measurements of several sessions."""
    shapes = [
        (1, 512, -2100.0, ()),
        (1, 300, -2100.0, ()),
        (2, 1, 500.0, ()),
        (2, 2, 500.0, ()),
        (5, 3, 32000.0, ()),
        (1, 511, -2100.0, range(40, 46)),
        (7, 600, 800.0, ()),
        (2, 100, 500.0, (0, 1, 50)),
        (5, 257, 32000.0, ()),
        (1, 512, -2100.0, ()),
        (9, 33, -32700.0, ()),
        (9, 64, -32700.0, ()),
    ]
    plan = []
    for session, n_beats, slope, fades in shapes:
        beats = synth_measurement(rng, n_beats, slope, rng.uniform(0, TURN), 150.0, fades)
        plan.append({"session": session, "beats": beats, "gap": 3})
    return plan


def control_plan(rng):
    """Register writes in mid-measurement, taking effect at the next one."""
    shapes = [
        (4, 200, 900.0, [(50, 0x08, 2)]),
        (4, 150, 900.0, [(30, 0x0C, 7), (60, 0x14, 7)]),
        (4, 120, 900.0, [(40, 0x04, 3)]),
        (4, 100, 900.0, [(10, 0x10, 10), (40, 0x0C, 0)]),
        (6, 90, -400.0, []),
        (4, 80, 900.0, []),
    ]
    plan = []
    for session, n_beats, slope, actions in shapes:
        beats = synth_measurement(rng, n_beats, slope, rng.uniform(0, TURN), 150.0, range(20, 23))
        plan.append({"session": session, "beats": beats, "gap": 1, "actions": actions})
    return plan


def apply_write(block, address, data):
    """Model a register write that lands before the next measurement."""
    if address == 0x04:
        block.settings["enable"] = data & 1
        if data & 2:
            block.clear_sessions()
    elif address == 0x08:
        block.settings["ref_chain"] = data & 3
    elif address == 0x0C:
        block.settings["track_shift"] = min(5, max(2, data & 7))
    elif address == 0x10:
        block.settings["fade_thresh"] = data & 0x3F
    elif address == 0x14:
        block.settings["weight_shift"] = data & 0xF


def write_run(out_dir, name, plan, rng, corrupt):
    block = model.Block()
    in_lines = []
    out_lines = []
    rec_lines = []
    act_lines = []

    for meas in plan:
        beats = meas["beats"]
        kept = beats[:model.TONES_MAX]
        overlength = len(beats) > model.TONES_MAX
        actions = meas.get("actions", [])
        clears = any(address == 0x04 and data & 2 for _, address, data in actions)
        outputs, record = block.measure(kept, meas["session"], overlength=overlength,
                                        drop_fit=clears)
        for offset, address, data in actions:
            apply_write(block, address, data)
            word = ((len(in_lines) + offset) << 40) | (address << 32) | data
            act_lines.append(f"{word:018x}")

        for k, tdata in enumerate(beats):
            gap = rng.randrange(meas["gap"] + 1) if meas["gap"] else 0
            last = int(k == len(beats) - 1)
            user = meas["session"] if k == 0 else rng.randrange(16)
            word = (gap << 136) | (last << 132) | (user << 128) | tdata
            in_lines.append(f"{word:036x}")

        for k, tdata in enumerate(outputs):
            last = int(k == len(outputs) - 1)
            word = (last << 132) | (meas["session"] << 128) | tdata
            out_lines.append(f"{word:034x}")

        rec_lines.append(f"{record:016x}")

    if corrupt:
        flipped = int(out_lines[5], 16) ^ 1
        out_lines[5] = f"{flipped:034x}"

    (out_dir / f"{name}_in.hex").write_text("\n".join(in_lines) + "\n")
    (out_dir / f"{name}_out.hex").write_text("\n".join(out_lines) + "\n")
    (out_dir / f"{name}_rec.hex").write_text("\n".join(rec_lines) + "\n")
    (out_dir / f"{name}_act.hex").write_text("\n".join(act_lines) + "\n")
    meta = [len(in_lines), len(out_lines), len(rec_lines),
            block.count_meas, block.count_overlength, block.count_degenerate, len(act_lines)]
    (out_dir / f"{name}_meta.hex").write_text("\n".join(f"{v:08x}" for v in meta) + "\n")


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--corrupt"):
        print(__doc__)
        sys.exit(2)
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    corrupt = len(sys.argv) == 3
    rng = random.Random(SEED)
    write_run(out_dir, "workload", workload_plan(rng), rng, corrupt)
    write_run(out_dir, "mixed", mixed_plan(rng), rng, corrupt)
    write_run(out_dir, "control", control_plan(rng), rng, corrupt)
    write_run(out_dir, "reset", mixed_plan(rng), rng, corrupt)


if __name__ == "__main__":
    main()
