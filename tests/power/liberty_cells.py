#!/usr/bin/env python3
"""Verilator models of the kit's combinational cells, from the Liberty functions"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\w+)\s*;", re.M)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def parse(text):
    root = Group("root", [])
    stack = [root]
    pending = []
    stream = tokens(text)
    for token in stream:
        if token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            pending = []
        elif token == ":":
            value = next(stream)
            stack[-1].attributes[pending[-1]] = value
            pending = []
        elif token == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item)
            pending.append(arguments)
        elif token == "{":
            kind, arguments = pending[0], pending[1] if len(pending) > 1 else []
            group = Group(kind, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty file")
    return root


def expression(function):
    # Liberty operators in Verilog, with space and juxtaposition as AND
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = re.sub(r"(\w+|\))\s*'", r"!\1", text)
    text = re.sub(r"(\w|\))\s+(?=[\w(!])", r"\1 & ", text)
    text = text.replace("*", " & ").replace("+", " | ").replace("!", "~")
    return re.sub(r"\s+", " ", text)


def pins(cell):
    found = []
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction")
        if direction in ("input", "output", "inout"):
            found.append((pin.arguments[0], direction, pin))
    return found


def combinational(cell):
    lines = []
    ports = pins(cell)
    names = ", ".join(name for name, _, _ in ports)
    lines.append(f"module {cell.arguments[0]} ({names});")
    for name, direction, _ in ports:
        lines.append(f"  {direction} {name};")
    for name, direction, pin in ports:
        if direction != "output":
            continue
        value = expression(pin.attributes["function"])
        disable = pin.attributes.get("three_state")
        if disable:
            lines.append(f"  assign {name} = ({expression(disable)}) ? 1'bz : {value};")
        else:
            lines.append(f"  assign {name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def written_ports(text):
    modules = {}
    for match in MODULE.finditer(text):
        body = text[match.end():text.index("endmodule", match.end())]
        modules[match.group(1)] = {port.group(2): port.group(1) for port in PORT.finditer(body)}
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("sequential", help="hand-written models of the flip-flops, latches and clock gates")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.liberty) as channel:
        library = parse(channel.read())
    with open(args.sequential) as channel:
        written = written_ports(channel.read())

    cells = [group for library_group in library.children("library") for group in library_group.children("cell")]
    if len(cells) < 80:
        sys.exit(f"only {len(cells)} cells in {args.liberty}")

    models = []
    problems = []
    for cell in cells:
        name = cell.arguments[0]
        ports = {pin: direction for pin, direction, _ in pins(cell)}
        stateful = cell.children("ff") or cell.children("latch") or cell.children("statetable")
        outputs = [pin for pin, direction, _ in pins(cell) if direction == "output"]
        if stateful or any("function" not in pin.attributes for _, direction, pin in pins(cell)
                           if direction == "output"):
            # The hand-written model must exist with exactly the Liberty pins
            if name not in written:
                problems.append(f"{name}: sequential cell without a hand-written model")
            elif written[name] != ports:
                problems.append(f"{name}: hand-written pins {written[name]} differ from the Liberty {ports}")
            continue
        if name in written:
            problems.append(f"{name}: combinational cell also written by hand")
            continue
        if not outputs and not ports:
            models.append(f"module {name};\nendmodule")
            continue
        models.append(combinational(cell))

    if problems:
        sys.exit("\n".join(problems))

    with open(args.output, "w") as channel:
        channel.write(f"// Generated by tests/power/liberty_cells.py from {args.liberty}, do not edit\n")
        channel.write("`timescale 1ns/1ps\n")
        for model in models:
            channel.write(f"\n`celldefine\n{model}\n`endcelldefine\n")
    print(f"{len(models)} combinational cells written to {args.output}, {len(written)} written by hand")


if __name__ == "__main__":
    main()
