#!/usr/bin/env python3
"""Write the plain hand-off SDC files of both modes from flow/view_sdc.tcl's outputs.

Usage: python3 scripts/view_sdc.py WORK_DIR OUT_DIR

WORK_DIR holds effective_MODE_CORNER.sdc and arrival_MODE_CORNER.txt for the
modes func and shift and the corners slow and fast. For each clock, one
register clock pin is the reference of every port delay in both files: the
pin whose midway arrival lies nearest the clock's mean arrival at the worst of
the four sessions (sign-off's at_mean_arrival ranks pins the same way within
one session). Each port delay is the budget as the block SDC states it,
against that pin, so no number depends on the corner. Writes
OUT_DIR/uhuru_sync_func.sdc, OUT_DIR/uhuru_sync_shift.sdc and
WORK_DIR/reference.txt (the pins, the means and each pin's offset from the
mean, for the read-backs and the documents).

Exits 1, writing nothing, on a missing file, a line it does not know, a
register without a rising clock arrival, budgets or settings that differ
between the corners, or a clock without a pin in all four sessions.
"""

import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_NAME = {"slow": "SS", "fast": "FF"}

DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] "
    r"-(min|max) -add_delay -reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\S+)\}\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$")
CASE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]$")
DRIVER = re.compile(
    r"^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise 0\.0+ "
    r"-input_transition_fall 0\.0+ \[get_ports \{([^}]+)\}\]$")
# Left out of the hand-off SDC, with the reason written into its header;
# set_logic_dc comes back from the arrival file's list.
DROPPED = re.compile(r"^(current_design|set_propagated_clock|set_timing_derate|set_logic_dc) ")


class ViewError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing input {path}")
    with open(path) as stream:
        return stream.read().splitlines()


def read_arrivals(path):
    """Means, register arrivals, SE pins set to X and the inputs of one session."""
    found = {"mean": {}, "registers": {}, "logic_dc": [], "inputs": [], "left_out": None}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("database", "parasitics"):
            found["inputs"].append(words[1])
        elif len(words) == 2 and words[0] == "left_out":
            found["left_out"] = int(words[1])
        elif len(words) == 2 and words[0] == "logic_dc":
            found["logic_dc"].append(words[1])
        elif len(words) == 4 and words[0] == "mean":
            found["mean"][words[1]] = (int(words[2]), float(words[3]))
        elif len(words) == 6 and words[0] == "register":
            clock, pin = words[1], words[2]
            found["registers"].setdefault(clock, {})[pin] = tuple(float(w) for w in words[3:6])
        else:
            raise ViewError(f"{path}: unknown line '{line}'")
    if not found["mean"] or found["left_out"] is None:
        raise ViewError(f"{path}: no clock arrival or no count of registers left out")
    if found["left_out"] != 0:
        raise ViewError(f"{path}: {found['left_out']} registers without a rising clock arrival")
    return found


def read_effective(path):
    """The constraints of one write_sdc file, by kind."""
    found = {"clocks": [], "uncertainty": [], "case": [], "load": {}, "driver": {},
             "delays": {}, "dropped": set()}
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        if DROPPED.match(line):
            found["dropped"].add(line.split()[0])
        elif match := DELAY.match(line):
            command, value, clock, side, _pin, port = match.groups()
            key = (command, port, side)
            if key in found["delays"]:
                raise ViewError(f"{path}: {port} has two {side} delays; one clock a port expected")
            found["delays"][key] = (clock, float(value))
        elif match := CLOCK.match(line):
            found["clocks"].append(match.groups())
        elif match := UNCERTAINTY.match(line):
            found["uncertainty"].append(match.groups())
        elif match := CASE.match(line):
            found["case"].append(match.groups())
        elif match := LOAD.match(line):
            found["load"][match.group(2)] = match.group(1)
        elif match := DRIVER.match(line):
            found["driver"][match.group(3)] = (match.group(1), match.group(2))
        else:
            raise ViewError(f"{path}: unknown line '{line}'")
    if not found["clocks"]:
        raise ViewError(f"{path}: no clock")
    if not found["delays"]:
        raise ViewError(f"{path}: no port delay")
    return found


def register_means(session, clock):
    """Mean early, late and midway arrival over the clock's registers in one session."""
    values = list(session["registers"][clock].values())
    count = len(values)
    return tuple(sum(v[i] for v in values) / count for i in range(3))


