#!/usr/bin/env python3
import argparse
import collections
import hashlib
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SUPPORT_BITS = 256
# fewest patterns in which a net taken by resubstitution must agree with the new logic
CARE_PATTERNS = WIDTH // 16
SEQUENTIAL = ("flop", "latch")
LEAVES = ("flop", "latch", "macro", "clock_gate")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# liberty

class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    root = Group("root", [])
    stack = [root]
    position, count = 0, len(tokens)
    while position < count:
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < count else ""
        if token == "}":
            stack.pop()
            position += 1
        elif token in (";", ","):
            position += 1
        elif following == ":":
            # a simple attribute holds one value, and some views leave out its semicolon
            stack[-1].attrs[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, args)
        else:
            position += 1
    return root


def compile_function(expression, pins):
    """A Liberty function as a Python function of the pin words v and the all-ones word M."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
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
            return f"(M ^ {primary()})"
        if token == "(":
            result = f"({disjunction()})"
            if take() != ")":
                raise ValueError(expression)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in pins:
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"{expression}: {token}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = disjunction()
    if position != len(tokens):
        raise ValueError(expression)
    return eval(f"lambda v, M: {body}")


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.compiled = {}
        self.kind = "comb"

    def base(self):
        return re.sub(r"_\d+$", "", self.name)


def read_library(paths):
    masters = {}
    for path in paths:
        for library in parse_liberty(open(path).read()).groups:
            for cell in library.groups:
                if cell.kind != "cell":
                    continue
                master = Master(cell.args[0])
                for group in cell.groups:
                    if group.kind not in ("pin", "bus"):
                        continue
                    name = group.args[0].split("[", 1)[0]
                    direction = group.attrs.get("direction", "")
                    for inner in group.groups:
                        direction = direction or inner.attrs.get("direction", "")
                    if direction not in ("input", "output") or name in master.inputs + master.outputs:
                        continue
                    (master.inputs if direction == "input" else master.outputs).append(name)
                    if group.attrs.get("clock") == "true":
                        master.clocks.add(name)
                    if "function" in group.attrs:
                        master.functions[name] = group.attrs["function"]
                kinds = {group.kind for group in cell.groups}
                if cell.attrs.get("clock_gating_integrated_cell"):
                    master.kind = "clock_gate"
                elif "ff" in kinds:
                    master.kind = "flop"
                elif "latch" in kinds:
                    master.kind = "latch"
                elif not master.functions:
                    master.kind = "macro" if master.outputs else "physical"
                else:
                    for pin, function in master.functions.items():
                        master.compiled[pin] = compile_function(function, set(master.inputs))
                    if set(master.functions.values()) <= {"0", "1"}:
                        master.kind = "tie"
                    elif len(master.inputs) == 1 and master.functions.get(master.outputs[0]) == master.inputs[0]:
                        master.kind = "buffer"
                masters[master.name] = master
    return masters


# netlists

def db_name(word):
    """A Verilog name as the database spells it."""
    if word.startswith("\\"):
        return word[1:].replace("[", "\\[").replace("]", "\\]")
    return word


def base_pin(pin):
    return pin.split("[", 1)[0]


def register_key(name):
    """Registers pair by name without the suffix that tells the inferred flop type."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


