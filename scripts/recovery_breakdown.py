#!/usr/bin/env python3
# ============================================================================
# recovery_breakdown.py : power, area and clock baseline of a release build
# ============================================================================
"""BUILD is the build folder of a release run. The defaults read the 1.2 release
layout (signoff/uhuru_sync_eco1, measure_eco1/clocks_slow.rpt, routed variant
eco1) and write runs/recovery/baseline_*.txt. Other prefixes write
runs/recovery/PREFIX_*.txt and keep their openroad dumps in build/recovery/PREFIX/.
The dumps are kept; --reuse reads them again instead of running openroad.
--no-register-power leaves out the register power session, and the clock pin
column then reads "not measured".
"""
import argparse
import collections
import gzip
import json
import os
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PROJECT = pathlib.Path(__file__).resolve().parent.parent
WORK = PROJECT / "build" / "recovery"
OUT = PROJECT / "runs" / "recovery"
TCL = PROJECT / "scripts" / "recovery_breakdown.tcl"

# power.macro_mw.fakeram_256x64 of signoff/uhuru_sync.limits.toml, the same in 1.2 and 2.0.
# Sign-off adds it to each SRAM on top of its Liberty power.
MACRO_MW = 2.5

UNIT_ORDER = ["u_csi_in", "u_angle", "u_seed", "u_track", "u_acc", "u_solve", "u_fit_control",
              "u_sessions", "u_counters", "u_buf", "u_phasor", "u_corr", "u_out", "u_csr",
              "u_core_reset", "u_axi_reset", "top"]


def fail(message):
    sys.exit(f"recovery_breakdown: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
class Build:
    def __init__(self, given, signoff, measure, variant):
        self.given = given.rstrip("/")
        self.root = pathlib.Path(given)
        self.results = self.root / "flow/results/asap7/uhuru_sync"
        self.logs = self.root / "flow/logs/asap7/uhuru_sync/base"
        self.signoff = self.root / "signoff" / signoff
        self.clocks = self.root / measure / "clocks_slow.rpt"
        self.variant = variant

    def show(self, path):
        return f"{self.given}/{pathlib.Path(path).relative_to(self.root)}"


def openroad(env, log):
    command = ["openroad", "-threads", "2", "-no_init", "-exit", str(TCL)]
    with open(log, "w") as handle:
        done = subprocess.run(command, env=os.environ | env, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"openroad failed; see {log}")


def run_dumps(build, work, reuse, registers):
    work.mkdir(parents=True, exist_ok=True)
    power = build.signoff / "power"
    libs = re.search(r"set ::so::libs \[list (.*)\]", (power / "power.tcl").read_text())[1]
    libs = [pathlib.Path(path).name for path in re.findall(r'"([^"]+)"', libs)]
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libs = [str(power / name) if name.startswith("macro") else str(platform / name) for name in libs]
    odb = str(build.signoff / "layout/final.odb")
    registers_env = {"RECOVERY_MODE": "registers", "RECOVERY_LIBS": " ".join(libs), "RECOVERY_ODB": odb,
                     "RECOVERY_SPEF": str(build.signoff / "parasitics/TT.spef"),
                     "RECOVERY_PORTS": str(power / "ports.sdc"),
                     "RECOVERY_ACTIVITY": str(build.signoff / "activity/activity.tcl")}
    jobs = {"final_netlist": {"RECOVERY_MODE": "netlist", "RECOVERY_ODB": odb}, "final_registers": registers_env}
    for stage in ("3_place", "4_cts", "5_1_grt"):
        jobs[f"hold_base_{stage}"] = {"RECOVERY_MODE": "names", "RECOVERY_ODB": str(build.results / f"base/{stage}.odb")}
    todo = {name: env | {"RECOVERY_OUT": str(work / f"{name}.txt")} for name, env in jobs.items()
            if not (reuse and (work / f"{name}.txt").exists()) and (registers or name != "final_registers")}
    # Two sessions of two threads at a time, to stay within the machine's share of cores and memory
    with ThreadPoolExecutor(2) as pool:
        list(pool.map(lambda name: openroad(todo[name], work / f"{name}.log"), todo))
    return {name: work / f"{name}.txt" for name in jobs}


class Netlist:
    def __init__(self, path, registers_only=False):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.registers = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "I":
                    self.cells[fields[1]] = (fields[2], float(fields[3]), fields[4], int(fields[5]), fields[6])
                elif fields[0] == "P":
                    inst, pin, direction, net = fields[1:5]
                    self.pins[inst][pin] = (direction, net)
                    if direction == "O":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
                    if fields[2] == "INPUT":
                        self.driver[fields[3]] = ("port", fields[1])
                elif fields[0] == "R":
                    self.registers[fields[1]] = ([float(value) for value in fields[2:6]], [float(value) for value in fields[6:10]])
        if not (self.registers if registers_only else self.cells):
            fail(f"{path} holds nothing")

    def master(self, inst):
        return self.cells[inst][0]

    def out_net(self, inst):
        return next((net for direction, net in self.pins[inst].values() if direction == "O"), None)


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: short row {fields[0]!r}")
            power[fields[0]] = [float(value) for value in fields[2:6]]
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if match := pattern.match(line):
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    return activity


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    functions = {}
    clock_caps = {}
    volts = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if volts is None and (match := re.search(r"nom_voltage\s*:\s*([\d.]+)", text)):
            volts = float(match[1])
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            outputs = {}
            for pin in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin_name = pin[:pin.index(")")].strip().strip('"')
                body = pin[:4000]
                if re.search(r"direction\s*:\s*output", body) and (match := re.search(r'\bfunction\s*:\s*"([^"]+)"', body)):
                    outputs[pin_name] = match[1]
                if pin_name == "CLK" and (match := re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)):
                    clock_caps[name] = float(match[1])
            functions[name] = outputs
    return functions, clock_caps, volts


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            inner = atom()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = atom()
        while peek() == "^":
            take()
            node = ("xor", node, atom())
        return node

    def product():
        node = xor_term()
        while peek() is not None and peek() not in ("+", ")"):
            if peek() == "*":
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = product()
        while peek() == "+":
            take()
            node = ("or", node, product())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
