#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py    changed register cones and their layout patch
# ------------------------------------------------------------------

import argparse
import collections
import gzip
import hashlib
import random
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

GENERATOR = "scripts/eco_cones.py"


class Unreadable(Exception):
    pass


# ==================================================================
# Liberty
# ==================================================================

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\b(direction|function|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;\n]*)\s*;|\}')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.kind = "logic"
        self.compiled = {}

    def buffer_input(self, pin):
        function = self.functions.get(pin, "")
        return function if function in self.inputs else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        for match in GROUP.finditer(text):
            if match.group(1):
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell and group in ("ff", "latch", "statetable") and len(stack) == 3:
                    if cell.kind == "logic":
                        cell.kind = "register"
            elif match.group(3):
                if not cell or len(stack) < 2:
                    continue
                key, value = match.group(3), match.group(4).strip().strip('"')
                if key == "clock_gating_integrated_cell":
                    cell.kind = "clock_gate"
                    continue
                if len(stack) != 3 or stack[-1][0] not in ("pin", "bus"):
                    continue
                pin = stack[-1][1]
                if key == "direction":
                    if value == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif value == "output" and pin not in cell.outputs:
                        cell.outputs.append(pin)
                    if stack[-1][0] == "bus":
                        cell.widths[pin] = None
                elif key == "function":
                    cell.functions[pin] = value.replace(" ", "")
            else:
                if stack:
                    group, _ = stack.pop()
                    if group == "cell":
                        cell = None
    for cell in cells.values():
        if cell.widths:
            cell.kind = "macro"
        elif cell.kind == "logic" and any(pin not in cell.functions for pin in cell.outputs):
            cell.kind = "macro"
    if not cells:
        raise Unreadable("no cells in the Liberty files")
    return cells


# A Liberty function as a tree: ("var", pin), ("const", 0 or 1),
# ("not", tree) or (operator, [trees]) for and, or and xor
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise Unreadable(f"unbalanced function {text}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            result = ("var", token)
        else:
            raise Unreadable(f"unparsed function {text}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def chain(operator, inner, symbols):
        terms = [inner()]
        while peek() in symbols or (operator == "and" and peek() not in (None, "+", "|", "^", ")")):
            if peek() in symbols:
                take()
            terms.append(inner())
        return terms[0] if len(terms) == 1 else (operator, terms)

    def conjunction():
        return chain("and", primary, ("*", "&"))

    def exclusive():
        return chain("xor", conjunction, ("^",))

    def disjunction():
        return chain("or", exclusive, ("+", "|"))

    tree = disjunction()
    if position != len(tokens):
        raise Unreadable(f"unparsed function {text}")
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v['{tree[1]}']"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1])})"
    symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + symbol.join(python_text(term) for term in tree[1]) + ")"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} " + " ".join(smt_text(term, names) for term in tree[1]) + ")"


# A Liberty function over words of simulation bits
def compile_function(text):
    return eval(f"lambda v, M: {python_text(parse_function(text))}")


