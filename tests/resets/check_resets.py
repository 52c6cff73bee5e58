#!/usr/bin/env python3
"""Reset-domain crossing check of the RTL.

We elaborate the RTL in functional mode and find, for every reset port, the
flip-flops that it clears asynchronously, through logic or through other
flip-flops' reset pins. Every register that takes data (D, enable or clock
gate) from one of them must be cleared by the same port, unless it is the first
stage of an rxfec_sync or rxfec_reset_sync instance. A register without a reset
on a related clock is followed through as a data register, and unreset data
read across unrelated clocks is left to sign-off's crossing check. A finding
listed in waivers.toml is printed with its reason and does not fail, and a
waiver that matches no finding fails.
"""

import argparse
import json
import os
import subprocess
import sys
import tomllib
from collections import defaultdict, deque

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
CLOCK_PINS = {"CLK"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
GATE_CELL = "sg13g2_slgcp_1"


def run_yosys(design, work):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("FAIL: PDK_ROOT is not set, so the cell and SRAM views cannot be read")
    libs = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    for macro in design["macros"]:
        libs.append(f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib")
    for lib in libs:
        if not os.path.isfile(lib):
            sys.exit(f"FAIL: {lib} is missing")
    files = [os.path.join(ROOT, name) for name in design["files"]]
    files.append(os.path.join(ROOT, "tests", "resets", "functional_top.sv"))
    netlist = os.path.join(work, "rxfec_rtl.json")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(libs)}\n")
        handle.write("read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy "
                     f"--top rxfec_functional {' '.join(files)}\n")
        handle.write("hierarchy -top rxfec_functional\n")
        handle.write("proc\n")
        # first stages of the synchronizers, marked before the hierarchy goes
        handle.write("setattr -set reset_check_first_stage 1 rxfec_sync*/w:stage %ci1 rxfec_sync*/t:*dff %i\n")
        handle.write("flatten\n")
        handle.write("opt_expr\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(work, "elaborate.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                                timeout=300)
    except FileNotFoundError:
        sys.exit("FAIL: yosys not found")
    except subprocess.TimeoutExpired:
        sys.exit("FAIL: yosys timed out")
    if result.returncode != 0:
        sys.exit(f"FAIL: yosys failed, see {log}\n{result.stderr[-2000:]}")
    with open(netlist) as handle:
        return json.load(handle)["modules"]["rxfec_functional"]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.port_of = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_of[bit] = name
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        # comb edges bit -> bits, driver of each bit, state elements
        self.fanin = defaultdict(set)
        self.driver = {}
        self.states = {}
        self.data_sinks = defaultdict(set)
        self.clock_sinks = defaultdict(set)
        memories = defaultdict(lambda: {"clock": set(), "data": set(), "reads": []})
        for name, cell in module["cells"].items():
            kind = cell["type"]
            conn = {pin: [b for b in bits] for pin, bits in cell["connections"].items()}
            dirs = cell.get("port_directions", {})
            if kind in ("$dff", "$aldff", "$adff", "$dffsr", "$dffe", "$adffe", "$sdff", "$sdffe", "$aldffe",
                        "$dffsre", "$sdffce"):
                state = self.add_state(name, cell, conn.get("Q", []))
                for pin, bits in conn.items():
                    if pin == "Q":
                        continue
                    target = "clock" if pin in CLOCK_PINS else "async" if pin in ASYNC_PINS else "data"
                    self.bind(state, target, bits)
                continue
            if kind == GATE_CELL:
                state = self.add_state(name, cell, conn["GCLK"], gate=True)
                self.bind(state, "clock", conn["CLK"])
                self.bind(state, "data", conn["GATE"] + conn["SCE"])
                continue
            if kind == "$memwr_v2":
                memory = memories[cell["parameters"]["MEMID"]]
                memory["clock"].update(b for b in conn["CLK"] if isinstance(b, int))
                memory["data"].update(b for b in conn["EN"] + conn["ADDR"] + conn["DATA"] if isinstance(b, int))
                continue
            if kind == "$memrd_v2":
                memories[cell["parameters"]["MEMID"]]["reads"].append((name, cell, conn))
                continue
            if kind.startswith("$"):
                self.add_comb(kind, cell, conn)
                continue
            # hard macro: a state element on its clock pins
            outputs = [b for pin, bits in conn.items() if dirs.get(pin) == "output" for b in bits]
            state = self.add_state(name, cell, outputs)
            for pin, bits in conn.items():
                if dirs.get(pin) == "input":
                    self.bind(state, "clock" if pin.endswith("CLK") else "data", bits)

        for memid, memory in memories.items():
            store = self.add_state(memid, {"type": "memory", "attributes": {}}, [])
            store["clock"].update(memory["clock"])
            store["data"].update(memory["data"])
            for bit in memory["data"]:
                self.data_sinks[bit].add(store["name"])
            for bit in memory["clock"]:
                self.clock_sinks[bit].add(store["name"])
            store_bit = ("memory", memid)
            store["outputs"] = [store_bit]
            self.driver[store_bit] = ("state", store["name"])
            for name, cell, conn in memory["reads"]:
                inputs = [b for b in conn["ADDR"] + conn["EN"] if isinstance(b, int)] + [store_bit]
                if int(cell["parameters"]["CLK_ENABLE"], 2):
                    state = self.add_state(name, cell, conn["DATA"])
                    self.bind(state, "clock", conn["CLK"])
                    self.bind(state, "async", conn["ARST"])
                    self.bind(state, "data", conn["SRST"])
                    for bit in inputs:
                        state["data"].add(bit)
                        self.data_sinks[bit].add(state["name"])
                else:
                    for bit in conn["DATA"]:
                        if isinstance(bit, int):
                            self.driver[bit] = ("comb", name)
                            self.fanin[bit].update(inputs)

        self.fanout = defaultdict(set)
        for bit, sources in self.fanin.items():
            for source in sources:
                self.fanout[source].add(bit)

    def add_state(self, name, cell, outputs, gate=False):
        state = {"name": name, "type": cell["type"], "outputs": [b for b in outputs if isinstance(b, int)],
                 "clock": set(), "async": set(), "data": set(), "gate": gate,
                 "first_stage": "reset_check_first_stage" in cell.get("attributes", {})}
        self.states[name] = state
        for bit in state["outputs"]:
            self.driver[bit] = ("state", name)
        return state

    def bind(self, state, target, bits):
        for bit in bits:
            if isinstance(bit, int):
                state[target].add(bit)
                if target == "data":
                    self.data_sinks[bit].add(state["name"])
                elif target == "clock":
                    self.clock_sinks[bit].add(state["name"])

    def add_comb(self, kind, cell, conn):
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
        for pin in outputs:
            for index, bit in enumerate(conn[pin]):
                if not isinstance(bit, int):
                    continue
                self.driver[bit] = ("comb", kind)
                if kind in BITWISE or kind == "$mux":
                    sources = []
                    for source_pin in ("A", "B"):
                        bits = conn.get(source_pin, [])
                        if index < len(bits):
                            sources.append(bits[index])
                        elif bits and cell["parameters"].get(f"{source_pin}_SIGNED", "0").strip("0"):
                            sources.append(bits[-1])
                    sources += conn.get("S", [])
                elif kind == "$pmux":
                    width = len(conn["A"])
                    sources = [conn["A"][index]] + conn["B"][index::width] + conn["S"]
                else:
                    sources = [b for source_pin in inputs for b in conn[source_pin]]
                self.fanin[bit].update(b for b in sources if isinstance(b, int))

    def name(self, state):
        if state["outputs"] and isinstance(state["outputs"][0], int):
            net = self.names.get(state["outputs"][0], state["name"])
            name = net.split("[")[0] if not state["gate"] else state["name"].rsplit(".u_cell", 1)[0]
        else:
            name = state["name"].lstrip("\\")
        return name.removeprefix("u_rxfec.")


def cone(netlist, start_bits, step):
    """Walks back from bits through logic; step(bit) gives what a driver adds."""
    seen = set()
    found = set()
    work = list(start_bits)
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        extra, stop = step(bit)
        found |= extra
        if not stop:
            work.extend(netlist.fanin.get(bit, ()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "signoff", "rxfec.toml"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "resets"))
    parser.add_argument("--waivers", default=os.path.join(ROOT, "tests", "resets", "waivers.toml"))
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.signoff, "rb") as handle:
        related = tomllib.load(handle).get("related_clocks", [])
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    group_of = {clock: clock for clock in clocks}
    for pair in related:
        for clock in pair:
            group_of[clock] = pair[0]

    os.makedirs(args.work, exist_ok=True)
    netlist = Netlist(run_yosys(design, args.work))

    # clock of every state element, through logic and clock gates to a port
    root_memo = {}

    def clock_step(bit):
        if bit in netlist.port_of:
            return {netlist.port_of[bit]}, True
        driver = netlist.driver.get(bit)
        if driver and driver[0] == "state":
            state = netlist.states[driver[1]]
            if state["gate"]:
                return clock_roots(state["clock"]), True
            return {"derived:" + netlist.name(state)}, True
        return set(), False

    def clock_roots(bits):
        key = frozenset(bits)
        if key not in root_memo:
            root_memo[key] = frozenset(cone(netlist, bits, clock_step))
        return root_memo[key]

    # reset ports that reach each state element's asynchronous pins
    async_memo = {}

    def async_sources(state):
        if state["name"] in async_memo:
            return async_memo[state["name"]]
        async_memo[state["name"]] = frozenset()
        found = set()
        for bit in cone(netlist, state["async"], async_step):
            found.add(bit)
        async_memo[state["name"]] = frozenset(found)
        return async_memo[state["name"]]

    def async_step(bit):
        if bit in netlist.port_of:
            port = netlist.port_of[bit]
            return ({port} if port in resets else set()), True
        driver = netlist.driver.get(bit)
        if driver and driver[0] == "state":
            return set(async_sources(netlist.states[driver[1]])), True
        return set(), False

    sys.setrecursionlimit(100000)
    info = {}
    for state in netlist.states.values():
        roots = clock_roots(state["clock"])
        groups = frozenset(group_of.get(root, root) for root in roots)
        info[state["name"]] = (roots, groups, async_sources(state))

    def describe(name):
        state = netlist.states[name]
        roots, _, cleared = info[name]
        clock = ",".join(sorted(roots)) or "no clock"
        reset = ",".join(sorted(cleared)) or ("reset by clocked logic" if state["async"] else "no reset")
        return f"{netlist.name(state)} ({clock}; {reset})"

    findings = defaultdict(dict)
    for port in resets:
        # sources: flip-flops that the port clears, then the data registers they load
        queue = deque()
        origin = {}
        for name, (_, groups, cleared) in info.items():
            if port in cleared:
                origin[name] = (name, groups)
                queue.append(name)
        while queue:
            source = queue.popleft()
            first, groups = origin[source]
            reached = set()
            work = list(netlist.states[source]["outputs"])
            seen = set(work)
            while work:
                bit = work.pop()
                reached |= netlist.data_sinks.get(bit, set())
                if netlist.states[source]["gate"]:
                    reached |= netlist.clock_sinks.get(bit, set())
                for nxt in netlist.fanout.get(bit, ()):
                    if nxt not in seen:
                        seen.add(nxt)
                        work.append(nxt)
            for sink in reached:
                sink_state = netlist.states[sink]
                _, sink_groups, sink_cleared = info[sink]
                if port in sink_cleared or sink_state["first_stage"] or sink in origin:
                    continue
                if not sink_state["async"] and (sink_groups & groups or not sink_groups):
                    origin[sink] = (first, sink_groups)
                    queue.append(sink)
                    continue
                if not sink_state["async"] and source != first:
                    continue
                key = netlist.name(sink_state)
                if key not in findings[port]:
                    via = "" if source == first else f" through {netlist.name(netlist.states[source])}"
                    findings[port][key] = f"{describe(sink)} takes data from {describe(first)}{via}"

    with open(args.waivers, "rb") as handle:
        waivers = tomllib.load(handle).get("waiver", [])
    waived = {}
    for waiver in waivers:
        if not waiver.get("reason", "").strip() or not waiver.get("registers"):
            print(f"FAIL: a waiver under {waiver.get('reset')} names no register or gives no reason")
            return 1
        for register in waiver["registers"]:
            waived[(waiver["reset"], register)] = " ".join(waiver["reason"].split())

    total = 0
    used = set()
    for port in resets:
        cleared = sum(1 for _, _, c in info.values() if port in c)
        print(f"{port}: clears {cleared} state elements, {len(findings[port])} findings")
        for key in sorted(findings[port]):
            if (port, key) in waived:
                used.add((port, key))
                print(f"  waived: {findings[port][key]}")
                continue
            print(f"  {findings[port][key]}")
            total += 1
    for port, key in sorted(set(waived) - used):
        print(f"  stale waiver: {key} under {port} matches no finding")
        total += 1
    for port, key in sorted(used):
        print(f"waiver, {key} under {port}: {waived[(port, key)]}")
    if total:
        print(f"FAIL: {total} registers take data from a reset that does not clear them, or waivers are stale")
        return 1
    print("PASS: every register that takes data from a cleared one is cleared with it or synchronizes it"
          + (f", {len(used)} waived" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
