"""Flat gate netlists (Yosys and OpenROAD Verilog) and their simulation by bit-parallel signatures."""

import random
import re
import zlib

# Liberty

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^)\s\"]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = set()
        self.kind = "comb"


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = CELL.match(line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            if "clock_gating_integrated_cell" in line:
                cell.kind = "gate"
            elif cell.kind == "gate":
                pass
            elif re.match(r"^\s*(ff|ff_bank)\s*\(", line):
                cell.kind = "flop"
            elif re.match(r"^\s*latch\s*\(", line):
                cell.kind = "latch"
            elif "memory()" in line.replace(" ", ""):
                cell.kind = "macro"
            match = PIN.match(line)
            if match:
                pin = match.group(2)
                if match.group(1) == "bus":
                    cell.buses.add(pin)
                continue
            match = DIRECTION.match(line)
            if match and pin is not None:
                if match.group(1) == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif match.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = FUNCTION.match(line)
            if match and pin in cell.outputs:
                cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        functions = [f for f in cell.outputs.values() if f is not None]
        if cell.kind == "comb" and cell.outputs and all(f in ("0", "1") for f in functions) and functions:
            cell.kind = "tie"
        elif cell.kind == "comb" and not cell.outputs:
            cell.kind = "other"
        if cell.kind == "comb":
            cell.compiled = {pin: compile_function(text) for pin, text in cell.outputs.items()}
    return cells


def compile_function(text):
    """Liberty function to a Python expression over a dict `v` and the all-ones word `m`."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()&|']|\d", text.replace(" ", ""))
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
            return f"(m ^ {atom()})"
        if token == "(":
            inner = either()
            take()
            return f"({inner})"
        if token == "0":
            return "0"
        if token == "1":
            return "m"
        return f"v['{token}']"

    def product():
        terms = [atom()]
        while peek() in ("*", "&"):
            take()
            terms.append(atom())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({t})" for t in terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({t})" for t in terms)

    return eval(f"lambda v, m: {either()}")


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:,;.=]|\S")


# Names are kept as the database spells them: an escaped identifier loses its
# backslash and has its brackets escaped, and a bus bit keeps plain brackets.
def unescape(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    """One flat module: instances with their pins on bit nets, and the ports."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.aliases = {}
        self.read(path)
        self.connect()

    def read(self, path):
        text = open(path).read()
        start = text.index("module ")
        tokens = TOKEN.findall(text[text.index(";", start) + 1:])
        position = 0
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []
            if token == "endmodule":
                break

    def statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "reg"):
            width = None
            rest = tokens[1:-1]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = unescape(token)
                if width:
                    self.ranges[name] = width
                if head in ("input", "output"):
                    bits = self.bits_of(name, width)
                    (self.inputs if head == "input" else self.outputs).extend(bits)
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:-1])
            for bit, source in zip(left, right):
                self.aliases[bit] = source
            return
        if head == "endmodule":
            return
        master = head
        name = unescape(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(tokens[index + 3:end])
            if len(bits) == 1 and not self.is_bus(master, pin):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
            if tokens[index] == ",":
                index += 1
        self.instances[name] = [master, pins]

    def is_bus(self, master, pin):
        cell = self.cells.get(master)
        return cell is not None and pin in cell.buses

    def bits_of(self, name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                bits.extend(f"const{(number >> i) & 1}" for i in reversed(range(int(size))))
                index += 1
                continue
            name = unescape(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    bits.extend(self.bits_of(name, (high, low)))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            bits.extend(self.bits_of(name, self.ranges.get(name)))
            index += 1
        return bits

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def connect(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit(f"no Liberty view of {master} ({name})")
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[self.find(port)] = (None, port)
        self.port_nets = {port: self.find(port) for port in self.outputs}
        for port, net in self.port_nets.items():
            self.loads.setdefault(net, []).append((None, port))

    def apply_edit(self, path):
        """Apply an edit list of flow/lib/eco.tcl to this netlist."""
        ports = {}
        for line in open(path):
            words = [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line.split("#")[0])]
            if not words:
                continue
            command = words[0]
            if command == "add_cell":
                self.instances[words[1]] = [words[2], {}]
            elif command == "attach":
                self.instances[words[1]][1][words[2]] = words[3]
            elif command == "attach_port":
                ports[words[1]] = words[2]
            elif command == "remove_cell":
                del self.instances[words[1]]
        self.connect()
        for port, net in ports.items():
            self.loads[self.port_nets[port]].remove((None, port))
            self.port_nets[port] = net
            self.loads.setdefault(net, []).append((None, port))

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind


# Registers are matched by name without Yosys's type suffix ($_DFF_PN0_,
# $_DFFE_PP_ and so on), which changes when a register gains an enable.
def register_key(name):
    return name.split("$_")[0]


# CTS copies of a clock gate carry a _copyN suffix or a clone_N_ prefix.
def gate_key(name):
    name = re.sub(r"_copy\d+$", "", name)
    return re.sub(r"^clone_\d+_", "", name)


def leaf_key(netlist, net):
    """The name that a net keeps in both netlists, or None for logic inside a cone."""
    if net in ("const0", "const1"):
        return net
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven"
    name, pin = driver
    if name is None:
        return f"port:{pin}"
    kind = netlist.kind(name)
    if kind in ("flop", "latch"):
        return f"reg:{register_key(name)}:{pin}"
    if kind == "macro":
        return f"macro:{name}:{pin}"
    if kind == "gate":
        return f"gate:{gate_key(name)}:{pin}"
    if kind == "tie":
        function = netlist.cells[netlist.instances[name][0]].outputs[pin]
        return f"const{function}"
    return None


class Signatures:
    """Random stimulus, the same for a leaf name in every netlist. Each bus takes its
    own bias in each block of 64 patterns, so that wide zero checks and rare enables
    are exercised as well as balanced logic."""

    BIASES = (1, 2, 4, 4, 6, 7)

    def __init__(self, blocks=128, fixed=None, seed=0):
        self.blocks = blocks
        self.seed = seed
        self.width = 64 * blocks
        self.mask = (1 << self.width) - 1
        self.fixed = fixed or {}
        self.cache = {}

    def leaf(self, key):
        if key in self.cache:
            return self.cache[key]
        if key in ("const0", "undriven"):
            value = 0
        elif key == "const1":
            value = self.mask
        elif key in self.fixed:
            value = self.mask if self.fixed[key] else 0
        else:
            bus = re.sub(r"\\?\[\d+\\?\](:\w+)?$", "", key)
            bias = random.Random(zlib.crc32(bus.encode()) ^ self.seed).choices(self.BIASES, k=self.blocks)
            bits = random.Random(zlib.crc32(key.encode()) ^ 0x5A5A5A5A ^ self.seed)
            value = 0
            for block, level in enumerate(bias):
                word = biased_word(bits, level)
                value |= word << (64 * block)
        self.cache[key] = value
        return value

    def simulate(self, netlist):
        """A signature for every net of the netlist."""
        values = {}
        pending = {}
        ready = []
        for net, (name, pin) in netlist.driver.items():
            key = leaf_key(netlist, net)
            if key is not None:
                values[net] = self.leaf(key)
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells[master]
            if cell.kind != "comb":
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            pending[name] = sum(1 for net in inputs if net not in values)
            if pending[name] == 0:
                ready.append(name)
        waiting = {}
        for name, count in pending.items():
            if count:
                master, pins = netlist.instances[name]
                for pin in netlist.cells[master].inputs:
                    net = pins.get(pin)
                    if net is not None and net not in values:
                        waiting.setdefault(net, []).append(name)
        mask = self.mask
        while ready:
            name = ready.pop()
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
            for pin, function in cell.compiled.items():
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = function(inputs, mask)
                for load in waiting.pop(net, ()):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count]
        if stuck:
            raise SystemExit(f"{len(stuck)} gates of {len(pending)} are on a loop or undriven, such as {stuck[:3]}")
        return values


def biased_word(bits, level):
    """A 64-bit word whose bits are set with a probability of 1/16, 1/4, 1/2, 3/4 or 15/16."""
    if level == 4:
        return bits.getrandbits(64)
    if level < 4:
        word = bits.getrandbits(64) & bits.getrandbits(64)
        if level == 1:
            word &= bits.getrandbits(64) & bits.getrandbits(64)
        return word
    word = bits.getrandbits(64) | bits.getrandbits(64)
    if level == 7:
        word |= bits.getrandbits(64) | bits.getrandbits(64)
    return word