def pick_references(arrivals):
    """{clock: (pin, {(mode, corner): offsets})}

    offsets = (mid, early, late, mean, mean_early, mean_late): the pin's
    midway arrival against the mean, its early and late arrival against the
    means of the early and late arrivals, and those means, in ps. The pin
    ranked first has the smallest early or late offset at the worst of the
    four sessions, since OpenSTA times a delay from the reference pin's late
    arrival (-max) or early arrival (-min)."""
    sessions = [(m, c) for m in MODES for c in CORNERS]
    clocks = set(arrivals[sessions[0]]["mean"])
    for key in sessions:
        if set(arrivals[key]["mean"]) != clocks:
            raise ViewError(f"clocks differ between sessions: {key}")
    chosen = {}
    for clock in sorted(clocks):
        pins = set.intersection(*(set(arrivals[k]["registers"].get(clock, {})) for k in sessions))
        if not pins:
            raise ViewError(f"{clock}: no register clock pin in all four sessions")
        means = {k: register_means(arrivals[k], clock) for k in sessions}
        for key in sessions:
            if abs(means[key][2] - arrivals[key]["mean"][clock][1]) > 0.01:
                raise ViewError(f"{clock} {key}: the registers' mean differs from the session's")
        ranked = []
        for pin in sorted(pins):
            worst = 0.0
            for key in sessions:
                early, late, _ = arrivals[key]["registers"][clock][pin]
                worst = max(worst, abs(early - means[key][0]), abs(late - means[key][1]))
            ranked.append((worst, pin))
        _, pin = min(ranked)
        offsets = {}
        for key in sessions:
            early, late, mid = arrivals[key]["registers"][clock][pin]
            mean_early, mean_late, mean = means[key]
            offsets[key] = (mid - mean, early - mean_early, late - mean_late, mean, mean_early, mean_late)
        chosen[clock] = (pin, offsets)
    return chosen


def grouped(pairs):
    """[(key, [ports])] in first-seen order of the key."""
    groups = {}
    for port, key in pairs:
        groups.setdefault(key, []).append(port)
    return list(groups.items())


def ports_text(ports, per_line=6):
    """A get_ports list, continued over lines of a few ports each."""
    if len(ports) <= per_line:
        return "[get_ports {" + " ".join(ports) + "}]"
    rows = [" ".join(ports[i:i + per_line]) for i in range(0, len(ports), per_line)]
    return "[get_ports { \\\n    " + " \\\n    ".join(rows) + "}]"


def pins_text(pins):
    return "[get_pins { \\\n    " + " \\\n    ".join(pins) + "}]"


def check_mode(mode, effective):
    slow, fast = effective[(mode, "slow")], effective[(mode, "fast")]
    for kind in ("clocks", "uncertainty", "case", "load", "driver", "delays"):
        if slow[kind] != fast[kind]:
            raise ViewError(f"{mode}: {kind} differ between the slow and fast sessions")
    return slow


