#!/usr/bin/env python3
"""Holds the final layout and its clock report to the layout targets that sign-off does not measure.

Exit status 1 and one line per fault when a target is missed or cannot be measured.
"""
import argparse
import functools
import glob
import math
import os
import re
import sys

from check_floorplan import CLUSTER_ROOM, MAX_PLACED_UTILIZATION, PIN_EDGES, START_UTILIZATION, UPRIGHT, overlaps, read_lef_sizes, read_settings

# targets
MAX_SLVT_SHARE = 0.35
CLUSTERS = ["g_cluster[0].u_solver_cluster.", "g_cluster[1].u_solver_cluster."]
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {8, 9}
CLOCKS = {"core_clk", "reg_clk"}
CORNERS = ["slow", "fast"]
MAX_SKEW = 60.0
MAX_INSERTION = 450.0

PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
PIN_TOLERANCE = 0.5

faults = []


def fault(target, text):
    faults.append(f"{target} {text}")


def verdict(target, text):
    print(f"{target}. {text}: {'MISSED' if any(line.startswith(f'{target} ') for line in faults) else 'met'}")


@functools.cache
def rank(layer):
    match = re.fullmatch(r"M(\d+)|(Pad)", layer or "")
    return (int(match.group(1)) if match.group(1) else 10) if match else None


def read_lef_vias(paths):
    vias, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) > 1 and words[0] == "VIA" and not line[0].isspace():
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"] and rank(words[1]):
                vias[name].add(rank(words[1]))
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


# def reader
# The final DEF is near 190 MB, so it is read line by line and only what the
# targets need is kept. Fillers and taps are counted, not stored.
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
WIRE = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|^\s*NEW)\s+(\S+)(.*)")
SHAPE = re.compile(r"\+\s*(?:RECT|POLYGON|SHIELD\s+\S+)\s+(\S+)")
VIA = re.compile(r"\)\s+(?:MASK\s+\S+\s+)?([A-Za-z_][^\s()]*)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*" + POINT + r"\s*(\w+)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NOT_VIAS = ROUTING | {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"}


def read_def(path, vias):
    design = {"cells": [], "physical": {}, "unplaced": 0, "pins": [], "regular": {}, "special": {}, "unknown": set()}
    section, statement, net = None, "", None
    for line in open(path):
        if not line[:1].isspace():
            words = line.split()
            if words[:1] == ["END"]:
                section = None
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"], ["VIAS"]):
                section, statement = words[0], ""
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                xs, ys = zip(*((int(x), int(y)) for x, y in re.findall(POINT, line)))
                design["die"] = [min(xs), min(ys), max(xs), max(ys)]
            continue
        # Regular wiring is split into words rather than matched, for speed.
        if section == "NETS":
            words = line.split() or [""]
            if words[0] == "-":
                net = words[1].replace("\\", "")
            start = 1 if words[0] == "NEW" else next((index + 1 for index, word in enumerate(words) if word in ROUTING), 0)
            if start:
                names = [word for word in words[start + 1:] if word[0].isalpha() and word not in NOT_VIAS]
                found = {rank(words[start])}.union(*(vias.get(name, {None}) for name in names))
                if None in found:
                    design["unknown"].update(name for name in [words[start]] + names if name not in vias and not rank(name))
                for layer in found - {None}:
                    design["regular"].setdefault(layer, [0, net])[0] += 1
            continue
        if section == "SPECIALNETS":
            if line.lstrip().startswith("- "):
                net = line.split()[1].replace("\\", "")
                design["special"][net] = [None, set()]
            use = re.search(r"\+\s*USE\s+(\w+)", line)
            design["special"][net][0] = use.group(1) if use else design["special"][net][0]
            wire, shape = WIRE.search(line), SHAPE.search(line)
            names = [match.group(1) for match in (wire, shape) if match]
            names += [via for via in VIA.findall(wire.group(2) if wire else line) if via not in NOT_VIAS]
            design["unknown"].update(name for name in names if name not in vias and not rank(name))
            design["special"][net][1] |= {rank(name) for name in names if rank(name)}.union(*(vias.get(name, set()) for name in names))
            continue
        if section not in ("COMPONENTS", "PINS", "VIAS"):
            continue

        # statements of several lines
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if section == "COMPONENTS" and words[2].startswith(PHYSICAL_ONLY):
            kind = words[2].split("_")[0]
            design["physical"][kind] = design["physical"].get(kind, 0) + 1
            continue
        name = words[1].replace("\\", "")
        places = [(int(x), int(y), orient) for x, y, orient in PLACE.findall(text)]
        if section == "VIAS":
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
            found = layers.groups() if layers else re.findall(r"\+\s*RECT\s+(\S+)", text)
            vias[name] = {rank(layer) for layer in found if rank(layer)}
        elif section == "PINS":
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            design["pins"].append((name, use.group(1) if use else "SIGNAL", places))
        elif places:
            design["cells"].append((name, words[2], *places[0]))
        else:
            design["unplaced"] += 1
    return design


