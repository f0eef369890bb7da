#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_patch.py: logic edits that bring the routed top to the patched RTL
# ---------------------------------------------------------------------------
"""Edits of the routed base netlist that make it compute the patched RTL.

    netlist_patch.py --new SYNTH.v --base ROUTED.v --lef A.lef ... --renamed FILE --out EDITS.tcl

Registers and ports are matched by name, and the logic between them by
structure: a gate of the new netlist matches a base gate of the same
function (drive strength and Vt aside) whose inputs carry the matched
signals, seen through buffers and inverter pairs. Where the layout's repair
rebuilt a gate, signatures from a random simulation of both netlists, from
the same register values, propose a match, and a SAT solver (--sat) must
prove it before it is taken: the two signals are encoded back to register
outputs, ports and signals already matched, and the solver must find no
values for which they differ. A match that is not proved is not taken.
Every register input,
clock-gate enable, lane input and output port whose signal does not match
is mended, reusing the base gate that drove it where all of that gate's
loads want the same change, and copying the new netlist's gates where not.
Gates left without a load are removed. The edits are written as odb
commands for the layout tool, and --check reads a patched netlist back and
fails unless every sink then matches.

The logic behind late ports (--late) is always copied, and registers named
by --rebuild take a split port (--split) at their last gate. No new load
joins a gate that drives an output port, and a new gate that reads a net
of an output port's fan-in is placed beside that net's driver.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile
import threading
from collections import defaultdict

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------
SEQUENTIAL   = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TRANSPARENT  = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC    = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR\d|XNOR\d|MAJ|FA|HA)$")
NO_FUNCTION  = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Clock and scan pins are the layout's, so they are not compared
def layout_pin(pin):
    return "clk" in pin.lower() or pin in ("SE", "SI") or pin.startswith("scan_")


def function(cell):
    """Cell name without drive strength and Vt, e.g. NAND2 for NAND2xp5_ASAP7_75t_R."""
    match = re.match(r"^(.*?)x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$", cell)
    return match.group(1) if match else cell


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_functions(paths):
    """Output functions of every cell in the Liberty files, as Python lambdas
    over bit-parallel integers."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin and pin not in functions[cell]:
                    expression = found.group(1).strip()
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    if expression in ("0", "1"):
                        body = "MASK" if expression == "1" else "0"
                    else:
                        body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = (names, eval(f"lambda MASK, {', '.join(names) or '_'}: ({body}) & MASK"))
    return functions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, lef_pins):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        ranges = {}
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "endmodule", "assign"):
                if words and words[0] == "assign":
                    raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                bus = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                for name in bus.group(5).split(","):
                    name = net_name(name)
                    if bus.group(2):
                        high, low = int(bus.group(3)), int(bus.group(4))
                        ranges[name] = (high, low)
                        bits = [f"{name}[{bit}]" for bit in range(high, low - 1 if high >= low else low + 1,
                                                                   -1 if high >= low else 1)]
                    else:
                        bits = [name]
                    if words[0] != "wire":
                        for bit in bits:
                            self.ports[bit] = words[0]
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"{path}: statement not read: {statement[:80]}")
            cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
            self.cells[name] = cell
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
                if not expression:
                    continue
                if expression.startswith("{"):
                    parts = [net_name(part) for part in expression[1:-1].split(",")]
                    lef_bits = sorted((int(key[len(pin) + 1:-1]) for key in lef_pins[cell]
                                       if key.startswith(pin + "[")), reverse=True)
                    if len(lef_bits) != len(parts):
                        raise SystemExit(f"{path}: {name}.{pin} has {len(parts)} bits, the LEF {len(lef_bits)}")
                    for bit, part in zip(lef_bits, parts):
                        connections[f"{pin}[{bit}]"] = part
                else:
                    connections[pin] = net_name(expression)
            self.pins[name] = connections
            for pin, net in connections.items():
                direction = lef_pins.get(cell, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: pin {pin} of {cell} is in no LEF given")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        self.lef_pins = lef_pins
        self.seed_names = {}
        self.values = {}

    def function(self, inst):
        return function(self.cells[inst])

    def simulate(self, functions, seeds, width):
        """Signature of every net for the random values given to ports and
        register outputs by name."""
        mask = (1 << width) - 1
        values = {}
        generator = random.Random(width)

        def value(net):
            found = values.get(net)
            if found is not None:
                return found
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                result = 0
            elif inst == "PORT" or not self.is_gate(inst):
                key_name = ("PORT", pin) if inst == "PORT" else (self.seed_name(inst), pin)
                if key_name not in seeds:
                    seeds[key_name] = generator.getrandbits(width)
                result = seeds[key_name]
            else:
                names, evaluate = functions[self.cells[inst]][pin]
                arguments = [value(self.pins[inst][name]) if name in self.pins[inst] else 0 for name in names]
                result = evaluate(mask, *arguments) if names else evaluate(mask, 0)
            values[net] = result
            return result

        for net in list(self.driver):
            value(net)
        self.values = values

    def seed_name(self, inst):
        return self.seed_names.get(inst, inst)

    def is_gate(self, inst):
        cell = self.cells.get(inst)
        return (cell is not None and "ASAP7" in cell and not SEQUENTIAL.match(function(cell))
                and not NO_FUNCTION.match(cell))

    def inputs(self, inst):
        return {pin: net for pin, net in self.pins[inst].items()
                if self.lef_pins[self.cells[inst]].get(pin) != "OUTPUT"}

    def outputs(self, inst):
        return {pin: net for pin, net in self.pins[inst].items()
                if self.lef_pins[self.cells[inst]].get(pin) == "OUTPUT"}

    def root(self, net):
        """The net that carries the same signal ahead of buffers and inverter pairs."""
        for _ in range(1000):
            inst, _pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PORT" or not self.is_gate(inst):
                return net
            kind = self.function(inst)
            if kind in ("TIEHI", "TIELO"):
                return "1'b1" if kind == "TIEHI" else "1'b0"
            if kind in TRANSPARENT:
                net = self.pins[inst]["A"]
                continue
            if kind == "INV":
                before = self.pins[inst]["A"]
                first, _ = self.driver.get(before, (None, None))
                if first and first != "PORT" and self.is_gate(first) and self.function(first) == "INV":
                    net = self.pins[first]["A"]
                    continue
            return net
        raise SystemExit(f"buffer loop at {net}")


def key(netlist, inst, pin, signals):
    """Structural key of one gate output, given its input signals by pin."""
    kind = netlist.function(inst)
    if SYMMETRIC.match(kind):
        return (kind, pin, tuple(sorted(signals.values())))
    groups = defaultdict(list)
    for name, signal in signals.items():
        groups[re.match(r"^([A-Z]+)", name).group(1)].append(signal)
    return (kind, pin, tuple((group, tuple(sorted(groups[group]))) for group in sorted(groups)))


# ---------------------------------------------------------------------------
# Proofs of matches
# ---------------------------------------------------------------------------
def truth_table(functions, cell, pin):
    """Input names and output column of one cell pin, over all input values."""
    names, evaluate = functions[cell][pin]
    count = len(names)
    rows = 1 << count
    mask = (1 << rows) - 1
    columns = []
    for index in range(count):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns.append(column)
    column = evaluate(mask, *columns) if names else evaluate(mask, 0)
    return names, [column >> row & 1 for row in range(rows)]


class Cnf:
    """Clauses in DIMACS form, with one variable held true for constants."""

    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.keys = {}

    TRUE = 1

    def variable(self, name=None):
        if name is not None and name in self.keys:
            return self.keys[name]
        self.count += 1
        if name is not None:
            self.keys[name] = self.count
        return self.count

    def add(self, literals):
        clause = sorted(set(literals))
        if any(-literal in clause for literal in clause):
            return
        self.clauses.append(clause)

    def text(self):
        lines = [f"p cnf {self.count} {len(self.clauses)}"]
        lines.extend(" ".join(map(str, clause)) + " 0" for clause in self.clauses)
        return "\n".join(lines) + "\n"


class Prover:
    """Proves that a signal of the new netlist equals one of the base.

    Both signals are encoded as clauses back to register outputs, block
    outputs and ports, which the two netlists share by name, and back to
    signals already matched, which each side reads as the one variable of
    the matched base net. The solver is asked for values under which the
    two differ: the match is proved only when it shows that there are none.
    Treating matched signals as free values can only lose proofs, never
    make a false one."""

    def __init__(self, patch, functions, command, limit=20000, timeout=60):
        self.patch = patch
        self.functions = functions
        self.command = shlex.split(command)
        self.limit = limit
        self.timeout = timeout
        self.tables = {}
        self.folder = tempfile.mkdtemp(prefix="netlist_patch_")
        self.counts = defaultdict(int)

    def table(self, cell, pin):
        if (cell, pin) not in self.tables:
            self.tables[(cell, pin)] = truth_table(self.functions, cell, pin)
        return self.tables[(cell, pin)]

    def gate(self, cnf, netlist, inst, pin, inputs):
        names, column = self.table(netlist.cells[inst], pin)
        literals = [inputs(netlist.pins[inst][name]) if name in netlist.pins[inst] else -Cnf.TRUE
                    for name in names]
        output = cnf.variable()
        for row, value in enumerate(column):
            clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(literals)]
            clause.append(output if value else -output)
            cnf.add(clause)
        return output

    def prove(self, new_net, base_net):
        """True when proved. Matched signals are tried as cuts first, since
        that keeps the clauses small; where the solver then finds values,
        they may be values that the cut signals cannot take together, so the
        cones are encoded again back to registers and ports alone."""
        code = self.solve(new_net, base_net, cuts=True)
        if code == 10:
            code = self.solve(new_net, base_net, cuts=False)
        if code == 20:
            self.counts["proved"] += 1
            return True
        self.counts["refuted" if code == 10 else "no answer" if code is None else "too large"] += 1
        return False

    def solve(self, new_net, base_net, cuts):
        patch = self.patch
        new, base = patch.new, patch.base
        cnf = Cnf()
        gates = [0]

        def constant(net):
            return {"1'b0": -Cnf.TRUE, "1'b1": Cnf.TRUE}.get(net)

        def encode(netlist, net, cut, memo, side, top=False):
            found = memo.get(net)
            if found is not None:
                return found
            literal = constant(net)
            if literal is None and not top:
                literal = cut(net)
            if literal is None:
                inst, pin = netlist.driver.get(net, (None, None))
                if inst is None or inst == "PORT" or not netlist.is_gate(inst):
                    literal = cnf.variable((side, "leaf", net))
                else:
                    gates[0] += 1
                    if gates[0] > self.limit:
                        raise OverflowError
                    literal = self.gate(cnf, netlist, inst, pin,
                                        lambda other: encode(netlist, other, cut, memo, side))
            memo[net] = literal
            return literal

        def leaf(netlist, net):
            inst, _pin = netlist.driver.get(net, (None, None))
            return inst is None or inst == "PORT" or not netlist.is_gate(inst)

        def new_cut(net):
            if not cuts and not leaf(new, net):
                return None
            matched = patch.match.get(new.root(net))
            return cnf.variable(("net", matched)) if matched is not None else None

        def base_cut(net):
            if cuts:
                for candidate in (net, base.root(net)):
                    if candidate in patch.partners:
                        return cnf.variable(("net", candidate))
            if leaf(base, net):
                return cnf.variable(("net", net))
            return None

        try:
            left = encode(new, new_net, new_cut, {}, "new", top=True)
            right = encode(base, base_net, base_cut, {}, "base", top=True)
        except (OverflowError, RecursionError):
            return "large"
        cnf.add([left, right])
        cnf.add([-left, -right])
        path = os.path.join(self.folder, "miter.cnf")
        with open(path, "w") as handle:
            handle.write(cnf.text())
        self.counts["solver calls"] += 1
        if self.counts["solver calls"] % 5000 == 0:
            print(f"netlist_patch: {self.summary()}", file=sys.stderr, flush=True)
        try:
            result = subprocess.run(self.command + [path, os.devnull], stdout=subprocess.DEVNULL,
                                    stderr=subprocess.DEVNULL, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            return None
        return result.returncode if result.returncode in (10, 20) else None

    def summary(self):
        return ", ".join(f"{count} {what}" for what, count in sorted(self.counts.items())) or "none asked"


# ---------------------------------------------------------------------------
# Matching
# ---------------------------------------------------------------------------
class Patch:
    def __init__(self, new, base, renamed, functions, sat, width=2048, tries=4):
        self.new = new
        self.base = base
        self.renamed = renamed                 # new register name -> base name
        self.match = {}                        # new root net -> base root net
        self.partners = set()                  # base nets that a match names
        self.prover = Prover(self, functions, sat)
        self.tries = tries

        # Random simulation of both netlists from the same register values
        # proposes matches. A signal whose value is nearly constant is
        # matched by structure alone, since its signature proposes too many.
        new.seed_names = dict(renamed)
        seeds = {}
        new.simulate(functions, seeds, width)
        base.simulate(functions, seeds, width)
        self.by_value = defaultdict(list)
        for net, value in base.values.items():
            if net == base.root(net) and len(self.by_value[value]) < tries:
                self.by_value[value].append(net)
        self.least = width // 64
        self.width = width
        self.index = defaultdict(list)
        for inst in base.cells:
            if not base.is_gate(inst) or base.function(inst) in TRANSPARENT:
                continue
            signals = {pin: base.root(net) for pin, net in base.inputs(inst).items()}
            for pin, net in base.outputs(inst).items():
                self.index[key(base, inst, pin, signals)].append(net)
        self.seed()
        self.done = set()
        for inst in new.cells:
            if new.is_gate(inst):
                self.visit(inst)

    def base_name(self, inst):
        return self.renamed.get(inst, inst)

    def take(self, net, base_net):
        self.match[net] = base_net
        self.partners.add(base_net)

    def seed(self):
        self.take("1'b0", "1'b0")
        self.take("1'b1", "1'b1")
        for port, direction in self.new.ports.items():
            if direction == "input":
                if port not in self.base.ports:
                    raise SystemExit(f"port {port} is not in the base")
                self.take(port, port)
        for inst, cell in self.new.cells.items():
            if self.new.is_gate(inst):
                continue
            base_inst = self.base_name(inst)
            if base_inst not in self.base.cells:
                raise SystemExit(f"register or block {inst} has no base cell of that name")
            for pin, net in self.new.outputs(inst).items():
                if pin in self.base.pins[base_inst]:
                    self.take(net, self.base.pins[base_inst][pin])

    def visit(self, inst):
        if inst in self.done:
            return
        self.done.add(inst)
        if self.new.function(inst) in TRANSPARENT:
            return
        signals = {}
        for pin, net in self.new.inputs(inst).items():
            root = self.new.root(net)
            driver, _ = self.new.driver.get(root, (None, None))
            if driver and driver != "PORT" and self.new.is_gate(driver):
                self.visit(driver)
            signals[pin] = self.match.get(root)
        for pin, net in self.new.outputs(inst).items():
            found = None
            if all(signal is not None for signal in signals.values()):
                found = self.index.get(key(self.new, inst, pin, signals))
            if found:
                self.take(net, found[0])
                continue
            value = self.new.values.get(net)
            ones = bin(value).count("1") if value is not None else 0
            if self.least <= ones <= self.width - self.least:
                for candidate in self.by_value.get(value, []):
                    if self.prover.prove(net, candidate):
                        self.take(net, candidate)
                        break

    def sinks(self):
        """(new net, base instance, base pin) of every register, block and port input."""
        for inst, cell in self.new.cells.items():
            if self.new.is_gate(inst):
                continue
            base_inst = self.base_name(inst)
            for pin, net in self.new.inputs(inst).items():
                if layout_pin(pin):
                    continue
                yield net, base_inst, pin
        for port, direction in self.new.ports.items():
            if direction == "output" and not layout_pin(port):
                yield port, "PORT", port

    def base_net(self, inst, pin):
        if inst == "PORT":
            return pin
        return self.base.pins[inst].get(pin)

    def mismatches(self):
        faults = []
        for net, inst, pin in self.sinks():
            want = self.match.get(self.new.root(net))
            have = self.base_net(inst, pin)
            if have is not None and want is not None and self.base.root(have) == self.base.root(want):
                continue
            if (have is not None and self.base.values.get(self.base.root(have)) == self.new.values.get(self.new.root(net))
                    and self.prover.prove(self.new.root(net), self.base.root(have))):
                continue
            faults.append((net, inst, pin))
        return faults


# ---------------------------------------------------------------------------
# Mending
# ---------------------------------------------------------------------------
class Mend:
    """Reuses a base gate in place where every load of it wants the change,
    and copies the new netlist's gate where not."""

    def __init__(self, patch, late_ports, split_ports=(), splits=()):
        self.patch = patch
        self.new = patch.new
        self.base = patch.base
        self.split_ports = [port for port in patch.new.ports
                            if any(fnmatch.fnmatchcase(port, split) for split in split_ports)]
        self.splits = set(splits)

        # Gate outputs that reach an output port through buffers and
        # inverters take no new load, so that the port's path keeps its
        # timing. A new load of such a signal gets a copy of its gate.
        # Every net of an output port's fan-in, register outputs too, keeps
        # a new gate that reads it beside its driver.
        self.port_nets = set()
        self.port_sources = set()
        pending = [port for port, direction in self.base.ports.items() if direction == "output"]
        while pending:
            net = pending.pop()
            if net in self.port_sources:
                continue
            self.port_sources.add(net)
            inst, _pin = self.base.driver.get(net, (None, None))
            if inst is not None and inst != "PORT" and self.base.is_gate(inst):
                pending.extend(self.base.inputs(inst).values())
        for port, direction in self.base.ports.items():
            net = port
            while direction == "output":
                inst, _pin = self.base.driver.get(net, (None, None))
                if inst is None or inst == "PORT" or not self.base.is_gate(inst):
                    break
                self.port_nets.add(net)
                if self.base.function(inst) not in TRANSPARENT and self.base.function(inst) != "INV":
                    break
                net = self.base.pins[inst]["A"]
        self.refused = set()

        # Logic behind a late input is copied from the new netlist, whose
        # structure may take that input nearer its register
        self.late = set()
        pending = [port for port in self.new.ports if any(fnmatch.fnmatchcase(port, late) for late in late_ports)]
        while pending:
            net = pending.pop()
            if net in self.late:
                continue
            self.late.add(net)
            for inst, _pin in self.new.loads.get(net, []):
                if inst != "PORT" and self.new.is_gate(inst):
                    pending.extend(self.new.outputs(inst).values())

    def run(self):
        while True:
            self.paired = {}                  # base gate -> new gate
            self.rewires = []                 # (base inst, pin, signal)
            self.created = {}                 # new root net -> ('new', net name)
            self.copies = []                  # (new inst, name, {pin: signal})
            self.sink_rewires = []
            self.names = 0
            self.cones = {}
            self.cofactors = {}
            self.copied_roots = {}
            self.isolation = set()
            for net, inst, pin in self.patch.faults:
                have = self.patch.base_net(inst, pin)
                root = self.new.root(net)
                ports = [port for port in self.split_ports if root in self.cone_of(port)]
                if (inst, pin) in self.splits and len(ports) == 1:
                    signal = self.split(root, ports[0])
                else:
                    signal = self.mend(root, have)
                if have is None or signal != self.base.root(have):
                    self.sink_rewires.append((inst, pin, signal))
            unsafe = self.unsafe()
            if not unsafe:
                return
            self.refused |= unsafe

    def signal(self, root):
        found = self.patch.match.get(root)
        if found is not None and found not in self.port_nets:
            return found
        return self.created.get(root)

    def mend(self, root, have):
        """Base signal equal to the new netlist's net root, reusing the
        base logic behind have where that is safe."""
        driver, pin = self.new.driver[root]
        if root in self.late and driver != "PORT":
            if root not in self.created:
                self.copy(driver, root)
            return self.created[root]
        found = self.signal(root)
        if found is not None:
            return found
        if driver == "PORT" or not self.new.is_gate(driver):
            raise SystemExit(f"{driver} drives {root} but has no base cell")
        base_root = self.base.root(have) if have is not None else None
        base_driver, base_pin = self.base.driver.get(base_root, (None, None)) if base_root else (None, None)
        if (base_driver and base_driver != "PORT" and self.base.is_gate(base_driver)
                and base_driver not in self.refused
                and self.base.function(base_driver) == self.new.function(driver)
                and base_pin == pin and self.paired.get(base_driver, driver) == driver
                and len(self.new.outputs(driver)) == 1):
            self.paired[base_driver] = driver
            self.created[root] = base_root
            for input_pin, net in self.new.inputs(driver).items():
                before = self.base.pins[base_driver].get(input_pin)
                signal = self.mend(self.new.root(net), before)
                if before is None or signal != self.base.root(before):
                    self.rewires.append((base_driver, input_pin, signal))
            return base_root
        return self.copy(driver, root)

    def copy(self, driver, root):
        name = f"eco_patch_{self.names}"
        self.names += 1
        for pin, net in self.new.outputs(driver).items():
            if self.new.root(net) == net:
                self.created[net] = f"{name}_{pin}"
        self.created[root] = f"{name}_{self.new.driver[root][1]}"
        connections = {}
        for pin, net in self.new.inputs(driver).items():
            connections[pin] = self.mend(self.new.root(net), None)
        self.copies.append((self.new.cells[driver], name, connections, list(self.new.outputs(driver))))
        self.copied_roots[name] = root
        return self.created[root]

    def gate(self, cell, connections, output):
        """A gate of the patch's own, not copied from the new netlist."""
        name = f"eco_patch_{self.names}"
        self.names += 1
        self.copies.append((cell, name, connections, [output]))
        return f"{name}_{output}"

    def cone_of(self, port):
        """Nets of the new netlist that the port reaches."""
        if port not in self.cones:
            cone = set()
            pending = [port]
            while pending:
                net = pending.pop()
                if net in cone:
                    continue
                cone.add(net)
                for inst, _pin in self.new.loads.get(net, []):
                    if inst != "PORT" and self.new.is_gate(inst):
                        pending.extend(self.new.outputs(inst).values())
            self.cones[port] = cone
        return self.cones[port]

    def cofactor(self, root, port, value):
        """Copy of the logic behind root with the port held at value."""
        if root == port:
            return self.constant(value)
        if root not in self.cone_of(port):
            return self.mend(root, None)
        found = self.cofactors.get((root, port, value))
        if found is not None:
            return found
        driver, pin = self.new.driver[root]
        name = f"eco_patch_{self.names}"
        self.names += 1
        connections = {}
        for input_pin, net in self.new.inputs(driver).items():
            connections[input_pin] = self.cofactor(self.new.root(net), port, value)
        self.copies.append((self.new.cells[driver], name, connections, [pin]))
        self.copied_roots[name] = root
        self.cofactors[(root, port, value)] = f"{name}_{pin}"
        return self.cofactors[(root, port, value)]

    def constant(self, value):
        cell = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
        return self.gate(cell, {}, "H" if value else "L")

    def split(self, root, port):
        """The signal of root with the port brought to its last gate: the
        logic for either value of the port, picked by the port."""
        high = self.cofactor(root, port, 1)
        low = self.cofactor(root, port, 0)
        inverted = self.gate("INVx1_ASAP7_75t_R", {"A": port}, "Y")
        return self.gate("AO22x1_ASAP7_75t_R", {"A1": port, "A2": high, "B1": inverted, "B2": low}, "Y")

    def changed_gates(self):
        """Base gates whose function the rewires change, and what they feed."""
        changed = set(inst for inst, _pin, _signal in self.rewires)
        pending = list(changed)
        while pending:
            inst = pending.pop()
            for net in self.base.outputs(inst).values():
                for load, _pin in self.loads_through(net):
                    if load in self.paired and load not in changed:
                        changed.add(load)
                        pending.append(load)
        return changed

    def loads_through(self, net):
        """Loads of a net, through buffers and inverter pairs."""
        result = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.base.loads.get(net, []):
                if inst != "PORT" and self.base.is_gate(inst) and self.base.function(inst) in TRANSPARENT:
                    pending.extend(self.base.outputs(inst).values())
                elif inst != "PORT" and self.base.is_gate(inst) and self.base.function(inst) == "INV":
                    for inverted in self.base.outputs(inst).values():
                        pairs = [load for load, _ in self.base.loads.get(inverted, [])
                                 if load != "PORT" and self.base.is_gate(load) and self.base.function(load) == "INV"]
                        if pairs and len(pairs) == len(self.base.loads.get(inverted, [])):
                            for second in pairs:
                                pending.extend(self.base.outputs(second).values())
                        else:
                            result.append((inst, pin))
                else:
                    result.append((inst, pin))
        return result

    def unsafe(self):
        """Changed base gates with a load that does not want the change."""
        wanted = {(inst, pin) for inst, pin, _signal in self.sink_rewires}
        mended = {(inst, pin) for _net, inst, pin in self.patch.faults}
        refused = set()
        for inst in self.changed_gates():
            new_gate = self.paired[inst]
            for net in self.base.outputs(inst).values():
                for load, pin in self.loads_through(net):
                    if load in self.paired:
                        new_net = self.new.pins[self.paired[load]].get(pin)
                        new_out = list(self.new.outputs(new_gate).values())[0]
                        if new_net is not None and self.new.root(new_net) == self.new.root(new_out):
                            continue
                    elif (load, pin) in mended and (load, pin) not in wanted:
                        continue
                    refused.add(inst)
        return refused


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def tcl_name(name):
    return "{" + name + "}"


def isolate(mend):
    """A base gate that is rewired to a net of an output port's fan-in, or a
    copied gate off every port's path that reads a register there, reads it
    through a buffer beside the net's driver, one buffer a net, so that the
    port's path keeps its load."""
    buffers = {}
    inputs_of = {name: connections for _cell, name, connections, _outputs in mend.copies}
    on_path = set()
    pending = [signal.rsplit("_", 1)[0] for inst, _pin, signal in mend.sink_rewires if inst == "PORT"]
    while pending:
        name = pending.pop()
        if name in on_path or name not in inputs_of:
            continue
        on_path.add(name)
        pending.extend(signal.rsplit("_", 1)[0] for signal in inputs_of[name].values())
    for index, (cell, name, connections, outputs) in enumerate(list(mend.copies)):
        if name in on_path or cell.startswith("BUFx2_ASAP7_75t_R") and name in mend.isolation:
            continue
        for pin, signal in list(connections.items()):
            driver, _ = mend.base.driver.get(signal, (None, None))
            if (signal in mend.port_sources and driver not in (None, "PORT")
                    and not mend.base.is_gate(driver)):
                if signal not in buffers:
                    buffers[signal] = mend.gate("BUFx2_ASAP7_75t_R", {"A": signal}, "Y")
                    mend.isolation.add(buffers[signal].rsplit("_", 1)[0])
                connections[pin] = buffers[signal]
    rewires = []
    for inst, pin, signal in mend.rewires:
        if signal in mend.port_sources:
            if signal not in buffers:
                buffers[signal] = mend.gate("BUFx2_ASAP7_75t_R", {"A": signal}, "Y")
            signal = buffers[signal]
        rewires.append((inst, pin, signal))
    mend.rewires = rewires
    sink_rewires = []
    for inst, pin, signal in mend.sink_rewires:
        if inst != "PORT" and signal in mend.port_sources:
            if signal not in buffers:
                buffers[signal] = mend.gate("BUFx2_ASAP7_75t_R", {"A": signal}, "Y")
            signal = buffers[signal]
        sink_rewires.append((inst, pin, signal))
    mend.sink_rewires = sink_rewires
    return len(buffers)


def write_edits(path, mend):
    base = mend.base
    lines = ["# Generated by eco/netlist_patch.py from the patched RTL's netlist; do not edit.",
             "set eco_patch_cells {}"]
    nets = set()

    def net_ref(signal):
        if signal.startswith("eco_patch_") and signal not in nets:
            nets.add(signal)
            lines.append(f"odb::dbNet_create $block {tcl_name(signal)}")
        return f"[$block findNet {tcl_name(signal)}]"

    for cell, name, connections, _outputs in mend.copies:
        lines.append(f"lappend eco_patch_cells [odb::dbInst_create $block [[ord::get_db] findMaster "
                     f"{cell}] {tcl_name(name)}]")
        sources = sorted(signal for signal in connections.values() if signal in mend.port_sources)
        if sources:
            lines.append(f"eco_patch_near {tcl_name(name)} {{{' '.join(tcl_name(source) for source in sources)}}}")
    used = set()
    for _cell, _name, connections, _outputs in mend.copies:
        used.update(connections.values())
    used.update(signal for _inst, _pin, signal in mend.rewires + mend.sink_rewires)
    for _cell, name, connections, outputs in mend.copies:
        for pin in outputs:
            if f"{name}_{pin}" in used:
                lines.append(f"eco_patch_connect {tcl_name(name)} {pin} {net_ref(f'{name}_{pin}')}")
        for pin, signal in connections.items():
            lines.append(f"eco_patch_connect {tcl_name(name)} {pin} {net_ref(signal)}")
    for inst, pin, signal in mend.rewires:
        lines.append(f"eco_patch_connect {tcl_name(inst)} {pin} {net_ref(signal)}")
    for inst, pin, signal in mend.sink_rewires:
        if inst == "PORT":
            # The buffer nearest the logic on the port's net takes the new signal
            net = pin
            while True:
                driver, _ = base.driver[net]
                if not (base.is_gate(driver) and base.function(driver) in TRANSPARENT):
                    raise SystemExit(f"output {pin} is driven by {driver}, not by a buffer")
                before = base.pins[driver]["A"]
                upstream, _ = base.driver.get(before, (None, None))
                if upstream and upstream != "PORT" and base.is_gate(upstream) \
                        and base.function(upstream) in TRANSPARENT:
                    net = before
                    continue
                lines.append(f"eco_patch_connect {tcl_name(driver)} A {net_ref(signal)}")
                break
        else:
            lines.append(f"eco_patch_connect {tcl_name(inst)} {pin} {net_ref(signal)}")
    for new_name, old_name in sorted(mend.patch.renamed.items()):
        lines.append(f"eco_patch_rename {tcl_name(old_name)} {tcl_name(new_name)}")
    with open(path, "w") as edits:
        edits.write("\n".join(lines) + "\n")


def read_renamed(path):
    renamed = {}
    if path:
        with open(path) as table:
            for line in table:
                words = line.split("#", 1)[0].split()
                if len(words) == 2:
                    renamed[words[1]] = words[0]
                elif words:
                    raise SystemExit(f"{path}: line not read: {line.strip()}")
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--new", required=True, help="netlist synthesised from the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files that give the cells' functions")
    parser.add_argument("--renamed", help="base register and the new register that takes its cell")
    parser.add_argument("--sat", required=True,
                        help="SAT solver command, called as CMD FILE.cnf PROOF; exit 10 satisfiable, 20 unsatisfiable")
    parser.add_argument("--out", help="odb edits to write")
    parser.add_argument("--check", action="store_true", help="fail unless every sink already matches")
    parser.add_argument("--rebuild", nargs="*", default=[], help="registers whose inputs are rebuilt all the same")
    parser.add_argument("--late", nargs="*", default=[], help="ports whose logic is copied from the new netlist")
    parser.add_argument("--split", nargs="*", default=[],
                        help="ports that the rebuilt registers' inputs take at their last gate")
    args = parser.parse_args()

    functions = read_functions(args.lib)
    lef_pins = read_lef_pins(args.lef)
    new = Netlist(args.new, lef_pins)
    base = Netlist(args.base, lef_pins)
    renamed = read_renamed(args.renamed)
    if args.check:
        renamed = {}
    patch = Patch(new, base, renamed, functions, args.sat)
    patch.faults = patch.mismatches()
    print(f"netlist_patch: {len(patch.match)} of the new netlist's signals matched, "
          f"{len(patch.faults)} sinks differ")
    print(f"netlist_patch: proofs of signature matches: {patch.prover.summary()}")
    for net, inst, pin in patch.faults[:20]:
        print(f"  differs: {inst}/{pin}")
    if args.check:
        return 1 if patch.faults else 0

    faults = {(inst, pin) for _net, inst, pin in patch.faults}
    for net, inst, pin in patch.sinks():
        if (inst, pin) not in faults and any(fnmatch.fnmatchcase(inst, name) for name in args.rebuild):
            patch.faults.append((net, inst, pin))
    splits = {(inst, pin) for _net, inst, pin in patch.faults
              if any(fnmatch.fnmatchcase(inst, name) for name in args.rebuild)}
    mend = Mend(patch, args.late, args.split, splits)
    mend.run()
    print(f"netlist_patch: {len(mend.copies)} gates copied, {len(mend.rewires)} pins of "
          f"{len(set(inst for inst, _p, _s in mend.rewires))} base gates rewired, "
          f"{len(mend.sink_rewires)} sinks rewired, {len(mend.refused)} base gates kept for other loads")
    print(f"netlist_patch: {isolate(mend)} buffers keep rewired gates off the output ports' paths")
    write_edits(args.out, mend)
    return 0


# The structure is walked by recursion, deeper than the default stack
if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = []

    def run():
        try:
            status.append(main())
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(f"netlist_patch: {stop.code}", file=sys.stderr)
            status.append(1 if stop.code not in (None, 0) else 0)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
