#!/usr/bin/env python3
"""Judge a read-back of the hand-off views against its reference timing.

Usage: python3 scripts/readback_judge.py flat  FLAT_TSV SIGNOFF_STA_TSV REFERENCE_TXT
       python3 scripts/readback_judge.py model MODEL_TSV FLAT_TSV REFERENCE_TXT

flat: the flat read-back (scripts/readback_flat.tcl) against sign-off's
timing of the same mode and corner (its timing/MODE/CORNER/sta.tsv, slack in
ns). Sign-off records the worst path at each endpoint; a group's sign-off
figure is the worst of those records with a start (inputs) or an end
(outputs) on the group's ports, and the read-back's "recorded" figure is
found the same way. Each group and check passes when the read-back's
recorded slack is within the pin offset plus 2 ps of sign-off's, on either
side, and when its worst slack over all the group's paths ("group") is at
least 0. Sign-off counts the budgets from a register pin of its own choice
(the -reference_pin of its session, in sta.tsv), so the pin offset is the
larger of the early and the late arrival difference between that pin and the
SDC's reference pin, from the view session's arrivals of the same mode and
corner (sdc/arrival_MODE_CORNER.txt beside REFERENCE_TXT). A group that has paths in one and none in the other
fails. Every register must have a rising clock arrival.

model: the model read-back (scripts/views_check.tcl) against the flat
read-back of the same mode and corner. Each group and check passes when the
model's slack is at least 0 and within the tolerance of the flat "group"
slack: half the spread of the mean early and late clock arrival (the model
top counts port delays from the mean, the flat SDC from the reference pin's
late arrival for -max and early arrival for -min), plus the reference pin's
offset and 2 ps, plus MODEL_ALLOWANCE_PS for the model's tables. Groups that
only the model times (scan_en, free in the shift model) pass on slack alone.

Prints one line per check and a verdict; exits 1 on any failure, on a file
that is missing or has an unknown line, or on a mode or corner that does not
match.
"""

import re
import sys

MODEL_ALLOWANCE_PS = 3.0
CORNER_NAME = {"slow": "SS", "fast": "FF"}

# Port groups, as readback_flat.tcl and views_check.tcl name them
GROUPS = {
    "csi_in": r"s_axis_(tdata\[\d+\]|tuser\[\d+\]|tlast|tvalid)",
    "csi_ready": r"s_axis_tready",
    "dma_out": r"(m_axis_(tdata\[\d+\]|tuser\[\d+\]|tlast|tvalid)|m_fit_(tdata\[\d+\]|tvalid))",
    "dma_ready": r"(m_axis_tready|m_fit_tready)",
    "axil_in": r"s_axil_(awaddr\[\d+\]|awvalid|wdata\[\d+\]|wstrb\[\d+\]|wvalid|bready|araddr\[\d+\]|arvalid|rready)",
    "axil_out": r"s_axil_(awready|wready|bresp\[\d+\]|bvalid|arready|rdata\[\d+\]|rresp\[\d+\]|rvalid)",
    "reset_in": r"rst_n",
    "scan_in": r"scan_in\[\d+\]",
    "scan_out": r"scan_out\[\d+\]",
}
OUTPUT_GROUPS = {"csi_ready", "dma_out", "axil_out", "scan_out"}
MODEL_ONLY = {"scan_en"}
KIND = {"group": "groups", "recorded": "recorded"}


class JudgeError(Exception):
    pass


def clock_of(group):
    return "axi_clk" if group.startswith("axil") else "core_clk"


