#!/usr/bin/env python3
"""Random-pattern comparison of a patched database's netlist with the revision's synthesis."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
from cone_patch import endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True, help="synthesis of the revision")
    parser.add_argument("--database", required=True, help="Verilog written from the patched database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"], help="inputs held at 0")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="outputs that the layout adds")
    parser.add_argument("--edit", nargs="*", default=[], help="edit lists to apply to the netlist first")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = nl.read_liberty(args.liberty)
    revision = nl.Netlist(args.revision, cells)
    database = nl.Netlist(args.database, cells)
    for edit in args.edit:
        database.apply_edit(edit)
    revision_points = endpoints(revision)
    database_points = endpoints(database)
    inserted = [key for key in revision_points if key[0] == "port" and key[1].split("[")[0] in args.inserted]

    missing = sorted(key for key in revision_points if key not in database_points and key not in inserted)
    extra = sorted(key for key in database_points if key not in revision_points)
    different = set()
    for seed in range(1, args.seeds + 1):
        signatures = nl.Signatures(fixed={f"port:{port}": 0 for port in args.hold}, seed=seed * 7919)
        revision_values = signatures.simulate(revision)
        database_values = signatures.simulate(database)
        for key, pins in revision_points.items():
            if key in inserted or key not in database_points:
                continue
            target = revision_values[pins[0][2]]
            if any(database_values[net] != target for name, pin, net in database_points[key]):
                different.add(key)

    compared = len(revision_points) - len(inserted) - len(missing)
    with open(args.report, "w") as report:
        report.write(f"{compared} endpoints compared over {args.seeds} x {signatures.width} patterns, "
                     f"{len(different)} differ, {len(missing)} missing, {len(extra)} extra\n")
        for title, keys in (("differ", sorted(different)), ("missing", missing), ("extra", extra)):
            for key in keys[:50]:
                report.write(f"  {title:8s} {' '.join(key)}\n")
    print(open(args.report).read(), end="")
    return 1 if different or missing or extra else 0


if __name__ == "__main__":
    sys.exit(main())