class Design:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.pins = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def index(self, masters):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, net in self.inputs.items():
            self.drivers[net] = (None, port)
        for name, pins in self.pins.items():
            master = masters[self.cells[name]]
            for pin, net in pins.items():
                if base_pin(pin) in master.outputs:
                    if net in self.drivers:
                        fail(f"{self.label}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.outputs.items():
            self.loads[net].append((None, port))

    def registers(self, masters):
        found = {}
        for name, master in self.cells.items():
            if masters[master].kind in SEQUENTIAL:
                key = register_key(name)
                if key in found:
                    fail(f"{self.label}: registers {found[key]} and {name} share a name")
                found[key] = name
        return found


def read_verilog(path, label):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[\[\]:(){},;.=]", text)
    design = Design(label)
    position = tokens.index("module")
    while tokens[position] != ";":
        position += 1
    position += 1

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            items = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                items.extend(expression()[0])
            position += 1
            return items, True
        if "'" in token:
            fail(f"{label}: constant {token} in a connection")
        position += 1
        name = db_name(token)
        if tokens[position] == "[":
            if tokens[position + 2] != "]":
                fail(f"{label}: part select of {name}")
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        elif name in buses:
            fail(f"{label}: whole bus {name} in a connection")
        return [name], False

    buses = set()
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = sorted((int(tokens[position + 1]), int(tokens[position + 3])))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(db_name(tokens[position]))
                position += 1
            position += 1
            if token == "inout":
                fail(f"{label}: inout port {names[0]}")
            for name in names:
                if width is not None:
                    buses.add(name)
                if token == "wire":
                    continue
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
                for bit in bits:
                    (design.inputs if token == "input" else design.outputs)[bit] = bit
            continue
        if token == "assign":
            fail(f"{label}: assign statements are not handled")
        master, name = token, db_name(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"{label}: cannot read the statement at {master} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{label}: positional or odd connection on {name}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            nets, concatenated = expression()
            if tokens[position] != ")":
                fail(f"{label}: cannot read pin {pin} of {name}")
            position += 1
            if concatenated:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            else:
                pins[pin] = nets[0]
        if tokens[position + 1] != ";":
            fail(f"{label}: missing ; after {name}")
        position += 2
        design.cells[name] = master
        design.pins[name] = pins
    return design


def read_dump(path):
    """The database as the stage dumps it: instances with their pins, and ports."""
    design = Design("database")
    design.places = {}
    current = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "i":
            current = fields[1]
            design.cells[current] = fields[2]
            design.pins[current] = {}
            design.places[current] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "p":
            design.pins[current][fields[1]] = fields[3]
        elif fields[0] == "b":
            if fields[4] in ("POWER", "GROUND"):
                continue
            if fields[2] not in ("INPUT", "OUTPUT"):
                fail(f"port {fields[1]} is {fields[2]}")
            (design.inputs if fields[2] == "INPUT" else design.outputs)[fields[1]] = fields[3]
        else:
            fail(f"cannot read the line {line.strip()[:60]}")
    return design


# simulation and structure

# The patterns come in blocks whose inputs are one with different odds, so that wide conditions
# such as a counter at zero or a comparison that holds also occur.
ODDS = (0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.04, 0.96, 0.015, 0.985, 0.5, 0.3, 0.7, 0.5)


def leaf_word(key):
    draw = random.Random(hashlib.sha256(repr(key).encode()).digest())
    block = WIDTH // len(ODDS)
    word = 0
    for index, odds in enumerate(ODDS):
        if odds == 0.5:
            part = draw.getrandbits(block)
        else:
            part = sum(1 << bit for bit in range(block) if draw.random() < odds)
        word |= part << (index * block)
    return word


def leaf_support(key):
    return 1 << (hashlib.sha256(repr(("support", key)).encode()).digest()[0] % SUPPORT_BITS)


class Model:
    """Random simulation words, support masks and structure numbers of every net of a design.
    A structure number depends only on the functions of the gates before the net, so that names,
    sizes, buffers, inverter pairs and swaps of like pins drop out. The lowest bit marks an
    inversion; numbers 0 and 1 are the constants."""

    def __init__(self, design, masters, numbers):
        self.design = design
        self.masters = masters
        self.numbers = numbers
        self.evaluate()

    def number(self, key):
        return 2 * self.numbers.setdefault(key, len(self.numbers) + 1)

    def leaf(self, net, key, inverted=False):
        word = leaf_word(key)
        self.values[net] = MASK ^ word if inverted else word
        self.supports[net] = leaf_support(key)
        self.structure[net] = self.number(key) + int(inverted)

    def evaluate(self):
        design, masters = self.design, self.masters
        self.values, self.supports, self.structure = {}, {}, {}
        for port, net in design.inputs.items():
            self.leaf(net, ("port", port))
        waiting = {}
        users = collections.defaultdict(list)
        for name, pins in design.pins.items():
            master = masters[design.cells[name]]
            if master.kind in SEQUENTIAL:
                for pin, net in pins.items():
                    if pin in master.outputs:
                        self.leaf(net, ("reg", register_key(name)), master.functions.get(pin, "").endswith("N"))
            elif master.kind == "macro":
                for pin, net in pins.items():
                    if base_pin(pin) in master.outputs:
                        self.leaf(net, ("macro", name, pin))
            elif master.kind == "clock_gate":
                for pin, net in pins.items():
                    if pin in master.outputs:
                        self.leaf(net, ("gate", name))
            elif master.kind != "physical":
                inputs = {net for pin, net in pins.items() if pin in master.inputs}
                waiting[name] = len(inputs)
                for net in inputs:
                    users[net].append(name)
        for net in design.loads:
            if net not in design.drivers:
                self.values[net] = self.supports[net] = self.structure[net] = 0
        ready = [name for name, left in waiting.items() if left == 0]
        for net in list(self.values):
            for name in users.get(net, ()):
                waiting[name] -= 1
                if waiting[name] == 0:
                    ready.append(name)
        while ready:
            for net in self.gate(ready.pop()):
                for name in users.get(net, ()):
                    waiting[name] -= 1
                    if waiting[name] == 0:
                        ready.append(name)
        stuck = [name for name, left in waiting.items() if left > 0]
        if stuck:
            fail(f"{design.label}: combinational loop through {stuck[:5]}")

    def gate(self, name):
        master = self.masters[self.design.cells[name]]
        pins = self.design.pins[name]
        inputs = {pin: pins.get(pin) for pin in master.inputs}
        values = {pin: self.values.get(net, 0) for pin, net in inputs.items()}
        support = 0
        for net in inputs.values():
            support |= self.supports.get(net, 0)
        numbers = {pin: self.structure.get(net, 0) for pin, net in inputs.items()}
        outputs = []
        for pin, function in master.compiled.items():
            net = pins.get(pin)
            if net is not None:
                self.values[net] = function(values, MASK)
                self.supports[net] = support
                self.structure[net] = self.shape(function, numbers)
                outputs.append(net)
        return outputs

    def shape(self, function, numbers):
        support = sorted({number // 2 for number in numbers.values()} - {0})
        size = 1 << len(support)
        ones = (1 << size) - 1
        columns = {0: 0}
        for position, variable in enumerate(support):
            columns[variable] = sum(1 << row for row in range(size) if row >> position & 1)
        truth = function({pin: columns[number // 2] ^ (ones if number % 2 else 0)
                          for pin, number in numbers.items()}, ones)
        inverted = truth & 1
        truth ^= ones if inverted else 0
        for variable, column in columns.items():
            if column == truth:
                return 2 * variable + inverted
        return self.number(("function", truth, tuple(support))) + inverted


def ends_of(design, masters, scan_ports):
    """{end: {pin: (instance or None, net)}} for the inputs of registers, clock gates and macros
    and for output ports. Clock pins belong to the clock tree."""
    ends = {}
    for name, pins in design.pins.items():
        master = masters[design.cells[name]]
        if master.kind in SEQUENTIAL:
            key = ("reg", register_key(name))
        elif master.kind == "clock_gate":
            key = ("gate", name)
        elif master.kind == "macro":
            key = ("macro", name)
        else:
            continue
        ends[key] = {pin: (name, net) for pin, net in pins.items()
                     if base_pin(pin) in master.inputs and base_pin(pin) not in master.clocks}
    for port, net in design.outputs.items():
        if not re.match(scan_ports, port):
            ends[("port", port)] = {port: (None, net)}
    return ends


def ends_of_register(design, masters, name):
    master = masters[design.cells[name]]
    return [(pin, net) for pin, net in design.pins[name].items()
            if pin in master.inputs and pin not in master.clocks]


def clock_source(design, masters, net):
    """The clock gate or port behind a clock net, through buffers and inverters."""
    inversions = 0
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            return None, inversions
        name, pin = driver
        if name is None:
            return ("port", pin), inversions
        master = masters[design.cells[name]]
        if master.kind == "clock_gate":
            return ("gate", name), inversions
        if master.kind != "buffer" and not (master.kind == "comb" and len(master.inputs) == 1):
            return ("cell", name), inversions
        inversions += master.kind == "comb"
        net = design.pins[name][master.inputs[0]]


def cone_forward(design, masters, nets):
    """The nets that nets reach through gates, the nets included."""
    seen = set(nets)
    stack = list(nets)
    while stack:
        for name, pin in design.loads.get(stack.pop(), ()):
            if name is None or masters[design.cells[name]].kind not in ("comb", "buffer"):
                continue
            for out in masters[design.cells[name]].outputs:
                target = design.pins[name].get(out)
                if target is not None and target not in seen:
                    seen.add(target)
                    stack.append(target)
    return seen


def cone_backward(design, masters, nets):
    """The nets behind nets through gates, the nets included."""
    seen = set(nets)
    stack = list(nets)
    while stack:
        driver = design.drivers.get(stack.pop())
        if driver is None or driver[0] is None:
            continue
        master = masters[design.cells[driver[0]]]
        if master.kind not in ("comb", "buffer"):
            continue
        for pin in master.inputs:
            source = design.pins[driver[0]].get(pin)
            if source is not None and source not in seen:
                seen.add(source)
                stack.append(source)
    return seen


def end_masks(design, masters, nets):
    """{net: mask of the listed end nets that the net reaches through gates}."""
    masks = collections.defaultdict(int)
    stack = []
    for bit, net in enumerate(nets):
        masks[net] |= 1 << bit
        stack.append(net)
    while stack:
        net = stack.pop()
        driver = design.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        master = masters[design.cells[driver[0]]]
        if master.kind not in ("comb", "buffer"):
            continue
        mask = masks[net]
        for pin in master.inputs:
            source = design.pins[driver[0]].get(pin)
            if source is not None and masks[source] | mask != masks[source]:
                masks[source] |= mask
                stack.append(source)
    return masks


def cone_order(design, masters, sources):
    """The gates after the source nets, each after the gates that feed it."""
    nets = cone_forward(design, masters, sources)
    gates = {design.drivers[net][0] for net in nets if net not in sources}
    waiting = dict.fromkeys(gates, 0)
    users = collections.defaultdict(list)
    for gate in gates:
        for pin in masters[design.cells[gate]].inputs:
            source = design.pins[gate].get(pin)
            before = design.drivers.get(source, (None,))[0]
            if source not in sources and before in gates:
                waiting[gate] += 1
                users[before].append(gate)
    order = [gate for gate, count in waiting.items() if count == 0]
    for gate in order:
        for user in users[gate]:
            waiting[user] -= 1
            if waiting[user] == 0:
                order.append(user)
    return order


def trial(model, design, masters, order, substitutes):
    """Values after the substituted nets take their new values."""
    values = dict(substitutes)
    for gate in order:
        master = masters[design.cells[gate]]
        pins = design.pins[gate]
        words = {}
        for pin in master.inputs:
            source = pins.get(pin)
            words[pin] = values[source] if source in values else model.values.get(source, 0)
        for pin, function in master.compiled.items():
            if pins.get(pin) is not None:
                values[pins[pin]] = function(words, MASK)
    return values


def levels(design, masters, model):
    """Depth of each net below the registers and ports, in gates."""
    depth = {}

    def level(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in depth:
                stack.pop()
                continue
            driver = design.drivers.get(top)
            if driver is None or driver[0] is None or masters[design.cells[driver[0]]].kind not in ("comb", "buffer"):
                depth[top] = 0
                stack.pop()
                continue
            pins = design.pins[driver[0]]
            sources = [pins[pin] for pin in masters[design.cells[driver[0]]].inputs if pin in pins]
            missing = [source for source in sources if source not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[top] = 1 + max((depth[source] for source in sources), default=0)
            stack.pop()
        return depth[net]

    for net in model.values:
        level(net)
    return depth


def bits(value):
    return value.bit_count()


# patch

class Patch:
    def __init__(self, database, masters, model, new, new_model, prefix):
        self.db = database
        self.masters = masters
        self.model = model
        self.new = new
        self.new_model = new_model
        self.prefix = prefix
        self.operations = []
        self.made = {}
        self.cells = []
        self.stale = set()
        self.registers = {}
        # resubstitution: nets of the present cone that a new net may take where it is seen
        self.resubstitute = False
        self.scope = ()
        self.made_values = {}
        self.made_agreeing = {}
        self.fallbacks = 0
        self.resubstituted = 0
        self.journal = []
        self.index()

    def index(self):
        """Database nets that may serve the new logic, by function and by structure. Nets whose
        function the patch changes are left out, and ties too, which belong to their loads."""
        self.by_value = collections.defaultdict(list)
        self.by_structure = collections.defaultdict(list)
        for net, value in self.model.values.items():
            driver = self.db.drivers.get(net)
            if net in self.stale or driver is None:
                continue
            if driver[0] is not None and self.masters[self.db.cells[driver[0]]].kind == "tie":
                continue
            self.by_value[(value, self.model.supports[net])].append(net)
            self.by_structure[self.model.structure[net]].append(net)

    def place(self, net):
        driver = self.db.drivers.get(net)
        return self.db.places.get(driver[0]) if driver and driver[0] is not None else None

    def middle(self, names):
        places = [self.db.places[name] for name in names if name in self.db.places]
        if not places:
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    def add(self, *words):
        self.operations.append(words)

    def connect(self, cell, pin, net):
        pins = self.db.pins[cell]
        if pins.get(pin) == net:
            return
        self.journal.append(("pin", cell, pin, pins.get(pin)))
        if pin in pins:
            self.add("disconnect", cell, pin)
        pins[pin] = net
        self.add("connect", cell, pin, net)

    def disconnect(self, cell, pin):
        if pin in self.db.pins[cell]:
            self.journal.append(("pin", cell, pin, self.db.pins[cell][pin]))
            del self.db.pins[cell][pin]
            self.add("disconnect", cell, pin)

    def existing(self, net, avoid, anchor):
        """The database net with the function of the new netlist's net whose driver is nearest to
        the anchor, so that a new gate reads a copy of a broadcast close by."""
        found = list(self.by_structure.get(self.new_model.structure[net], ()))
        value = self.new_model.values[net]
        # Rare functions (a wide decode, say) look alike in simulation, so they pair by structure only.
        if WIDTH // 64 <= bits(value) <= WIDTH - WIDTH // 64:
            found += self.by_value.get((value, self.new_model.supports[net]), ())
        found = [other for other in found if other not in avoid and other not in self.stale]
        if not found:
            return None
        if anchor is None:
            return found[0]

        def distance(other):
            place = self.place(other)
            return float("inf") if place is None else abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

        return min(found, key=distance)

    def value(self, net):
        """The simulation word of a database net, or of a net that the patch made."""
        if net in self.made_values:
            return self.made_values[net]
        return self.model.values.get(net, 0)

    def agreeing(self, net, care, avoid):
        """A net of the scope that computes the new netlist's net wherever care is set, as it
        is or inverted: (net, inverted), or None. Too few patterns in care prove nothing, so
        such a set finds none."""
        if bits(care) < CARE_PATTERNS:
            return None
        value = self.new_model.values[net]
        inverse = None
        # The scope is a set, whose order changes from run to run: the first net by name is taken.
        for other in sorted(self.scope):
            if other in avoid or other in self.stale or other not in self.model.values:
                continue
            driver = self.db.drivers.get(other)
            if driver is None or driver[0] is None:
                continue
            if self.masters[self.db.cells[driver[0]]].kind == "tie":
                continue
            difference = (self.model.values[other] ^ value) & care
            if difference == 0:
                return other, False
            if inverse is None and difference == care:
                inverse = other
        return (inverse, True) if inverse is not None else None

    def realize(self, net, avoid=frozenset(), onto=None, anchor=None, care=MASK):
        """A database net with the function of a net of the new netlist, near the anchor. With
        onto, the copied top gate drives that net of the database instead. With resubstitution
        on, the net needs to agree only where care is set, and a net of the scope may serve."""
        new = self.new
        name, pin = new.drivers[net] if net in new.drivers else fail(f"{net} of the new netlist has no driver")
        master = self.masters[new.cells[name]] if name is not None else None
        # Buffers of the new netlist are copied with the logic they serve, so that copied nets
        # keep their fanout trees.
        if onto is None:
            found = self.made.get(net)
            if found is None or found in avoid:
                found = self.existing(net, avoid, anchor)
            if found is None and (master is None or master.kind in LEAVES):
                found = self.leaf(net)
            if found is None and self.resubstitute and care != MASK:
                found = self.made_agreeing.get((net, care))
                if found is None or found in avoid:
                    found = None
                    served = self.agreeing(net, care, avoid)
                    if served is not None:
                        self.resubstituted += 1
                        found, inverted = served
                        if inverted:
                            source = found
                            found = self.prefix + net + "_n"
                            while found in self.model.values or found in self.made_values:
                                found += "_"
                            self.add("net", found)
                            cell = self.new_cell(f"{self.prefix}inverter", self.inverter)
                            inverter = self.masters[self.inverter]
                            self.connect(cell, inverter.inputs[0], source)
                            self.connect(cell, inverter.outputs[0], found)
                            self.made_values[found] = MASK ^ self.value(source)
                        self.made_agreeing[(net, care)] = found
            if found is not None:
                return found
        else:
            found = self.existing(net, avoid, anchor)
            if found is None and (master is None or master.kind in LEAVES):
                found = self.leaf(net)
            if found is not None:
                self.move_loads(onto, found)
                return found
        sources = {input_pin: source for input_pin, source in new.pins[name].items() if input_pin in master.inputs}
        inputs = None
        if self.resubstitute:
            # Each input needs to agree where it decides the gate's output within care. The
            # inputs are taken one at a time, each with the ones before it as found, and the
            # gate is then checked as a whole; if it fails, every input is made exact.
            words = {input_pin: self.new_model.values[source] for input_pin, source in sources.items()}
            function = master.compiled[pin]
            point = self.checkpoint()
            counted = self.resubstituted
            inputs = {}
            for input_pin, source in sources.items():
                low = function(dict(words, **{input_pin: 0}), MASK)
                high = function(dict(words, **{input_pin: MASK}), MASK)
                # Where the gate's own care leaves too few patterns, the input takes the
                # patterns in which it decides the gate alone: a larger set, so a stricter one.
                seen = care & (low ^ high)
                if bits(seen) < CARE_PATTERNS:
                    seen = low ^ high
                inputs[input_pin] = self.realize(source, avoid, anchor=anchor, care=seen)
                words[input_pin] = self.value(inputs[input_pin])
            if (function(words, MASK) ^ self.new_model.values[net]) & care:
                # what the attempt copied goes again, so that no dead gate is left
                self.rollback(point)
                self.resubstituted = counted
                inputs = None
                self.fallbacks += 1
        if inputs is None:
            inputs = {input_pin: self.realize(source, avoid, anchor=anchor) for input_pin, source in sources.items()}
        result = master.compiled[pin]({input_pin: self.value(source) for input_pin, source in inputs.items()}, MASK)
        output = onto
        if output is None:
            output = self.prefix + net
            while output in self.model.values or output in self.made.values() or output in self.made_values:
                output += "_"
            self.add("net", output)
        cell = self.new_cell(self.prefix + name, new.cells[name])
        for input_pin, source in inputs.items():
            self.connect(cell, input_pin, source)
        self.connect(cell, pin, output)
        self.made_values[output] = result
        # Without resubstitution every copy is taken as exact, as before it was added.
        if not self.resubstitute or result == self.new_model.values[net]:
            self.made[net] = output
        else:
            self.made_agreeing[(net, care)] = output
        return output

    def redrive(self, target, source, avoid):
        """The database net target takes a function of the new netlist: a net, its inverse or a
        constant."""
        name, pin = self.db.drivers[target]
        anchor = self.middle([load for load, _ in self.db.loads.get(target, ()) if load is not None])
        self.disconnect(name, pin)
        kind, net = source
        if kind == "net":
            self.realize(net, avoid=avoid, onto=target, anchor=anchor)
            return
        if kind == "constant":
            self.tie(target, net)
            return
        found = self.realize(net, avoid=avoid, anchor=anchor)
        cell = self.new_cell(f"{self.prefix}inverter", self.inverter)
        master = self.masters[self.inverter]
        self.connect(cell, master.inputs[0], found)
        self.connect(cell, master.outputs[0], target)

    def tie(self, target, value):
        """Ties a net that turns constant. The buffers and inverters after it go, and each net
        behind them that feeds other cells gets a tie cell of its own, because no buffer may
        sit on a constant net."""
        stack = [(target, value)]
        while stack:
            net, level = stack.pop()
            others = False
            for load, pin in list(self.db.loads.get(net, ())):
                master = self.masters[self.db.cells[load]] if load is not None else None
                if master is not None and master.kind == "buffer" or (
                        master is not None and master.kind == "comb" and len(master.inputs) == 1):
                    output = self.db.pins[load].get(master.outputs[0])
                    self.disconnect(load, pin)
                    if output is not None:
                        self.disconnect(load, master.outputs[0])
                        stack.append((output, level if master.kind == "buffer" else 1 - level))
                else:
                    others = True
            if others:
                driver = self.db.drivers.get(net)
                if driver is not None and self.db.pins.get(driver[0], {}).get(driver[1]) == net:
                    self.disconnect(*driver)
                master = self.tie_masters[level]
                cell = self.new_cell(f"{self.prefix}tie", master)
                self.connect(cell, self.masters[master].outputs[0], net)

    def new_cell(self, stem, master):
        cell = stem
        number = 0
        while cell in self.db.cells:
            number += 1
            cell = f"{stem}_{number}"
        self.add("cell", cell, master)
        self.journal.append(("cell", cell))
        self.cells.append(cell)
        self.db.cells[cell] = master
        self.db.pins[cell] = {}
        return cell

    def checkpoint(self):
        return (len(self.operations), len(self.cells), len(self.journal), dict(self.made), dict(self.made_agreeing),
                dict(self.made_values))

    def rollback(self, point):
        """Undoes what the patch did since the checkpoint: cells, connections and the nets made."""
        operations, cells, journal, made, agreeing, values = point
        for entry in reversed(self.journal[journal:]):
            if entry[0] == "cell":
                del self.db.cells[entry[1]]
                del self.db.pins[entry[1]]
            elif entry[1] in self.db.pins:
                _, cell, pin, before = entry
                if before is None:
                    self.db.pins[cell].pop(pin, None)
                else:
                    self.db.pins[cell][pin] = before
        del self.journal[journal:]
        del self.operations[operations:]
        del self.cells[cells:]
        self.made, self.made_agreeing, self.made_values = made, agreeing, values

    def move_loads(self, target, net):
        for load, load_pin in list(self.db.loads.get(target, ())):
            if load is None:
                self.add("port", load_pin, net)
                self.db.outputs[load_pin] = net
            else:
                self.connect(load, load_pin, net)

    def leaf(self, net):
        """The database net of an input port or of a register or macro output."""
        name, pin = self.new.drivers[net]
        if name is None:
            if pin not in self.db.inputs:
                fail(f"input port {pin} is not in the database")
            return self.db.inputs[pin]
        master = self.masters[self.new.cells[name]]
        target = self.registers.get(register_key(name)) if master.kind in SEQUENTIAL else name
        if target not in self.db.cells:
            fail(f"{name} of the new netlist has no counterpart in the database")
        found = self.db.pins[target].get(pin)
        if found is None:
            found = self.prefix + net
            while found in self.model.values or found in self.made.values():
                found += "_"
            self.add("net", found)
            self.connect(target, pin, found)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the previous revision")
    parser.add_argument("--new", required=True, help="synthesized netlist of this revision")
    parser.add_argument("--database", required=True, help="dump of the start database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--twins", required=True, help="pairs of flop and scan twin")
    parser.add_argument("--scan-ports", default=r"scan_out\[")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rewire-only", action="store_true",
                        help="leave out the rounds that give database nets new drivers: the new netlist names"
                             " its new logic exactly, so only the end pins that differ are rewired")
    parser.add_argument("--resubstitute", action="store_true",
                        help="let a net of an end's present cone serve a new net wherever the two agree where"
                             " the new net is seen, and copy only the rest")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()

    masters = read_library(options.liberty)
    twins = dict(zip(*[iter(options.twins.split())] * 2))
    old = read_verilog(options.old, "previous netlist")
    new = read_verilog(options.new, "new netlist")
    database = read_dump(options.database)
    for design in (old, new, database):
        unknown = sorted({master for master in design.cells.values() if master not in masters})
        if unknown:
            fail(f"{design.label}: no Liberty view of {unknown[:5]}")
        design.index(masters)
    summary = []

    # changed ends by structure
    numbers = {}
    old_model = Model(old, masters, numbers)
    new_model = Model(new, masters, numbers)
    old_ends = ends_of(old, masters, options.scan_ports)
    new_ends = ends_of(new, masters, options.scan_ports)

    def shape(model, end):
        return sorted((pin, model.structure[net]) for pin, (_, net) in end.items())

    added = sorted(set(new_ends) - set(old_ends))
    removed = sorted(set(old_ends) - set(new_ends))
    changed = sorted(end for end in set(old_ends) & set(new_ends)
                     if shape(old_model, old_ends[end]) != shape(new_model, new_ends[end]))
    others = [end for end in added + removed if end[0] != "reg"]
    if others:
        fail(f"ends other than registers come or go: {others[:5]}")
    summary += [f"ends_changed {len(changed)}", f"registers_added {len(added)}",
                f"registers_removed {len(removed)}"]

    # The database must compute what the previous netlist does, end by end.
    database_model = Model(database, masters, numbers)
    database_ends = ends_of(database, masters, options.scan_ports)

    def differs(model, end, other_model, other_end):
        return any(pin not in other_end or model.values[net] != other_model.values[other_end[pin][1]]
                   for pin, (_, net) in end.items())

    differing = [end for end, pins in old_ends.items()
                 if end not in database_ends or differs(old_model, pins, database_model, database_ends[end])]
    if differing:
        fail(f"the database differs from the previous netlist at {len(differing)} ends, first {differing[:3]}")

    # clocks stay as they are
    old_registers = old.registers(masters)
    new_registers = new.registers(masters)
    database_registers = database.registers(masters)
    new_clocks = {}
    for key, name in new_registers.items():
        master = masters[new.cells[name]]
        new_clocks[key] = clock_source(new, masters, new.pins[name][next(iter(master.clocks))])
        if key in old_registers:
            old_name = old_registers[key]
            old_master = masters[old.cells[old_name]]
            if old_master.base() != master.base():
                fail(f"register {key} changes from {old_master.name} to {master.name}")
            if clock_source(old, masters, old.pins[old_name][next(iter(old_master.clocks))]) != new_clocks[key]:
                fail(f"register {key} changes its clock")

    # new and removed registers
    patch = Patch(database, masters, database_model, new, new_model, options.prefix)
    patch.registers = database_registers
    patch.resubstitute = options.resubstitute
    ties = {master.functions[master.outputs[0]]: master.name for master in masters.values() if master.kind == "tie"}
    patch.tie_masters = {0: ties["0"], 1: ties["1"]}
    patch.inverter = min(master.name for master in masters.values() if master.kind == "comb"
                         and len(master.inputs) == 1 and master.name.endswith("_1"))
    flops = []
    for end in added:
        name = new_registers[end[1]]
        if new.cells[name] not in twins:
            fail(f"no scan twin for {name} ({new.cells[name]})")
        source, inversions = new_clocks[end[1]]
        if source is None or source[0] == "cell" or inversions % 2:
            fail(f"register {name} has no plain clock source")
        if source[0] == "gate" and source[1] not in database.cells:
            fail(f"clock gate {source[1]} is not in the database")
        patch.add("flop", name, twins[new.cells[name]], source[0], source[1])
        database.cells[name] = twins[new.cells[name]]
        database.pins[name] = {}
        database_registers[end[1]] = name
        flops.append(name)
    for end in removed:
        patch.add("remove", database_registers[end[1]])

    # A new register has no place yet, so its cone is built near the registers that feed it.
    anchors = {}
    for name in flops:
        feeding = []
        for net in cone_backward(new, masters, [net for _, net in ends_of_register(new, masters, name)]):
            driver = new.drivers.get(net)
            if driver and driver[0] is not None and masters[new.cells[driver[0]]].kind in SEQUENTIAL:
                there = database_registers.get(register_key(driver[0]))
                if there is not None and there not in flops:
                    feeding.append(there)
        anchors[name] = patch.middle(feeding)

    # end pins that now differ
    def wrong_pins(model):
        ends = ends_of(database, masters, options.scan_ports)
        found = []
        for end, pins in new_ends.items():
            there = ends.get(end, {})
            for pin, (_, net) in pins.items():
                if pin not in there or model.values.get(there[pin][1]) != new_model.values[net]:
                    found.append((end, pin, there.get(pin, (database_registers.get(end[1]), None))))
        return found

    wrong = wrong_pins(database_model)
    summary.append(f"end_pins_to_mend {len(wrong)}")
    unexpected = {end for end, _, _ in wrong} - set(changed) - set(added)
    if unexpected:
        fail(f"ends differ that have the same structure in both netlists: {sorted(unexpected)[:5]}")

    # new drivers for nets whose function changes for all their loads
    # A net of the database that reaches only end pins that now differ may take the function of
    # the closest new net of the new netlist that reaches mostly the same pins, because a changed
    # signal differs from its previous function in few patterns. Pairs are tried together, in
    # rounds, and kept where the simulation of the end pins comes closer to the new netlist.
    fixed_roots = [net for port, net in database.outputs.items() if re.match(options.scan_ports, port)]
    fixed_roots += [net for name, pins in database.pins.items() if masters[database.cells[name]].kind in SEQUENTIAL
                    and register_key(name) in new_registers
                    for pin, net in pins.items() if pin not in masters[database.cells[name]].outputs
                    and pin not in new.pins[new_registers[register_key(name)]]]
    redriven = 0
    while not options.rewire_only:
        wrong = [(there[1], new_ends[end][pin][1], end, pin) for end, pin, there in wrong_pins(database_model)
                 if there[1] is not None]
        if not wrong:
            break
        roots = fixed_roots + [net for cell in patch.cells for pin, net in database.pins[cell].items()
                               if pin in masters[database.cells[cell]].inputs]
        protected = cone_backward(database, masters, roots)
        targets = collections.defaultdict(list)
        for end, pins in ends_of(database, masters, options.scan_ports).items():
            for pin, (_, net) in pins.items():
                if end in new_ends and pin in new_ends[end]:
                    targets[net].append(new_ends[end][pin][1])
        database_masks = end_masks(database, masters, [net for net, _, _, _ in wrong])
        new_masks = end_masks(new, masters, [net for _, net, _, _ in wrong])
        sources = collections.defaultdict(list)
        for net, mask in new_masks.items():
            driver = new.drivers.get(net)
            if mask and driver and (driver[0] is None or masters[new.cells[driver[0]]].kind != "buffer"):
                sources[mask].append(net)
        depth = levels(database, masters, database_model)
        candidates = [net for net, mask in database_masks.items() if mask and net not in protected
                      and net in database.drivers and database.drivers[net][0] is not None
                      and masters[database.cells[database.drivers[net][0]]].kind == "comb"]
        candidates.sort(key=lambda net: (-bits(database_masks[net]), depth[net]))
        del candidates[256:]

        def word(source):
            kind, net = source
            if kind == "constant":
                return MASK if net else 0
            return new_model.values[net] ^ (MASK if kind == "inverted" else 0)

        # Every end pin after the changed nets counts, so that a pin whose function stays
        # although its cone reads a changed signal must stay so.
        def mismatch(pairs, order=None):
            if order is None:
                order = cone_order(database, masters, [net for net, _ in pairs])
            values = trial(database_model, database, masters, order, {net: word(source) for net, source in pairs})
            total = 0
            for there, here, _, _ in wrong:
                if there not in values:
                    total += bits(database_model.values[there] ^ new_model.values[here])
            for net, value in values.items():
                for here in targets.get(net, ()):
                    total += bits(value ^ new_model.values[here])
            return total

        def best_source(net):
            """The function of the new netlist that, taken alone by the net, brings the end pins
            closest; the choices are the nets that reach mostly the same pins, nearest first, their
            inverses and the constants."""
            mask = database_masks[net]
            value = database_model.values[net]
            choices = [(0, 0, ("constant", 0)), (0, 0, ("constant", 1))]
            for other_mask, nets in sources.items():
                if 2 * bits(other_mask & mask) >= bits(mask):
                    for other in nets:
                        distance = bits(value ^ new_model.values[other])
                        choices.append((distance, 1, ("net", other)))
                        choices.append((WIDTH - distance, 2, ("inverted", other)))
            choices.sort()
            order = cone_order(database, masters, [net])
            best, found = before, None
            for _, _, source in choices[:130]:
                total = mismatch([(net, source)], order)
                if total < best:
                    best, found = total, source
            return found

        # The widest nets go first, so that a changed broadcast is mended at its root.
        before = mismatch([])
        widest = bits(database_masks[candidates[0]]) if candidates else 0
        chosen, now = [], before
        for floor in (widest // 2, widest // 8, 1):
            chosen = []
            covered = set()
            for net in candidates:
                if bits(database_masks[net]) < max(floor, 1) or len(chosen) >= 64:
                    break
                if net in covered:
                    continue
                source = best_source(net)
                if source is not None:
                    chosen.append((net, source))
                    covered |= cone_forward(database, masters, [net])
            if not chosen:
                continue
            now = mismatch(chosen)
            for pair in list(chosen):
                rest = [other for other in chosen if other != pair]
                without = mismatch(rest)
                if without <= now:
                    chosen, now = rest, without
            if chosen and now < before:
                break
        if options.verbose:
            print(f"round: {len(wrong)} end pins differ, {len(chosen)} nets redriven, "
                  f"differing bits {before} to {now}")
            for net, source in chosen:
                print(f"  {net} as {' '.join(map(str, source))}")
        if not chosen or now >= before:
            break
        reaches = [cone_forward(database, masters, [net]) for net, _ in chosen]
        for reach in reaches:
            patch.stale |= reach
        patch.index()
        for (net, source), reach in zip(chosen, reaches):
            patch.redrive(net, source, reach)
        redriven += len(chosen)
        database.index(masters)
        database_model.evaluate()
        patch.model = database_model
        patch.stale = set()
        patch.index()
    summary.append(f"nets_redriven {redriven}")

    # the other end pins get new inputs
    rewired = 0
    for end, pin, (name, net) in wrong_pins(database_model):
        anchor = database.places.get(name, anchors.get(name))
        source = new_ends[end][pin][1]
        # A buffer that feeds the end alone, such as a hold buffer, stays in front of it. The new
        # logic then drives the first such buffer, and reads no net behind it, which would close
        # a loop. An input port's buffer stays on its port, so the new logic reads its output.
        behind = set()
        while net is not None:
            driver = database.drivers.get(net)
            if driver is None or driver[0] is None or len(database.loads[net]) != 1:
                break
            master = masters[database.cells[driver[0]]]
            if master.kind != "buffer":
                break
            feeding = database.drivers.get(database.pins[driver[0]][master.inputs[0]])
            if feeding is None or feeding[0] is None:
                break
            behind.add(net)
            name, pin = driver[0], master.inputs[0]
            net = database.pins[name][pin]
        if patch.resubstitute:
            patch.scope = cone_backward(database, masters, [net]) - behind
        target = patch.realize(source, avoid=frozenset(behind), anchor=anchor)
        if name is None:
            patch.add("port", pin, target)
            database.outputs[pin] = target
        else:
            patch.connect(name, pin, target)
        rewired += 1
    summary.append(f"pins_rewired {rewired}")
    if options.resubstitute:
        summary.append(f"nets_resubstituted {patch.resubstituted}")
        summary.append(f"resubstitution_fallbacks {patch.fallbacks}")
    summary.append(f"cells_copied {len(patch.cells)}")
    summary.append(f"registers_new {len(flops)}")

    # every end as in the new netlist
    database.index(masters)
    database_model.evaluate()
    left = wrong_pins(database_model)
    if left:
        fail(f"after the patch {len(left)} end pins still differ, first {[item[:2] for item in left[:3]]}")
    summary.append(f"ends_checked {len(new_ends)}")

    with open(options.patch, "w") as out:
        for words in patch.operations:
            out.write("\t".join(words) + "\n")
    with open(options.report, "w") as out:
        out.write("\n".join(summary) + "\n")
        for kind, ends in (("changed", changed), ("added", added), ("removed", removed)):
            for end in ends:
                out.write(f"{kind} {end[0]} {end[1]}\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
