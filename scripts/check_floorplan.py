#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets,
and the final DEF's restitched chains to the same scan rules.

Exit status 1 and one line per fault when a target is missed.
"""
import argparse
import collections
import glob
import math
import os
import re
import sys

# targets of the floorplan
ASPECT = 1.25
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
START_UTILIZATION = 0.58
MAX_PLACED_UTILIZATION = 0.72
PIN_CHANNEL = 10.0
CHAINS = 16
CLUSTER_ROOM = 1.5
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_EDGES = [
    (r"^(flood_|spot_|core_clk$|core_rst_n$|scan_)", "west"),
    (r"^depth_", "south"),
    (r"^(reg_|reg_clk$|reg_rst_n$)", "east"),
]
UPRIGHT = {"N", "FN"}

faults = []


def fault(text):
    faults.append(text)


def read_lef_sizes(paths):
    sizes, pin_edges, classes = {}, {}, {}
    for path in paths:
        macro = pin = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT" and classes.get(macro) == "BLOCK":
                x0 = float(words[1])
                pin_edges.setdefault(macro, set()).add("left" if x0 < 0.5 else "right")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_edges, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special": [], "routes": [], "regions": {}, "groups": {}, "nets": {}}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, cell, _, x, y, orient = match.groups()
            region = re.search(r"\+\s+REGION\s+(\S+)", entry)
            design["components"][name.replace("\\", "")] = (cell, int(x) / units, int(y) / units, orient)
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            if name and place:
                design["pins"][name.group(1).replace("\\", "")] = (int(place.group(2)) / units, int(place.group(3)) / units, layer.group(1) if layer else "")
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                boxes = [tuple(int(v) / units for v in box) for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
                design["regions"][name.group(1)] = boxes
    block = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";"):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                members = [w.replace("\\", "") for w in words[2:] if not w.startswith("+") and w != "REGION"]
                region = re.search(r"\+\s+REGION\s+(\S+)", entry)
                design["groups"][words[1]] = (region.group(1) if region else None, [m for m in members if not region or m != region.group(1)])
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";\n"):
            net = re.search(r"-\s+(\S+)", entry)
            for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|$)", entry, re.S):
                layer, width, rest = wire.group(1), int(wire.group(2)) / units, wire.group(3)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
                coords = []
                for x, y in points:
                    px = coords[-1][0] if x == "*" else int(x) / units
                    py = coords[-1][1] if y == "*" else int(y) / units
                    coords.append((px, py))
                design["special"].append((net.group(1) if net else "", layer, width, coords))
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";\n"):
            head = re.search(r"-\s+(\S+)", entry)
            if not head:
                continue
            body = entry.split("+ ROUTED")[0]
            conns = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            design["nets"][head.group(1).replace("\\", "")] = conns
            for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
                design["routes"].append((head.group(1), wire.group(1)))
    return design


def inside(box, x, y):
    return box[0] < x < box[2] and box[1] < y < box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_floorplan(args):
    settings = read_settings(args.settings)
    for key, target in (("aspect_ratio", ASPECT), ("notch_width_share", NOTCH_WIDTH), ("notch_height_share", NOTCH_HEIGHT), ("start_utilization", START_UTILIZATION)):
        if abs(float(settings.get(key, "nan")) - target) > 1e-9:
            fault(f"settings: {key} is {settings.get(key)}, the target is {target}")
    for key in ("signal_layers", "clock_layers"):
        top = settings.get(key, "").split("-")[-1]
        if top not in SIGNAL_LAYERS:
            fault(f"settings: {key} reaches {top}, above the signal layers")
    margin = args.margin if args.margin is not None else float(settings.get("core_margin", "0"))

    sizes, pin_edges, classes = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # outline
    if abs((x1 - x0) / (y1 - y0) - ASPECT) > 0.01:
        fault(f"outline: aspect {(x1 - x0) / (y1 - y0):.3f}, the target is {ASPECT}")
    site = float(settings.get("site_width", "0.054"))
    row = float(settings.get("row_height", "0.27"))
    notch_x = core[0] + site * round((1 - NOTCH_WIDTH) * core_width / site)
    notch_y = core[1] + 2 * row * round((1 - NOTCH_HEIGHT) * core_height / (2 * row))
    for x, y, end in design["rows"]:
        if y >= notch_y - 1e-6 and end > notch_x + 1e-6:
            fault(f"outline: the row at y {y:.3f} runs past the notch's west edge at x {notch_x:.3f}")
            break
    for x, y, end in design["rows"]:
        if y < notch_y - 1e-6 and end > notch_x + 1e-6:
            break
    else:
        fault("outline: no row reaches east of the notch's west edge below the notch")
    notch = (notch_x, notch_y, x1, y1)
    l_area = core_width * core_height - (core[2] - notch_x) * (core[3] - notch_y)

    # notch
    for name, (cell, x, y, orient) in design["components"].items():
        width, height = sizes.get(cell, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), notch):
            fault(f"notch: {name} ({cell}) lies in the notch")
    for x, y, end in design["rows"]:
        if overlaps((x, y, end, y + 0.27), (notch[0], notch[1] + 0.01, notch[2], notch[3])):
            fault(f"notch: a row at y {y:.3f} reaches into the notch")
    for net, layer, width, coords in design["special"]:
        for (ax, ay), (bx, by) in zip(coords, coords[1:]):
            box = (min(ax, bx) - width / 2, min(ay, by) - width / 2, max(ax, bx) + width / 2, max(ay, by) + width / 2)
            if overlaps(box, (notch[0], notch[1] + 0.1, notch[2], notch[3])):
                fault(f"notch: a {net} strap on {layer} reaches into the notch")
                break
    for name, (x, y, layer) in design["pins"].items():
        if inside((notch[0] - 0.01, notch[1] - 0.01, notch[2] + 0.01, notch[3] + 0.01), x, y):
            fault(f"pins: {name} lies on an edge of the notch")

    # utilization over the L
    cell_area = macro_area = 0.0
    for name, (cell, x, y, orient) in design["components"].items():
        width, height = sizes.get(cell, (0.0, 0.0))
        if classes.get(cell) == "BLOCK":
            macro_area += width * height
        elif not cell.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    utilization = (cell_area + macro_area) / l_area
    print(f"utilization over the L: {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, {l_area:.0f} um2 of L core)")
    if utilization > MAX_PLACED_UTILIZATION:
        fault(f"utilization: {100 * utilization:.1f}% over the L, above {100 * MAX_PLACED_UTILIZATION:.0f}%")

    # macros: upright, inside the L, apart, a channel in front of every pin edge
    macros = {}
    for name, (cell, x, y, orient) in design["components"].items():
        if classes.get(cell) != "BLOCK":
            continue
        width, height = sizes[cell]
        macros[name] = ((x, y, x + width, y + height), cell, orient)
        if orient not in UPRIGHT:
            fault(f"macros: {name} stands {orient}, not upright")
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6 or overlaps((x, y, x + width, y + height), notch):
            fault(f"macros: {name} leaves the L")
    for name, (box, cell, orient) in macros.items():
        for other, (other_box, _, _) in macros.items():
            if other > name and overlaps(box, other_box):
                fault(f"macros: {name} overlaps {other}")
        edges = pin_edges.get(cell, set())
        if orient in ("FN", "S"):
            edges = {"right" if e == "left" else "left" for e in edges}
        for edge in edges:
            channel = (box[0] - PIN_CHANNEL, box[1], box[0], box[3]) if edge == "left" else (box[2], box[1], box[2] + PIN_CHANNEL, box[3])
            if channel[0] < core[0] - 1e-6 or channel[2] > core[2] + 1e-6 or overlaps(channel, notch):
                fault(f"macros: the pins of {name} face the edge of the L")
            for other, (other_box, _, _) in macros.items():
                if other != name and overlaps(channel, other_box):
                    fault(f"macros: {other} stands in the {PIN_CHANNEL:.0f} um channel in front of the pins of {name}")

    # pin sides
    for name, (x, y, layer) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = "west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else "south" if abs(y - y0) < 0.5 else "north" if abs(y - y1) < 0.5 else "inside"
        if side in ("north", "inside"):
            fault(f"pins: {name} is on the {side} edge")
        if side == "east" and y > notch_y:
            fault(f"pins: {name} is on the east edge beside the notch")
        if layer not in SIGNAL_LAYERS:
            fault(f"pins: {name} is on {layer}, outside the signal layers")
        for pattern, wanted in PIN_EDGES:
            if re.match(pattern, name) and side != wanted:
                fault(f"pins: {name} is on the {side} edge, not the {wanted} edge")

    # layers
    for net, layer in design["routes"]:
        if layer not in SIGNAL_LAYERS:
            fault(f"layers: signal net {net} is routed on {layer}")
    for net, layer, width, coords in design["special"]:
        if layer in SUPPLY_LAYERS and net not in ("VDD", "VSS"):
            fault(f"layers: {net} is on a supply layer {layer}")

    # cluster fences
    cells_of_region = collections.defaultdict(list)
    for group, (region, members) in design["groups"].items():
        for member in members:
            cells_of_region[region].append(member)
    fences = {}
    for region, boxes in design["regions"].items():
        if not region.startswith("cluster"):
            continue
        fences[region] = boxes[0]
        area = 0.0
        bound = [math.inf, math.inf, -math.inf, -math.inf]
        names = set()
        for pattern in cells_of_region.get(region, []):
            if pattern.endswith("*"):
                names.update(n for n in design["components"] if n.startswith(pattern[:-1]))
            elif pattern in design["components"]:
                names.add(pattern)
        for name in names:
            cell, x, y, orient = design["components"][name]
            width, height = sizes.get(cell, (0.0, 0.0))
            area += width * height
            bound = [min(bound[0], x), min(bound[1], y), max(bound[2], x + width), max(bound[3], y + height)]
            if not any(inside((b[0] - 1e-3, b[1] - 1e-3, b[2] + 1e-3, b[3] + 1e-3), x + width / 2, y + height / 2) for b in boxes):
                fault(f"fences: {name} lies outside {region}")
        if not names:
            fault(f"fences: {region} holds no cells")
            continue
        box_area = (bound[2] - bound[0]) * (bound[3] - bound[1])
        limit = CLUSTER_ROOM * area / START_UTILIZATION
        print(f"{region}: {len(names)} cells, {area:.0f} um2, bounding box {box_area:.0f} um2, limit {limit:.0f} um2")
        if box_area > limit:
            fault(f"fences: {region}'s bounding box is {box_area:.0f} um2, above {limit:.0f} um2")
    if len(fences) != 2:
        fault(f"fences: {len(fences)} cluster fences, not 2")
    for a in fences:
        for b in fences:
            if a < b and overlaps(fences[a], fences[b]):
                fault(f"fences: {a} overlaps {b}")

    return design


def check_chains(design, label):
    drivers = {}
    loads = collections.defaultdict(list)
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in ("QN", "Q", "Y", "GCLK"):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            net_of[(inst, pin)] = net

    def reach(net):
        nets, todo = {net}, [net]
        while todo:
            here = todo.pop()
            for inst, pin in loads.get(here, []):
                cell = design["components"].get(inst, ("",))[0]
                if pin == "A" and (cell.startswith("HB") or "INV" in cell or "BUF" in cell):
                    out = net_of.get((inst, "Y"))
                    if out and out not in nets:
                        nets.add(out)
                        todo.append(out)
        return nets

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for pin_inst, pin in design["nets"][net]:
                if pin_inst == "PIN" and pin in ("core_clk", "reg_clk"):
                    return pin
            driver = drivers.get(net)
            if not driver or driver[0] == "PIN":
                return None
            net = net_of.get((driver[0], "CLK")) or net_of.get((driver[0], "A"))
        return None

    flops = {n for n, (cell, *_) in design["components"].items() if cell.startswith("SDFH")}
    stray = {n for n, (cell, *_) in design["components"].items() if cell.startswith(("DFFH", "DFFL"))}
    if stray:
        fault(f"{label}: {len(stray)} flops have no scan twin, such as {sorted(stray)[0]}")
    chained = {}
    lengths = []
    for index in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            nets = reach(net)
            conns = [c for n in sorted(nets) for c in loads.get(n, [])]
            nexts = [(i, p) for i, p in conns if p == "SI" or (i != "PIN" and design["components"].get(i, ("",))[0].startswith("DLL") and p == "D")]
            ends = [p for i, p in conns if i == "PIN" and p == f"scan_out[{index}]"]
            if ends or not nexts:
                break
            targets = {i for i, p in nexts}
            if len(targets) > 1:
                where = chain[-1] if chain else f"scan_in[{index}]"
                fault(f"{label}: chain {index} forks into {len(targets)} scan inputs after {where}")
            inst = nexts[0][0]
            if inst in chain:
                fault(f"{label}: chain {index} loops at {inst}")
                break
            chain.append(inst)
            net = net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
        if not chain or net is None or net_of.get(("PIN", f"scan_out[{index}]")) not in reach(net):
            fault(f"{label}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        members = [i for i in chain if i in flops]
        for inst in members:
            if inst in chained:
                fault(f"{label}: chain {index} passes {inst}, which chain {chained[inst]} holds as well")
            chained.setdefault(inst, index)
        lengths.append(len(members))
        clocks = [clock_of(i) for i in members]
        if "reg_clk" in clocks:
            first = clocks.index("reg_clk")
            if any(c != "reg_clk" for c in clocks[first:]):
                fault(f"{label}: chain {index} returns from reg_clk to core_clk flops")
            before = chain[chain.index(members[first]) - 1] if chain.index(members[first]) > 0 else None
            if first > 0 and (before is None or not design["components"][before][0].startswith("DLL")):
                fault(f"{label}: chain {index} passes from core_clk to reg_clk without a lockup latch")
        if chain and re.search(r"stage1", chain[-1]):
            fault(f"{label}: chain {index} ends on a synchronizer's first stage {chain[-1]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fault(f"{label}: lengths from {min(lengths)} to {max(lengths)}, not equal within one flop")
    missing = flops - chained.keys()
    if missing:
        fault(f"{label}: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    print(f"{label}: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(chained)} of {len(flops)} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed DEF, for the floorplan and its first stitch")
    parser.add_argument("--final-def", help="final DEF, for the chains as restitched and repaired")
    parser.add_argument("--settings", default="flow/setup.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--margin", type=float, default=None)
    args = parser.parse_args()
    if not args.def_file and not args.final_def:
        parser.error("give --def, --final-def or both")

    if args.def_file:
        check_chains(check_floorplan(args), "chains")
    if args.final_def:
        check_chains(read_def(args.final_def), "final chains")

    for text in faults:
        print(f"FAIL {text}")
    print(f"floorplan check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