TOP_UNITS = set()


def unit_of(name):
    first = name.split("/")[0] if "/" in name else "top"
    return first if first in TOP_UNITS else "top"


def leaf_of(name):
    return name.split("/")[-1]


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL", "ASYNC"))


def is_buffer(master):
    return master.startswith(("BUF", "INV", "CKINV", "HB"))


def is_arithmetic(master):
    return master.startswith(("FA", "HA", "XOR", "XNOR", "MAJ"))


REPAIR = re.compile(r"^(place|wire|load_slew|fanout|clone|rebuffer|split|repair|gate|max_length|rsz|buffer)\d+$")


def unit_types(yosys):
    types = {}
    for match in re.finditer(r"^module \\(\w+)\$uhuru_sync\.(\S+) ", yosys.read_text(), re.M):
        types[match[2]] = match[1]
    return types


def synthesis_buffers(yosys):
    """Flat names of the BUF and INV cells of a hierarchical synthesis netlist."""
    text = yosys.read_text()
    modules = {}
    for match in re.finditer(r"^module (\\\S+|\w+)\s*\(.*?^endmodule", text, re.M | re.S):
        modules[match[1]] = match[0]
    children = {}
    buffers = {}
    for module, body in modules.items():
        children[module] = [(kind, name.lstrip("\\")) for kind, name in
                            re.findall(r"^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s+\($", body, re.M) if kind in modules]
        buffers[module] = [name.lstrip("\\") for kind, name in
                           re.findall(r"^\s+((?:BUF|INV)\w+)\s+(\\\S+|\w+)\s+\($", body, re.M)]
    flat = set()

    def walk(module, prefix):
        flat.update(prefix + name for name in buffers[module])
        for kind, name in children[module]:
            walk(kind, prefix + name + "/")

    walk("uhuru_sync", "")
    return flat


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
def clock_network(net):
    """Clock buffers and gates by branch, and the clock sinks of each branch."""
    branch_of = {}
    sinks = collections.defaultdict(list)
    roots = [(port, data[1]) for port, data in net.ports.items() if port in ("core_clk", "axi_clk")]
    stack = [(name, root_net) for name, root_net in roots]
    while stack:
        branch, clock_net = stack.pop()
        for inst, pin in net.loads.get(clock_net, []):
            master = net.master(inst)
            if master.startswith("ICG") and pin == "CLK":
                branch_of[inst] = branch
                stack.append((inst, net.out_net(inst)))
            elif is_buffer(master):
                # CTS dummy loads (clkload*) have no output net and still count as tree cells
                branch_of[inst] = branch
                if net.out_net(inst):
                    stack.append((branch, net.out_net(inst)))
            else:
                sinks[branch].append((inst, pin))
    return branch_of, sinks


def root_of(branch, branch_of):
    while branch in branch_of:
        branch = branch_of[branch]
    return branch


def feedback_mux(net, flop, functions):
    """The cells between a flop's own output and its D, the select and its load value."""
    outputs = [value[1] for pin, value in net.pins[flop].items() if value[0] == "O"]
    if "D" not in net.pins[flop] or not outputs:
        return None
    feedback = outputs[0]
    inverted = net.pins[flop].get("QN", (None, None))[1] == feedback
    # Backward cone of D, four cells deep, through logic only
    cone = {}
    frontier = [(net.pins[flop]["D"][1], 0)]
    while frontier:
        wire, depth = frontier.pop()
        driver = net.driver.get(wire)
        if not driver or driver[0] == "port" or driver[0] in cone or depth >= 6:
            continue
        inst = driver[0]
        master = net.master(inst)
        if is_register(master) or master.startswith("ICG") or master not in functions:
            continue
        cone[inst] = wire
        frontier += [(value[1], depth + 1) for value in net.pins[inst].values() if value[0] == "I"]
    # Cells on a path from the flop's output to D
    reach = {feedback}
    on_path = []
    changed = True
    while changed:
        changed = False
        for inst, wire in cone.items():
            if inst not in on_path and any(value[1] in reach for value in net.pins[inst].values() if value[0] == "I"):
                on_path.append(inst)
                reach.add(wire)
                changed = True
    if net.pins[flop]["D"][1] not in reach:
        return None
    made = {cone[inst] for inst in on_path}
    leaves = sorted({value[1] for inst in on_path for value in net.pins[inst].values()
                     if value[0] == "I" and value[1] not in made})
    if len(leaves) > 10 or feedback not in leaves:
        return None
    order = []
    pending = list(on_path)
    while pending:
        for inst in pending:
            if all(value[1] not in made or value[1] in {cone[other] for other in order}
                   for value in net.pins[inst].values() if value[0] == "I"):
                order.append(inst)
                pending.remove(inst)
                break
        else:
            return None

    def d_of(assignment):
        values = dict(assignment)
        for inst in order:
            master = net.master(inst)
            pin_values = {pin: values[value[1]] for pin, value in net.pins[inst].items() if value[0] == "I"}
            out_pin = next(pin for pin, value in net.pins[inst].items() if value[0] == "O")
            values[cone[inst]] = evaluate(functions[master][out_pin], pin_values)
        return values[net.pins[flop]["D"][1]]

    others = [leaf for leaf in leaves if leaf != feedback]
    table = {}
    for bits in range(1 << len(leaves)):
        assignment = {leaf: (bits >> index) & 1 for index, leaf in enumerate(leaves)}
        table[bits] = (assignment, d_of(assignment))

    def holds(fixed):
        for assignment, d in table.values():
            if all(assignment[leaf] == value for leaf, value in fixed):
                q = 1 - assignment[feedback] if inverted else assignment[feedback]
                if d != q:
                    return False
        return True

    for size in (1, 2):
        found = []
        for first in range(len(others)):
            for value in (0, 1):
                fixed = [(others[first], value)]
                if size == 1:
                    if holds(fixed):
                        found.append(fixed)
                    continue
                for second in range(first + 1, len(others)):
                    for value2 in (0, 1):
                        pair = fixed + [(others[second], value2)]
                        if holds(pair):
                            found.append(pair)
        if found:
            return on_path, found[0]
    return None


