#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk"}
DATA_PIN = "D"
ENABLE_PIN = "ENA"

# registers whose next state the release 1.1 change touches
GROUPS = [
    ("step counter", r"u_clocks/step_count_q\[\d+\]"),
    ("expected step", r"u_clocks/expected_step_q\[\d+\]"),
    ("fixed_frame", r"u_config/link_fixed_frame\[\d+\]"),
    ("LINK_CTRL enable, training, partner", r"u_config/link_(enable|training|position)\[\d+\]"),
    ("read data, bits 2:0", r"u_packet/response_q\[[012]\]"),
    ("read data, bits 31:3", r"u_packet/response_q\[([3-9]|[12]\d|3[01])\]"),
    ("transmit frames, bits 7:0 and 55:48", r"g_link\[\d\]\.u_link_tx/frame_q\[([0-7]|4[89]|5[0-5])\]"),
    ("transmit frames, other bits", r"g_link\[\d\]\.u_link_tx/frame_q\[([89]|[1-3]\d|4[0-7]|5[6-9]|6[0-3])\]"),
    ("receive status", r"g_link\[\d\]\.u_link_rx/(aligned|seen)_q"),
]


class Failure(Exception):
    pass


def read_lef(paths):
    directions = {}
    macros = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION":
                    directions[cell][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return directions, macros


class Tokens:
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.words = [word[1:] if word.startswith("\\") else word for word in self.pattern.findall(text)]
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.words):
            raise Failure(f"{self.path}: ends early")
        return self.words[self.position]

    def take(self, expected=None):
        word = self.peek()
        self.position += 1
        if expected is not None and word != expected:
            raise Failure(f"{self.path}: '{expected}' expected, '{word}' found near word {self.position}")
        return word


def bus_width(directions, cell, pin):
    indices = [int(name[len(pin) + 1:-1]) for name in directions.get(cell, {})
               if name.startswith(pin + "[") and name.endswith("]")]
    return max(indices) + 1 if indices else 1


