#!/usr/bin/env python3
"""Write the plain hand-off SDC of one mode from flow/view_sdc.tcl's outputs.

Usage: python3 scripts/view_sdc.py MODE WORK_DIR OUT_SDC

MODE is func or shift. WORK_DIR holds effective_MODE_CORNER.sdc and
arrival_MODE_CORNER.txt for the corners slow and fast. Each port delay of
the block SDC names a reference register pin; here it becomes a number
against the ideal clock edge at the block's clock port: -max delays with
the reference pin's arrival at SS, -min delays with it at FF, each arrival
on the side that sign-off times (late for -max, early for -min). Exits 1, writing nothing, on a missing file,
a line it does not know, a delay without a measured reference, or budgets
that differ between the corners.
"""

import math
import os
import re
import sys

CORNERS = ("slow", "fast")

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
# Left out of the hand-off SDC, with the reason written into its header
DROPPED = re.compile(r"^(current_design|set_propagated_clock|set_timing_derate) ")


class ViewError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing input {path}")
    with open(path) as stream:
        return stream.read().splitlines()


def read_arrivals(path):
    """{'mean': {clock: ps}, 'reference': {pin: (early, late) ps}, 'inputs': [odb, spef]}"""
    found = {"mean": {}, "reference": {}, "inputs": [], "left_out": None}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("database", "parasitics"):
            found["inputs"].append(words[1])
        elif len(words) == 2 and words[0] == "left_out":
            found["left_out"] = int(words[1])
        elif len(words) == 4 and words[0] == "mean":
            found["mean"][words[1]] = float(words[3])
        elif len(words) == 4 and words[0] == "reference":
            found["reference"][words[1]] = (float(words[2]), float(words[3]))
        else:
            raise ViewError(f"{path}: unknown line '{line}'")
    if not found["mean"] or found["left_out"] is None:
        raise ViewError(f"{path}: no clock arrival or no count of registers left out")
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
            command, value, clock, side, pin, port = match.groups()
            key = (command, port, side)
            if key in found["delays"]:
                raise ViewError(f"{path}: {port} has two {side} delays; one clock a port expected")
            found["delays"][key] = (clock, float(value), pin)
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


def bound(value, up):
    """Round to 0.1 ps away from the optimistic side."""
    scaled = value * 10.0
    return (math.ceil(scaled - 1e-6) if up else math.floor(scaled + 1e-6)) / 10.0


def number(command, side, budget, arrival):
    """The delay against the clock edge at the port, and the arrival side used.

    OpenSTA times a delay with a reference pin from that pin's late arrival
    for -max and its early arrival for -min, at inputs and outputs alike.
    """
    early, late = arrival
    reference = late if side == "max" else early
    used = "late" if side == "max" else "early"
    if command == "set_input_delay":
        return bound(budget + reference, side == "max"), used
    return bound(budget - reference, side == "max"), used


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


def build(mode, work_dir):
    effective = {c: read_effective(os.path.join(work_dir, f"effective_{mode}_{c}.sdc")) for c in CORNERS}
    arrivals = {c: read_arrivals(os.path.join(work_dir, f"arrival_{mode}_{c}.txt")) for c in CORNERS}
    slow, fast = effective["slow"], effective["fast"]
    for kind in ("clocks", "uncertainty", "case", "load", "driver"):
        if slow[kind] != fast[kind]:
            raise ViewError(f"{kind} differ between the slow and fast sessions")
    budgets = {c: {k: v[:2] for k, v in effective[c]["delays"].items()} for c in CORNERS}
    if budgets["slow"] != budgets["fast"]:
        raise ViewError("port budgets differ between the slow and fast sessions")

    delays = []
    for key in sorted(slow["delays"]):
        command, port, side = key
        corner = "slow" if side == "max" else "fast"
        clock, budget, pin = effective[corner]["delays"][key]
        if pin not in arrivals[corner]["reference"]:
            raise ViewError(f"no measured arrival at reference pin {pin} ({corner})")
        value, used = number(command, side, budget, arrivals[corner]["reference"][pin])
        delays.append((port, (command, clock, side, value, budget, corner, pin, used)))
    return slow, arrivals, delays


