#!/usr/bin/env python3
"""Cells, area and threshold flavours of a flat netlist, by top-level unit."""
import argparse
import collections
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
args = parser.parse_args()

sizes = {}
for lef in glob.glob(os.path.join(args.lef_dir, "*.lef")):
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = float(words[1]) * float(words[3])

instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(")
count = collections.Counter()
area = collections.Counter()
flops = collections.Counter()
flavours = collections.Counter()
total = 0
for line in open(args.netlist):
    match = instance.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    cell, name = match.group(1), match.group(2).lstrip("\\")
    if cell not in sizes:
        continue
    parts = name.split(".")
    unit = "(top)" if len(parts) == 1 else ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]
    count[unit] += 1
    area[unit] += sizes[cell]
    if cell.startswith(("DFF", "SDF")):
        flops[unit] += 1
    if not cell.startswith("fakeram"):
        flavours[cell.rsplit("_", 1)[-1]] += 1
        total += 1

print(f"{'unit':32} {'cells':>8} {'flops':>7} {'area_um2':>10}")
for unit in sorted(count, key=lambda u: -area[u]):
    print(f"{unit:32} {count[unit]:8d} {flops[unit]:7d} {area[unit]:10.1f}")
print(f"{'total':32} {sum(count.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")
for flavour in sorted(flavours):
    print(f"flavour {flavour}: {flavours[flavour]} cells, {100.0 * flavours[flavour] / max(total, 1):.1f}%")