def check_clusters(design, sizes, label, judge):
    units = design["units"]
    figures = {prefix: [0, 0.0, [math.inf, math.inf, -math.inf, -math.inf]] for prefix in CLUSTERS}
    for name, master, x, y, orient in design["cells"]:
        figure = figures.get(name[:len(CLUSTERS[0])])
        if figure and master in sizes:
            width, height = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
            box = figure[2]
            figure[0] += 1
            figure[1] += width * height
            box[:] = [min(box[0], x / units), min(box[1], y / units), max(box[2], x / units + width), max(box[3], y / units + height)]
    for prefix, (count, area, box) in figures.items():
        limit = CLUSTER_ROOM * area / START_UTILIZATION
        box_area = (box[2] - box[0]) * (box[3] - box[1]) if count else math.inf
        print(f"   {label} {prefix[:-1]}: {count} cells, {area:.0f} um2, bounding box {box_area:.0f} um2, limit {limit:.0f} um2")
        if judge and box_area > limit:
            fault(3, f"clusters: {prefix[:-1]} has a bounding box of {box_area:.0f} um2 on the {label} DEF, above {limit:.0f} um2")
    if overlaps(*(figures[prefix][2] for prefix in CLUSTERS)):
        print(f"   {label}: the two bounding boxes overlap")
        if judge:
            fault(3, f"clusters: the bounding boxes of the two clusters overlap on the {label} DEF")


# clock report
# The final stage writes one line of figures for each tree and corner, and one
# for the SRAM clock pins, among the clock reports that are there for reading.
TREE = re.compile(r"tree (\S+) (\S+) (flops|macros) (\d+) earliest (-?[\d.]+) latest (-?[\d.]+)"
                  r"(?: mean (-?[\d.]+) spread (-?[\d.]+))?")