def hold_chains(net):
    holds = {inst for inst in net.cells if leaf_of(inst).startswith("hold")}

    def upstream(inst):
        seen = set()
        while inst in holds and inst not in seen:
            seen.add(inst)
            wire = next(value[1] for value in net.pins[inst].values() if value[0] == "I")
            driver = net.driver.get(wire)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver
            inst = driver[0]
        return (inst, None)

    def downstream(inst, seen=None):
        seen = seen if seen is not None else set()
        seen.add(inst)
        result = []
        for load, pin in net.loads.get(net.out_net(inst), []):
            if load in holds and load not in seen:
                result += downstream(load, seen)
            elif load not in holds:
                result.append((load, pin))
        return result

    causes = {}
    for inst in holds:
        start = upstream(inst)
        ends = downstream(inst)
        start_cell = start[0] if start else None
        if start and start[0] != "port":
            master = net.master(start_cell)
            # An input buffer of the flow stands for its port
            ins = [value[1] for value in net.pins[start_cell].values() if value[0] == "I"]
            if is_buffer(master) and len(ins) == 1 and net.driver.get(ins[0], ("",))[0] == "port":
                start = ("port", net.driver[ins[0]][1])
        if any(net.cells[load][2] == "BLOCK" for load, _ in ends):
            causes[inst] = "sram"
        elif start and start[0] == "port":
            causes[inst] = "port"
        elif any(pin == "SI" for _, pin in ends) or (
                start_cell and is_register(net.master(start_cell))
                and any(pin == "SI" for load, pin in net.loads.get(net.out_net(start_cell), []))):
            causes[inst] = "scan"
        else:
            causes[inst] = "internal"
    return causes


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def write_table(name, title, command, lines):
    OUT.mkdir(parents=True, exist_ok=True)
    text = f"# Generated by {command}; do not edit\n# {title}\n" + "\n".join(lines) + "\n"
    (OUT / name).write_text(text)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(prog="scripts/recovery_breakdown.py", description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("--signoff", default="uhuru_sync_eco1")
    parser.add_argument("--measure", default="measure_eco1")
    parser.add_argument("--variant", default="eco1")
    parser.add_argument("--prefix", default="baseline")
    parser.add_argument("--reuse", action="store_true")
    parser.add_argument("--no-register-power", dest="registers", action="store_false")
    options = parser.parse_args()
    build = Build(options.build, options.signoff, options.measure, options.variant)
    prefix = options.prefix

    # The baseline tables keep their original command line, so only options off their defaults are named
    command = f"scripts/recovery_breakdown.py {build.given}"
    for name in ("signoff", "measure", "variant", "prefix"):
        if getattr(options, name) != parser.get_default(name):
            command += f" --{name} {getattr(options, name)}"
    work = WORK if prefix == "baseline" else WORK / prefix
    dumps = run_dumps(build, work, options.reuse, options.registers)
    net = Netlist(dumps["final_netlist"])
    if dumps["final_registers"].exists() and options.registers:
        net.registers = Netlist(dumps["final_registers"], registers_only=True).registers
    power = read_power(build.signoff / "power/instances.tsv")
    report = json.loads((build.signoff / "report.json").read_text())["figures"]
    activity = read_activity(build.signoff / "activity/activity.tcl")
    libs = [path for path in re.findall(r'"([^"]+\.lib(?:\.gz)?)"', (build.signoff / "power/power.tcl").read_text())
            if "macro" not in path]
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    raw, clock_caps, volts = read_liberty([str(platform / pathlib.Path(path).name) for path in libs])
    functions = {cell: {pin: parse_function(text) for pin, text in pins.items()} for cell, pins in raw.items()}
    types = unit_types(build.results / "base/1_2_yosys.v")
    TOP_UNITS.update(path for path in types if not any(path.startswith(other + ".") for other in types))

    # Consistency with sign-off
    if set(power) != set(net.cells):
        missing = len(set(net.cells) - set(power))
        extra = len(set(power) - set(net.cells))
        fail(f"instances.tsv and the database differ: {missing} instances without power, {extra} unknown")
    srams = [inst for inst, cell in net.cells.items() if cell[2] == "BLOCK"]
    listed = sum(row[3] for row in power.values())
    added = MACRO_MW * 1e-3 * len(srams)
    if abs((listed + added) * 1e3 - report["power_mw"]) > 0.005:
        fail(f"instances.tsv {listed * 1e3:.3f} mW plus {len(srams)} x {MACRO_MW} mW is not power_mw {report['power_mw']:.3f}")

    def unit_type(unit):
        if unit == "top":
            return "top"
        return types.get(unit, unit)

    def unit_label(unit):
        return re.sub(r"\[\d+\]", "", unit.split(".")[-1])

    # Kinds of every instance
    branch_of, sinks = clock_network(net)
    kinds = {}
    synthesis = synthesis_buffers(build.results / "base/1_2_yosys.v")
    for inst, (master, area, mtype, signals, status) in net.cells.items():
        leaf = leaf_of(inst)
        if mtype == "BLOCK":
            kinds[inst] = "sram"
        elif not signals:
            kinds[inst] = "physical"
        elif inst in branch_of or leaf.startswith(("clkbuf", "clkload", "cts", "delaybuf", "clock_balance")):
            kinds[inst] = "clock"
        elif leaf.startswith("hold"):
            kinds[inst] = "hold"
        elif is_register(master):
            kinds[inst] = "flop"
        elif REPAIR.match(leaf):
            kinds[inst] = "repair"
        elif re.match(r"^(input|output|port_buffer_)", leaf):
            kinds[inst] = "port buffer"
        elif leaf.startswith("scan_enable_"):
            kinds[inst] = "scan enable tree"
        else:
            kinds[inst] = "logic"

    # Enable flops
    banks = collections.defaultdict(lambda: {"flops": [], "muxes": set(), "share": []})
    mux_cells = set()
    select_unknown = 0
    for flop in net.cells:
        if kinds[flop] != "flop" or not net.master(flop).startswith(("DFF", "SDF")):
            continue
        found = feedback_mux(net, flop, functions)
        if not found:
            continue
        on_path, fixed = found
        own = [inst for inst in on_path if kinds[inst] == "logic"]
        mux_cells.update(own)
        unit, _, register = re.sub(r"\$.*$", "", flop).partition("/")
        bank = unit + "/" + re.sub(r"\[\d+\]", "", register)
        banks[bank]["flops"].append(flop)
        banks[bank]["muxes"].update(own)
        hold_probability = 1.0
        for wire, value in fixed:
            driver = net.driver.get(wire)
            key = driver[1] if driver[0] == "port" else f"{driver[0]}.{driver[1]}".replace("/", ".")
            if key not in activity:
                hold_probability = None
                break
            duty = activity[key][1]
            hold_probability *= duty if value == 1 else 1 - duty
        if hold_probability is None:
            select_unknown += 1
        else:
            banks[bank]["share"].append(1 - hold_probability)
    for inst in mux_cells:
        kinds[inst] = "enable mux"
    for inst, kind in kinds.items():
        if kind == "logic" and is_arithmetic(net.master(inst)):
            kinds[inst] = "arithmetic"
        elif kind == "logic" and is_buffer(net.master(inst)) and inst in synthesis:
            kinds[inst] = "synthesis buf/inv"

    # Power groups
    def group_of(inst):
        kind = kinds[inst]
        if kind == "clock" or net.master(inst).startswith("ICG"):
            return "clock"
        if kind == "flop":
            return "registers"
        if kind == "sram":
            return "srams"
        return "combinational"

    units = sorted({unit_of(inst) for inst in net.cells},
                   key=lambda unit: (UNIT_ORDER.index(unit_label(unit)) if unit_label(unit) in UNIT_ORDER else 99, unit))
    groups = ["clock", "registers", "combinational", "srams"]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst, row in power.items():
        unit = unit_of(inst)
        group = group_of(inst)
        by_unit[unit][group] += row[3] - row[2]
        by_unit[unit]["leakage"] += row[2]
        by_unit[unit]["total"] += row[3]
        if group == "srams":
            by_unit[unit]["sram_macro_mw"] += MACRO_MW * 1e-3
    columns = groups + ["leakage", "total"]

    def power_row(label, figures, count=""):
        values = [figures.get(column, 0.0) for column in columns]
        extra = figures.get("sram_macro_mw", 0.0)
        return f"{label:24s} {count:>5} " + " ".join(f"{mw(value):>13s}" for value in values) + f" {mw(extra):>9s} {mw(values[-1] + extra):>9s}"

    header = f"{'unit':24s} {'count':>5} " + " ".join(f"{column + ' (mW)':>13s}" for column in columns) + f" {'macro_mw':>9s} {'sum (mW)':>9s}"
    lines = [f"# run: sign-off power of {build.show(build.signoff / 'power/instances.tsv')} (mode func, TT, test=workload)",
             "# groups are dynamic power (internal + switching); leakage is its own column; total = groups + leakage",
             "# macro_mw: power.macro_mw of 2.5 mW per fakeram_256x64 that sign-off adds on top of instances.tsv",
             "", "## per instance of unit", header]
    for unit in units:
        lines.append(power_row(unit, by_unit[unit]))
    totals = collections.defaultdict(float)
    for figures in by_unit.values():
        for column, value in figures.items():
            totals[column] += value
    lines.append(power_row("all", totals))
    lines += ["", "## per unit type (summed over instances)", header]
    by_type = collections.defaultdict(lambda: collections.defaultdict(float))
    count_type = collections.Counter()
    for unit in units:
        count_type[unit_type(unit)] += 1
        for column, value in by_unit[unit].items():
            by_type[unit_type(unit)][column] += value
    for kind in sorted(by_type, key=lambda kind: -by_type[kind]["total"] - by_type[kind].get("sram_macro_mw", 0)):
        lines.append(power_row(kind, by_type[kind], str(count_type[kind])))
    lines.append(power_row("all", totals))
    lines += ["", "## reconciliation with report.json",
              f"instances.tsv, sum of total_w          {mw(listed):>9s} mW  ({len(power)} instances, {len(srams)} SRAMs at {mw(sum(power[s][3] for s in srams) / len(srams))} mW each from Liberty)",
              f"power.macro_mw, {len(srams)} x {MACRO_MW} mW            {mw(added):>9s} mW",
              f"sum                                    {mw(listed + added):>9s} mW",
              f"report.json power_mw                   {report['power_mw']:9.3f} mW",
              f"report.json macro_power_mw             {report['macro_power_mw']:9.3f} mW  (Liberty SRAM power plus power.macro_mw)",
              f"report.json clock_power_mw             {report['clock_power_mw']:9.3f} mW  (sign-off groups every cell with a clock on an output pin)",
              f"report.json leakage_power_mw           {report['leakage_power_mw']:9.3f} mW"]
    write_table(f"{prefix}_power.txt", "Power by unit and group on the workload activity", command, lines)

    # Area table
    kind_order = ["flop", "enable mux", "arithmetic", "synthesis buf/inv", "logic", "repair", "hold", "clock",
                  "port buffer", "scan enable tree"]
    area = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.defaultdict(collections.Counter)
    for inst, kind in kinds.items():
        unit = unit_of(inst)
        area[unit][kind] += net.cells[inst][1]
        cells[unit][kind] += 1
    logic_area = sum(area[unit][kind] for unit in area for kind in kind_order)
    logic_cells = sum(cells[unit][kind] for unit in cells for kind in kind_order)
    lines = [f"# run: {build.show(build.signoff / 'layout/final.odb')} (sign-off export of {build.show(build.results / build.variant / '6_final.odb')}); areas are LEF master areas in um2",
             "# flop: DFF*, SDF*, DLL* (scan flops and the lockup latch included)",
             "# enable mux: logic cells on a path from a flop's own QN to its D within six cells, where one or two select values make D equal Q",
             "# arithmetic: FA*, HA*, XOR*, XNOR*, MAJ* cells",
             "# synthesis buf/inv: BUF*/INV* whose name is in base/1_2_yosys.v (the synthesis the database was built from)",
             "# repair: names place*, wire*, load_slew*, fanout*, clone*, split*, rebuffer*, repair* (resizer)",
             "# hold: names hold*; clock: cells on the clock nets from core_clk and axi_clk (buffers, inverters, ICGs) and clkbuf*/clkload*/delaybuf*/clock_balance*",
             "# port buffer: input*, output*, port_buffer_*; scan enable tree: scan_enable_*; logic: every other standard cell",
             ""]
    head = f"{'unit':24s}" + "".join(f" {kind:>17s}" for kind in kind_order) + f" {'total':>10s}"
    lines += ["## area (um2) per instance of unit", head]
    for unit in units:
        lines.append(f"{unit:24s}" + "".join(f" {area[unit][kind]:17.1f}" for kind in kind_order)
                     + f" {sum(area[unit][kind] for kind in kind_order):10.1f}")
    lines.append(f"{'all':24s}" + "".join(f" {sum(area[unit][kind] for unit in area):17.1f}" for kind in kind_order)
                 + f" {logic_area:10.1f}")
    lines += ["", "## cells per instance of unit", head]
    for unit in units:
        lines.append(f"{unit:24s}" + "".join(f" {cells[unit][kind]:17d}" for kind in kind_order)
                     + f" {sum(cells[unit][kind] for kind in kind_order):10d}")
    lines.append(f"{'all':24s}" + "".join(f" {sum(cells[unit][kind] for unit in cells):17d}" for kind in kind_order)
                 + f" {logic_cells:10d}")
    lines += ["", "## area (um2) per unit type", head]
    type_area = collections.defaultdict(lambda: collections.defaultdict(float))
    for unit in units:
        for kind in kind_order:
            type_area[unit_type(unit)][kind] += area[unit][kind]
    for kind_name in sorted(type_area, key=lambda name: -sum(type_area[name].values())):
        lines.append(f"{kind_name:24s}" + "".join(f" {type_area[kind_name][kind]:17.1f}" for kind in kind_order)
                     + f" {sum(type_area[kind_name][kind] for kind in kind_order):10.1f}")
    physical = collections.Counter()
    physical_area = collections.defaultdict(float)
    for inst, kind in kinds.items():
        if kind == "physical":
            base = re.sub(r"_ASAP7.*", "", net.master(inst))
            physical[base] += 1
            physical_area[base] += net.cells[inst][1]
    lines += ["", "## excluded from cell area"]
    for base in sorted(physical):
        lines.append(f"{base:24s} {physical[base]:8d} cells {physical_area[base]:10.1f} um2")
    lines.append(f"{'SRAM fakeram_256x64':24s} {len(srams):8d} cells {sum(net.cells[s][1] for s in srams):10.1f} um2")
    lines += ["", "## reconciliation with report.json",
              f"standard cells with signal pins (taps, fill and decap excluded)  {logic_cells:8d} cells {logic_area:10.1f} um2",
              f"report.json placed_cells, cell_area_um2                          {report['placed_cells']:8d} cells {report['cell_area_um2']:10.1f} um2",
              f"report.json macro_area_um2                                                {report['macro_area_um2']:10.1f} um2"]
    # Duplicated registers: same D net, or D driven by cells of one type on the same inputs
    signature = collections.defaultdict(list)
    for inst, kind in kinds.items():
        if kind != "flop" or "D" not in net.pins[inst]:
            continue
        wire = net.pins[inst]["D"][1]
        driver = net.driver.get(wire, ("port", wire))
        if driver[0] != "port":
            inputs = tuple(sorted(value[1] for value in net.pins[driver[0]].values() if value[0] == "I"))
            signature[(net.master(driver[0]), inputs)].append(inst)
        else:
            signature[("port", wire)].append(inst)
    twins = [sorted(flops) for flops in signature.values() if len(flops) > 1]
    lines += ["", "## duplicated registers (D nets driven alike) and the u_solve/shift_chain flops",
              f"groups of flops whose D is the same net or is driven by one cell type on the same input nets: {len(twins)}"]
    solve = [flops for flops in sorted(twins) if any(flop.startswith("u_solve/") for flop in flops)]
    lines.append(f"  of which with a u_solve flop: {len(solve)}")
    for flops in solve + [flops for flops in sorted(twins) if flops not in solve][:10]:
        lines.append("  " + " = ".join(flops))
    for inst in sorted(inst for inst in net.cells if inst.startswith("u_solve/shift_chain")):
        fanout = len(net.loads.get(net.out_net(inst), []))
        lines.append(f"{inst:40s} {net.master(inst):22s} {net.cells[inst][1]:6.3f} um2 {mw(power[inst][3]):>7s} mW, output drives {fanout} pins")
    if logic_cells != report["placed_cells"] or abs(logic_area - report["cell_area_um2"]) > 0.05:
        fail(f"cell area {logic_area:.2f} um2 over {logic_cells} cells is not report.json's")
    write_table(f"{prefix}_area.txt", "Cells and area by unit and kind", command, lines)

    # Hold buffers
    causes = hold_chains(net)
    stages = {}
    for stage in ("3_place", "4_cts", "5_1_grt"):
        stages[stage] = {line.split()[1] for line in open(dumps[f"hold_base_{stage}"]) if line.startswith("H ")}
    logs = {}
    for log in ("4_1_cts", "5_1_grt"):
        text = (build.logs / f"{log}.log").read_text()
        logs[log] = sum(int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text))

    def stage_of(inst):
        if inst in stages["3_place"]:
            return "placement"
        if inst in stages["4_cts"]:
            return "cts"
        if inst in stages["5_1_grt"]:
            return "grt"
        return "later"

    stage_order = ["placement", "cts", "grt", "later"]
    table = collections.defaultdict(collections.Counter)
    hold_area = collections.defaultdict(float)
    hold_power = collections.defaultdict(float)
    for inst, cause in causes.items():
        table[cause][stage_of(inst)] += 1
        hold_area[cause] += net.cells[inst][1]
        hold_power[cause] += power[inst][3]
    lines = [f"# run: {build.show(build.signoff / 'layout/final.odb')}; stages from the hold* names of base/3_place.odb, base/4_cts.odb and base/5_1_grt.odb",
             "# a chain is a run of hold* buffers; its start is the cell or port before it (a flow input buffer stands for its port),",
             "# its ends are the first non-hold pins after it. sram: an end on a fakeram pin; port: starts at an input port;",
             "# scan: an end on an SI pin, or the start is a flop whose output also feeds an SI; internal: the rest (first match wins)",
             "", f"{'cause':10s}" + "".join(f" {stage:>10s}" for stage in stage_order) + f" {'total':>8s} {'area (um2)':>11s} {'power (mW)':>11s}"]
    for cause in ("sram", "port", "scan", "internal"):
        lines.append(f"{cause:10s}" + "".join(f" {table[cause][stage]:10d}" for stage in stage_order)
                     + f" {sum(table[cause].values()):8d} {hold_area[cause]:11.1f} {mw(hold_power[cause]):>11s}")
    lines.append(f"{'all':10s}" + "".join(f" {sum(table[cause][stage] for cause in table):10d}" for stage in stage_order)
                 + f" {len(causes):8d} {sum(hold_area.values()):11.1f} {mw(sum(hold_power.values())):>11s}")
    lines += ["", "## hold* instances per database and RSZ-0032 counts of the stage logs",
              f"base/3_place.odb   {len(stages['3_place']):6d}",
              f"base/4_cts.odb     {len(stages['4_cts']):6d}   4_1_cts.log 'Inserted N hold buffers': {logs['4_1_cts']}",
              f"base/5_1_grt.odb   {len(stages['5_1_grt']):6d}   5_1_grt.log 'Inserted N hold buffers': {logs['5_1_grt']}",
              f"{build.variant + ' final.odb':19s}{len(causes):6d}"]
    write_table(f"{prefix}_hold.txt", "Hold buffers by cause and stage", command, lines)

    # Clock tree
    insertion = {}
    if build.clocks.exists():
        for line in build.clocks.read_text().splitlines():
            fields = line.split()
            if len(fields) == 7 and fields[0] in ("core_clk", "axi_clk"):
                insertion[(fields[0], fields[1].replace("\\", "").replace("/u_icg", ""))] = float(fields[5])
    members = collections.defaultdict(list)
    for inst, branch in branch_of.items():
        members[branch].append(inst)
    flop_sinks = collections.Counter()
    sram_sinks = collections.Counter()
    gate_sinks = collections.Counter()
    for branch, pins in sinks.items():
        for inst, pin in pins:
            if net.cells[inst][2] == "BLOCK":
                sram_sinks[branch] += 1
            elif is_register(net.master(inst)):
                flop_sinks[branch] += 1
    gates = sorted((inst for inst in branch_of if net.master(inst).startswith("ICG")),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for gate in gates:
        gate_sinks[branch_of[gate]] += 1
    ungated_mean = insertion.get(("core_clk", "ungated"))
    width = max([40] + [len(gate.replace("/u_clock_gate/u_icg", "").replace("/u_icg", "")) for gate in gates])
    lines = [f"# run: {build.show(build.signoff / 'layout/final.odb')}, power from {build.show(build.signoff / 'power/instances.tsv')}",
             f"# branch: the clock buffers and inverters below one ICG (gated) or below the port before any ICG (ungated tree)",
             f"# the ICG itself is listed on its own branch; insertion means at SS from {build.show(build.clocks)} (flow extraction, func mode)",
             "", f"{'branch':{width}s} {'buffers':>7s} {'area (um2)':>10s} {'power (mW)':>10s} {'ICG (mW)':>9s} {'flops':>6s} {'SRAM clk':>8s} {'mean ins. (ps)':>14s} {'vs ungated':>10s}"]
    total = collections.defaultdict(float)
    for branch in ["core_clk", "axi_clk"] + gates:
        buffers = [inst for inst in members[branch] if not net.master(inst).startswith("ICG")]
        buffer_power = sum(power[inst][3] for inst in buffers)
        gate_power = power[branch][3] if branch in gates else 0.0
        label = branch.replace("/u_clock_gate/u_icg", "").replace("/u_icg", "")
        label = label if branch in gates else f"{branch} ungated tree"
        clock = root_of(branch, branch_of) if branch in gates else branch
        mean = insertion.get((clock, label if branch in gates else "ungated"))
        if mean is None and branch in gates:
            mean = insertion.get((clock, branch.replace("/u_icg", "")))
        shown = f"{mean:14.1f}" if mean is not None else f"{'not measured':>14s}"
        delta = f"{mean - ungated_mean:+10.1f}" if mean is not None and ungated_mean is not None and branch in gates else f"{'--':>10s}"
        lines.append(f"{label:{width}s} {len(buffers):7d} {sum(net.cells[i][1] for i in buffers):10.1f} {mw(buffer_power):>10s} "
                     f"{mw(gate_power) if branch in gates else '--':>9s} {flop_sinks[branch]:6d} {sram_sinks[branch]:8d} {shown} {delta}")
        side = "gated" if branch in gates else "ungated"
        total[f"{side} buffers"] += len(buffers)
        total[f"{side} power"] += buffer_power + gate_power
        total[f"{side} flops"] += flop_sinks[branch]
        total[f"{side} srams"] += sram_sinks[branch]
    clock_power = sum(power[inst][3] for inst in branch_of)
    other = [inst for inst, kind in kinds.items() if kind == "clock" and inst not in branch_of]
    lines += ["", f"{'gated branches':24s} {int(total['gated buffers']):6d} buffers {mw(total['gated power']):>8s} mW (ICGs included) {int(total['gated flops']):6d} flops {int(total['gated srams']):2d} SRAM clk",
              f"{'ungated trees':24s} {int(total['ungated buffers']):6d} buffers {mw(total['ungated power']):>8s} mW {'':16s} {int(total['ungated flops']):6d} flops {int(total['ungated srams']):2d} SRAM clk",
              f"{'clock network':24s} {len(branch_of):6d} cells   {mw(clock_power):>8s} mW; report.json clock_power_mw {report['clock_power_mw']:.3f} mW",
              f"clock-named cells off the clock nets: {len(other)} ({', '.join(sorted(other)[:5])}{', ...' if len(other) > 5 else ''})"]
    write_table(f"{prefix}_clock.txt", "Clock tree by branch", command, lines)

    # Enable banks
    rows = []
    for bank, data in banks.items():
        flops = data["flops"]
        clock_pin = 0.0 if all(flop in net.registers for flop in flops) else None
        for flop in flops if clock_pin is not None else []:
            signed, still = net.registers[flop]
            density = activity.get(f"{flop}.CLK".replace("/", "."), (0.0, 0.0))[0]
            cap = clock_caps.get(net.master(flop), 0.0) * 1e-15
            clock_pin += still[0] + cap * volts * volts * density / 2
        mux_power = sum(power[inst][3] for inst in data["muxes"])
        mux_area = sum(net.cells[inst][1] for inst in data["muxes"])
        share = sum(data["share"]) / len(data["share"]) if data["share"] else None
        flop_power = sum(power[flop][3] for flop in flops)
        saving = clock_pin * (1 - share) + mux_power if share is not None and clock_pin is not None else None
        rows.append((saving, bank, len(flops), mux_area, clock_pin, mux_power, share, flop_power))
    rows.sort(key=lambda row: (row[0] is None, -(row[0] or 0), -row[2]))
    lines = [f"# run: {build.show(build.signoff / 'layout/final.odb')}, activity {build.show(build.signoff / 'activity/activity.tcl')}, power as sign-off (TT, TT.spef)",
             "# bank: flops with a feedback mux, named by register with bit indices removed",
             "# clock pin (mW): each flop's internal power with all pins but CLK held still (openroad, same libraries, parasitics and activity",
             "#   as sign-off), plus its CLK pin capacitance charged at the pin's own density",
             "# mux (mW): instances.tsv total of the bank's enable mux cells",
             "# load share: mean over the bank's flops of 1 - P(hold), P(hold) from the duty of the select net(s) that make D equal Q;",
             "#   with two selects they are taken as independent",
             "# flops (mW): instances.tsv total of the bank's flops",
             "# gating (mW): clock pin x (1 - load share) + mux, the clock pin power of the cycles in which the bank holds and the",
             "#   mux power, which a clock gate would take away; the gate's own power is not counted; rows sorted by it",
             "", f"{'bank':52s} {'flops':>6s} {'mux (um2)':>9s} {'flops (mW)':>10s} {'clock pin (mW)':>14s} {'mux (mW)':>9s} {'load share':>10s} {'gating (mW)':>11s}"]
    for saving, bank, count, mux_area, clock_pin, mux_power, share, flop_power in rows:
        shown = f"{share:10.4f}" if share is not None else f"{'not known':>10s}"
        pin = mw(clock_pin) if clock_pin is not None else "not measured"
        bound = mw(saving) if saving is not None else "--"
        lines.append(f"{bank:52s} {count:6d} {mux_area:9.1f} {mw(flop_power):>10s} {pin:>14s} {mw(mux_power):>9s} {shown} {bound:>11s}")
    measured = all(row[4] is not None for row in rows)
    enable_named = [flop for flop in net.cells if re.search(r"\$_S?DFFC?E_", flop)]
    found = {flop for data in banks.values() for flop in data["flops"]}
    lines += ["", f"{'all':52s} {sum(row[2] for row in rows):6d} {sum(row[3] for row in rows):9.1f} {mw(sum(row[7] for row in rows)):>10s} "
              f"{mw(sum(row[4] for row in rows)) if measured else 'not measured':>14s} {mw(sum(row[5] for row in rows)):>9s}",
              f"flops whose select has no activity entry: {select_unknown}",
              f"flops named $_DFFE_, $_SDFFE_ or $_SDFFCE_ by synthesis: {len(enable_named)}; with a feedback mux found: "
              f"{len(found & set(enable_named))}; found among the other flops: {len(found - set(enable_named))}"]
    if not measured:
        lines.append(f"clock pin power not measured: the register power session did not finish")
    write_table(f"{prefix}_enable.txt", "Enable flops by bank", command, lines)
    print(f"recovery_breakdown: wrote {len(list(OUT.glob(f'{prefix}_*.txt')))} tables in runs/recovery")


if __name__ == "__main__":
    main()
