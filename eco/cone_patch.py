#!/usr/bin/env python3
"""Functional patch of a routed database from its synthesis and a revision's synthesis.

Every net of the three netlists is simulated with the same random stimulus,
keyed by register, port and macro pin names. The endpoints (register and
clock-gate inputs, macro inputs and outputs) whose function differs between the
two syntheses are the changed ones. Nets named with --point take the
revision's function of the same name first. The rest of the patch is then
chosen greedily: a database net takes the function of a revision net, a gate
gains an AND or OR term, or one gate input moves, whichever puts right the most
endpoints for the fewest cells and breaks none. The revision's gates for those
nets are copied back to the first nets that the database already has, or to a
single two-input gate on database nets with the same function. Endpoints that
are still wrong take their whole cone, and database gates that then drive
nothing are removed. The result is a Tcl edit list for flow/lib/eco.tcl.
"""

import argparse
import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

SCAN_FLOPS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
TIES = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}

# A net whose signature has fewer ones or zeros than this is too rare to be
# matched by simulation alone, so its gate is copied instead.
RARE = 32


def endpoints(netlist):
    """Endpoint key to its pins: register data and reset, clock-gate enables,
    macro inputs other than clocks, and output ports."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        for pin, net in pins.items():
            if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                continue
            if cell.kind in ("flop", "latch") and pin in ("D", "RESET_B", "SET_B"):
                key = ("reg", nl.register_key(name), pin)
            elif cell.kind == "gate" and pin in ("GATE", "SCE"):
                key = ("gate", nl.gate_key(name), pin)
            elif cell.kind == "macro" and not pin.endswith("CLK"):
                key = ("macro", name, pin)
            else:
                continue
            found.setdefault(key, []).append((name, pin, net))
    for port, net in netlist.port_nets.items():
        found[("port", port)] = [(None, port, net)]
    return found


def describe(how):
    if isinstance(how, tuple):
        return f"on pin {how[1]}{', inverted,' if how[2] else ''}"
    return {False: "the function of", True: "the inverse of", "and": "an AND with", "andnot": "an AND with the inverse of",
            "or": "an OR with", "ornot": "an OR with the inverse of"}[how]


def is_buffer(netlist, name):
    if name is None:
        return False
    cell = netlist.cells[netlist.instances[name][0]]
    return cell.kind == "comb" and cell.inputs == ["A"] and list(cell.outputs.values()) == ["A"]


class Patch:
    def __init__(self, args, cells):
        self.prefix = args.prefix
        self.force = args.force
        self.points = args.point
        self.signatures = nl.Signatures(blocks=args.blocks, fixed={f"port:{port}": 0 for port in args.hold})
        self.base = nl.Netlist(args.base, cells)
        self.revision = nl.Netlist(args.revision, cells)
        self.database = nl.Netlist(args.database, cells)
        for edit in args.after:
            self.database.apply_edit(edit)
        self.base_values = self.signatures.simulate(self.base)
        self.revision_values = self.signatures.simulate(self.revision)
        self.database_values = self.signatures.simulate(self.database)
        self.mask = self.signatures.mask

        # Database registers and macros by the name that both netlists share
        self.registers = {}
        for name in self.database.instances:
            if self.database.kind(name) in ("flop", "latch"):
                self.registers[nl.register_key(name)] = name

        self.cells = []        # (name, master, {pin: net})
        self.nets = []
        self.rewires = []      # (instance or None for a port, pin, net)
        self.removed = []
        self.resolved = {}
        self.new_registers = {}
        self.old_nets = []
        self.costs = []
        self.taken = set()
        self.forbidden = set()
        self.region = set()

    def informative(self, value):
        ones = bin(value).count("1")
        return RARE <= ones <= self.signatures.width - RARE

    def unique(self, name):
        while name in self.database.instances or name in self.database.driver or name in self.taken:
            name += "_1"
        self.taken.add(name)
        return name

    def new_net(self, revision_net):
        name = self.unique(f"{self.prefix}_{revision_net.replace(chr(92), '').replace('[', '_').replace(']', '_')}")
        self.nets.append(name)
        self.region.add(name)
        self.values[name] = self.revision_values[revision_net]
        return name

    def add_cell(self, name, master, connections):
        """A new cell, in the edit and in the database's model."""
        self.cells.append((name, master, connections))
        self.database.instances[name] = [master, connections]
        outputs = self.database.cells[master].outputs
        for pin, net in connections.items():
            if pin in outputs:
                self.database.driver[net] = (name, pin)
            else:
                self.database.loads.setdefault(net, []).append((name, pin))

    def move(self, name, pin, net):
        """Move a database pin, or an output port when name is None, onto a new net."""
        old = self.net_of(name, pin)
        if old == net:
            return
        self.rewires.append((name, pin, net))
        self.old_nets.append(old)
        self.database.loads[old].remove((name, pin))
        self.database.loads.setdefault(net, []).append((name, pin))
        if name is None:
            self.database.port_nets[pin] = net
        else:
            self.database.instances[name][1][pin] = net

    def resolve(self, net):
        """The database net that carries the function of a revision net."""
        known = self.resolved.get(net)
        if known is not None and known not in self.forbidden:
            return known
        result = self.find(net)
        self.resolved[net] = result
        return result

    def find(self, net):
        key = nl.leaf_key(self.revision, net)
        value = self.revision_values[net]
        if key in ("const0", "const1"):
            return self.tie(int(key[-1]))
        if key is not None and key.startswith("reg:"):
            register = key.split(":")[1]
            if register not in self.registers:
                return self.add_register(register, net)
        if key is not None:
            found = self.by_value.get(value)
            if found is None:
                raise SystemExit(f"{net} ({key}) has no net in the database")
            return found
        if self.informative(value) and value in self.by_value:
            return self.by_value[value]

        # Copy the driving gate, or invert an existing net when that is all it takes
        name, pin = self.revision.driver[net]
        master, pins = self.revision.instances[name]
        inputs = [pins[p] for p in self.revision.cells[master].inputs if p in pins]
        inverse = value ^ self.mask
        cheap = all(self.available(n) for n in inputs)
        if not cheap and self.informative(value) and inverse in self.by_value:
            output = self.new_net(net)
            self.add_cell(self.unique(f"{self.prefix}_inv"), "sg13g2_inv_1", {"A": self.by_value[inverse], "Y": output})
            return output
        if not cheap and self.informative(value):
            found = self.resubstitute(value)
            if found is not None:
                master, pins = found
                output = self.new_net(net)
                pins = dict(pins)
                pins[next(iter(self.database.cells[master].outputs))] = output
                self.add_cell(self.unique(f"{self.prefix}_resub_{net.strip('_')}"), master, pins)
                return output
        output = self.new_net(net)
        self.resolved[net] = output
        connections = {pin: output}
        for input_pin in self.revision.cells[master].inputs:
            if input_pin in pins:
                connections[input_pin] = self.resolve(pins[input_pin])
        self.add_cell(self.unique(f"{self.prefix}_{name.strip('_')}"), master, connections)
        return output

    def resubstitute(self, value):
        """A two-input gate on database nets with the given signature, or None."""
        if self.pool is None:
            self.pool = [(known, net) for known, net in self.by_value.items()
                         if net in self.region and self.informative(known)]
        mask = self.mask

        # An exclusive OR of two nets
        for known, net in self.pool:
            other = self.by_value.get(value ^ known)
            if other is not None and other != net:
                return "sg13g2_xor2_1", {"A": net, "B": other}
            other = self.by_value.get(value ^ known ^ mask)
            if other is not None and other != net:
                return "sg13g2_xnor2_1", {"A": net, "B": other}

        # An AND of two literals, of the signature or of its inverse: each literal
        # covers the target, and the pair leaves nothing else
        for inverted in (False, True):
            target = value ^ mask if inverted else value
            covers = []
            for known, net in self.pool:
                if target & ~known & mask == 0 and known != target:
                    covers.append((bin(known).count("1"), known, net, False))
                if target & known == 0 and known ^ mask != target:
                    covers.append((bin(known ^ mask).count("1"), known ^ mask, net, True))
            covers.sort(key=lambda item: item[0])
            covers = covers[:400]
            for first in range(len(covers)):
                _, a, a_net, a_inverted = covers[first]
                for second in range(first + 1, len(covers)):
                    _, b, b_net, b_inverted = covers[second]
                    if a & b != target or a_net == b_net:
                        continue
                    return self.and_cell(a_net, a_inverted, b_net, b_inverted, inverted)
        return None

    @staticmethod
    def and_cell(a, a_inverted, b, b_inverted, inverted):
        """The cell for (a' & b'), or its inverse, where a' and b' may be inverted."""
        if a_inverted and not b_inverted:
            a, b, a_inverted, b_inverted = b, a, b_inverted, a_inverted
        if not inverted:
            if not a_inverted and not b_inverted:
                return "sg13g2_and2_1", {"A": a, "B": b}
            if a_inverted and b_inverted:
                return "sg13g2_nor2_1", {"A": a, "B": b}
            return "sg13g2_nor2b_1", {"A": b, "B_N": a}
        if not a_inverted and not b_inverted:
            return "sg13g2_nand2_1", {"A": a, "B": b}
        if a_inverted and b_inverted:
            return "sg13g2_or2_1", {"A": a, "B": b}
        return "sg13g2_nand2b_1", {"A_N": b, "B": a}

    def available(self, net):
        known = self.resolved.get(net)
        if known is not None and known not in self.forbidden:
            return True
        key = nl.leaf_key(self.revision, net)
        if key is not None:
            return not key.startswith("const")
        value = self.revision_values[net]
        return self.informative(value) and value in self.by_value

    def gate(self, master, pins, value):
        """A new gate on database nets, with the function given by its signature."""
        output = self.unique(f"{self.prefix}_term")
        self.nets.append(output)
        self.region.add(output)
        self.values[output] = value
        pins = dict(pins)
        pins[next(iter(self.database.cells[master].outputs))] = output
        self.add_cell(self.unique(f"{self.prefix}_term"), master, pins)
        return output

    def tie(self, level):
        master, pin = TIES[level]
        name = self.unique(f"{self.prefix}_tie")
        self.nets.append(name)
        self.values[name] = self.mask if level else 0
        self.add_cell(name, master, {pin: name})
        return name

    def add_register(self, register, net):
        """A new register: the scan twin of its synthesized cell, on the chain and
        clock leaf of the nearest register by name with the same clock and reset."""
        name = next(n for n in self.revision.instances if nl.register_key(n) == register)
        master, pins = self.revision.instances[name]
        output = self.new_net(net)
        self.resolved[net] = output
        self.registers[register] = name
        self.new_registers[name] = self.neighbour(name)
        connections = {"Q": output}
        connections["D"] = self.resolve(pins["D"])
        connections["RESET_B"] = self.resolve(pins["RESET_B"])
        self.add_cell(name, SCAN_FLOPS[master], connections)
        return output

    def neighbour(self, name):
        pins = self.revision.instances[name][1]
        best = None
        for other, (master, other_pins) in self.revision.instances.items():
            if other == name or self.revision.cells[master].kind != "flop":
                continue
            if other_pins.get("CLK") != pins["CLK"] or other_pins.get("RESET_B") != pins["RESET_B"]:
                continue
            key = nl.register_key(other)
            if key not in self.registers:
                continue
            shared = len(os.path.commonprefix([name, other]))
            if best is None or shared > best[0]:
                best = (shared, self.registers[key])
        if best is None:
            raise SystemExit(f"no register shares the clock and reset of {name}")
        return best[1]

    def changed_endpoints(self):
        base = endpoints(self.base)
        revision = endpoints(self.revision)
        database = endpoints(self.database)
        missing = [key for key in base if key not in revision]
        if missing:
            raise SystemExit(f"{len(missing)} endpoints of the base are gone, such as {missing[:3]}")
        changed = []
        for key, pins in revision.items():
            net = pins[0][2]
            if key in base and self.base_values[base[key][0][2]] == self.revision_values[net]:
                continue
            if key not in base:
                continue
            if key not in database:
                raise SystemExit(f"endpoint {key} is not in the database")
            changed.append((key, net, database[key]))

        # Registers that a proof found different while simulation did not
        self.forced = set()
        for name in self.force:
            keys = [key for key in revision if key[0] == "reg" and key[2] == "D"
                    and key[1].replace("\\", "") == name]
            if not keys:
                raise SystemExit(f"no register {name} to force")
            self.forced.add(keys[0])
            if keys[0] not in [key for key, net, pins in changed]:
                changed.append((keys[0], revision[keys[0]][0][2], database[keys[0]]))
        return changed

    def derive(self):
        self.changed = self.changed_endpoints()
        self.region = set(self.database_cone([net for key, net, pins in self.changed for name, pin, net in pins]))
        self.substitutions = self.rectify()

        # Each substituted net hands its loads to the copied function, which may use
        # any net but those that the substituted net reaches.
        for x, y, inverted in self.substitutions:
            self.forbidden = self.fanout([x])
            self.index()
            before = len(self.cells)
            loads = list(self.database.loads.get(x, ()))
            target = self.resolve(y)
            if isinstance(inverted, tuple):
                kind, pin, negated = inverted
                if negated:
                    target = self.gate("sg13g2_inv_1", {"A": target}, self.values[target] ^ self.mask)
                self.costs.append((x, describe(inverted), y, len(self.cells) - before))
                self.move(self.database.driver[x][0], pin, target)
                continue
            if inverted is True:
                target = self.gate("sg13g2_inv_1", {"A": target}, self.values[target] ^ self.mask)
            elif inverted:
                term = self.values[target]
                old = self.values[x]
                master, pins, value = {
                    "and": ("sg13g2_and2_1", {"A": x, "B": target}, old & term),
                    "andnot": ("sg13g2_nor2b_1", {"A": target, "B_N": x}, old & ~term & self.mask),
                    "or": ("sg13g2_or2_1", {"A": x, "B": target}, old | term),
                    "ornot": ("sg13g2_nand2b_1", {"A_N": x, "B": target}, old | (term ^ self.mask)),
                }[inverted]
                target = self.gate(master, pins, value)
            self.costs.append((x, describe(inverted), y, len(self.cells) - before))
            for name, pin in loads:
                self.move(name, pin, target)

        # What the substitutions leave wrong takes its whole cone
        self.forbidden = set()
        self.index()
        targets = {}
        for key, net, pins in self.changed:
            if key in self.fixed and key not in self.forced:
                continue
            before = len(self.cells)
            if key in self.forced:
                # Its present logic agrees with the revision on every pattern tried,
                # so the gates that feed this register alone may not stand for the
                # revision's nets.
                self.forbidden = self.exclusive_cone(pins)
                self.index()
            target = self.resolve(net)
            if key in self.forced:
                self.forbidden = set()
                self.index()
            self.costs.append((" ".join(key[1:]), "its whole cone,", net, len(self.cells) - before))
            for name, pin, old in pins:
                targets[(name, pin)] = target
        self.lift(targets)

        # New registers' clock, scan enable and chain place come from their neighbours
        self.chains = []
        for name, neighbour in self.new_registers.items():
            self.chains.append((name, neighbour) + self.chain_link(neighbour))

        self.sweep()

    def index(self):
        """Database nets by signature, preferring a gate's own output to a buffered copy."""
        self.pool = None
        self.by_value = {}
        for net, value in self.values.items():
            if net in self.forbidden:
                continue
            name = self.database.driver.get(net, (None, None))[0]
            if name is not None and self.database.kind(name) == "gate":
                continue
            known = self.by_value.get(value)
            if known is None or (is_buffer(self.database, self.database.driver[known][0])
                                 and not is_buffer(self.database, name)):
                self.by_value[value] = net

    def fanout(self, nets):
        """Nets in the transitive fanout of the given database nets, through logic only."""
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.database.loads.get(net, ()):
                if name is None or self.database.kind(name) != "comb":
                    continue
                master, pins = self.database.instances[name]
                for output in self.database.cells[master].outputs:
                    if output in pins:
                        queue.append(pins[output])
        return seen

    def levels(self):
        """Topological level of every logic gate of the database."""
        level = {}
        database = self.database
        order = []
        pending = {}
        for name, (master, pins) in database.instances.items():
            cell = database.cells[master]
            if cell.kind != "comb":
                continue
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                driver = database.driver.get(net, (None, None))[0]
                if driver is not None and database.kind(driver) == "comb":
                    count += 1
            pending[name] = count
            if count == 0:
                order.append(name)
                level[name] = 0
        while order:
            name = order.pop()
            master, pins = database.instances[name]
            for output in database.cells[master].outputs:
                for load, pin in database.loads.get(pins.get(output), ()):
                    if load is None or load not in pending:
                        continue
                    level[load] = max(level.get(load, 0), level[name] + 1)
                    pending[load] -= 1
                    if pending[load] == 0:
                        order.append(load)
        return level

    def propagate(self, values, overrides):
        """Values of the database nets that change when some nets are forced."""
        changed = dict(overrides)
        heap = []
        queued = set()

        def schedule(net):
            for name, pin in self.database.loads.get(net, ()):
                if name in self.level and name not in queued:
                    queued.add(name)
                    heapq.heappush(heap, (self.level[name], name))

        for net in overrides:
            schedule(net)
        mask = self.mask
        while heap:
            _, name = heapq.heappop(heap)
            master, pins = self.database.instances[name]
            cell = self.database.cells[master]
            inputs = {}
            for pin in cell.inputs:
                net = pins.get(pin)
                inputs[pin] = changed[net] if net in changed else values.get(net, 0)
            for pin, function in cell.compiled.items():
                net = pins.get(pin)
                if net is None or net in overrides:
                    continue
                value = function(inputs, mask)
                if value != (changed[net] if net in changed else values.get(net, 0)):
                    changed[net] = value
                    schedule(net)
        return changed

    def rectify(self):
        """Nets of the database whose replacement by a revision net puts right some
        wrong endpoints and breaks none, chosen greedily by the endpoints fixed."""
        database_points = endpoints(self.database)
        revision_points = endpoints(self.revision)
        base_points = endpoints(self.base)
        readers = {}
        targets = {}
        for key, pins in database_points.items():
            if key not in revision_points or key not in base_points:
                continue
            base_value = self.base_values[base_points[key][0][2]]
            if any(self.database_values[net] != base_value for name, pin, net in pins):
                continue
            targets[key] = self.revision_values[revision_points[key][0][2]]
            for name, pin, net in pins:
                readers.setdefault(net, set()).add(key)
        self.level = self.levels()
        values = self.database_values

        def wrong_keys(view):
            return {key for key, target in targets.items()
                    if any(view(net) != target for name, pin, net in database_points[key])}

        chosen = []
        built = set()

        # Named points first: a database net takes the function of the revision
        # net of the same name
        for name in self.points:
            x = self.database.find(name)
            y = self.revision.find(name)
            if x not in self.database.driver or y not in self.revision.driver:
                raise SystemExit(f"no net {name} in both the database and the revision")
            changed = self.propagate(values, {x: self.revision_values[y]})
            values = dict(values)
            values.update(changed)
            chosen.append((x, y, False))
            print(f"{x} takes the function of {y} by name")

        wrong = wrong_keys(lambda net: values[net])
        while wrong:
            difference = 0
            for key in sorted(wrong):
                for name, pin, net in database_points[key]:
                    difference |= values[net] ^ targets[key]
            keep = self.mask ^ difference
            by_masked = {}
            for net, value in values.items():
                driver = self.database.driver.get(net, (None, None))[0]
                if driver is None or self.database.kind(driver) != "comb" or is_buffer(self.database, driver):
                    continue
                if self.informative(value):
                    by_masked.setdefault(value & keep, []).append(net)

            known = {}
            for net, value in values.items():
                known.setdefault(value, []).append(net)
            best = None
            for y in sorted(self.revision_cone([revision_points[key][0][2] for key in sorted(wrong)])):
                value = self.revision_values[y]
                if not self.informative(value):
                    continue
                for inverted in (False, True):
                    wanted = value ^ self.mask if inverted else value
                    candidates = by_masked.get(wanted & keep, [])
                    if len(candidates) > 8:
                        continue
                    for x in candidates:
                        if values[x] == wanted:
                            continue
                        changed = self.propagate(values, {x: wanted})
                        touched = set()
                        for net in changed:
                            touched |= readers.get(net, set())
                        view = lambda net: changed[net] if net in changed else values[net]
                        now_wrong = {key for key in touched
                                     if any(view(net) != targets[key] for name, pin, net in database_points[key])}
                        fixed = (touched & wrong) - now_wrong
                        if now_wrong - wrong or not fixed:
                            continue
                        cost, cone = self.estimate(y, known, built, self.fanout([x]))
                        cost += inverted
                        score = (len(fixed) / (1 + cost), len(fixed), -len(changed))
                        if best is None or score > best[0]:
                            best = (score, x, y, inverted, changed, cone)

            # A net that only gains a term: its own gate ANDed or ORed with a revision
            # net already taken for an earlier substitution
            terms = [y for x, y, how in chosen]
            if best is None or best[0][0] < 0.5:
                for x in self.database_cone([net for key in sorted(wrong) for name, pin, net in database_points[key]]):
                    old = values[x]
                    if not self.informative(old):
                        continue
                    for y in terms:
                        term = self.revision_values[y]
                        for how, new in (("and", old & term), ("andnot", old & ~term & self.mask),
                                         ("or", old | term), ("ornot", old | (term ^ self.mask))):
                            if new == old or (new ^ old) & keep:
                                continue
                            changed = self.propagate(values, {x: new})
                            touched = set()
                            for net in changed:
                                touched |= readers.get(net, set())
                            view = lambda net: changed[net] if net in changed else values[net]
                            now_wrong = {key for key in touched
                                         if any(view(net) != targets[key] for name, pin, net in database_points[key])}
                            fixed = (touched & wrong) - now_wrong
                            if now_wrong - wrong or not fixed:
                                continue
                            score = (len(fixed) / 2, len(fixed), -len(changed))
                            if best is None or score > best[0]:
                                best = (score, x, y, how, changed, set())

            # A gate of the database that only needs one input moved onto such a net
            for x in self.database_cone([net for key in sorted(wrong) for name, pin, net in database_points[key]]):
                old = values[x]
                driver, output = self.database.driver[x]
                master, pins = self.database.instances[driver]
                cell = self.database.cells[master]
                inputs = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
                for pin in cell.inputs:
                    for y in terms:
                        for inverted in (False, True):
                            term = self.revision_values[y] ^ (self.mask if inverted else 0)
                            moved = dict(inputs)
                            moved[pin] = term
                            new = cell.compiled[output](moved, self.mask)
                            if new == old or (new ^ old) & keep:
                                continue
                            changed = self.propagate(values, {x: new})
                            touched = set()
                            for net in changed:
                                touched |= readers.get(net, set())
                            view = lambda net: changed[net] if net in changed else values[net]
                            now_wrong = {key for key in touched
                                         if any(view(net) != targets[key] for name, pin_, net in database_points[key])}
                            fixed = (touched & wrong) - now_wrong
                            if now_wrong - wrong or not fixed:
                                continue
                            score = (len(fixed) / (1.5 + inverted), len(fixed), -len(changed))
                            if best is None or score > best[0]:
                                best = (score, x, y, ("pin", pin, inverted), changed, set())
            if best is None:
                break
            score, x, y, inverted, changed, cone = best
            chosen.append((x, y, inverted))
            built |= cone
            values = dict(values)
            values.update(changed)
            wrong = wrong_keys(lambda net: values[net])
            print(f"{x} takes {describe(inverted)} {y}: {score[1]} endpoints put right, {len(wrong)} left")
        self.fixed = set(targets) - wrong
        self.values = dict(values)
        return chosen

    def estimate(self, net, known, built, forbidden):
        """Gates of the revision that a net's copy would take, and the nets it covers."""
        seen = set()
        count = 0
        queue = [net]
        while queue:
            net = queue.pop()
            if net in seen or net in built:
                continue
            seen.add(net)
            if nl.leaf_key(self.revision, net) is not None:
                continue
            value = self.revision_values[net]
            if self.informative(value) and any(n not in forbidden for n in known.get(value, ())):
                continue
            count += 1
            name, pin = self.revision.driver[net]
            master, pins = self.revision.instances[name]
            queue.extend(pins[p] for p in self.revision.cells[master].inputs if p in pins)
        return count, seen

    def exclusive_cone(self, pins):
        """Nets of the database that reach nothing but the given pins."""
        ends = {(name, pin) for name, pin, net in pins}
        cone = {self.net_of(name, pin) for name, pin, net in pins}
        queue = list(cone)
        while queue:
            net = queue.pop()
            driver = self.database.driver.get(net, (None, None))[0]
            if driver is None or self.database.kind(driver) != "comb":
                continue
            master, pins_of = self.database.instances[driver]
            cell = self.database.cells[master]
            for pin in cell.inputs:
                source = pins_of.get(pin)
                if source is None or source in cone:
                    continue
                inside = True
                for load, load_pin in self.database.loads.get(source, ()):
                    if (load, load_pin) in ends:
                        continue
                    if load is None or self.database.kind(load) != "comb":
                        inside = False
                        break
                    load_master, load_pins = self.database.instances[load]
                    if not all(load_pins.get(o) in cone for o in self.database.cells[load_master].outputs):
                        inside = False
                        break
                if inside:
                    cone.add(source)
                    queue.append(source)
        return cone

    def database_cone(self, nets):
        """Logic nets of the database in the fan-in of the given nets, without buffers' outputs."""
        seen = set()
        found = []
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.database.driver.get(net, (None, None))[0]
            if driver is None or self.database.kind(driver) != "comb":
                continue
            if not is_buffer(self.database, driver):
                found.append(net)
            master, pins = self.database.instances[driver]
            queue.extend(pins[p] for p in self.database.cells[master].inputs if p in pins)
        return found

    def revision_cone(self, nets):
        """Logic nets of the revision in the fan-in of the given nets."""
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen or nl.leaf_key(self.revision, net) is not None:
                continue
            seen.add(net)
            name, pin = self.revision.driver[net]
            master, pins = self.revision.instances[name]
            queue.extend(pins[p] for p in self.revision.cells[master].inputs if p in pins)
        return seen

    def chain_link(self, neighbour):
        """The pin that follows a register on its chain, through any hold buffers."""
        net = self.database.instances[neighbour][1]["Q"]
        queue = [net]
        while queue:
            net = queue.pop()
            for name, pin in self.database.loads.get(net, ()):
                if name is None and pin.startswith("scan_out"):
                    return (None, pin, net)
                if name is not None and pin == "SCD":
                    return (name, pin, net)
                if is_buffer(self.database, name):
                    queue.append(self.database.instances[name][1]["X"])
        raise SystemExit(f"{neighbour} is on no scan chain")

    def sinks(self, net):
        for name, pin in self.database.loads.get(net, ()):
            if is_buffer(self.database, name):
                yield from self.sinks(self.database.instances[name][1]["X"])
            else:
                yield (name, pin)

    def lift(self, targets):
        """Rewire each changed endpoint, or the buffer ahead of it when that buffer
        feeds only endpoints that take the same new net, so that hold and fanout
        buffers stay in place."""
        chosen = {}
        for (name, pin), target in targets.items():
            while True:
                net = self.net_of(name, pin)
                driver = self.database.driver.get(net, (None, None))[0]
                if not is_buffer(self.database, driver):
                    break
                if any(targets.get(sink) != target for sink in self.sinks(net)):
                    break
                name, pin = driver, "A"
            chosen[(name, pin)] = target
        for (name, pin), target in sorted(chosen.items(), key=lambda item: (item[0][0] or "", item[0][1])):
            self.move(name, pin, target)

    def net_of(self, name, pin):
        if name is None:
            return self.database.port_nets[pin]
        return self.database.instances[name][1][pin]

    def sweep(self):
        """Remove gates, buffers and ties of the database that drive nothing."""
        queue = list(self.old_nets)
        removed = set()
        while queue:
            net = queue.pop()
            if self.database.loads.get(net):
                continue
            driver = self.database.driver.get(net, (None, None))[0]
            if driver is None or driver in removed or self.database.kind(driver) not in ("comb", "tie"):
                continue
            master, pins = self.database.instances[driver]
            outputs = self.database.cells[master].outputs
            if any(self.database.loads.get(pins[p]) for p in outputs if p in pins):
                continue
            removed.add(driver)
            self.removed.append(driver)
            for pin, input_net in pins.items():
                if pin in outputs:
                    continue
                self.database.loads[input_net].remove((driver, pin))
                queue.append(input_net)

    def clock_leaves(self, name):
        """Database clock nets of the registers that share the new register's clock."""
        clock = self.revision.instances[name][1]["CLK"]
        leaves = set()
        for other, (master, pins) in self.revision.instances.items():
            if other == name or pins.get("CLK") != clock or self.revision.cells[master].kind != "flop":
                continue
            key = nl.register_key(other)
            if key in self.registers:
                leaves.add(self.database.instances[self.registers[key]][1]["CLK"])
        return sorted(leaves)

    def write(self, path):
        with open(path, "w") as edit:
            edit.write(f"# Edit of {self.prefix}, made by eco/cone_patch.py\n")
            edit.write("\n# New nets\n")
            for net in self.nets:
                edit.write(f"add_net {{{net}}}\n")
            edit.write("\n# New cells\n")
            for name, master, connections in self.cells:
                edit.write(f"add_cell {{{name}}} {master}\n")
                for pin, net in sorted(connections.items()):
                    edit.write(f"attach {{{name}}} {pin} {{{net}}}\n")
            edit.write("\n# New registers on their neighbours' chains and clock leaves\n")
            for name, neighbour, next_name, next_pin, next_net in self.chains:
                leaves = " ".join(f"{{{leaf}}}" for leaf in self.clock_leaves(name))
                edit.write(f"join_chain {{{name}}} {{{neighbour}}} {{{next_name or ''}}} {{{next_pin}}}\n")
                edit.write(f"join_clock {{{name}}} {{{neighbour}}} [list {leaves}]\n")
            edit.write("\n# Changed endpoints\n")
            for name, pin, net in self.rewires:
                if name is None:
                    edit.write(f"attach_port {{{pin}}} {{{net}}}\n")
                else:
                    edit.write(f"attach {{{name}}} {pin} {{{net}}}\n")
            edit.write("\n# Gates that drive nothing any more\n")
            for name in self.removed:
                edit.write(f"remove_cell {{{name}}}\n")

    def report(self, path):
        kinds = {}
        for key, net, pins in self.changed:
            group = key[1].rsplit(".", 1)[0] if key[0] != "port" else "ports"
            kinds[(key[0], group)] = kinds.get((key[0], group), 0) + 1
        masters = {}
        for name, master, connections in self.cells:
            masters[master] = masters.get(master, 0) + 1
        with open(path, "w") as report:
            report.write(f"{self.prefix}: {len(self.changed)} changed endpoints, {len(self.cells)} cells added, "
                         f"{len(self.removed)} cells removed, {len(self.rewires)} pins rewired\n\n")
            report.write("Changed endpoints by kind and module\n")
            for (kind, group), count in sorted(kinds.items()):
                report.write(f"  {kind:6s} {group:48s} {count:5d}\n")
            report.write("\nCells added by type\n")
            for master, count in sorted(masters.items()):
                report.write(f"  {master:24s} {count:5d}\n")
            report.write("\nPatch points in the order chosen, with the cells each took\n")
            for point, how, net, count in self.costs:
                report.write(f"  {point} takes {how} {net}: {count}\n")
            report.write("\nNew registers\n")
            for name, neighbour, next_name, next_pin, next_net in self.chains:
                report.write(f"  {name} after {neighbour}, before {next_name or 'port'} {next_pin}\n")
            report.write("\nChanged endpoints\n")
            for key, net, pins in sorted(self.changed):
                report.write(f"  {' '.join(key[1:])} ({len(pins)} pins)\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesis that the database implements")
    parser.add_argument("--revision", required=True, help="synthesis of the revision")
    parser.add_argument("--database", required=True, help="Verilog written from the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"], help="inputs held at 0")
    parser.add_argument("--after", nargs="*", default=[], help="edit lists already applied to the database")
    parser.add_argument("--force", nargs="*", default=[], help="registers that take their whole cone")
    parser.add_argument("--point", nargs="*", default=[], help="nets that take the revision's function of the same name")
    parser.add_argument("--blocks", type=int, default=512, help="stimulus blocks of 64 patterns")
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    patch = Patch(args, nl.read_liberty(args.liberty))
    patch.derive()
    patch.write(args.edit)
    patch.report(args.report)
    print(open(args.report).read().split("\n\nChanged endpoints\n")[0])


if __name__ == "__main__":
    main()