# ==================================================================
# Verilog netlists
# ==================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    """One flat module: bit-level nets, drivers and loads."""

    def __init__(self, path, cells, top):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.ranges = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path, top)
        self.connect()

    def read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        tokens = []
        for match in TOKEN.finditer(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)):
            escaped, word, sized, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif sized is not None:
                tokens.append(("const", sized))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        found = False
        while self.position < len(tokens):
            if tokens[self.position] == ("id", "module"):
                self.position += 1
                name = self.take()[1]
                if name == top:
                    found = True
                    self.module()
                    break
                self.skip_to("endmodule")
            else:
                self.position += 1
        del self.tokens
        if not found:
            raise Unreadable(f"{path}: no module {top}")

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_to(self, word):
        while self.tokens[self.position] != ("id", word):
            self.position += 1
        self.position += 1

    def expect(self, symbol):
        token = self.take()
        if token != ("sym", symbol):
            raise Unreadable(f"{self.path}: expected '{symbol}', found '{token[1]}'")

    def range(self):
        if self.peek() != ("sym", "["):
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of a connection, the most significant first."""
        token = self.take()
        if token == ("sym", "{"):
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == ("sym", "}"):
                    return bits
                if token != ("sym", ","):
                    raise Unreadable(f"{self.path}: bad concatenation")
        if token[0] == "const":
            width, value = token[1].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if token[0] != "id":
            raise Unreadable(f"{self.path}: unexpected '{token[1]}' in a connection")
        name = token[1]
        if self.peek() == ("sym", "["):
            self.take()
            high = int(self.take()[1])
            if self.peek() == ("sym", ":"):
                self.take()
                low = int(self.take()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def module(self):
        self.skip_to_symbol(";")
        while True:
            token = self.take()
            if token == ("id", "endmodule"):
                return
            word = token[1]
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take()[1]
                    if span:
                        self.ranges[name] = span
                    if word != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = word
                    if self.take() == ("sym", ";"):
                        break
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    name = f"assign {target}"
                    self.instances[name] = ("<assign>", {"A": [source], "Y": [target]})
            else:
                master = word
                name = self.take()[1]
                pins = {}
                self.expect("(")
                while self.peek() != ("sym", ")"):
                    self.expect(".")
                    pin = self.take()[1]
                    self.expect("(")
                    pins[pin] = self.expression() if self.peek() != ("sym", ")") else []
                    self.expect(")")
                    if self.peek() == ("sym", ","):
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (master, pins)

    def skip_to_symbol(self, symbol):
        while self.take() != ("sym", symbol):
            pass

    def connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            elif direction == "output":
                self.loads[port].append(("<port>", port))
        resolved = {}
        for name, (master, pins) in self.instances.items():
            if master == "<assign>":
                cell = None
            elif master in self.cells:
                cell = self.cells[master]
            else:
                raise Unreadable(f"{self.path}: no Liberty cell {master} for {name}")
            bitpins = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and (cell is None or pin not in cell.widths):
                    bitpins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        bitpins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            resolved[name] = (master, bitpins)
            for pin, net in bitpins.items():
                base = pin.split("[")[0]
                output = base == "Y" if cell is None else base in cell.outputs
                if output:
                    if net in self.driver:
                        raise Unreadable(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.instances = resolved

    def kind(self, name):
        master = self.instances[name][0]
        return "buffer" if master == "<assign>" else self.cells[master].kind


# ==================================================================
# Structure and function of nets
# ==================================================================

class Keys:
    """Structural keys shared by all netlists, buffers seen through."""

    def __init__(self):
        self.table = {}
        self.items = []

    def intern(self, item):
        key = self.table.get(item)
        if key is None:
            key = self.table[item] = len(self.items)
            self.items.append(item)
        return key

    def kind(self, key):
        return self.items[key][0]

    def of(self, netlist, memo, net):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            key = self.intern(("const", net[-1]))
        elif net not in netlist.driver:
            key = self.intern(("open", net))
        else:
            name, pin = netlist.driver[net]
            if name == "<port>":
                key = self.intern(("port", pin))
            else:
                master, pins = netlist.instances[name]
                if master == "<assign>":
                    key = self.of(netlist, memo, pins["A"])
                else:
                    cell = netlist.cells[master]
                    if cell.kind != "logic":
                        key = self.intern(("boundary", name, pin))
                    else:
                        function = cell.functions[pin]
                        through = cell.buffer_input(pin)
                        if through:
                            key = self.of(netlist, memo, pins.get(through, "<unconnected>"))
                        elif function in ("0", "1"):
                            key = self.intern(("const", function))
                        else:
                            inputs = tuple((input_pin, self.of(netlist, memo, pins.get(input_pin, "<unconnected>")))
                                           for input_pin in sorted(cell.inputs) if input_pin in function_pins(function))
                            key = self.intern(("gate", function, inputs))
        memo[net] = key
        return key


def function_pins(function):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))


class Simulator:
    """Random words on the boundary, the same on both netlists."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.boundary = {}

    def word(self, label):
        if label not in self.boundary:
            digest = hashlib.blake2b(f"{self.seed}:{label}".encode(), digest_size=16).digest()
            self.boundary[label] = random.Random(digest).getrandbits(self.width)
        return self.boundary[label]

    def of(self, netlist, memo, net):
        if net in memo:
            return memo[net]
        if net == "1'b0":
            value = 0
        elif net == "1'b1":
            value = self.mask
        elif net not in netlist.driver:
            value = self.word(f"open {net}")
        else:
            name, pin = netlist.driver[net]
            if name == "<port>":
                value = self.word(f"port {pin}")
            else:
                master, pins = netlist.instances[name]
                if master == "<assign>":
                    value = self.of(netlist, memo, pins["A"])
                else:
                    cell = netlist.cells[master]
                    if cell.kind != "logic":
                        value = self.word(f"boundary {name} {pin}")
                    else:
                        if pin not in cell.compiled:
                            cell.compiled[pin] = compile_function(cell.functions[pin])
                        used = function_pins(cell.functions[pin])
                        values = {input_pin: self.of(netlist, memo, pins.get(input_pin, "<unconnected>"))
                                  for input_pin in cell.inputs if input_pin in used}
                        value = cell.compiled[pin](values, self.mask)
        memo[net] = value
        return value


