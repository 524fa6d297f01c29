#!/usr/bin/env python3
"""Plan a functional ECO: the changed registers' fan-in cones of a new netlist.

Usage: python3 scripts/eco_cone.py OLD_NETLIST NEW_NETLIST PLAN_TCL

OLD_NETLIST is the synthesised netlist that the routed database was built
from, NEW_NETLIST the synthesised netlist of the patched RTL; both are the
flow's hierarchical Yosys netlists (1_2_yosys.v). Every net of each module
that differs (attributes left out) gets a signature: its value under 4,096
random patterns, from the cells' Liberty functions, with the module's inputs
and the registers' outputs drawn from their names, so that equal names get
equal patterns in both netlists. Then

  1. a register data pin whose signature differs is a changed pin; a module
     output whose signature differs stops the script (not handled);
  2. each changed pin's cone is copied from the new netlist down to nets
     whose signature an old net has; those are reused from the database
     through the old net's driver (or an old load of a module input);
  3. the old cells that then feed nothing are counted (the sweep's estimate);
  4. PLAN_TCL, a Tcl file of lists, is written for flow/eco.tcl.

Signatures are evidence, not proof: the sign-off's equivalence checks (equiv
and rtl) prove the ECO netlist. A module that differs but whose outputs and
register pins keep their signatures was only remapped by synthesis and is
left as it is; the script names it. It stops (exit 1) when a register is
added, removed or remapped to another type, or a line cannot be parsed.
"""

import glob
import gzip
import hashlib
import os
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")

CELL_START_RE = re.compile(r"^\s+(\S+_ASAP7_75t_\S+|fakeram\S*)\s+(\\\S+|\S+)\s*\($")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
DECL_RE = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|\S+)\s*;$")


def fail(message):
    print(f"eco_cone: error: {message}")
    sys.exit(1)


def unescape(name):
    """A Verilog identifier without its escape; bit selects kept."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_functions():
    """Output pins and their functions (as Python expressions) of every cell."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    files = [f for f in files if "FAKE" not in f and "SRAM" not in f]
    if not files:
        fail(f"no Liberty files in {lib_dir}")
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = line.split("(")[1].split(")")[0].strip()
                    functions.setdefault(cell, {"out": {}, "in": set()})
                elif line.startswith("pin (") and cell:
                    pin = line.split("(")[1].split(")")[0].strip()
                    direction = None
                elif line.startswith("direction") and cell and pin:
                    direction = line.split(":")[1].strip(" ;")
                    if direction == "input":
                        functions[cell]["in"].add(pin)
                    elif direction == "output":
                        functions[cell]["out"].setdefault(pin, None)
                elif line.startswith("function") and cell and pin and direction == "output":
                    text = line.split(":", 1)[1].strip(' ;"')
                    functions[cell]["out"][pin] = text
    return functions


def python_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]+", text):
        fail(f"unparsed Liberty function {text}")
    return compile(text, "<liberty>", "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Module:
    """One module: ports, cells and nets at bit level."""

    def __init__(self, name, text, functions):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.cells = {}        # cell name -> (master, {pin: net})
        self.driver = {}       # net -> (cell, pin)
        self.loads = {}        # net -> [(cell, pin)]
        self.functions = functions
        self.parse(text)

    def parse(self, text):
        lines = text.split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            index += 1
            if not stripped or stripped.startswith("(*") or stripped == "endmodule":
                continue
            match = DECL_RE.match(line)
            if match:
                kind, width, name = match.group(1), match.group(2), unescape(match.group(3))
                bits = [name]
                if width:
                    high, low = [int(v) for v in re.findall(r"\d+", width)]
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
                elif kind == "inout":
                    fail(f"{self.name}: inout port {name}")
                continue
            match = CELL_START_RE.match(line)
            if not match:
                if stripped.startswith("assign"):
                    fail(f"{self.name}: assign statements are not handled: {stripped}")
                fail(f"{self.name}: unparsed line: {stripped}")
            master, cell = match.group(1), unescape(match.group(2))
            if master not in self.functions:
                fail(f"{self.name}: no Liberty cell {master}")
            pins = {}
            while True:
                if index >= len(lines):
                    fail(f"{self.name}: cell {cell} has no end")
                pin_line = lines[index].strip()
                index += 1
                if pin_line == ");":
                    break
                pin_match = PIN_RE.match(pin_line)
                if not pin_match:
                    fail(f"{self.name}: unparsed pin line of {cell}: {pin_line}")
                net = pin_match.group(2).strip()
                if net == "":
                    continue
                if net.startswith("{") or "'" in net:
                    fail(f"{self.name}: constant or concatenation on {cell}/{pin_match.group(1)}")
                pins[pin_match.group(1)] = unescape(net)
            self.cells[cell] = (master, pins)
        for cell, (master, pins) in self.cells.items():
            outputs = self.functions[master]["out"]
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{self.name}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))

    def is_register(self, cell):
        return self.cells[cell][0].startswith(REGISTER_PREFIXES)

    def registers(self):
        return {c for c in self.cells if self.is_register(c)}

    def is_output_pin(self, cell, pin):
        return pin in self.functions[self.cells[cell][0]]["out"]


