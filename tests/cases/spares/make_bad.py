#!/usr/bin/env python3
"""Writes bad copies of a final DEF and netlist for the spare check, each in a
folder of its own with the fault line that the check must print in expect.txt."""
import argparse
import os
import re
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spares  # noqa: E402

SITE = 0.054
ROW = 0.27


def statement_span(text, name):
    """Start and end of the netlist statement that instantiates name."""
    match = re.search(r"^\s*[A-Za-z_][\w$]*\s+" + re.escape(name) + r"\s*\(.*?\)\s*;[^\n]*\n", text, re.M | re.S)
    if not match:
        sys.exit(f"make_bad: no instance {name} in the netlist")
    return match.start(), match.end()


def write_def(source, target, drop_components=(), drop_nets=(), moves=None):
    """Copies a DEF, leaving out components and nets and moving components."""
    moves = moves or {}
    section = None
    skipping = False
    dropped = 0
    with open(source) as lines, open(target + ".body", "w") as out:
        for line in lines:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            if skipping:
                skipping = ";" not in line
                continue
            if section and len(words) > 1 and words[0] == "-":
                name = words[1].replace("\\", "")
                if (section == "COMPONENTS" and name in drop_components) or (section == "NETS" and name in drop_nets):
                    dropped += section == "COMPONENTS"
                    skipping = ";" not in line
                    continue
                if section == "COMPONENTS" and name in moves:
                    x, y = moves[name]
                    line = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \)", rf"\1 ( {x} {y} )", line)
            out.write(line)
    if dropped != len(drop_components):
        sys.exit(f"make_bad: {len(drop_components) - dropped} of the components to drop are not in {source}")

    # counts of the sections that lost entries
    with open(target + ".body") as body, open(target, "w") as out:
        for line in body:
            words = line.split()
            if len(words) == 3 and words[0] == "COMPONENTS" and words[2] == ";":
                line = f"COMPONENTS {int(words[1]) - len(drop_components)} ;\n"
            elif len(words) == 3 and words[0] == "NETS" and words[2] == ";" and drop_nets:
                line = f"NETS {int(words[1]) - len(drop_nets)} ;\n"
            out.write(line)
    os.remove(target + ".body")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--notch", type=float, nargs=2, required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--place-radius", type=float, default=15.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes, lef_pins = check_spares.read_lefs(args.lefs.split())
    layout = check_spares.read_def(args.def_file)
    if layout is None:
        sys.exit(f"make_bad: no components in {args.def_file}")
    components = layout["components"]
    units = 1000
    text = open(args.netlist).read()

    groups = {}
    boxes = {}
    logic = []
    for name, (master, status, x, y, orient) in components.items():
        match = check_spares.SPARE_NAME.match(name)
        if match:
            boxes[name] = check_spares.cell_box(master, x, y, orient, sizes)
            groups.setdefault(match.group(1), []).append(name)
        elif (not check_spares.NOT_LOGIC_NAMES.match(name) and status != "UNPLACED"
              and classes.get(master, "CORE") not in check_spares.NOT_LOGIC_CLASSES):
            box = check_spares.cell_box(master, x, y, orient, sizes)
            logic.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if len(groups) < 2:
        sys.exit(f"make_bad: {len(groups)} spare groups in {args.def_file}, too few to delete one")
    numbers = sorted(groups)
    group_boxes = {}
    for number in numbers:
        members = [boxes[name] for name in groups[number]]
        group_boxes[number] = (min(b[0] for b in members), min(b[1] for b in members),
                               max(b[2] for b in members), max(b[3] for b in members))
    centres = np.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (group_boxes[n] for n in numbers)])
    points = np.array(logic)
    places = [(float(row["x_um"]), float(row["y_um"])) for row in check_spares.place_rows(args.places)]

    # deleted: the group whose loss leaves the farthest cell, among the groups
    # with no cell within reach of a place, so that no place count changes
    distance = np.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1])
    order = np.argsort(distance, axis=1)[:, :2]
    first = distance[np.arange(len(points)), order[:, 0]]
    second = distance[np.arange(len(points)), order[:, 1]]
    best = None
    for index, number in enumerate(numbers):
        box = group_boxes[number]
        near_place = any(np.hypot(max(box[0] - px, 0, px - box[2]), max(box[1] - py, 0, py - box[3])) <= args.place_radius + 1
                         for px, py in places)
        if near_place:
            continue
        after = np.where(order[:, 0] == index, second, first)
        beyond = int((after > args.limit).sum())
        if beyond and (best is None or after.max() > best[1]):
            best = (number, after.max(), beyond)
    if best is None:
        sys.exit("make_bad: no group leaves a cell out of reach when deleted")
    deleted, farthest, beyond = best
    members = set(groups[deleted])
    tie_nets = {f"spare_{deleted}_tie_hi", f"spare_{deleted}_tie_lo"}
    os.makedirs(os.path.join(args.out, "deleted"), exist_ok=True)
    write_def(args.def_file, os.path.join(args.out, "deleted", os.path.basename(args.def_file)), members, tie_nets)
    cut = text
    for name in members:
        start, end = statement_span(cut, name)
        cut = cut[:start] + cut[end:]
    for net in tie_nets:
        cut = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", cut, flags=re.M)
    open(os.path.join(args.out, "deleted", os.path.basename(args.netlist)), "w").write(cut)
    open(os.path.join(args.out, "deleted", "expect.txt"), "w").write(
        f"fault: reach: {beyond} cells lie beyond {args.limit:.1f} um of every spare group\n")
    print(f"deleted: group {deleted}, {beyond} cells beyond {args.limit:.1f} um, the farthest at {farthest:.2f} um")

    # notch: the spare nearest the notch, moved the least that puts it inside
    notch_x, notch_y = args.notch
    nearest = min(boxes, key=lambda name: np.hypot(max(notch_x - boxes[name][0], 0), max(notch_y - boxes[name][1], 0)))
    master, _, x, y, _ = components[nearest]
    new_x = max(x, np.ceil((notch_x + 1e-6) / SITE) * SITE)
    new_y = max(y, np.ceil((notch_y - 1e-6) / ROW) * ROW)
    os.makedirs(os.path.join(args.out, "notch"), exist_ok=True)
    write_def(args.def_file, os.path.join(args.out, "notch", os.path.basename(args.def_file)),
              moves={nearest: (round(new_x * units), round(new_y * units))})
    open(os.path.join(args.out, "notch", os.path.basename(args.netlist)), "w").write(text)
    open(os.path.join(args.out, "notch", "expect.txt"), "w").write(
        f"fault: notch: {nearest} ({master}) at ({new_x:.3f}, {new_y:.3f}) lies in the notch\n")
    print(f"notch: {nearest} moved from ({x:.3f}, {y:.3f}) to ({new_x:.3f}, {new_y:.3f})")

    # output: the first spare with an output, onto the input net of a design cell
    spare, pin = None, None
    for name in sorted(boxes):
        master = components[name][0]
        if check_spares.short_name(master) in check_spares.TIE_LEVEL:
            continue
        outputs = [p for p, direction in lef_pins.get(master, {}).items() if direction == "OUTPUT"]
        if outputs:
            spare, pin = name, outputs[0]
            break
    if spare is None:
        sys.exit("make_bad: no spare has an output pin")
    net = None
    for match in re.finditer(r"^\s*(INVx\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\([^;]*?\.A\(([A-Za-z_][\w$]*)\)", text, re.M):
        if not match.group(2).startswith("spare_"):
            net = match.group(3)
            break
    if net is None:
        sys.exit("make_bad: no design inverter to take the spare's output")
    start, end = statement_span(text, spare)
    statement = text[start:end]
    if re.search(r"\." + pin + r"\s*\(\s*\)", statement):
        statement = re.sub(r"\." + pin + r"\s*\(\s*\)", f".{pin}({net})", statement)
    else:
        statement = re.sub(r"\(", f"(.{pin}({net}),\n    ", statement, count=1)
    os.makedirs(os.path.join(args.out, "output"), exist_ok=True)
    shutil.copyfile(args.def_file, os.path.join(args.out, "output", os.path.basename(args.def_file)))
    open(os.path.join(args.out, "output", os.path.basename(args.netlist)), "w").write(text[:start] + statement + text[end:])
    open(os.path.join(args.out, "output", "expect.txt"), "w").write(
        f"fault: open: {spare} pin {pin} is on {net}, but the outputs of a spare must be unconnected\n")
    print(f"output: {spare} pin {pin} put on {net}")


if __name__ == "__main__":
    main()