def read_readback(path):
    """{'mode', 'corner', 'unclocked', 'registers', 'groups' and 'recorded': {(group, check): slack or None}}"""
    found = {"groups": {}, "recorded": {}}
    try:
        stream = open(path)
    except OSError as error:
        raise JudgeError(f"cannot read {path}: {error}")
    with stream:
        for line in stream.read().splitlines():
            words = line.split("\t")
            if words[0] in ("mode", "corner", "sdc", "spef", "lib") and len(words) == 2:
                found[words[0]] = words[1]
            elif words[0] in ("registers",) and len(words) == 2:
                found["registers"] = int(words[1])
            elif words[0] == "unclocked" and len(words) in (2, 3):
                found["unclocked"] = int(words[1])
            elif words[0] in ("group", "recorded") and len(words) == 4 and words[3] == "none":
                found[KIND[words[0]]][(words[1], words[2])] = None
            elif words[0] in ("group", "recorded") and len(words) == 6:
                found[KIND[words[0]]][(words[1], words[2])] = float(words[3])
            else:
                raise JudgeError(f"{path}: unknown line '{line}'")
    for key in ("mode", "corner", "unclocked", "registers"):
        if key not in found:
            raise JudgeError(f"{path}: no '{key}' line")
    if not found["groups"]:
        raise JudgeError(f"{path}: no port group")
    return found


def read_signoff(path):
    """{(group, check): worst slack in ps} and {clock: reference pin} from sign-off's sta.tsv."""
    patterns = {g: re.compile(f"^{p}$") for g, p in GROUPS.items()}
    worst = {}
    pins = {}
    count = 0
    try:
        stream = open(path)
    except OSError as error:
        raise JudgeError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[:2] == ["sdc", "set_input_delay"] and "-reference_pin" in words:
                clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                pin = words[words.index("-reference_pin") + 1].removeprefix("pins:")
                if pins.setdefault(clock, pin) != pin:
                    raise JudgeError(f"{path}: two reference pins for {clock}")
                continue
            if words[0] != "slack":
                continue
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise JudgeError(f"{path}: unknown slack line '{line.strip()}'")
            count += 1
            check = "setup" if words[1] == "max" else "hold"
            slack = float(words[4]) * 1000.0
            end, start = words[5], words[6]
            for group, pattern in patterns.items():
                port = end if group in OUTPUT_GROUPS else start
                if pattern.match(port):
                    key = (group, check)
                    worst[key] = min(slack, worst.get(key, slack))
    if count == 0:
        raise JudgeError(f"{path}: no slack line")
    if not pins:
        raise JudgeError(f"{path}: no reference pin")
    return worst, pins


def read_arrivals(path):
    """{pin: (early, late) in ps} from a view session's arrival file."""
    arrivals = {}
    try:
        stream = open(path)
    except OSError as error:
        raise JudgeError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "register" and len(words) == 6:
                arrivals[words[2]] = (float(words[3]), float(words[4]))
    if not arrivals:
        raise JudgeError(f"{path}: no register arrival")
    return arrivals


def read_reference_pins(path):
    """{clock: the SDC's reference pin} from reference.txt."""
    pins = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] == "reference":
                pins[words[1]] = words[2]
    return pins


def pin_offsets(reference_path, mode, corner, signoff_pins):
    """{clock: larger of the early and late arrival difference, SDC pin against sign-off's pin}"""
    import os
    arrivals = read_arrivals(os.path.join(os.path.dirname(reference_path), f"arrival_{mode}_{corner}.txt"))
    offsets = {}
    for clock, pin in read_reference_pins(reference_path).items():
        theirs = signoff_pins.get(clock)
        if theirs is None:
            raise JudgeError(f"sign-off names no reference pin for {clock}")
        if pin not in arrivals or theirs not in arrivals:
            raise JudgeError(f"no arrival for {pin if pin not in arrivals else theirs}")
        offsets[clock] = max(abs(arrivals[pin][0] - arrivals[theirs][0]),
                             abs(arrivals[pin][1] - arrivals[theirs][1]))
    return offsets