FUNCTION_RE = re.compile(r"^([A-Z0-9]+?)x(\d*p?\d+)f?_ASAP7_75t_[A-Z]+$")


def function(master):
    """A cell's logic function: its master without drive strength and Vt."""
    match = FUNCTION_RE.match(master)
    if not match:
        fail(f"master {master} has no function name")
    return match.group(1)


def register_base(name):
    """A register's name without the $_..._ suffix that Yosys gives its type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_modules(path):
    """Module bodies by name, after each header (which may span lines)."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for block in re.split(r"\nendmodule", text):
        start = block.find("module ")
        if start < 0:
            continue
        block = block[start:]
        header_end = block.find(");")
        name = unescape(block[:header_end].split()[1].split("(")[0])
        modules[name] = block[header_end + 2:]
    return modules


def pattern(key):
    """Random bits drawn from a name, equal in both netlists."""
    seed = int(hashlib.sha256(key.encode()).hexdigest(), 16)
    return random.Random(seed).getrandbits(PATTERNS)


class Signatures:
    """Each net's value under the random patterns."""

    def __init__(self, module, compiled):
        self.module = module
        self.compiled = compiled
        self.memo = {}
        self.inputs = set(module.inputs)

    def net(self, net):
        if net in self.memo:
            if self.memo[net] is None:
                fail(f"{self.module.name}: combinational loop through {net}")
            return self.memo[net]
        if net in self.inputs:
            value = pattern("port " + net)
        elif net not in self.module.driver:
            fail(f"{self.module.name}: net {net} has no driver")
        else:
            cell, pin = self.module.driver[net]
            master, pins = self.module.cells[cell]
            if self.module.is_register(cell):
                value = pattern(f"register {register_base(cell)} {pin}")
            else:
                self.memo[net] = None
                text = self.module.functions[master]["out"][pin]
                if text is None:
                    fail(f"{master}/{pin} has no function")
                values = {p: self.net(n) for p, n in pins.items()
                          if not self.module.is_output_pin(cell, p)}
                if text.strip() == "1":
                    value = MASK
                else:
                    value = eval(self.compiled(text), {"__builtins__": {}}, values) & MASK
        self.memo[net] = value
        return value


