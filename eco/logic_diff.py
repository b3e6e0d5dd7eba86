#!/usr/bin/env python3
"""Logic difference of two synthesized netlists, register by register."""

import argparse
import gzip
import hashlib
import random
import re
import sys
import time

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ROUNDS = 8


def progress(message):
    print(f"logic_diff: {message}", flush=True)


def fail(message):
    print(f"logic_diff: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


class Function:
    """A Liberty function, as a tree of ('var', pin), ('const', bit), ('not', x) and ('and' | 'or' | 'xor', x, y)."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = [token for token in self.TOKEN.findall(text) if any(part.strip() for part in token)]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.pins = sorted(self.names(self.tree))
        self.evaluate = eval(f"lambda v, M: {self.python(self.tree)}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("", "", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek()[2] in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            name, const, symbol = self.peek()
            if symbol in ("*", "&"):
                self.take()
            elif not (name or const or symbol in ("(", "!")):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek()[2] == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek()[2] == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek()[2] == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        name, const, symbol = self.take()
        if name:
            return ("var", name)
        if const:
            return ("const", int(const))
        if symbol == "(":
            node = self.parse_or()
            if self.take()[2] != ")":
                raise ValueError(f"unbalanced parentheses in {self.text!r}")
            return node
        raise ValueError(f"cannot read function {self.text!r}")

    @classmethod
    def names(cls, node):
        if node[0] == "var":
            return {node[1]}
        return set().union(*(cls.names(child) for child in node[1:] if isinstance(child, tuple)))

    def python(self, node):
        kind = node[0]
        if kind == "var":
            return f"v[{self.pins.index(node[1])}]"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"(M ^ {self.python(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.python(node[1])} {operator} {self.python(node[2])})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(\w+)\s*\(([^()]*)\)\s*\{"
    r"|(\{)|(\})"
    r"|\b(direction|function)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;",
    re.S,
)


def read_liberty(paths, wanted):
    """Pin directions and output functions of the wanted cells. Cells with a flip-flop, latch or state
    table, and cells without functions (macros), are sequential: their outputs start cones."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, open_brace, close_brace, attribute, value = match.groups()
            if group:
                stack.append(group)
                argument = argument.strip().strip('"')
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument) if argument in wanted and argument not in cells else None
                elif cell and len(stack) == 3 and group in ("pin", "bus"):
                    pin = argument
                elif cell and len(stack) == 3 and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.sequential = True
            elif open_brace:
                stack.append("")
            elif close_brace:
                closed = stack.pop() if stack else None
                if closed == "cell" and len(stack) == 1 and cell:
                    if cell.sequential or not cell.functions:
                        cell.sequential = True
                        cell.functions = {}
                    cells[cell.name] = cell
                    cell = None
                elif closed in ("pin", "bus") and len(stack) == 2:
                    pin = None
            elif attribute and cell and pin and len(stack) == 3:
                value = value.strip().strip('"')
                if attribute == "direction":
                    cell.directions[pin] = value
                elif value:
                    cell.functions[pin] = Function(value)
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty view of {', '.join(missing[:5])}")
    return cells


VERILOG_TOKEN = re.compile(
    r"\\(\S+)"
    r"|(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\S)",
    re.S,
)