class Prover:
    """Equality of two nets over the shared boundary, proved by z3."""

    def __init__(self, command, timeout):
        self.command = command
        self.timeout = timeout
        self.calls = 0
        self.proved = 0

    def cone(self, netlist, net, tag, lines, declared):
        memo = {}

        def boundary(label):
            symbol = f"|b:{label}|"
            if symbol not in declared:
                declared.add(symbol)
                lines.append(f"(declare-const {symbol} Bool)")
            return symbol

        def visit(net):
            if net in memo:
                return memo[net]
            if net in ("1'b0", "1'b1"):
                term = "true" if net == "1'b1" else "false"
            elif net not in netlist.driver:
                term = boundary(f"open {net}")
            else:
                name, pin = netlist.driver[net]
                if name == "<port>":
                    term = boundary(f"port {pin}")
                else:
                    master, pins = netlist.instances[name]
                    if master == "<assign>":
                        term = visit(pins["A"])
                    elif netlist.cells[master].kind != "logic":
                        term = boundary(f"boundary {name} {pin}")
                    else:
                        cell = netlist.cells[master]
                        tree = parse_function(cell.functions[pin])
                        names = {input_pin: visit(pins.get(input_pin, "<unconnected>"))
                                 for input_pin in function_pins(cell.functions[pin])}
                        term = f"|{tag}:{net}|"
                        lines.append(f"(define-fun {term} () Bool {smt_text(tree, names)})")
            memo[net] = term
            return term

        return visit(net)

    def equal(self, first, first_net, second, second_net):
        self.calls += 1
        lines, declared = [], set()
        left = self.cone(first, first_net, "a", lines, declared)
        right = self.cone(second, second_net, "b", lines, declared)
        lines.append(f"(assert (distinct {left} {right}))")
        lines.append("(check-sat)")
        try:
            result = subprocess.run([self.command, "-smt2", "-in", f"-T:{self.timeout}"], input="\n".join(lines),
                                    capture_output=True, text=True, timeout=self.timeout + 30)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"{self.command} did not run: {error}")
        answer = result.stdout.strip().split("\n")[0] if result.stdout else ""
        if answer not in ("sat", "unsat", "unknown", "timeout"):
            raise Unreadable(f"{self.command} answered '{answer}' {result.stderr.strip()[:200]}")
        if answer == "unsat":
            self.proved += 1
            return True
        return False


# ==================================================================
# Endpoints
# ==================================================================