def read_reference(path):
    """{(mode, corner, clock): (mid, early, late, mean, mean_early, mean_late) in ps}"""
    offsets = {}
    try:
        stream = open(path)
    except OSError as error:
        raise JudgeError(f"cannot read {path}: {error}")
    with stream:
        for line in stream.read().splitlines():
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "reference":
                continue
            if words[0] == "offset" and len(words) == 11:
                offsets[(words[1], words[2], words[3])] = tuple(float(w) for w in words[4:10])
            else:
                raise JudgeError(f"{path}: unknown line '{line}'")
    if not offsets:
        raise JudgeError(f"{path}: no offset")
    return offsets


def judge(kind, subject, against, offsets, pin_offset_of=None):
    mode, corner = subject["mode"], subject["corner"]
    lines = []
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failures += 1

    if kind == "model" and (against["mode"], against["corner"]) != (mode, corner):
        raise JudgeError("the model and flat read-backs are of different modes or corners")
    if kind == "flat" or subject["registers"] > 0:
        verdict(subject["registers"] > 0 and subject["unclocked"] == 0,
                f"{mode} {CORNER_NAME[corner]}: {subject['unclocked']} of {subject['registers']} "
                "registers without a rising clock arrival")
    if kind == "flat":
        keys = sorted(set(subject["groups"]) | set(against))
    else:
        keys = sorted(set(subject["groups"]) | set(against["groups"]))
    for key in keys:
        group, check = key
        offset = offsets.get((mode, corner, clock_of(group)))
        if offset is None:
            raise JudgeError(f"no offset for {mode} {corner} {clock_of(group)}")
        pin_offset = max(abs(offset[1]), abs(offset[2]))
        if kind == "flat":
            pin_offset = pin_offset_of[clock_of(group)]
        label = f"{mode} {CORNER_NAME[corner]} {group:10s} {check:5s}"
        if key not in subject["groups"]:
            verdict(False, f"{label}: not reported by the read-back")
            continue
        worst = subject["groups"][key]
        if kind == "flat":
            mine = subject["recorded"].get(key)
            other = against.get(key)
            tolerance = pin_offset + 2.0
            if worst is not None:
                verdict(worst >= 0.0, f"{label}: worst {worst:+.1f} ps over the group's paths")
        else:
            mine = worst
            other = against["groups"].get(key)
            tolerance = (offset[5] - offset[4]) / 2.0 + pin_offset + 2.0 + MODEL_ALLOWANCE_PS
        if mine is None and other is None:
            verdict(True, f"{label}: no path in either")
        elif kind == "model" and group in MODEL_ONLY:
            verdict(mine is not None and mine >= 0.0, f"{label}: {mine:+.1f} ps (model only)")
        elif mine is None or other is None:
            verdict(False, f"{label}: paths in only one: read-back {mine}, reference {other}")
        else:
            diff = mine - other
            ok = mine >= 0.0 and abs(diff) <= tolerance
            verdict(ok, f"{label}: {mine:+.1f} ps, reference {other:+.1f} ps, "
                        f"difference {diff:+.1f} ps, tolerance {tolerance:.1f} ps")
    return lines, failures


def main(argv):
    if len(argv) != 5 or argv[1] not in ("flat", "model"):
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    kind, subject_path, against_path, reference_path = argv[1:]
    try:
        subject = read_readback(subject_path)
        offsets = read_reference(reference_path)
        if kind == "flat":
            against, signoff_pins = read_signoff(against_path)
            pin_offset_of = pin_offsets(reference_path, subject["mode"], subject["corner"], signoff_pins)
            lines, failures = judge(kind, subject, against, offsets, pin_offset_of)
        else:
            against = read_readback(against_path)
            lines, failures = judge(kind, subject, against, offsets)
    except JudgeError as error:
        print(f"readback_judge: error: {error}")
        return 1
    print("\n".join(lines))
    name = f"{kind} {subject['mode']} {CORNER_NAME[subject['corner']]}"
    if failures:
        print(f"readback_judge: {name}: FAIL, {failures} of {len(lines)} checks failed")
        return 1
    print(f"readback_judge: {name}: pass, {len(lines)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