class Netlist:
    """A flat netlist of cells, bit by bit, as synthesis writes it."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        with open(path) as handle:
            self.tokens = self.tokenize(handle.read())
        self.position = 0
        self.parse()
        del self.tokens

    @staticmethod
    def tokenize(text):
        tokens = []
        for escaped, size, base, digits, name, number, symbol in VERILOG_TOKEN.findall(text):
            if escaped or name:
                tokens.append(("id", escaped or name))
            elif base:
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
                tokens.append(("const", [f"$const{(value >> bit) & 1}" for bit in reversed(range(int(size)))]))
            elif number:
                tokens.append(("number", int(number)))
            elif symbol:
                tokens.append(("symbol", symbol))
        return tokens

    def peek(self):
        return self.tokens[self.position][1]

    def take(self, expected=None):
        kind, word = self.tokens[self.position]
        self.position += 1
        if expected is not None and word != expected:
            fail(f"{self.path}: expected {expected!r}, found {word!r}")
        return word

    def parse(self):
        while self.take() != "module":
            pass
        self.take()
        while self.take() != ";":
            pass
        while True:
            kind = self.tokens[self.position][0]
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    fail(f"{self.path}: an assignment of unequal widths")
                for left, right in zip(target, source):
                    self.instances[f"$assign{len(self.instances)}"] = ("$assign", {"A": right, "Y": left})
            elif kind == "id":
                self.instance(word)
            else:
                fail(f"{self.path}: cannot read {word!r}")

    def declaration(self, direction):
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = self.take()
            self.take(":")
            bounds = (msb, self.take())
            self.take("]")
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if direction == "input":
                self.inputs += self.bits(name)
            elif direction == "output":
                self.outputs += self.bits(name)
            if self.take() == ";":
                return

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, word = self.tokens[self.position]
        self.position += 1
        if kind == "const":
            return word
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind != "id":
            fail(f"{self.path}: cannot read an expression at {word!r}")
        if self.peek() != "[":
            return self.bits(word)
        self.take()
        msb = self.take()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.take()
        self.take("]")
        return self.bits(word, msb, lsb)

    def instance(self, cell):
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            for offset, bit in enumerate(bits if len(bits) > 1 else []):
                connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, connections)


class Design:
    """The logic between leaves (input ports and outputs of registers and macros) and end points
    (inputs of registers and macros, and output ports)."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.driver = {}
        self.gates = {}
        self.endpoints = {}
        self.leaves = {}
        for port in netlist.inputs:
            self.drive(port, None)
            self.leaves[port] = f"port:{port}"
        for name, (cell_name, connections) in netlist.instances.items():
            if cell_name == "$assign":
                self.gates[name] = (None, connections)
                self.drive(connections["Y"], name)
                continue
            cell = cells[cell_name]
            for pin, net in connections.items():
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction is None:
                    fail(f"{netlist.path}: {cell_name} has no pin {pin}")
                if direction == "input" and cell.sequential:
                    self.endpoints[f"{name}/{pin}"] = net
                elif direction != "input" and cell.sequential:
                    self.drive(net, None)
                    self.leaves[net] = f"{name}/{pin}"
                elif direction != "input":
                    self.drive(net, name)
            if not cell.sequential:
                self.gates[name] = (cell, connections)
        for port in netlist.outputs:
            self.endpoints[f"port:{port}"] = port
        self.order = self.sort()

    def drive(self, net, gate):
        if net.startswith("$const") or net in self.driver:
            fail(f"{self.netlist.path}: net {net} has several drivers")
        self.driver[net] = gate

    def inputs_of(self, gate):
        cell, connections = self.gates[gate]
        if cell is None:
            return [connections["A"]]
        return [connections[pin] for pin in cell.inputs if pin in connections]

    def sort(self):
        """Gates in an order where each comes after the gates that drive it."""
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            state[start] = "open"
            stack = [(start, iter(self.inputs_of(start)))]
            while stack:
                gate, pending = stack[-1]
                for net in pending:
                    upstream = self.driver.get(net)
                    if upstream is None:
                        continue
                    if state.get(upstream) == "open":
                        fail(f"{self.netlist.path}: a combinational loop runs through {upstream}")
                    if upstream not in state:
                        state[upstream] = "open"
                        stack.append((upstream, iter(self.inputs_of(upstream))))
                        break
                else:
                    stack.pop()
                    state[gate] = "done"
                    order.append(gate)
        return order

    def leaf(self, net):
        """The leaf that a net is, or None for a net that a gate drives."""
        if net.startswith("$const"):
            return net
        if net not in self.driver:
            return f"undriven:{net}"
        return self.leaves.get(net)

    def propagate(self, leaf_value, gate_value):
        """Values of every net, from a value for each leaf and a rule for each gate output."""
        values = {"$const0": leaf_value("$const0"), "$const1": leaf_value("$const1")}
        for net, key in self.leaves.items():
            values[net] = leaf_value(key)

        def value(net):
            if net not in values:
                values[net] = leaf_value(f"undriven:{net}")
            return values[net]
        for gate in self.order:
            cell, connections = self.gates[gate]
            if cell is None:
                values[connections["Y"]] = value(connections["A"])
                continue
            for pin, function in cell.functions.items():
                if pin in connections:
                    values[connections[pin]] = gate_value(cell, pin, function,
                                                          [value(connections.get(name, "$const0")) for name in function.pins])
        return {key: value(net) for key, net in self.endpoints.items()}

    def cone(self, net):
        """Gates between a net and its leaves, each once, every gate after those that drive it."""
        found = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            gate = self.driver.get(current)
            if gate is None:
                continue
            if expanded:
                if gate not in seen:
                    seen.add(gate)
                    found.append(gate)
            elif gate not in seen:
                stack.append((current, True))
                stack += [(upstream, False) for upstream in self.inputs_of(gate)]
        return found

    def cone_leaves(self, net):
        nets = {net} | {upstream for gate in self.cone(net) for upstream in self.inputs_of(gate)}
        return {current: self.leaf(current) for current in nets if self.leaf(current) is not None}


