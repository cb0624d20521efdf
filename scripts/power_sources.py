#!/usr/bin/env python3
"""Prints the [power] feed points for signoff: the M9 straps under each bump pad.

Bumps of each rail stand every 50 um, VSS offset from VDD by half that in both
directions, and only where the whole 16 um pad lies over the L.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--notch-width", type=float, default=0.40)
parser.add_argument("--notch-height", type=float, default=0.45)
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
straps = {}
for entry in block.split(";\n"):
    net = re.search(r"-\s+(\S+)", entry)
    if not net:
        continue
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        if x0 == x1:
            straps.setdefault(net.group(1), []).append((int(x0) / units, int(y0) / units, int(y1) / units))

width, height = die[2] - die[0], die[3] - die[1]
notch = (die[0] + (1 - args.notch_width) * width, die[1] + (1 - args.notch_height) * height)
half = args.pad / 2
for net, offset in (("VDD", 0.5), ("VSS", 1.0)):
    points = []
    bx = offset * args.pitch / 2 + args.pitch / 4
    while bx + half <= die[2]:
        by = offset * args.pitch / 2 + args.pitch / 4
        while by + half <= die[3]:
            in_notch = bx + half > notch[0] and by + half > notch[1]
            if bx - half >= die[0] and by - half >= die[1] and not in_notch:
                for x, y0, y1 in straps.get(net, []):
                    if bx - half <= x <= bx + half and y0 <= by <= y1:
                        points.append(f'["M9", {x:.3f}, {by:.3f}]')
            by += args.pitch
        bx += args.pitch
    print(f"sources.{net} = [{', '.join(points)}]")
