# ====================================================================
# netlist.py
# Flat gate netlist and Liberty cell readers
# ====================================================================

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>.)
""", re.X | re.S)

CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


# ====================================================================
# Verilog netlist
# ====================================================================

class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if value is None:
            raise ValueError("netlist ends early")
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == symbol and depth == 0:
                return

    # An expression becomes a list of bit names, most significant first.
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            if CONSTANT.match(value):
                width = int(value.split("'")[0] or 32)
                return ["1'b?"] * width
            return ["1'b?"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        span = (module.ports.get(name) or module.wires.get(name) or (None, None))[1]
        if span is not None:
            high, low = span
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_to(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                span = None
                if self.peek()[1] == "[":
                    self.take()
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    span = (high, low)
                while True:
                    name = self.take()
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, span)
                    else:
                        module.wires[name] = (value, span)
                    if self.take() == ";":
                        break
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
                continue
            cell = self.take()
            if self.peek()[1] == "#":
                self.take()
                self.take("(")
                self.skip_to(")")
            instance = Instance(self.take(), cell)
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                instance.pins[pin] = bits
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            module.instances.append(instance)


def read_netlist(path, top):
    text = open(path).read()
    parser = Parser(text)
    modules = {}
    while parser.peek()[1] is not None:
        if parser.peek()[1] != "module":
            parser.take()
            continue
        module = parser.module()
        modules[module.name] = module
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    nested = {i.cell for i in modules[top].instances} & set(modules)
    if nested:
        raise ValueError(f"{path}: {top} instances modules of the netlist ({', '.join(sorted(nested))}),"
                         " a flat netlist is expected")
    return modules[top]


# ====================================================================
# Liberty cells
# ====================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = []
        self.storage = None
        self.clock_gate = False
        self.gate_output = None
        self.gate_enable = None

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.storage in ("ff", "ff_bank"):
            return "flop"
        if self.storage is not None:
            return "latch"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = next(iter(self.outputs.values())).replace(" ", "").strip('"()')
            if function == self.inputs[0]:
                return "buffer"
            if function in ("!" + self.inputs[0], self.inputs[0] + "'"):
                return "inverter"
        return "logic"


LIBERTY = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<argument>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*)\s*;)
""", re.X)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        pin_attributes = {}
        for match in LIBERTY.finditer(text):
            if match.group("open"):
                group = match.group("group")
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(match.group("argument").strip(' "'))
                    cells[cell.name] = cell
                elif group == "pin" and cell is not None and len(stack) == 3:
                    pin = match.group("argument").strip(' "')
                    pin_attributes = {}
                elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable") \
                        and cell is not None and len(stack) == 3:
                    cell.storage = cell.storage or group
            elif match.group("close"):
                group = stack.pop() if stack else None
                if group == "pin" and cell is not None and len(stack) == 2:
                    direction = pin_attributes.get("direction")
                    if direction == "input":
                        cell.inputs.append(pin)
                        if pin_attributes.get("clock") == "true" or "clock_gate_clock_pin" in pin_attributes:
                            cell.clock_pins.append(pin)
                        if pin_attributes.get("clock_gate_enable_pin") == "true":
                            cell.gate_enable = pin
                    elif direction == "output":
                        cell.outputs[pin] = pin_attributes.get("function", "")
                        if pin_attributes.get("clock_gate_out_pin") == "true":
                            cell.gate_output = pin
                    pin = None
                elif group == "cell":
                    cell = None
            elif cell is not None:
                key = match.group("key")
                value = match.group("value").strip()
                if pin is not None and len(stack) == 3:
                    pin_attributes[key] = value
                elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell.clock_gate = True
    return cells


# ====================================================================
# Connectivity
# ====================================================================

def driver_map(top, cells):
    """Net bit to (instance, cell, output pin); assigns give (None, None, source)."""
    drivers = {}
    others = {}
    for instance in top.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            for bits in instance.pins.values():
                for bit in bits:
                    others[bit] = instance
            continue
        for pin in cell.outputs:
            for bit in instance.pins.get(pin, []):
                drivers[bit] = (instance, cell, pin)
    for left, right in top.assigns:
        drivers.setdefault(left, (None, None, right))
    return drivers, others


def trace_back(net, drivers, stop):
    """Walk from a net through buffers and inverters to its source.

    Returns (source driver or None, net where the walk ended, inversions).
    The walk ends at a driver for which stop(instance, cell, pin) is true,
    or at any cell that is neither a buffer nor an inverter."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None, net, inversions
        instance, cell, pin = driver
        if instance is None:
            net = pin
            continue
        if stop(instance, cell, pin) or cell.kind not in ("buffer", "inverter"):
            return driver, net, inversions
        if cell.kind == "inverter":
            inversions += 1
        net = instance.pins[cell.inputs[0]][0]
    return None, net, inversions