def leaf_words(seed):
    """Random words for each leaf, equal in both designs. In a quarter of the bit lanes all the bits of a
    bus lean to 0, and in another quarter to 1, so that comparisons of whole buses come true too."""
    cache = {}

    def generator(text):
        return random.Random(hashlib.sha256(f"{seed}:{text}".encode()).digest())

    def word(key):
        if key == "$const1":
            return MASK
        if key == "$const0" or key.startswith("undriven:"):
            return 0
        if key not in cache:
            bus = generator(re.sub(r"\[\d+\]|\$_\w+", "", key))
            lanes, side = bus.getrandbits(WIDTH), bus.getrandbits(WIDTH)
            bits = generator(key)
            low = high = bits.getrandbits(WIDTH)
            for _ in range(6):
                low &= bits.getrandbits(WIDTH)
                high |= bits.getrandbits(WIDTH)
            cache[key] = (bits.getrandbits(WIDTH) & ~lanes | low & lanes & ~side | high & lanes & side) & MASK
        return cache[key]
    return word


def database_name(name):
    """An instance name as the layout database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def word(text):
    """A Tcl word that reads back as the text."""
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if re.search(r"[{}]|\\$", text):
        fail(f"the name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--before", required=True, help="netlist of the released RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="logic to implement, for the layout script")
    parser.add_argument("--check", help="names that the equivalence check finds changed, one a line")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()
    start = time.time()

    # Read both netlists and the cells that they use
    netlists = {}
    for side in ("before", "after"):
        progress(f"reading {getattr(arguments, side)}")
        netlists[side] = Netlist(getattr(arguments, side))
    wanted = {cell for netlist in netlists.values() for cell, _ in netlist.instances.values() if cell != "$assign"}
    progress(f"reading {len(arguments.lib)} Liberty files for {len(wanted)} cells")
    cells = read_liberty(arguments.lib, wanted)
    before = Design(netlists["before"], cells)
    after = Design(netlists["after"], cells)
    if sorted(before.netlist.inputs) != sorted(after.netlist.inputs) or \
            sorted(before.netlist.outputs) != sorted(after.netlist.outputs):
        fail("the ports differ")
    progress(f"{len(before.gates)} and {len(after.gates)} gates, {len(before.endpoints)} and "
             f"{len(after.endpoints)} end points")

    # Registers and macros added or removed
    def sequential(design):
        return {key.split("/")[0] for key in design.endpoints if not key.startswith("port:")}
    added = sorted(sequential(after) - sequential(before))
    removed = sorted(sequential(before) - sequential(after))
    for name in sequential(before) & sequential(after):
        old_cell = cells[before.netlist.instances[name][0]]
        new_cell = cells[after.netlist.instances[name][0]]
        if old_cell.directions != new_cell.directions:
            fail(f"{name} changes from {old_cell.name} to {new_cell.name}, whose pins differ")
    common = sorted(set(before.endpoints) & set(after.endpoints))

    # Simulate both designs on the same leaf words
    changed = set()
    for round_number in range(ROUNDS):
        words = leaf_words(f"{arguments.seed}:{round_number}")

        def simulate(cell, pin, function, inputs):
            return function.evaluate(inputs, MASK)
        old = before.propagate(words, simulate)
        new = after.propagate(words, simulate)
        changed |= {key for key in common if old[key] != new[key]}
    progress(f"random simulation: {len(changed)} end points differ in {ROUNDS * WIDTH} patterns")

    # Hold the result to the equivalence check's list of differing points
    if arguments.check:
        with open(arguments.check) as handle:
            checked = {line.strip() for line in handle if line.strip()}
        found = {key[5:] if key.startswith("port:") else key.split("/")[0] for key in changed}
        for name in sorted(checked - found):
            progress(f"the equivalence check finds {name} changed, the simulation does not")
        for name in sorted(found - checked):
            progress(f"the simulation finds {name} changed, the equivalence check does not")
        if checked != found:
            fail(f"the simulation and the equivalence check disagree, see {arguments.check}")
        progress(f"the equivalence check agrees: {len(checked)} points differ")

    # Collect the new cones of the changed end points and of the added registers
    sinks = sorted(changed) + sorted(key for key in after.endpoints if key.split("/")[0] in added)
    gates = []
    leaves = {}
    for key in sinks:
        net = after.endpoints[key]
        gates += [gate for gate in after.cone(net) if gate not in gates]
        leaves.update(after.cone_leaves(net))

    # Write them for the layout script
    lines = [f"# logic of {arguments.after} that differs from {arguments.before}"]
    for net, key in sorted(leaves.items()):
        if key.startswith("undriven:") or key.startswith("$const"):
            fail(f"a new cone reads {key} on {net}")
        if key.startswith("port:"):
            lines.append(f"leaf {word(net)} port {word(key[5:])}")
        else:
            name, pin = key.split("/", 1)
            kind = "new" if name in added else "pin"
            lines.append(f"leaf {word(net)} {kind} {word(database_name(name))} {word(pin)}")
    for name in added:
        lines.append(f"register {word(database_name(name))} {after.netlist.instances[name][0]}")
    for gate in gates:
        cell, connections = after.gates[gate]
        if cell is None:
            fail(f"a new cone holds an assignment to {connections['Y']}")
        pins = " ".join(f"{pin} {word(net)}" for pin, net in connections.items())
        lines.append(f"cell {word(gate)} {cell.name} {{{pins}}}")
    for key in sinks:
        if key.startswith("port:"):
            lines.append(f"sink port {word(key[5:])} {word(after.endpoints[key])}")
        else:
            name, pin = key.split("/", 1)
            lines.append(f"sink pin {word(database_name(name))} {word(pin)} {word(after.endpoints[key])}")
    for name in removed:
        lines.append(f"remove {word(database_name(name))}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Summary
    registers = sorted({key.split("/")[0] for key in changed if not key.startswith("port:")})
    print(f"logic_diff: {len(registers)} registers changed, {len(added)} added, {len(removed)} removed")
    for key in sinks:
        print(f"logic_diff:   {key:<60} {len(after.cone(after.endpoints[key])):5d} cells in its new cone")
    for name in removed:
        print(f"logic_diff:   {name:<60} removed")
    print(f"logic_diff: {len(gates)} cells in the new cones, {len(leaves)} leaves, written to {arguments.out}")
    progress(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