class Netlist:
    def __init__(self, path, directions, macros):
        self.path = path
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.ranges = {}
        self.read(Tokens(path), directions)
        self.macros = {name for name, cell in self.cells.items() if cell in macros}

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, words):
        word = words.take()
        if word == "{":
            nets = self.expression(words)
            while words.take() == ",":
                nets += self.expression(words)
            if words.words[words.position - 1] != "}":
                raise Failure(f"{self.path}: unparsed concatenation near word {words.position}")
            return nets
        if "'" in word:
            return [None] * int(word.split("'")[0] or 32)
        if words.peek() == "[":
            words.take()
            msb = int(words.take())
            lsb = msb
            if words.peek() == ":":
                words.take()
                lsb = int(words.take())
            words.take("]")
            return self.bits(word, msb, lsb)
        if word in self.ranges:
            return self.bits(word, *self.ranges[word])
        return [word]

    def declaration(self, words, kind):
        bounds = None
        if words.peek() == "[":
            words.take()
            msb = int(words.take())
            words.take(":")
            lsb = int(words.take())
            words.take("]")
            bounds = (msb, lsb)
        while True:
            name = words.take()
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.update(self.bits(name, *bounds) if bounds else [name])
            if words.take() == ";":
                return

    def read(self, words, directions):
        while words.take() != "module":
            pass
        while words.take() != ";":
            pass
        while True:
            word = words.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(words, word)
            elif word == "assign":
                left = self.expression(words)
                words.take("=")
                right = self.expression(words)
                words.take(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    name = f"assign {target}"
                    self.cells[name] = "assign"
                    self.pins[name] = {"A": ("INPUT", [source]), "Y": ("OUTPUT", [target])}
                    self.driver[target] = (name, "Y")
            else:
                self.instance(words, word, directions)

    def instance(self, words, cell, directions):
        if cell not in directions:
            raise Failure(f"{self.path}: cell {cell} has no LEF view")
        name = words.take()
        words.take("(")
        self.cells[name] = cell
        self.pins[name] = {}
        while words.peek() != ")":
            if words.peek() == ",":
                words.take()
                continue
            words.take(".")
            pin = words.take()
            words.take("(")
            nets = self.expression(words) if words.peek() != ")" else []
            words.take(")")
            width = bus_width(directions, cell, pin)
            if width > 1 and len(nets) != width:
                raise Failure(f"{self.path}: {len(nets)} nets on the {width} bits of {name} {pin}")
            names = [f"{pin}[{width - 1 - i}]" for i in range(width)] if width > 1 else [pin] * len(nets)
            for bit, net in zip(names, nets):
                direction = directions[cell].get(bit)
                if direction is None:
                    raise Failure(f"{self.path}: {cell} has no pin {bit}")
                self.pins[name].setdefault(pin, (direction, []))[1].append(net)
                if direction == "OUTPUT" and net is not None:
                    self.driver[net] = (name, pin)
        words.take(")")
        words.take(";")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--old", help="netlist of the release before, for the registers added and removed")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    directions, macros = read_lef(arguments.lef)
    new = load(arguments.netlist, directions, macros)
    old = load(arguments.old, directions, macros) if arguments.old else None

    if old:
        new_registers = registers(new)
        old_registers = registers(old)
        added = sorted(set(new_registers) - set(old_registers))
        removed = sorted(set(old_registers) - set(new_registers))
        print(f"registers: {len(old_registers)} before, {len(new_registers)} after")
        for name in added:
            print(f"added {name}")
        for name in removed:
            print(f"removed {name}")

    print(f"{'group':40} {'registers':>9} {'cone cells':>10} {'gates':>5}" + (f" {'before':>8} {'gates':>5}" if old else ""))
    union_new = set()
    union_old = set()
    for label, pattern in GROUPS:
        selected = select(new, pattern)
        if not selected:
            raise Failure(f"group '{label}' matches no register of {arguments.netlist}")
        cells, gates = cone(new, selected)
        union_new |= cells | gates
        line = f"{label:40} {len(selected):9} {len(cells):10} {len(gates):5}"
        if old:
            selected_old = select(old, pattern)
            cells_old, gates_old = cone(old, selected_old)
            union_old |= cells_old | gates_old
            line += f" {len(cells_old):8} {len(gates_old):5}" if selected_old else f" {'-':>8} {'-':>5}"
        print(line)
    print(f"{'all groups, shared cells once':40} {'':9} {len(union_new):10}" + (f" {'':5} {len(union_old):8}" if old else ""))


def load(path, directions, macros):
    netlist = Netlist(path, directions, macros)
    if not registers(netlist):
        raise Failure(f"{path}: no registers")
    return netlist


def base_name(instance):
    return instance.split("$")[0]


def registers(netlist):
    return {base_name(name): name for name, cell in netlist.cells.items()
            if SEQUENTIAL.match(cell) and not CLOCK_GATE.match(cell)}


def select(netlist, pattern):
    return [name for base, name in registers(netlist).items() if re.fullmatch(pattern, base)]


# the cells between the registers' data pins (scan inputs left out) and the
# registers, ports and macros that feed them, and the clock gates that clock these registers alone, with the
# cones of their enables
def cone(netlist, selected):
    cells = set()
    gates = set()
    stack = []
    for name in selected:
        pins = netlist.pins[name]
        if DATA_PIN not in pins:
            raise Failure(f"{netlist.path}: register {name} has no pin {DATA_PIN}")
        stack += pins[DATA_PIN][1]
        for pin in CLOCK_PINS & set(pins):
            gate = clock_gate(netlist, pins[pin][1][0])
            if gate and gate not in gates and clocked(netlist, gate) <= set(selected):
                gates.add(gate)
                stack += netlist.pins[gate][ENABLE_PIN][1]
    while stack:
        net = stack.pop()
        if net is None or net in netlist.inputs:
            continue
        if net not in netlist.driver:
            raise Failure(f"{netlist.path}: net {net} has no driver")
        instance, pin = netlist.driver[net]
        cell = netlist.cells[instance]
        if instance in cells or SEQUENTIAL.match(cell) or instance in netlist.macros:
            continue
        inputs = [net for direction, nets in netlist.pins[instance].values() if direction == "INPUT" for net in nets]
        if not inputs:
            continue
        if cell != "assign":
            cells.add(instance)
        stack += inputs
    return cells, gates


# registers behind a clock gate, through clock buffers and inverters
def clocked(netlist, gate):
    if not hasattr(netlist, "loads"):
        netlist.loads = defaultdict(list)
        for name, pins in netlist.pins.items():
            for pin, (direction, nets) in pins.items():
                if direction == "INPUT":
                    for net in nets:
                        netlist.loads[net].append(name)
    found = set()
    passed = set()
    stack = [net for direction, nets in netlist.pins[gate].values() if direction == "OUTPUT" for net in nets]
    while stack:
        for name in netlist.loads[stack.pop()]:
            cell = netlist.cells[name]
            if SEQUENTIAL.match(cell) and not CLOCK_GATE.match(cell):
                found.add(name)
            elif not SEQUENTIAL.match(cell) and name not in netlist.macros and name not in passed:
                passed.add(name)
                stack += [net for direction, nets in netlist.pins[name].values() if direction == "OUTPUT" for net in nets]
    return found


# clock buffers and inverters are passed, and the first clock gate found is returned
def clock_gate(netlist, net):
    while net is not None and net in netlist.driver:
        instance, pin = netlist.driver[net]
        cell = netlist.cells[instance]
        if CLOCK_GATE.match(cell):
            return instance
        inputs = [nets for direction, nets in netlist.pins[instance].values() if direction == "INPUT"]
        if len(inputs) != 1 or SEQUENTIAL.match(cell) or instance in netlist.macros:
            return None
        net = inputs[0][0]
    return None


if __name__ == "__main__":
    try:
        main()
    except (Failure, ValueError, OSError) as error:
        print(f"cone_count: FAIL {error}", file=sys.stderr)
        sys.exit(1)