def read_clock_report(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("tree "):
            continue
        match = TREE.fullmatch(line.strip())
        if not match or match.group(2) not in CORNERS or match.group(1) not in CLOCKS \
                or (match.group(3) == "flops") != (match.group(7) is not None):
            fault(7, f"clocks: line {number} of {path} is not understood: {line.strip()[:60]}")
            continue
        clock, corner, kind = match.group(1, 2, 3)
        values = [float(value) for value in match.groups()[4:] if value is not None]
        if (clock, corner, kind) in figures:
            fault(7, f"clocks: line {number} of {path} repeats the {kind} of {clock} at the {corner} corner")
        if kind == "flops" and abs(values[1] - values[0] - values[3]) > 0.15:
            fault(7, f"clocks: the spread of {clock} at line {number} of {path} does not add up")
        figures[(clock, corner, kind)] = [int(match.group(4))] + values
    for clock in sorted(CLOCKS):
        for corner in CORNERS:
            if (clock, corner, "flops") not in figures:
                fault(7, f"clocks: {path} has no figures for the flops of {clock} at the {corner} corner")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/final/vyatka_dfu.def")
    parser.add_argument("--placed-def", default="build/place/placed.def")
    parser.add_argument("--clock-report", default="build/final/clock.rpt")
    parser.add_argument("--settings", default="flow/setup.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.lef_dir, "*.lef"))
    if not lefs or not os.path.exists(args.def_file):
        print(f"FAIL 1 def: {args.def_file} or the LEF files in {args.lef_dir} are missing")
        return 1
    sizes, _, classes = read_lef_sizes(lefs)
    vias = read_lef_vias(lefs)
    design = read_def(args.def_file, dict(vias))
    for master in sorted({cell[1] for cell in design["cells"]} - set(sizes)):
        fault(1, f"def: {master} is in no LEF file in {args.lef_dir}")
    if design["unplaced"]:
        fault(1, f"def: {design['unplaced']} cells are not placed")

    # the L core
    settings = read_settings(args.settings)
    units = design["units"]
    x0, y0, x1, y1 = (value / units for value in design["die"])
    margin, site, row = (float(settings[key]) for key in ("core_margin", "site_width", "row_height"))
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    notch_x = core[0] + site * round((1 - float(settings["notch_width_share"])) * (core[2] - core[0]) / site)
    notch_y = core[1] + 2 * row * round((1 - float(settings["notch_height_share"])) * (core[3] - core[1]) / (2 * row))
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch_x) * (core[3] - notch_y)

    # 1 utilization
    macros = [cell for cell in design["cells"] if classes.get(cell[1]) == "BLOCK"]
    standard = [cell[1] for cell in design["cells"] if cell[1] in sizes and classes.get(cell[1]) != "BLOCK"]
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in standard)
    macro_area = sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in macros)
    utilization = (cell_area + macro_area) / l_area
    if utilization > MAX_PLACED_UTILIZATION:
        fault(1, f"utilization: {100 * utilization:.1f}% over the L core, above {100 * MAX_PLACED_UTILIZATION:.0f}%")
    verdict(1, f"utilization over the L core: {100 * utilization:.1f}% ({cell_area:.0f} um2 of standard cells without fillers, taps or decaps, "
               f"{macro_area:.0f} um2 of macros, {l_area:.0f} um2 of L core), target at most {100 * MAX_PLACED_UTILIZATION:.0f}%")

    # 2 threshold voltages
    shares = {vt: sum(master.endswith("_ASAP7_75t_" + vt) for master in standard) / max(len(standard), 1) for vt in ("SL", "L", "R")}
    physical = ", ".join(f"{count} {kind}" for kind, count in sorted(design["physical"].items())) or "none"
    if not standard or shares["SL"] > MAX_SLVT_SHARE:
        fault(2, f"slvt: {100 * shares['SL']:.1f}% of {len(standard)} standard cells are SLVT, above {100 * MAX_SLVT_SHARE:.0f}%")
    verdict(2, f"SLVT share: {100 * shares['SL']:.1f}% of {len(standard)} standard cells (LVT {100 * shares['L']:.1f}%, "
               f"RVT {100 * shares['R']:.1f}%, not counted {physical}), target at most {100 * MAX_SLVT_SHARE:.0f}%")

    # 3 solver clusters, judged on the placed DEF
    print(f"3. solver clusters: bounding box within {CLUSTER_ROOM} x cell area / {START_UTILIZATION}, no overlap")
    if os.path.exists(args.placed_def):
        check_clusters(read_def(args.placed_def, dict(vias)), sizes, "placed", True)
    else:
        fault(3, f"clusters: {args.placed_def} is missing")
    check_clusters(design, sizes, "final", False)
    verdict(3, "solver clusters on the placed DEF")

    # 4 pin sides
    pins = [pin for pin in design["pins"] if pin[1] not in ("POWER", "GROUND")]
    if not pins:
        fault(4, "pins: the DEF has no pins")
    for name, use, places in pins:
        wanted = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if not places or not wanted:
            fault(4, f"pins: {name} is {'not placed' if not places else 'in no group of the pin plan'}")
        for x, y in ((x / units, y / units) for x, y, _ in places):
            side = ("west" if x - x0 < PIN_TOLERANCE else "east" if x1 - x < PIN_TOLERANCE else
                    "south" if y - y0 < PIN_TOLERANCE else "north" if y1 - y < PIN_TOLERANCE else "inside")
            if x > notch_x - PIN_TOLERANCE and y > notch_y - PIN_TOLERANCE:
                fault(4, f"pins: {name} lies on an edge of the notch")
            elif wanted and side != wanted:
                fault(4, f"pins: {name} is on the {side} edge, not the {wanted} edge")
    verdict(4, f"pin sides: {len(pins)} pins, target each on the edge of its group and none at the notch")

    # 5 macro orientation
    for name, master, x, y, orient in macros:
        if orient not in UPRIGHT:
            fault(5, f"macros: {name} stands {orient}, not N or FN")
    if not macros:
        fault(5, "macros: the DEF has no macros")
    verdict(5, f"macro orientation: {sum(cell[4] in UPRIGHT for cell in macros)} of {len(macros)} macros upright, target all")

    # 6 routing layers
    for layer, (count, example) in sorted(design["regular"].items()):
        if layer > TOP_SIGNAL_LAYER:
            fault(6, f"layers: {count} signal or clock wires and vias reach M{layer}, such as on net {example}")
    supply = []
    for net, (use, layers) in sorted(design["special"].items()):
        named = ", ".join(f"M{layer}" for layer in sorted(layers))
        if use in ("POWER", "GROUND"):
            supply.append(f"{net} on {named}")
            if not SUPPLY_LAYERS <= layers or max(layers) > max(SUPPLY_LAYERS):
                fault(6, f"layers: supply net {net} is on {named}, not up to M8 and M9 at the top")
        elif max(layers, default=0) > TOP_SIGNAL_LAYER:
            fault(6, f"layers: special net {net} ({use or 'no use'}) reaches M{max(layers)}, which carries only power")
    for name in sorted(design["unknown"]):
        fault(6, f"layers: via or layer {name} is defined in neither the LEF nor the DEF")
    if not supply or not design["regular"]:
        fault(6, f"layers: the DEF has {'no supply nets' if not supply else 'no routed signal nets'}")
    verdict(6, f"routing layers: signal and clock up to M{max(design['regular'], default=0)}, supply {'; '.join(supply) or 'none'}, "
               f"target signal up to M{TOP_SIGNAL_LAYER} and M8, M9 for power alone")

    # 7 clock trees
    print(f"7. clock trees: flop arrivals within {MAX_SKEW:.0f} ps at each corner, latest at most {MAX_INSERTION:.0f} ps "
          f"at the slow corner; SRAM clock pins for reading")
    figures = read_clock_report(args.clock_report) if os.path.exists(args.clock_report) else {}
    if not os.path.exists(args.clock_report):
        fault(7, f"clocks: {args.clock_report} is missing")
    for (clock, corner, kind), values in sorted(figures.items()):
        if kind == "flops":
            count, earliest, latest, mean, spread = values
            print(f"   {clock} {corner}: {count} flops from {earliest:.1f} to {latest:.1f} ps, mean {mean:.1f}, spread {spread:.1f}")
            if spread > MAX_SKEW:
                fault(7, f"clocks: the flops of {clock} spread over {spread:.1f} ps at the {corner} corner, above {MAX_SKEW:.0f} ps")
            if corner == CORNERS[0] and latest > MAX_INSERTION:
                fault(7, f"clocks: insertion delay of {clock} is {latest:.1f} ps at the {corner} corner, above {MAX_INSERTION:.0f} ps")
            continue
        count, earliest, latest = values
        mean = figures.get((clock, corner, "flops"), [0, 0, 0, 0, 0])[3]
        print(f"   {clock} {corner}: {count} SRAM clock pins from {earliest:.1f} to {latest:.1f} ps")
        print(f"   {clock} {corner}: the latest SRAM clock pin is {latest - mean:+.1f} ps from the flops' mean")
    verdict(7, "clock trees")

    for text in faults:
        print(f"FAIL {text}")
    missed = {text.split()[0] for text in faults}
    print(f"target check: {7 - len(missed)} of 7 targets met, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
