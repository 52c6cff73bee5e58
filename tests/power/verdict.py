#!/usr/bin/env python3
"""Idle standard-cell power share of full load, from the two window results"""

import argparse
import sys

MACROS = 16
# Share of all pins that the SAIF must annotate, with a margin for top-level
# ports and pins that a later netlist may add outside the traced cells
ANNOTATED_SHARE = 0.95


def read(path):
    values = {}
    with open(path) as channel:
        for line in channel:
            key, value = line.split(maxsplit=1)
            values[key] = value.strip().strip("{}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("load")
    parser.add_argument("idle")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--load-window", default="")
    parser.add_argument("--idle-window", default="")
    args = parser.parse_args()

    windows = {"load": read(args.load), "idle": read(args.idle)}
    spans = {"load": args.load_window, "idle": args.idle_window}
    problems = []

    print(f"{'Window':8} {'From, to (ns)':24} {'Total (mW)':>11} {'Macros (mW)':>12} {'Cells (mW)':>11} "
          f"{'Annotated':>10} {'Clock pins missed':>18}")
    for name, values in windows.items():
        pins = int(values["pins"])
        annotated = int(values["annotated"])
        share = annotated / pins if pins else 0.0
        print(f"{name:8} {spans[name]:24} {1e3 * float(values['total']):11.3f} "
              f"{1e3 * float(values['macro_power']):12.3f} {1e3 * float(values['cell_power']):11.3f} "
              f"{100 * share:9.1f}% {values['clock_missing']:>12} of {values['clock_pins']}")
        if int(values["macros"]) != MACROS:
            problems.append(f"{name}: {values['macros']} macros found, not {MACROS}")
        if share < ANNOTATED_SHARE:
            problems.append(f"{name}: {annotated} of {pins} pins annotated, under {100 * ANNOTATED_SHARE:.0f}%")
        if int(values["clock_missing"]) > 0:
            problems.append(f"{name}: {values['clock_missing']} clock pins without activity")
    print(f"parasitics: {windows['load']['parasitics']}")

    load = float(windows["load"]["cell_power"])
    idle = float(windows["idle"]["cell_power"])
    if load <= 0.0:
        problems.append("no standard-cell power under load")
        ratio = float("inf")
    else:
        ratio = 100.0 * idle / load
    if ratio > args.limit:
        problems.append(f"ratio {ratio:.2f}% over {args.limit:.0f}%")

    if problems:
        print(f"IDLE POWER FAIL {'; '.join(problems)}")
        sys.exit(1)
    print(f"IDLE POWER PASS ratio {ratio:.2f}% (limit {args.limit:.0f}%), "
          f"idle {1e3 * idle:.3f} mW, load {1e3 * load:.3f} mW")


if __name__ == "__main__":
    main()
