#!/usr/bin/env python3
"""Holds the spare-cell groups of a final DEF and netlist to the spare rules:
reach of every logic cell, spare counts around given places, and the ties,
open outputs, masters and notch of every spare. The spares that a roles file
names as in use are design cells here, and the rules hold for the spares left.

Exit status 1 and one line starting with "fault:" per fault.
"""
import argparse
import collections
import re
import sys

import numpy as np

import spare_roles

SPARE_NAME = re.compile(r"^spare_(\d{3})_([A-Za-z0-9_]+)$")
TIE_NET = re.compile(r"^spare_(\d{3})_tie_(hi|lo)$")
RVT = "_ASAP7_75t_R"

# master of each known role, by the role's name less its index
ROLE_MASTERS = [
    (r"flop\d*", "SDFHx1"),
    (r"nand2(_\d+)?", "NAND2x1"),
    (r"nor2(_\d+)?", "NOR2x1"),
    (r"inv\d*", "INVx1"),
    (r"aoi22(_\d+)?", "AOI22x1"),
    (r"oai22(_\d+)?", "OAI22x1"),
    (r"xnor2(_\d+)?", "XNOR2x1"),
    (r"buffer\d*", "BUFx4"),
    (r"hold\d*", "BUFx2"),
    (r"tiehi\d*", "TIEHIx1"),
    (r"tielo\d*", "TIELOx1"),
]
TIE_LEVEL = {"TIEHIx1": "hi", "TIELOx1": "lo"}

# cells that no spare has to reach
NOT_LOGIC_CLASSES = {"BLOCK", "CORE SPACER", "CORE WELLTAP", "PAD", "COVER", "ENDCAP"}
NOT_LOGIC_NAMES = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")

faults = []


def fault(text):
    faults.append(text)
    print(f"fault: {text}")


def short_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_lefs(paths):
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, classes, pins


def read_def(path):
    """Components of a DEF, which stop being read at END COMPONENTS."""
    units, die, design = None, None, None
    components = {}
    entry = None
    with open(path) as lines:
        for line in lines:
            if entry is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(v) for v in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("COMPONENTS "):
                    entry = ""
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            entry = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
            else:
                components[name.replace("\\", "")] = (master, "UNPLACED", 0, 0, "N")
    if entry is None or units is None or die is None:
        return None
    scale = 1 / units
    placed = {name: (master, status, x * scale, y * scale, orient) for name, (master, status, x, y, orient) in components.items()}
    return {"design": design, "die": [v * scale for v in die], "components": placed}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    """Instances, with the net on each pin, and the ports and assigns of the top module."""
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M) if top else None
    if not start:
        return None, modules
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    body = body[body.find(";") + 1:]

    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z_][\w$]*)\s*\(([^()]*)\)", connections):
            pins[pin] = net_name(net) or None
        instances[net_name(name)] = (master, pins)

    ports = set()
    for _, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);", body, re.M):
        for port in names.replace(",", " ").split():
            port = net_name(port)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))
            ports.add(port)
    assigns = collections.defaultdict(list)
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        assigns[net_name(left)].append(net_name(right))
        assigns[net_name(right)].append(net_name(left))
    return {"instances": instances, "ports": ports, "assigns": assigns}, modules


