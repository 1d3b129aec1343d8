#!/usr/bin/env python3
"""Flops and cell area by unit, from the synthesis report of cells by module."""

import argparse
import re
from collections import OrderedDict

SCAN_FLOP_UM2 = 63.5

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="cell report of a synthesis with the units kept apart")
args = parser.parse_args()

text = open(args.report).read()
parts = re.split(r"^=== (.+?) ===$", text, flags=re.M)
units = OrderedDict()
for name, body in zip(parts[1::2], parts[2::2]):
    if name == "design hierarchy":
        continue
    # Copies of one module are written under suffixed names.
    unit = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name)
    entry = units.setdefault(unit, {"copies": 0, "area": 0.0, "macros": 0.0, "flops": 0, "flop_area": 0.0})
    entry["copies"] += 1
    for line in body.splitlines():
        total = re.match(r"\s+\d+\s+([\d.]+) cells$", line)
        if total:
            entry["area"] += float(total.group(1))
            continue
        cell = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not cell:
            continue
        count, area, master = int(cell.group(1)), float(cell.group(2)), cell.group(3)
        if master.startswith("RM_"):
            entry["macros"] += area
        elif re.match(r"sg13g2_s?df", master):
            entry["flops"] += count
            entry["flop_area"] += area

# Scan-equivalent area counts every flop at the scan flop's area.
print(f"{'unit':14} {'copies':>6} {'flops':>6} {'cell um2':>10} {'scan um2':>10}")
sums = {"flops": 0, "area": 0.0, "scan": 0.0}
for unit, entry in units.items():
    area = entry["area"] - entry["macros"]
    scan = area - entry["flop_area"] + SCAN_FLOP_UM2 * entry["flops"]
    print(f"{unit:14} {entry['copies']:6} {entry['flops']:6} {area:10.0f} {scan:10.0f}")
    sums["flops"] += entry["flops"]
    sums["area"] += area
    sums["scan"] += scan
print(f"{'total':14} {'':6} {sums['flops']:6} {sums['area']:10.0f} {sums['scan']:10.0f}")
