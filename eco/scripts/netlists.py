"""Gate-level netlists of the top for the ECO stage: reading, cell functions and simulation.

A netlist is read as one flat module: instances with their pin connections (bus pins of macros
cut into bits), and the module's ports. Cell functions come from the kit's Liberty. Simulation is
bit-parallel over many random patterns, and every free value is named so that two netlists of
the same design see the same values:
  reg:NAME        the state of register instance NAME (what its QN output inverts)
  port:NAME       an input port bit
  mac:INST/PIN    an output bit of a macro (tile or SRAM)
Scan enable is held at 0, so each flop's next state is the function at its D pin.
"""

import gzip
import hashlib
import random
import re

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def read_liberty_functions(paths):
    """Output pin functions of the combinational cells, and the pin names of every cell."""
    functions = {}
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell_pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", tail)
                cell_pins[pin.group(1)] = direction.group(1) if direction else "input"
                if direction and direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]+)\"", tail.split("\n    pin")[0])
                    if function and not SEQUENTIAL.match(name):
                        functions.setdefault(name, {})[pin.group(1)] = function.group(1)
            pins[name] = cell_pins
    return functions, pins


def liberty_to_python(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: 'v["%s"]' % m.group(1), expression).strip()


def compile_functions(functions):
    return {cell: {pin: compile(liberty_to_python(text), cell + "." + pin, "eval")
                   for pin, text in outs.items()} for cell, outs in functions.items()}


class Netlist:
    """One flat module: instances, ports, drivers and loads."""

    def __init__(self, path, cell_pins):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"\bmodule\s+(\w+)", text)
        self.top = module.group(1)
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.insts = {}
        body_start = text.find(";", module.end()) + 1
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", text[body_start:], re.M | re.S):
            cell, name, body = match.groups()
            if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            pins = {}
            for pin, conn in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                conn = conn.strip()
                if conn.startswith("{"):
                    parts = [p.strip() for p in conn[1:-1].split(",")]
                    width = len(parts)
                    for i, net in enumerate(parts):
                        pins["%s[%d]" % (pin, width - 1 - i)] = plain(net)
                elif conn:
                    pins[pin] = plain(conn)
            self.insts[plain(name)] = (cell, pins)
        self.cell_pins = cell_pins
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.insts.items():
            known = cell_pins.get(cell)
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if known is not None:
                    is_output = known.get(base_pin) == "output"
                else:
                    is_output = None  # a macro: decided below from the macro's own pin list
                if is_output:
                    self.drivers[net] = (name, pin)
                elif is_output is False:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(port, ("PORT", port))

    def add_macro_pins(self, macro_pins):
        """macro_pins: cell -> {pin: direction} for cells that Liberty of the kit lacks."""
        for name, (cell, pins) in self.insts.items():
            if cell not in macro_pins:
                continue
            for pin, net in pins.items():
                direction = macro_pins[cell].get(pin.split("[")[0])
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def flops(self):
        return {n: c for n, (c, p) in self.insts.items() if SEQUENTIAL.match(c) and not c.startswith("ICG")}


def plain(name):
    """A name without Verilog's escape, as both writers' names compare."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def free_value(name, width):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(width)


class Simulator:
    """Bit-parallel values of every net of a netlist, in terms of the named free values."""

    def __init__(self, netlist, functions, width, held=None, state_names=None):
        self.net = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held or {}
        self.state_names = state_names or {}
        self.values = {"1'b0": 0, "1'b1": self.mask, "1'h0": 0, "1'h1": self.mask}
        self.unknown_cells = set()

    def leaf(self, name):
        if name in self.held:
            return self.mask if self.held[name] else 0
        return free_value(name, self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.net.drivers.get(top)
            if driver is None:
                self.values[top] = self.leaf("undriven:" + top)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT":
                self.values[top] = self.leaf("port:" + pin)
                stack.pop()
                continue
            cell, pins = self.net.insts[inst]
            if SEQUENTIAL.match(cell):
                state = self.leaf("reg:" + self.state_names.get(inst, inst))
                self.values[top] = (~state & self.mask) if pin == "QN" else state
                stack.pop()
                continue
            if cell not in self.functions:
                self.values[top] = self.leaf("mac:%s/%s" % (inst, pin))
                stack.pop()
                continue
            pending = [n for p, n in pins.items() if p not in self.functions[cell] and n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            env = {p: self.values[n] for p, n in pins.items() if p not in self.functions[cell]}
            for out_pin, code in self.functions[cell].items():
                if out_pin in pins:
                    self.values[pins[out_pin]] = eval(code, {}, {"v": env}) & self.mask
            if top not in self.values:
                self.values[top] = 0
            stack.pop()
        return self.values[net]

    def observation_points(self):
        """Every point whose function the design shows: register next states, output ports and
        macro inputs, by names that both netlists share."""
        points = {}
        for inst, (cell, pins) in self.net.insts.items():
            if SEQUENTIAL.match(cell):
                if "D" in pins:
                    points["reg:" + self.state_names.get(inst, inst)] = pins["D"]
            elif cell not in self.functions and cell not in self.net.cell_pins:
                for pin in pins:
                    if (inst, pin) in self.net.loads.get(pins[pin], []):
                        points["mac:%s/%s" % (inst, pin)] = pins[pin]
        for port in self.net.outputs:
            points["port:" + port] = port
        return points