def tcl_word(text):
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def plan_module(name, old, new, lines, summary):
    old_regs = {register_base(c): c for c in old.registers()}
    new_regs = {register_base(c): c for c in new.registers()}
    if set(old_regs) != set(new_regs):
        added = sorted(set(new_regs) - set(old_regs))
        removed = sorted(set(old_regs) - set(new_regs))
        fail(f"{name}: registers added {added[:5]} or removed {removed[:5]}")
    cache = {}

    def compiled(text):
        if text not in cache:
            cache[text] = python_expression(text)
        return cache[text]

    old_sig = Signatures(old, compiled)
    new_sig = Signatures(new, compiled)

    for port in new.outputs:
        if port not in new.inputs and old_sig.net(port) != new_sig.net(port):
            fail(f"{name}: output {port} changes its function; only register cones are handled")

    changed = []
    for base, new_cell in sorted(new_regs.items()):
        old_cell = old_regs[base]
        new_master, new_pins = new.cells[new_cell]
        old_master, old_pins = old.cells[old_cell]
        if new_master != old_master:
            fail(f"{name}: register {base} is {old_master} before and {new_master} after")
        for pin, net in sorted(new_pins.items()):
            if new.is_output_pin(new_cell, pin) or pin == "CLK":
                continue
            if new_sig.net(net) != old_sig.net(old_pins[pin]):
                changed.append((base, old_cell, pin, net))
    if not changed:
        summary.append(f"note: {name} differs only in its mapping (equal signatures): left as it is")
        return

    # Old nets by signature: a driven net first, then a module input
    old_by_sig = {}
    for net in old.inputs:
        old_by_sig.setdefault(old_sig.net(net), ("load", net))
    for net in old.driver:
        old_by_sig[old_sig.net(net)] = ("driver", net)

    copied = {}
    boundary = {}

    def buffered(net):
        """A net that a buffer of the new netlist drives."""
        if net not in new.driver:
            return False
        cell, _ = new.driver[net]
        return not new.is_register(cell) and function(new.cells[cell][0]) == "BUF"

    def visit(net):
        if net in copied or net in boundary:
            return
        # A buffer's output has its input's signature; it is copied, so that
        # the new loads keep the fan-out tree that synthesis gave them
        # instead of all landing on the one old net of that signature.
        found = None if buffered(net) else old_by_sig.get(new_sig.net(net))
        if found:
            kind, old_net = found
            if kind == "load":
                loads = old.loads.get(old_net, [])
                if not loads:
                    fail(f"{name}: input {old_net} has no load in the old netlist")
                refs = [("load", cell, pin) for cell, pin in loads]
            else:
                cell, pin = old.driver[old_net]
                refs = [("driver", cell, pin)] + [("load", c, p) for c, p in old.loads.get(old_net, [])]
            boundary[net] = (old_net, refs)
            return
        if net in new.inputs:
            fail(f"{name}: input {net} has no match")
        cell, pin = new.driver[net]
        if new.is_register(cell):
            fail(f"{name}: register output {cell}/{pin} has no match")
        copied[net] = cell
        master, pins = new.cells[cell]
        for input_pin, input_net in pins.items():
            if not new.is_output_pin(cell, input_pin):
                visit(input_net)

    for _, _, _, net in changed:
        visit(net)
    cells = sorted(set(copied.values()))

    # Old cells that nothing needs once the changed pins move: the estimate
    # of what the sweep removes
    live = set()

    def keep(net):
        if net in live or net in old.inputs:
            return
        live.add(net)
        cell, _ = old.driver[net]
        if old.is_register(cell):
            return
        for input_pin, input_net in old.cells[cell][1].items():
            if not old.is_output_pin(cell, input_pin):
                keep(input_net)

    changed_pins = {(old_cell, pin) for _, old_cell, pin, _ in changed}
    for cell in old.registers():
        for pin, net in old.cells[cell][1].items():
            if not old.is_output_pin(cell, pin) and (cell, pin) not in changed_pins:
                keep(net)
    for port in old.outputs:
        keep(port)
    for old_net, _ in boundary.values():
        keep(old_net)
    dead = sorted({cell for net, (cell, _) in old.driver.items()
                   if net not in live and not old.is_register(cell)})

    prefix = name.split("$uhuru_sync.", 1)[1].replace(".", "/") if "$uhuru_sync." in name else name
    lines.append(f"# module {name}: {len(changed)} register pins, {len(cells)} cells, "
                 f"{len(boundary)} reused nets, {len(dead)} old cells without a load")
    for net, (old_net, refs) in sorted(boundary.items()):
        words = " ".join(f"[list {kind} {tcl_word(cell)} {pin}]" for kind, cell, pin in refs)
        lines.append(f"lappend eco_reuse [list {tcl_word(prefix)} {tcl_word(net)} [list {words}]]")
    for cell in cells:
        master, pins = new.cells[cell]
        pairs = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(pins.items()))
        lines.append(f"lappend eco_cells [list {tcl_word(prefix)} {tcl_word(cell)} {master} "
                     f"[list {pairs}]]")
    for base, old_cell, pin, net in changed:
        lines.append(f"lappend eco_rewire [list {tcl_word(prefix)} {tcl_word(old_cell)} {pin} "
                     f"{tcl_word(net)}]")

    masters = {}
    for cell in cells:
        masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
    summary.append(f"{name} (prefix {prefix}): {len(changed)} register pins changed, "
                   f"{len(cells)} cells to add, {len(boundary)} nets reused, "
                   f"{len(dead)} old cells left without a load")
    for master, count in sorted(masters.items()):
        summary.append(f"  add {count:4d} {master}")
    registers = sorted({f"{base}/{pin}" for base, _, pin, _ in changed})
    summary.append(f"  changed pins: {', '.join(registers)}")


def main():
    if len(sys.argv) != 4:
        print(__doc__.split("\n\n")[1])
        sys.exit(2)
    old_path, new_path, plan_path = sys.argv[1:]
    old_modules = read_modules(old_path)
    new_modules = read_modules(new_path)
    if set(old_modules) != set(new_modules):
        fail("the netlists have different modules")

    functions = read_functions()
    lines = []
    summary = []

    def body(text):
        return [l for l in text.split("\n") if not l.strip().startswith("(*")]

    for name in sorted(new_modules):
        if body(old_modules[name]) == body(new_modules[name]):
            continue
        old = Module(name, old_modules[name], functions)
        new = Module(name, new_modules[name], functions)
        if old.inputs != new.inputs or old.outputs != new.outputs:
            fail(f"{name}: ports differ")
        plan_module(name, old, new, lines, summary)

    if not lines:
        fail("no register pin changes its function")
    with open(plan_path, "w") as handle:
        handle.write("# Generated by scripts/eco_cone.py; applied by flow/eco.tcl\n")
        handle.write("set eco_reuse {}\nset eco_cells {}\nset eco_rewire {}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    print(f"eco_cone: wrote {plan_path}")


if __name__ == "__main__":
    main()