def repository_path(path):
    """A path inside the repository relative to its root, else as the session gave it."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for base in (root, os.path.realpath(root)):
        if os.path.abspath(path).startswith(base + os.sep):
            return os.path.relpath(os.path.abspath(path), base)
    real = os.path.realpath(path)
    for base in (root, os.path.realpath(root)):
        build = os.path.realpath(os.path.join(base, "build"))
        if real.startswith(build + os.sep):
            return os.path.join("build", os.path.relpath(real, build))
    raise ViewError(f"{path} lies outside the repository and its build folder")


def render(mode, constraints, arrivals, chosen):
    slow_arrivals = arrivals[(mode, "slow")]
    lines = [
        f"# uhuru_sync_{mode}.sdc : constraints of uhuru_sync in {mode} mode, as a top reads them",
        "# Generated by scripts/view_sdc.py (make views) from flow/view_sdc.tcl's sessions",
        "# on the routed block; do not edit. Database and parasitics read:",
    ]
    lines += [f"#   {repository_path(path)}" for path in slow_arrivals["inputs"]]
    lines += [
        "#",
        "# Plain SDC: no Tcl variables, no sourced file, no environment variable.",
        "# Units: ps and fF. The same file serves every corner.",
        "# Port delays are the specification's budgets, counted from the clock's",
        "# arrival at one register clock pin of the block (-reference_pin), the",
        "# register nearest the mean clock arrival that sign-off counts budgets from.",
        "# Read it with propagated clocks. The pin's early and late arrival against",
        "# the means of all registers' early and late arrivals (doc/integration.rst",
        "# section 9):",
    ]
    for clock, (pin, offsets) in sorted(chosen.items()):
        lines.append(f"#   {clock}: {pin}")
        for corner in CORNERS:
            mid, early, late, mean, mean_early, mean_late = offsets[(mode, corner)]
            lines.append(f"#     {CORNER_NAME[corner]}: mean {mean:.1f} ps (early {mean_early:.1f}, "
                         f"late {mean_late:.1f}); pin early {early:+.1f} ps, late {late:+.1f} ps")
    lines += [
        "# Left out: the block's on-chip-variation derates and set_propagated_clock",
        "# (the top sets its own: doc/integration.rst section 9).",
        "",
        "set_units -time ps -capacitance fF",
        "",
        "# Clocks",
    ]
    for name, period, port in constraints["clocks"]:
        half = float(period) / 2.0
        lines.append(f"create_clock -name {name} -period {float(period):g} "
                     f"-waveform {{0 {half:g}}} [get_ports {{{port}}}]")
    for side, value, clock in constraints["uncertainty"]:
        lines.append(f"set_clock_uncertainty -{side} {float(value):g} [get_clocks {{{clock}}}]")
    lines += ["", "# Mode"]
    for value, port in constraints["case"]:
        meaning = "scan shift off" if value == "0" else "scan shift: every scan flop takes SI"
        lines.append(f"# {mode}: {meaning}")
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    logic_dc = slow_arrivals["logic_dc"]
    if logic_dc != arrivals[(mode, "fast")]["logic_dc"]:
        raise ViewError(f"{mode}: the clock gates set to X differ between the corners")
    if logic_dc:
        lines += [
            "# The clock gates' SE pins are X for timing, not 1. With SE at 1 OpenSTA",
            "# disables the unconditioned CLK->GCLK rise arc of the kit's ICGx* cells,",
            "# since their conditional fall arc 'ENA + !ENA*SE' is then true, and the",
            "# gated registers would get no rising clock (doc/integration.rst section 9).",
            f"set_logic_dc {pins_text(logic_dc)}",
        ]
    lines += ["", "# Port environment (doc/integration.rst section 5)"]
    for (cell, pin), ports in grouped(list(constraints["driver"].items())):
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} {ports_text(ports)}")
    for load, ports in grouped(list(constraints["load"].items())):
        lines.append(f"set_load -pin_load {float(load):g} {ports_text(ports)}")
    lines += ["", "# Port budgets against the reference pin of their clock"]
    pairs = []
    for key in sorted(constraints["delays"]):
        command, port, side = key
        clock, budget = constraints["delays"][key]
        pairs.append((port, (command, clock, side, budget)))
    for (command, clock, side, budget), ports in grouped(pairs):
        pin = chosen[clock][0]
        lines.append(f"{command} -clock {clock} -reference_pin [get_pins {{{pin}}}] "
                     f"-{side} {budget:g} {ports_text(ports)}")
    return "\n".join(lines) + "\n", len(pairs)


def reference_text(chosen, arrivals):
    lines = ["# reference.txt : reference pins of the hand-off SDC files",
             "# Generated by scripts/view_sdc.py; offsets in ps against the mean clock arrival.",
             "# reference CLOCK PIN",
             "# offset MODE CORNER CLOCK MID EARLY LATE MEAN MEAN_EARLY MEAN_LATE REGISTERS",
             "# MID against MEAN, EARLY against MEAN_EARLY, LATE against MEAN_LATE"]
    for clock, (pin, offsets) in sorted(chosen.items()):
        lines.append(f"reference {clock} {pin}")
        for (mode, corner), values in sorted(offsets.items()):
            count = arrivals[(mode, corner)]["mean"][clock][0]
            figures = " ".join(f"{v:.4f}" for v in values)
            lines.append(f"offset {mode} {corner} {clock} {figures} {count}")
    return "\n".join(lines) + "\n"


def write(path, text):
    with open(path + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(path + ".tmp", path)


def main(argv):
    if len(argv) != 3:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    work_dir, out_dir = argv[1:]
    try:
        keys = [(m, c) for m in MODES for c in CORNERS]
        effective = {k: read_effective(os.path.join(work_dir, f"effective_{k[0]}_{k[1]}.sdc")) for k in keys}
        arrivals = {k: read_arrivals(os.path.join(work_dir, f"arrival_{k[0]}_{k[1]}.txt")) for k in keys}
        if not arrivals[("func", "slow")]["inputs"]:
            raise ViewError("no database or parasitics named in the func slow session")
        chosen = pick_references(arrivals)
        texts = {}
        for mode in MODES:
            texts[mode] = render(mode, check_mode(mode, effective), arrivals, chosen)
    except ViewError as error:
        print(f"view_sdc: error: {error}", file=sys.stderr)
        return 1
    for mode in MODES:
        out = os.path.join(out_dir, f"uhuru_sync_{mode}.sdc")
        write(out, texts[mode][0])
        print(f"view_sdc: {out}: {texts[mode][1]} port delays")
    write(os.path.join(work_dir, "reference.txt"), reference_text(chosen, arrivals))
    for clock, (pin, offsets) in sorted(chosen.items()):
        worst = max(max(abs(o[1]), abs(o[2])) for o in offsets.values())
        print(f"view_sdc: {clock} reference {pin}, early and late at most {worst:.2f} ps from the means")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