def render(mode, slow, arrivals, delays, sources):
    lines = [
        f"# uhuru_sync_{mode}.sdc : constraints of uhuru_sync in {mode} mode, as a top reads them",
        "# Generated by scripts/view_sdc.py (make views) from flow/view_sdc.tcl's sessions",
        "# on the routed block; do not edit. Database and parasitics read:",
    ]
    lines += [f"#   {path}" for path in sources]
    lines += [
        "#",
        "# Plain SDC: no Tcl variables, no sourced file, no environment variable.",
        "# Units: ps and fF. Clocks are ideal here; a top propagates its own.",
        "# Port delays count from the ideal clock edge at the block's clock port.",
        "# Each is the budget of doc/integration.rst section 5 plus (inputs) or",
        "# minus (outputs) the clock arrival at the register clock pin nearest the",
        "# mean arrival as sign-off times it (late for -max, early for -min):",
        "# -max delays at SS, -min delays at FF.",
        "# Setup at FF and hold at SS with these numbers are off by the difference",
        "# of the SS and FF arrivals below (doc/integration.rst section 9).",
        "# Left out: the block's on-chip-variation derates and propagated clocks",
        "# (the top sets its own).",
        "#",
    ]
    for corner in CORNERS:
        for clock, mean in arrivals[corner]["mean"].items():
            lines.append(f"# Mean arrival of {clock} at {corner}: {mean:.1f} ps")
        left_out = arrivals[corner]["left_out"]
        if left_out:
            lines.append(f"# Registers without a rising clock arrival at {corner}, left out of the mean: {left_out}")
    for corner in CORNERS:
        for pin, (early, late) in arrivals[corner]["reference"].items():
            lines.append(f"# Reference at {corner}: {pin} early {early:.1f} ps, late {late:.1f} ps")
    lines += ["", "set_units -time ps -capacitance fF", "", "# Clocks"]
    for name, period, port in slow["clocks"]:
        half = float(period) / 2.0
        lines.append(f"create_clock -name {name} -period {float(period):g} "
                     f"-waveform {{0 {half:g}}} [get_ports {{{port}}}]")
    for side, value, clock in slow["uncertainty"]:
        lines.append(f"set_clock_uncertainty -{side} {float(value):g} [get_clocks {{{clock}}}]")
    lines += ["", "# Mode"]
    for value, port in slow["case"]:
        meaning = "scan shift off" if value == "0" else "scan shift: every scan flop takes SI"
        lines.append(f"# {mode}: {meaning}")
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    lines += ["", "# Port environment (doc/integration.rst section 5)"]
    for (cell, pin), ports in grouped([(p, v) for p, v in slow["driver"].items()]):
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} {ports_text(ports)}")
    for load, ports in grouped([(p, v) for p, v in slow["load"].items()]):
        lines.append(f"set_load -pin_load {float(load):g} {ports_text(ports)}")
    lines += ["", "# Port delays: budget, clock, corner and reference side in each comment"]
    for (command, clock, side, value, budget, corner, pin, used), ports in grouped(delays):
        lines.append(f"# {budget:g} ps budget, {clock} {used} arrival at {corner}")
        lines.append(f"{command} -clock {clock} -{side} {value:.1f} {ports_text(ports)}")
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) != 4 or argv[1] not in ("func", "shift"):
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    mode, work_dir, out = argv[1:]
    try:
        slow, arrivals, delays = build(mode, work_dir)
    except ViewError as error:
        print(f"view_sdc: error: {error}", file=sys.stderr)
        return 1
    sources = arrivals["slow"]["inputs"]
    if not sources:
        print("view_sdc: error: no database or parasitics named in the slow session", file=sys.stderr)
        return 1
    text = render(mode, slow, arrivals, delays, sources)
    with open(out + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(out + ".tmp", out)
    inputs = sum(1 for _, d in delays if d[0] == "set_input_delay")
    outputs = len(delays) - inputs
    print(f"view_sdc: {out}: {len(slow['clocks'])} clocks, {inputs} input and {outputs} output delays")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
