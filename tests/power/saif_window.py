#!/usr/bin/env python3
"""Cut a Verilator SAIF down to the window that it was opened for and to the design's scope"""

import argparse
import re
import sys

DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE 1ps\)$")
NET = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) (\(TZ 0\) \(TX 0\) \(TB 0\)) \(TC (\d+)\)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, divided by /")
    args = parser.parse_args()

    start = round(args.start_ns * 1000)
    end = round(args.end_ns * 1000)
    window = None
    bits = 0
    opening = 0
    timescale = False
    scope = args.scope.split("/")
    found = False
    # Open groups, each an instance name or None for a net list, with whether it is kept
    stack = []

    with open(args.saif) as source, open(args.output, "w") as target:
        for line in source:
            if TIMESCALE.match(line.strip()):
                timescale = True
            match = DURATION.match(line.strip())
            if match:
                # The writer counts from time zero, and its last dump is at the run's end
                closed = int(match.group(1))
                if closed != end:
                    sys.exit(f"{args.saif}: dump ends at {closed} ps, the window at {end} ps")
                window = end - start
                if window <= 0:
                    sys.exit(f"{args.saif}: empty window {start} to {end} ps")
                line = f"(DURATION {window})\n"
            stripped = line.strip()
            path = [name for name, _ in stack if name is not None]
            if stripped.startswith("(INSTANCE "):
                # Instances on the way to the scope and within it are kept,
                # the bench's own scopes and packages are not.
                path.append(stripped.split()[1])
                keep = path[:len(scope)] == scope[:len(path)]
                found |= path == scope
                stack.append((path[-1], keep))
                if not keep:
                    continue
            elif stripped == "(NET":
                keep = path[:len(scope)] == scope
                stack.append((None, keep))
                if not keep:
                    continue
            elif stripped == ")" and stack:
                if not stack.pop()[1]:
                    continue
            elif stack and not stack[-1][1]:
                continue
            match = NET.match(line)
            if match:
                if window is None:
                    sys.exit(f"{args.saif}: net before the duration")
                high = int(match.group(3))
                toggles = int(match.group(5))
                if high > window:
                    sys.exit(f"{args.saif}: {match.group(1).strip()} high for {high} ps in a {window} ps window")
                # The first dump counts a rise on every bit that is high when
                # the dump opens. Drop it on bits that stay high throughout.
                # A bit that is high at the opening and then moves keeps one
                # toggle too many, which overstates its activity slightly.
                if toggles == 1 and high == window:
                    toggles = 0
                    opening += 1
                bits += 1
                line = f"{match.group(1)}(T0 {window - high}) (T1 {high}) {match.group(4)} (TC {toggles}))\n"
            target.write(line)

    if not timescale:
        sys.exit(f"{args.saif}: time scale is not 1ps")
    if not found:
        sys.exit(f"{args.saif}: no instance {args.scope}")
    if window is None or bits == 0:
        sys.exit(f"{args.saif}: no duration or no nets")
    print(f"{args.output}: {bits} bits over {window / 1000:.1f} ns, opening rise dropped on {opening}")


if __name__ == "__main__":
    main()