def cell_box(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def place_rows(path):
    """Rows of a places file as dictionaries keyed by its header."""
    lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    header = [word.strip() for word in lines[0].split("\t")] if lines else []
    return [dict(zip(header, (word.strip() for word in line.split("\t")))) for line in lines[1:]]


def read_places(path, masters_seen, lef_masters):
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        fault(f"places: cannot read {path} ({error.strerror})")
        return None, []
    rows = [line.split("\t") for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not rows:
        fault(f"places: {path} is empty")
        return None, []
    header = [word.strip() for word in rows[0]]
    for column in ("place", "x_um", "y_um"):
        if column not in header:
            fault(f"places: {path} has no {column} column")
            return None, []
    columns = {}
    for word in header:
        if word in ("place", "x_um", "y_um"):
            continue
        if short_name(word) in lef_masters:
            columns[short_name(word)] = word
        else:
            print(f"note: column {word} of {path} names no cell, so it is left out")
    masters = list(columns)
    if not masters:
        fault(f"places: {path} names no master")
        return None, []
    places = []
    for number, row in enumerate(rows[1:], start=2):
        values = dict(zip(header, (word.strip() for word in row)))
        try:
            need = {master: int(values[columns[master]]) for master in masters}
            places.append((values["place"], float(values["x_um"]), float(values["y_um"]), need))
        except (KeyError, ValueError):
            fault(f"places: row {number} of {path} is not a place, two coordinates and {len(masters)} counts")
    if not places:
        fault(f"places: {path} has no place")
    for master in masters:
        if master not in masters_seen:
            print(f"note: no spare is a {master}, the master named by the places file")
    return masters, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files, blank-separated")
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--places", help="TSV of place, x_um, y_um and the spares each master needs there")
    parser.add_argument("--limit", type=float, default=15.0, help="reach of a spare group, um")
    parser.add_argument("--place-radius", type=float, default=15.0)
    parser.add_argument("--max-group-span", type=float, default=10.0, help="largest side of a group's bounding box, um")
    parser.add_argument("--used", metavar="ROLES", help="roles file of the spares in use, which count as design cells")
    parser.add_argument("--report-places", action="store_true", help="report the counts around each place without holding them to its needs")
    args = parser.parse_args()

    try:
        sizes, classes, lef_pins = read_lefs(args.lefs.split())
    except OSError as error:
        fault(f"read: cannot read LEF {error.filename} ({error.strerror})")
        return 1
    if not sizes:
        fault("read: no macro in the LEF files")
        return 1
    try:
        layout = read_def(args.def_file)
    except OSError as error:
        fault(f"read: cannot read {args.def_file} ({error.strerror})")
        return 1
    if layout is None or not layout["components"]:
        fault(f"read: no component in {args.def_file}")
        return 1
    try:
        netlist, modules = read_netlist(args.netlist, layout["design"])
    except OSError as error:
        fault(f"read: cannot read {args.netlist} ({error.strerror})")
        return 1
    if netlist is None or not netlist["instances"]:
        fault(f"read: no module {layout['design']} with instances in {args.netlist} (modules: {' '.join(modules) or 'none'})")
        return 1
    components = layout["components"]
    instances = netlist["instances"]
    notch_x, notch_y = args.notch
    die = layout["die"]

    # spares by group
    spare_names = sorted(set(name for name in components if name.lower().startswith("spare"))
                         | set(name for name in instances if name.lower().startswith("spare")))

    # spares in use
    used = spare_roles.read_used(args.used, "check_spares") if args.used else {}
    for name, (master, _) in sorted(used.items()):
        have = components.get(name, instances.get(name))
        if have is None:
            fault(f"used: {name} of {args.used} is in neither the DEF nor the netlist")
        elif have[0] != master:
            fault(f"used: {name} is {have[0]}, but {args.used} gives {master}")
    spare_names = [name for name in spare_names if name not in used]
    groups = collections.defaultdict(list)
    for name in spare_names:
        match = SPARE_NAME.match(name)
        if not match:
            fault(f"name: {name} is not named spare_<NNN>_<role>")
            continue
        groups[match.group(1)].append(name)
    if not groups:
        fault(f"read: no spare cell in {args.def_file}")
        return 1
    group_of = {name: number for number, members in groups.items() for name in members}
    spares = sorted(group_of)

    # masters and places
    boxes = {}
    for name in spares:
        role = SPARE_NAME.match(name).group(2)
        placed = components.get(name)
        instance = instances.get(name)
        if placed is None:
            fault(f"missing: {name} is in the netlist but not in the DEF")
        if instance is None:
            fault(f"missing: {name} is in the DEF but not in the netlist")
        if placed and instance and placed[0] != instance[0]:
            fault(f"master: {name} is {placed[0]} in the DEF but {instance[0]} in the netlist")
        master = placed[0] if placed else instance[0]
        if not master.endswith(RVT):
            fault(f"master: {name} is {master}, not an RVT cell")
        wanted = next((cell for pattern, cell in ROLE_MASTERS if re.fullmatch(pattern, role)), None)
        if wanted and short_name(master) != wanted:
            fault(f"master: {name} is {master}, but its role {role} takes {wanted}{RVT}")
        if master not in sizes:
            fault(f"master: {master} of {name} has no LEF size")
            continue
        if placed is None:
            continue
        _, status, x, y, orient = placed
        if status not in ("PLACED", "FIXED", "FIRM"):
            fault(f"place: {name} is not placed")
            continue
        box = cell_box(master, x, y, orient, sizes)
        boxes[name] = box
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fault(f"place: {name} at ({x:.3f}, {y:.3f}) lies outside the die")
        if box[2] > notch_x + 1e-6 and box[3] > notch_y + 1e-6:
            fault(f"notch: {name} ({master}) at ({x:.3f}, {y:.3f}) lies in the notch")

    # group boxes
    centres = {}
    spans = {}
    for number, members in sorted(groups.items()):
        placed = [boxes[name] for name in members if name in boxes]
        if not placed:
            fault(f"group: group {number} has no placed cell")
            continue
        x0, y0 = min(b[0] for b in placed), min(b[1] for b in placed)
        x1, y1 = max(b[2] for b in placed), max(b[3] for b in placed)
        # a group whose logic is all in use reaches nothing
        if not args.used or any(short_name(components.get(name, instances.get(name, ("",)))[0]) not in TIE_LEVEL for name in members):
            centres[number] = ((x0 + x1) / 2, (y0 + y1) / 2)
        spans[number] = max(x1 - x0, y1 - y0)
        if spans[number] > args.max_group_span:
            fault(f"group: group {number} spans {spans[number]:.1f} um, over {args.max_group_span:.1f} um")
        ties = collections.Counter(short_name(components.get(name, instances.get(name, ("",)))[0]) for name in members)
        for tie in TIE_LEVEL:
            if ties[tie] != 1:
                fault(f"group: group {number} has {ties[tie]} {tie} cells, not one")

    # connections of the spare nets
    spare_nets = collections.defaultdict(list)
    for name in spares:
        if name in instances:
            for pin, net in instances[name][1].items():
                if net:
                    spare_nets[net].append((name, pin))
    spare_nets_named = {net for net in spare_nets if net.startswith("spare_")}
    design_pins = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if name in group_of:
            continue
        for pin, net in pins.items():
            if net and (net in spare_nets or net.startswith("spare_")):
                design_pins[net].append(f"{name}/{pin}")
    for net, pins in sorted(design_pins.items()):
        spare_nets_named.add(net)
        owner = f"a net of {spare_nets[net][0][0]}" if spare_nets.get(net) else "named as a spare net"
        shown = ", ".join(pins[:3]) + (f" and {len(pins) - 3} more" if len(pins) > 3 else "")
        fault(f"net: {net}, {owner}, is on {len(pins)} pin{'s' if len(pins) > 1 else ''} of the design: {shown}")
    for net in sorted(set(spare_nets) | spare_nets_named):
        if net in netlist["ports"]:
            fault(f"net: {net} of the spares is a port of the block")
        for other in netlist["assigns"].get(net, []):
            fault(f"net: {net} of the spares is assigned to or from {other}")

    for name in spares:
        if name not in instances:
            continue
        master, pins = instances[name]
        number = group_of[name]
        directions = lef_pins.get(master)
        if directions is None:
            fault(f"master: {master} of {name} has no LEF pins")
            continue
        for pin in pins:
            if pin not in directions:
                fault(f"pin: {name} has a pin {pin} that {master} lacks")
        tie = TIE_LEVEL.get(short_name(master))
        for pin, direction in sorted(directions.items()):
            net = pins.get(pin)
            if direction == "INPUT":
                if net is None:
                    fault(f"tie: {name} pin {pin} is unconnected, not on a tie net of group {number}")
                elif net not in (f"spare_{number}_tie_hi", f"spare_{number}_tie_lo"):
                    fault(f"tie: {name} pin {pin} is on {net}, not on a tie net of group {number}")
            elif tie:
                if net != f"spare_{number}_tie_{tie}":
                    fault(f"tie: {name} pin {pin} drives {net or 'nothing'}, not spare_{number}_tie_{tie}")
            elif net is not None:
                fault(f"open: {name} pin {pin} is on {net}, but the outputs of a spare must be unconnected")

    # each tie net: its own group's tie cell alone drives it, and it feeds its own group's spares alone
    for net in sorted(set(spare_nets) | spare_nets_named):
        match = TIE_NET.match(net)
        if not match:
            continue
        number, level = match.groups()
        drivers = [(name, pin) for name, pin in spare_nets.get(net, [])
                   if lef_pins.get(instances[name][0], {}).get(pin) in ("OUTPUT", "INOUT")]
        good = [name for name, _ in drivers if group_of[name] == number and TIE_LEVEL.get(short_name(instances[name][0])) == level]
        if len(drivers) != 1 or len(good) != 1:
            fault(f"tie: {net} is driven by {', '.join(f'{n}/{p}' for n, p in drivers) or 'nothing'}, "
                  f"not by the tie{level} cell of group {number} alone")
        for name, pin in spare_nets.get(net, []):
            if group_of[name] != number:
                fault(f"tie: {net} reaches {name} pin {pin} of group {group_of[name]}")

    # reach of every logic cell
    logic, far_names = [], []
    for name, (master, status, x, y, orient) in components.items():
        if name in group_of or status not in ("PLACED", "FIXED", "FIRM") or NOT_LOGIC_NAMES.match(name):
            continue
        if classes.get(master, "CORE") in NOT_LOGIC_CLASSES:
            continue
        if master not in sizes:
            fault(f"read: {master} of {name} has no LEF size")
            continue
        box = cell_box(master, x, y, orient, sizes)
        logic.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        far_names.append((name, master))
    if not logic:
        fault(f"read: no logic cell in {args.def_file}")
        return 1
    numbers = sorted(centres)
    if not numbers:
        return 1
    points = np.array(logic)
    group_points = np.array([centres[number] for number in numbers])
    nearest = np.empty(len(points))
    which = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = np.hypot(chunk[:, None, 0] - group_points[None, :, 0], chunk[:, None, 1] - group_points[None, :, 1])
        which[start:start + len(chunk)] = distance.argmin(axis=1)
        nearest[start:start + len(chunk)] = distance.min(axis=1)
    beyond = np.flatnonzero(nearest > args.limit)
    for index in beyond[np.argsort(-nearest[beyond])][:10]:
        name, master = far_names[index]
        fault(f"reach: {name} ({master}) at ({points[index][0]:.2f}, {points[index][1]:.2f}) is {nearest[index]:.2f} um "
              f"from the nearest group, {numbers[which[index]]}")
    if len(beyond):
        fault(f"reach: {len(beyond)} cells lie beyond {args.limit:.1f} um of every spare group")

    # spares around each place
    by_master = collections.defaultdict(list)
    for name, box in boxes.items():
        by_master[short_name(components[name][0])].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    place_table = []
    if args.places:
        masters, places = read_places(args.places, by_master, {short_name(master) for master in sizes})
        for place, x, y, need in places:
            row = [place, f"{x:.1f}", f"{y:.1f}"]
            for master in masters:
                have = sum(1 for cx, cy in by_master.get(master, []) if (cx - x) ** 2 + (cy - y) ** 2 <= args.place_radius ** 2)
                row.append(f"{have}/{need[master]}")
                if have < need[master] and args.report_places:
                    print(f"note: {place} has {have} {master} spares within {args.place_radius:.1f} um, against a need of {need[master]}")
                elif have < need[master]:
                    fault(f"place: {place} at ({x:.1f}, {y:.1f}) has {have} {master} spares within {args.place_radius:.1f} um, "
                          f"{need[master]} needed")
            place_table.append(row)
        if places:
            place_table.insert(0, ["place", "x_um", "y_um"] + masters)

    # summary
    print()
    print(f"spares in {args.def_file}: {len(numbers)} groups, {len(spares)} cells, largest group span {max(spans.values()):.1f} um")
    if args.used:
        print(f"spares in use, counted as design cells: {len(used)}; groups with no logic left: {len(groups) - len(numbers)}")
    print(f"{'master':<22} {'cells':>6}")
    counts = collections.Counter(components[name][0] if name in components else instances[name][0] for name in spares)
    for master, count in sorted(counts.items()):
        print(f"{master:<22} {count:>6}")
    print()
    print(f"{'reach over':<22} {len(points):>6} cells")
    print(f"{'maximum':<22} {nearest.max():>6.2f} um")
    print(f"{'99th percentile':<22} {np.percentile(nearest, 99):>6.2f} um")
    print(f"{'beyond ' + format(args.limit, '.1f') + ' um':<22} {len(beyond):>6} cells")
    if place_table:
        print()
        widths = [max(len(row[column]) for row in place_table) for column in range(len(place_table[0]))]
        for row in place_table:
            print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width) for column, (cell, width) in enumerate(zip(row, widths))))
    print()
    print(f"spare check: {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "spare check: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
