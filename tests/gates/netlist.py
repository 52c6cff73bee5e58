"""Reader for flat gate-level netlists from yosys or OpenROAD."""

import re

STATEMENT = re.compile(r"([^;]*);")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def net_name(text):
    """One name for a bit, whichever way the writer escaped it."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def cell_directions(models):
    """Pin directions of every cell in a Verilog model file."""
    directions = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", models, re.S | re.M):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", match.group(0), re.M):
            for name in names.split(","):
                name = re.sub(r"\[.*?\]", "", name).strip()
                if name:
                    pins[name] = kind
        directions[match.group(1)] = pins
    return directions


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            text = channel.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]

        self.ports = {}
        self.instances = {}
        self.assigns = []
        for statement in STATEMENT.findall(body):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS:
                cell, name, pins = instance.groups()
                connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
                self.instances[net_name(name)] = (cell, connections)
                continue
            raise ValueError(f"{path}: cannot read statement {statement.strip()[:120]!r}")

        # Bits joined by assign statements are one net
        self.alias = {}
        for left, right in self.assigns:
            self.alias[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def connectivity(self, directions):
        """Driver and loads of every net, as (instance, pin) pairs.

        Macros without a model count as loads on every pin.
        """
        drivers = {}
        loads = {}
        for name, (cell, connections) in self.instances.items():
            if cell not in directions and cell.startswith("sg13g2_"):
                raise ValueError(f"no model for cell {cell} of {name}")
            for pin, net in connections.items():
                if not net or net.startswith("{"):
                    continue
                net = self.find(net)
                if directions.get(cell, {}).get(pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads
