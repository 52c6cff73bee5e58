"""Cells of a revision's synthesis against the base: in total, by module and by type.

Modules whose RTL is unchanged can differ by a few dozen cells, because the
mapping depends on the order in which Yosys meets the design's names.
"""

import json
import re
import sys


def modules(folder):
    counts = {}
    module = None
    for line in open(f"{folder}/reports/synth_modules.txt"):
        heading = re.match(r"^=== (\S+) ===", line)
        if heading:
            module = heading.group(1)
            counts[module] = {}
            continue
        row = re.match(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+|cells)$", line)
        if module and row:
            counts[module][row.group(2)] = int(row.group(1))
    return counts


def short(module):
    return module.split("$")[-1]


def flat_total(folder):
    with open(f"{folder}/synth_stat.json") as handle:
        return json.load(handle)["modules"]["\\rxfec"]["num_cells"]


base = modules(sys.argv[1])
revision = modules(sys.argv[2])
total_base = flat_total(sys.argv[1])
total_revision = flat_total(sys.argv[2])
print(f"cells {total_revision} against {total_base} in the base, {total_revision - total_base:+d}")

# By module below the top, and by type where few types changed
for module in sorted(set(base) | set(revision)):
    if "$" not in module:
        continue
    before = base.get(module, {})
    after = revision.get(module, {})
    if before == after:
        continue
    change = after.get("cells", 0) - before.get("cells", 0)
    print(f"  {short(module)}: {before.get('cells', 0)} to {after.get('cells', 0)}, {change:+d}")
    steps = {cell: after.get(cell, 0) - before.get(cell, 0) for cell in set(before) | set(after) if cell != "cells"}
    steps = {cell: step for cell, step in steps.items() if step}
    if len(steps) <= 10:
        for cell in sorted(steps):
            print(f"    {cell:24s} {steps[cell]:+d}")
