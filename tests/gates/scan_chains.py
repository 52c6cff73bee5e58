#!/usr/bin/env python3
"""Trace the scan chains of a stitched rxfec netlist and check their structure"""

import argparse
import collections
import re
import sys

from netlist import Netlist, cell_directions

CHAINS = 16
CLOCKS = ("clk_core", "clk_rx", "clk_axi")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlymetal|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers, self.loads = netlist.connectivity(directions)
        self.clock_of_net = {}

        # An output port may be joined to an internal net by an assign
        self.scan_outputs = {}
        for port in netlist.ports:
            if port.startswith("scan_out["):
                self.scan_outputs.setdefault(netlist.find(port), []).append(port)

    def cell(self, name):
        return self.netlist.instances[name][0]

    def output_net(self, name, pin):
        return self.netlist.find(self.netlist.instances[name][1][pin])

    def successors(self, net):
        """Scan inputs and scan_out ports reached from a net, with the inversion on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.scan_outputs.get(net, []):
                found.append(("port", port, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif BUFFER.match(cell):
                    stack.append((self.output_net(name, "X"), parity))
                elif INVERTER.match(cell):
                    stack.append((self.output_net(name, "Y"), parity ^ 1))
        return found

    def clock(self, net):
        path = []
        while net not in self.clock_of_net:
            path.append(net)
            if net in CLOCKS:
                self.clock_of_net[net] = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                self.clock_of_net[net] = f"undriven {net}"
                break
            name, _ = driver
            cell = self.cell(name)
            connections = self.netlist.instances[name][1]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.netlist.find(connections["A"])
            elif CLOCK_GATE.match(cell):
                net = self.netlist.find(connections["CLK"])
            else:
                self.clock_of_net[net] = f"{cell} {name}"
                break
        for step in path:
            self.clock_of_net[step] = self.clock_of_net[net]
        return self.clock_of_net[net]

    def flop_clock(self, name):
        return self.clock(self.netlist.find(self.netlist.instances[name][1]["CLK"]))

    def chain(self, index):
        """Flip-flops of chain index in shift order, the inversion to scan_out, and faults."""
        flops = []
        faults = []
        parity = 0
        net = self.netlist.find(f"scan_in[{index}]")
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                faults.append(f"after {flops[-1] if flops else 'scan_in'}: {len(found)} successors "
                              + ", ".join(name for _, name, _ in found[:4]))
                break
            kind, name, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"ends on {name}")
                break
            if name in visited:
                faults.append(f"loops back to {name}")
                break
            visited.add(name)
            flops.append(name)
            connections = self.netlist.instances[name][1]
            outputs = [(pin, pin == "Q_N") for pin in ("Q", "Q_N") if connections.get(pin)]
            reached = [(pin, inverted) for pin, inverted in outputs
                       if self.successors(self.netlist.find(connections[pin]))]
            if len(reached) != 1:
                faults.append(f"{name}: the chain leaves by {len(reached)} outputs")
                break
            pin, inverted = reached[0]
            parity ^= inverted
            net = self.netlist.find(connections[pin])
        return flops, parity, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("models", help="cell models, for the pin directions")
    parser.add_argument("table", help="chain table written for the shift simulation, with the "
                        "flip-flops of every chain beside it in table.flops")
    args = parser.parse_args()

    with open(args.models) as channel:
        directions = cell_directions(channel.read())
    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, directions)

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = {name for name, (cell, _) in netlist.instances.items()
                   if FLOP.match(cell) and name not in scan_flops}
    failures = []

    chains = []
    for index in range(CHAINS):
        flops, parity, faults = tracer.chain(index)
        clocks = collections.Counter(tracer.flop_clock(name) for name in flops)
        chains.append((index, flops, parity, clocks))
        failures += [f"chain {index}: {fault}" for fault in faults]
        if len(clocks) != 1:
            failures.append(f"chain {index} mixes clocks {dict(clocks)}")
        for clock in clocks:
            if clock not in CLOCKS:
                failures.append(f"chain {index}: flip-flops clocked from {clock}")

    # Coverage
    stitched = collections.Counter(name for _, flops, _, _ in chains for name in flops)
    twice = [name for name, count in stitched.items() if count > 1]
    missing = sorted(scan_flops - set(stitched))
    if twice:
        failures.append(f"{len(twice)} flip-flops on two chains, for example {twice[0]}")
    if missing:
        failures.append(f"{len(missing)} scan flip-flops on no chain, for example {missing[0]}")

    # Balance within each clock
    by_clock = collections.defaultdict(list)
    for index, flops, _, clocks in chains:
        if len(clocks) == 1:
            by_clock[next(iter(clocks))].append(len(flops))
    for clock, lengths in by_clock.items():
        if max(lengths) - min(lengths) > 1:
            failures.append(f"{clock} chains from {min(lengths)} to {max(lengths)} flip-flops")

    print(f"{len(scan_flops)} scan flip-flops, {len(plain_flops)} plain flip-flops, {CHAINS} chains")
    print(f"{'chain':>5}  {'length':>6}  {'clock':<8}  {'inverted':<8}  first, last")
    with open(args.table, "w") as channel:
        for index, flops, parity, clocks in chains:
            clock = ",".join(clocks) or "-"
            ends = f"{flops[0]}, {flops[-1]}" if flops else "-"
            print(f"{index:>5}  {len(flops):>6}  {clock:<8}  {'yes' if parity else 'no':<8}  {ends}")
            channel.write(f"{index} {len(flops)} {parity}\n")
    for clock in CLOCKS:
        lengths = by_clock.get(clock, [])
        count = sum(lengths)
        print(f"{clock}: {count} flip-flops on {len(lengths)} chains"
              + (f" of {min(lengths)} to {max(lengths)}" if lengths else ""))

    with open(args.table + ".flops", "w") as channel:
        for index, flops, _, _ in chains:
            for position, name in enumerate(flops):
                channel.write(f"{index} {position} {name} {tracer.flop_clock(name)}\n")

    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        sys.exit(1)
    print("SCAN PASS structure")


if __name__ == "__main__":
    main()