# Data pin of a register or the enable of a clock gate
ENDPOINT_PINS = ("D", "ENA")


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if master == "<assign>":
            continue
        kind = netlist.cells[master].kind
        if kind not in ("register", "clock_gate"):
            continue
        for pin in ENDPOINT_PINS:
            if pin in pins:
                found[name] = (master, pin, pins[pin])
    return found


def compare(before, after, layout, keys, simulator):
    """Endpoints whose next-state function differs, and the counts."""
    old = endpoints(before)
    new = endpoints(after)
    placed = endpoints(layout)
    problems = []
    resized = 0
    for name in sorted(set(old) ^ set(new)):
        problems.append(f"endpoint {name} is in only one synthesized netlist")
    for name in sorted(set(old) & set(new)):
        if before.kind(name) != after.kind(name):
            problems.append(f"endpoint {name} is {old[name][0]} before and {new[name][0]} after")
        elif old[name][0] != new[name][0]:
            resized += 1
        if name not in placed:
            problems.append(f"endpoint {name} is not in the layout")
        elif layout.kind(name) != after.kind(name):
            problems.append(f"endpoint {name} is {placed[name][0]} in the layout, {new[name][0]} after")

    memo_before, memo_after = {}, {}
    sim_before, sim_after = {}, {}
    same_structure, same_function, changed = 0, 0, []
    for name in sorted(set(old) & set(new)):
        pin = new[name][1]
        if keys.of(before, memo_before, old[name][2]) == keys.of(after, memo_after, new[name][2]):
            same_structure += 1
        elif simulator.of(before, sim_before, old[name][2]) == simulator.of(after, sim_after, new[name][2]):
            same_function += 1
        else:
            changed.append((name, pin))

    # A register keeps its clock gate, or the patch would reach the tree
    for name in sorted(set(old) & set(new)):
        master, pins_old = before.instances[name]
        pins_new = after.instances[name][1]
        clock_old = clock_source(before, pins_old.get("CLK"))
        clock_new = clock_source(after, pins_new.get("CLK"))
        if clock_old != clock_new:
            problems.append(f"endpoint {name} is clocked by {clock_old} before and {clock_new} after")
    found = len(set(old) & set(new) & set(placed))
    return changed, same_structure, same_function, resized, found, problems


def clock_source(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        if name == "<port>":
            return pin
        master, pins = netlist.instances[name]
        if master != "<assign>" and netlist.cells[master].kind == "clock_gate":
            return name
        through = "A" if master == "<assign>" else netlist.cells[master].buffer_input(pin)
        if not through:
            return name
        net = pins[through]
    return net


# ==================================================================
# Patch
# ==================================================================

def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


class Patch:
    def __init__(self, after, layout, keys, simulator, prover, prefix, ties):
        self.after = after
        self.layout = layout
        self.keys = keys
        self.simulator = simulator
        self.prover = prover
        self.prefix = prefix
        self.ties = ties
        self.memo_after = {}
        self.memo_layout = {}
        self.words_after = {}
        self.words_layout = {}
        self.cells = {}
        self.nets = set()
        self.pins = []
        self.reused = {}
        self.by_structure = 0
        self.by_function = 0
        self.mapped = {}
        self.names = set()
        self.best, self.best_words = self.layout_nets()

    def layout_nets(self):
        """The preferred layout net of each structure and of each word of
        simulated values: a gate's own output, a port's input buffer,
        then a buffer behind either."""
        best, words = {}, {}
        for net in self.layout.driver:
            rank = (self.rank(net), net)
            key = self.keys.of(self.layout, self.memo_layout, net)
            if key not in best or rank < best[key]:
                best[key] = rank
            word = self.simulator.of(self.layout, self.words_layout, net)
            if word not in words or rank < words[word]:
                words[word] = rank
        return ({key: rank[1] for key, rank in best.items()},
                {word: rank[1] for word, rank in words.items()})

    def rank(self, net):
        name, pin = self.layout.driver[net]
        if name == "<port>":
            return 4
        master, pins = self.layout.instances[name]
        if master == "<assign>":
            return 3
        through = self.layout.cells[master].buffer_input(pin)
        if not through:
            return 0
        source = pins.get(through)
        if source in self.layout.driver and self.layout.driver[source][0] == "<port>":
            return 1
        return 2

    def unique(self, name):
        candidate = name
        count = 1
        while candidate in self.names:
            count += 1
            candidate = f"{name}_{count}"
        self.names.add(candidate)
        return candidate

    def tie(self, value):
        name = self.unique(f"{self.prefix}tie{value}")
        master, pin = self.ties[value]
        net = self.unique(f"{self.prefix}tie{value}_net")
        self.cells[name] = master
        self.nets.add(net)
        self.pins.append((name, pin, net))
        return net

    def net(self, net):
        """Layout net for a net of the new netlist, copying its driver
        when the layout has no net of the same structure."""
        if net in self.mapped:
            return self.mapped[net]
        key = self.keys.of(self.after, self.memo_after, net)
        if key in self.best and self.keys.kind(key) != "const":
            result = self.best[key]
            self.reused[result] = self.reused.get(result, 0) + 1
            self.by_structure += 1
        elif self.same_function(net):
            result = self.best_words[self.simulator.of(self.after, self.words_after, net)]
            self.reused[result] = self.reused.get(result, 0) + 1
            self.by_function += 1
        elif net in ("1'b0", "1'b1"):
            result = self.tie(net[-1])
        elif net not in self.after.driver:
            raise Unreadable(f"net {net} of the new netlist has no driver")
        else:
            name, pin = self.after.driver[net]
            if name == "<port>" or self.after.kind(name) not in ("logic", "buffer"):
                raise Unreadable(f"boundary {name}/{pin} of the new netlist is not in the layout")
            master, pins = self.after.instances[name]
            copy = self.cells_copy(name, master)
            result = self.unique(f"{self.prefix}{plain(net)}")
            self.nets.add(result)
            self.mapped[net] = result
            cell = self.after.cells.get(master)
            inputs = ["A"] if master == "<assign>" else cell.inputs
            for input_pin in inputs:
                if input_pin in pins:
                    self.pins.append((copy, input_pin, self.net(pins[input_pin])))
            self.pins.append((copy, pin, result))
        self.mapped[net] = result
        return result

    def same_function(self, net):
        """A layout net whose simulated values match, proved equal; constant
        words are left to tie cells of the patch's own."""
        if net in ("1'b0", "1'b1") or net not in self.after.driver:
            return False
        word = self.simulator.of(self.after, self.words_after, net)
        if word in (0, self.simulator.mask) or word not in self.best_words:
            return False
        return self.prover.equal(self.after, net, self.layout, self.best_words[word])

    def cells_copy(self, name, master):
        if master == "<assign>":
            raise Unreadable(f"assignment {name} in the new netlist's cone")
        copy = self.unique(f"{self.prefix}{plain(name)}")
        self.cells[copy] = master
        return copy


def old_cone(layout, net, seen):
    """Logic cells of the layout in the fan-in of a net, up to registers,
    clock gates, memories and ports."""
    stack = [net]
    while stack:
        net = stack.pop()
        if net not in layout.driver:
            continue
        name, pin = layout.driver[net]
        if name == "<port>" or name in seen:
            continue
        master, pins = layout.instances[name]
        if master != "<assign>" and layout.cells[master].kind != "logic":
            continue
        seen.add(name)
        stack.extend(pins.get(input_pin) for input_pin in
                     (["A"] if master == "<assign>" else layout.cells[master].inputs) if input_pin in pins)
    return seen


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Changed register cones and their layout patch")
    parser.add_argument("--before", required=True, help="netlist synthesized from the old RTL")
    parser.add_argument("--after", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed design to patch")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and memories")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco_b1_", help="start of new cell and net names")
    parser.add_argument("--tie-low", nargs=2, required=True, metavar=("MASTER", "PIN"))
    parser.add_argument("--tie-high", nargs=2, required=True, metavar=("MASTER", "PIN"))
    parser.add_argument("--vectors", type=int, default=8192, help="random words of boundary values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3", help="SMT solver that proves reused nets equal")
    parser.add_argument("--solver-seconds", type=int, default=60)
    parser.add_argument("--patch", required=True, help="patch file for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        before = Netlist(args.before, cells, args.top)
        after = Netlist(args.after, cells, args.top)
        layout = Netlist(args.layout, cells, args.top)
    except (OSError, Unreadable) as error:
        print(f"eco_cones: FAIL, {error}")
        return 1

    keys = Keys()
    simulator = Simulator(args.vectors, args.seed)
    changed, same_structure, same_function, resized, found, problems = compare(before, after, layout, keys, simulator)

    lines = [f"# generated-by: {GENERATOR}"]
    report = [f"Cones of {args.after} against {args.before}, patched into {args.layout}", ""]
    report.append(f"{'endpoints compared':<36} {same_structure + same_function + len(changed):>8}")
    report.append(f"{'same structure':<36} {same_structure:>8}")
    report.append(f"{'same function, new structure':<36} {same_function:>8}  ({args.vectors} random words)")
    report.append(f"{'changed':<36} {len(changed):>8}")
    report.append(f"{'another size in the new netlist':<36} {resized:>8}  (the layout keeps its own)")
    report.append(f"{'found by name in the layout':<36} {found:>8}  (registers and clock gates of both netlists)")
    report.append("")
    if problems:
        for problem in problems:
            report.append(f"FAIL  {problem}")
        print("\n".join(report))
        return 1
    if not changed:
        report.append("FAIL  no endpoint changed")
        print("\n".join(report))
        return 1

    try:
        prover = Prover(args.solver, args.solver_seconds)
        patch = Patch(after, layout, keys, simulator, prover, args.prefix,
                      {"0": tuple(args.tie_low), "1": tuple(args.tie_high)})
        roots = []
        for name, pin in changed:
            roots.append((name, pin, patch.net(after.instances[name][1][pin])))
    except Unreadable as error:
        print(f"eco_cones: FAIL, {error}")
        return 1

    cone = set()
    old_nets = {}
    for name, pin in changed:
        old_nets[name] = layout.instances[name][1][pin]
        old_cone(layout, old_nets[name], cone)

    report.append("Changed endpoints")
    report.append(f"  {'endpoint':<44} {'pin':<4} {'new net':<40} old net")
    for name, pin, net in roots:
        report.append(f"  {name:<44} {pin:<4} {net:<40} {old_nets[name]}")
    report.append("")
    masters = collections.Counter(patch.cells.values())
    report.append(f"{'cells copied from the new netlist':<36} {len(patch.cells):>8}")
    for master, count in sorted(masters.items()):
        report.append(f"  {master:<34} {count:>8}")
    report.append(f"{'layout nets reused as inputs':<36} {len(patch.reused):>8}")
    report.append(f"  {'of the same structure':<34} {patch.by_structure:>8}")
    report.append(f"  {'of the same function, proved':<34} {patch.by_function:>8}  "
                  f"({prover.proved} of {prover.calls} proofs by {args.solver})")
    report.append(f"{'old cone cells in the layout':<36} {len(cone):>8}")

    for name, master in sorted(patch.cells.items()):
        lines.append(f"cell {name} {master}")
    for net in sorted(patch.nets):
        lines.append(f"net {net}")
    for cell, pin, net in patch.pins:
        lines.append(f"pin {cell} {pin} {net}")
    for name, pin, net in roots:
        lines.append(f"endpoint {name} {pin} {net}")
    for name in sorted(cone):
        lines.append(f"old {name}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"# generated-by: {GENERATOR}\n" + "\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
