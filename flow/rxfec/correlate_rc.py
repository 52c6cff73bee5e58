#!/usr/bin/env python3
"""Extracted against estimated wire capacitance, from correlate_rc.tcl's table."""
import csv
import sys

import numpy

rows = list(csv.reader(open(sys.argv[1])))
layers = rows[0][3:]
names = [row[0] for row in rows[1:]]
estimate = numpy.array([float(row[1]) for row in rows[1:]])
extracted = numpy.array([float(row[2]) for row in rows[1:]])
lengths = numpy.array([[float(value) for value in row[3:]] for row in rows[1:]])
total = lengths.sum(axis=1)
if len(names) == 0 or estimate.sum() <= 0:
    sys.exit("no routed net with an estimate")

print(f"nets {len(names)}, extracted over estimated wire capacitance {extracted.sum() / estimate.sum():.3f}")
print("routed length (um)   nets   extracted/estimated")
for low, high in [(0, 50), (50, 200), (200, 500), (500, 1000), (1000, 2000), (2000, 1e9)]:
    chosen = (total >= low) & (total < high) & (estimate > 0)
    if chosen.any():
        print(f"{low:6.0f} to {min(high, 99999):6.0f}  {chosen.sum():7d}   {extracted[chosen].sum() / estimate[chosen].sum():.3f}")

# Capacitance per micron of each layer that carries wires, by least squares
used = [index for index in range(len(layers)) if lengths[:, index].sum() > 0]
fit, *_ = numpy.linalg.lstsq(lengths[:, used], extracted, rcond=None)
print("layer      share of length   extracted fF/um")
for index, value in zip(used, fit):
    print(f"{layers[index]:10s} {lengths[:, index].sum() / total.sum():8.3f}   {value * 1e15:.4f}")
