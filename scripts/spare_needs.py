#!/usr/bin/env python3
"""Spare cells that a later RTL change needs, by place and cell type."""
import argparse
import collections
import gzip
import math
import re
import random
import sys
import zlib


class CountError(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")


# Liberty
class Library:
    def __init__(self):
        self.outputs = {}
        self.clocks = collections.defaultdict(set)
        self.functions = {}
        self.sequential = set()


def read_liberty(paths):
    """Output pins, clock pins, output functions and sequential cells."""
    library = Library()
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    clock_pattern = re.compile(r"^\s*clock\s*:\s*true")
    state_pattern = re.compile(r"^\s*(ff|latch)\s*\(")
    for path in paths:
        cell = pin = None
        with open_text(path) as lines:
            for line in lines:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    library.outputs.setdefault(cell, set())
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and pin and match.group(1) == "output":
                    library.outputs[cell].add(pin)
                    continue
                match = function_pattern.match(line)
                if match and pin:
                    library.functions[cell, pin] = match.group(1)
                    continue
                if clock_pattern.match(line) and pin:
                    library.clocks[cell].add(pin)
                    continue
                if state_pattern.match(line):
                    library.sequential.add(cell)
    if not library.outputs:
        raise CountError("no cell in the Liberty files " + " ".join(paths))
    return library


def compile_function(text, cell):
    """A Liberty function as a Python expression over the integers in v."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']|\S", text)
    words = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            words.append(f"v['{token}']")
        elif token in "01":
            words.append("-1" if token == "1" else "0")
        elif token in "!*+^()&|":
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise CountError(f"function of {cell} is not read: {text}")
    return compile(" ".join(words) or "0", cell, "eval")


# netlists
def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}


def bits(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_module(path, wanted):
    """Ports and cells of one module of a flat netlist."""
    with open_text(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*[(;]", text):
        modules[unescape(match.group(1))] = match.start()
    if wanted not in modules:
        raise CountError(f"no module {wanted} in {path}")
    start = modules[wanted]
    end = text.find("endmodule", start)
    if end < 0:
        raise CountError(f"module {wanted} in {path} does not end")
    body = text[text.find(";", start) + 1:end]
    module = Module(wanted, path)
    statement = re.compile(r"\s*((?:\\\S+\s|[^;])*);")
    declaration = re.compile(r"(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)", re.S)
    instance = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    position = 0
    while True:
        match = statement.match(body, position)
        if not match:
            break
        position = match.end()
        words = match.group(1).strip()
        if not words:
            continue
        found = declaration.match(words)
        if found:
            kind, width, names = found.groups()
            for name in names.split(","):
                name = unescape(name.strip())
                if kind == "input":
                    module.inputs.update(bits(width, name))
                elif kind == "output":
                    module.outputs.update(bits(width, name))
            continue
        if words.startswith("assign"):
            raise CountError(f"{path}: assignments are not read: {words[:60]}")
        found = instance.match(words)
        if not found:
            raise CountError(f"{path}: unread statement: {words[:60]}")
        cell_type, name, pins = found.groups()
        connections = {}
        for pin, net in connection.findall(pins):
            net = unescape(net.strip())
            if net:
                connections[pin] = net
        module.cells[unescape(name)] = (cell_type, connections)
    if not module.cells:
        raise CountError(f"module {wanted} in {path} holds no cell")
    return module


def type_counts(path, prefixes):
    """Cells by type under each instance prefix of a flat netlist."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(")
    counts = {prefix: collections.Counter() for prefix in prefixes}
    with open_text(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(match.group(2))
            for prefix in prefixes:
                if name.startswith(prefix + "."):
                    counts[prefix][match.group(1)] += 1
    for prefix, counter in counts.items():
        if not counter:
            raise CountError(f"no cell of {prefix} in {path}")
    return counts


# cones and logic
def register_name(name):
    return name.split("$")[0]


class Graph:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.outputs = library.outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = set()
        for name, (cell_type, connections) in module.cells.items():
            if cell_type not in self.outputs:
                raise CountError(f"{module.path}: cell type {cell_type} of {name} is in no Liberty file")
            # a cell without an output function, such as a clock gate, holds state
            if cell_type in library.sequential or any((cell_type, pin) not in library.functions
                                                      for pin in self.outputs[cell_type]):
                self.registers.add(name)
            for pin, net in connections.items():
                if pin in self.outputs[cell_type]:
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)

    def inputs_of(self, name):
        cell_type, connections = self.module.cells[name]
        return [net for pin, net in connections.items() if pin not in self.outputs[cell_type]]

    def outputs_of(self, name):
        cell_type, connections = self.module.cells[name]
        return [net for pin, net in connections.items() if pin in self.outputs[cell_type]]

    def fan_in(self, nets):
        seen = set()
        nets = list(nets)
        while nets:
            cell = self.driver.get(nets.pop())
            if cell is None or cell in seen or cell in self.registers:
                continue
            seen.add(cell)
            nets.extend(self.inputs_of(cell))
        return seen

    def fan_out(self, nets):
        seen = set()
        nets = list(nets)
        while nets:
            for cell in self.loads.get(nets.pop(), ()):
                if cell in seen or cell in self.registers:
                    continue
                seen.add(cell)
                nets.extend(self.outputs_of(cell))
        return seen

    def endpoints(self):
        """Data inputs of the registers and the output ports, each with its net."""
        points = {}
        for name in self.registers:
            cell_type, connections = self.module.cells[name]
            for pin, net in connections.items():
                if pin not in self.outputs[cell_type] and pin not in self.library.clocks[cell_type]:
                    points["register " + register_name(name) + " " + pin] = net
        for port in self.module.outputs:
            points["port " + port] = port
        return points

    def simulate(self, patterns):
        """Values of every net on the patterns, each a word of bits."""
        mask = (1 << patterns) - 1
        values = {}

        def leaf(key):
            # half the patterns are uniform, half have a bit set in one in sixteen
            seed = random.Random(zlib.crc32(key.encode()))
            half = patterns // 2
            uniform = seed.getrandbits(half)
            sparse = seed.getrandbits(half) & seed.getrandbits(half) & seed.getrandbits(half) & seed.getrandbits(half)
            return uniform | sparse << half

        def value(net):
            if net in values:
                return values[net]
            cell = self.driver.get(net)
            if cell is None:
                if net not in self.module.inputs:
                    raise CountError(f"{self.module.path}: net {net} has no driver")
                values[net] = leaf("port " + net)
                return values[net]
            cell_type, connections = self.module.cells[cell]
            pin = next(pin for pin, other in connections.items() if other == net)
            if cell in self.registers:
                state = leaf("register " + register_name(cell) + " " + pin.rstrip("N"))
                function = self.library.functions.get((cell_type, pin), "")
                values[net] = (~state & mask) if function.startswith("IQN") else state
                return values[net]
            text = self.library.functions.get((cell_type, pin))
            if text is None:
                raise CountError(f"{self.module.path}: no function of {cell_type} pin {pin}")
            inputs = {other_pin: value(other) for other_pin, other in connections.items()
                      if other_pin not in self.outputs[cell_type]}
            values[net] = eval(compile_function(text, cell_type), {}, {"v": inputs}) & mask
            return values[net]

        sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
        for net in list(self.driver) + sorted(self.module.inputs):
            value(net)
        return values


def changed_cells(before, after, library, patterns):
    old = Graph(before, library)
    new = Graph(after, library)
    old_registers = {register_name(name) for name in old.registers}
    new_registers = {name for name in new.registers if register_name(name) not in old_registers}
    new_ports = sorted(after.inputs - before.inputs)
    if not new_registers and not new_ports:
        raise CountError(f"{after.path}: no new register or input port beside {before.path}")

    # the plan's cone: new registers, the logic before them, and the logic after
    # them and after new input ports up to the next register or output
    cone = set(new_registers) | new.fan_in(net for name in new_registers for net in new.inputs_of(name))
    cone |= new.fan_out([net for name in new_registers for net in new.outputs_of(name)] + new_ports)

    # Endpoints whose values differ between the modules on the same patterns, or
    # which are new, have changed logic. From each, the cells whose values no net
    # of the old module has, nor its complement, are new logic. A cell with an old
    # value stops the walk, since the old net can be tapped in its place. Other
    # endpoints are passed over, since a synthesis of the whole module lays out
    # even unchanged logic anew.
    old_values = old.simulate(patterns)
    new_values = new.simulate(patterns)
    mask = (1 << patterns) - 1
    present = set(old_values.values())
    inverted = {~word & mask for word in present} - present
    points = new.endpoints()
    old_points = old.endpoints()
    changed = sorted(point for point, net in points.items()
                     if point not in old_points or new_values[net] != old_values[old_points[point]])
    logic = set(new_registers)
    taps = set()
    nets = [points[point] for point in changed]
    while nets:
        cell = new.driver.get(nets.pop())
        if cell is None or cell in logic or cell in new.registers:
            continue
        words = [new_values[net] for net in new.outputs_of(cell)]
        if all(word in present or word in inverted for word in words):
            # an old net of the opposite sense is tapped through an inverter of its own
            taps.update(word for word in words if word in inverted)
            continue
        logic.add(cell)
        nets.extend(new.inputs_of(cell))
    return new, sorted(register_name(name) for name in new_registers), new_ports, changed, cone, logic, len(taps)


# layout
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CountError("no cell size in the LEF files " + " ".join(lefs))
    return sizes


def read_places(path, prefixes, sizes):
    """Centre and bounding box in um of the placed cells under each prefix."""
    boxes = {prefix: [] for prefix in prefixes}
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open_text(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                for prefix in prefixes:
                    if name.startswith(prefix + "."):
                        if match.group(2) not in sizes:
                            raise CountError(f"{path}: no size of cell type {match.group(2)}")
                        width, height = sizes[match.group(2)]
                        x, y = int(match.group(3)) / units, int(match.group(4)) / units
                        boxes[prefix].append((x, y, x + width, y + height))
    if units is None:
        raise CountError(f"{path}: no UNITS DISTANCE MICRONS line")
    places = {}
    for prefix, cells in boxes.items():
        if not cells:
            raise CountError(f"no placed cell of {prefix} in {path}")
        places[prefix] = {
            "cells": len(cells),
            "x": sum((box[0] + box[2]) / 2 for box in cells) / len(cells),
            "y": sum((box[1] + box[3]) / 2 for box in cells) / len(cells),
            "box": (min(box[0] for box in cells), min(box[1] for box in cells),
                    max(box[2] for box in cells), max(box[3] for box in cells)),
        }
    return places


# report
def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda values: "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def count(args):
    library = read_liberty(args.libs.split())
    outputs = library.outputs
    spare_types = args.spare_types.split()
    stand_in = dict(pair.split("=", 1) for pair in args.stand_in)
    ties = set(args.tie_cells.split())
    for name in list(stand_in) + list(stand_in.values()) + spare_types + [args.inverter]:
        if name not in outputs:
            raise CountError(f"spare or stand-in type {name} is in no Liberty file")

    modules = {}
    for name, before_path, after_path in args.module:
        before = read_module(before_path, name)
        after = read_module(after_path, name)
        graph, new_registers, new_ports, endpoints, cone, logic, taps = changed_cells(before, after, library, args.patterns)
        kinds = {}
        for label, cells in (("cone", cone), ("logic", logic), ("changed", cone | logic)):
            counter = collections.Counter()
            for cell in cells:
                cell_type = graph.module.cells[cell][0]
                if cell_type in ties:
                    counter["tie"] += 1
                    continue
                cell_type = stand_in.get(cell_type, cell_type)
                if cell_type not in spare_types:
                    raise CountError(f"{after_path}: changed cell {cell} is a {cell_type}, not a spare type")
                counter[cell_type] += 1
            if label != "cone":
                counter[args.inverter] += taps
            kinds[label] = counter
        modules[name] = {"registers": new_registers, "ports": new_ports, "endpoints": endpoints, "counts": kinds}

    places = []
    for place, module, prefix in args.place:
        if module not in modules:
            raise CountError(f"place {place}: module {module} is not counted")
        places.append((place, module, prefix))
    prefixes = [prefix for _, _, prefix in places]
    layout = read_places(args.def_file, prefixes, read_sizes(args.lefs.split()))
    before_types = type_counts(args.before_netlist, prefixes)
    after_types = type_counts(args.after_netlist, prefixes)

    required = {}
    for place, module, prefix in places:
        changed = modules[module]["counts"]["changed"]
        required[place] = collections.Counter({kind: 2 * changed[kind] for kind in spare_types})

    # route of the field from the source place to each other place
    centres = {place: (layout[prefix]["x"], layout[prefix]["y"]) for place, _, prefix in places}
    if args.source not in centres:
        raise CountError(f"source place {args.source} is not a place")
    source = centres[args.source]
    legs = []
    for place, _, prefix in places:
        if place == args.source:
            continue
        sink = centres[place]
        length = abs(sink[0] - source[0]) + abs(sink[1] - source[1])
        per_bit = math.ceil(length / args.buffer_pitch)
        homes = collections.Counter()
        for index in range(per_bit):
            fraction = index * args.buffer_pitch / length if length else 0.0
            point = (source[0] + fraction * (sink[0] - source[0]), source[1] + fraction * (sink[1] - source[1]))
            home = min(centres, key=lambda other: abs(centres[other][0] - point[0]) + abs(centres[other][1] - point[1]))
            homes[home] += args.route_bits
        for home, buffers in homes.items():
            required[home][args.route_buffer] += buffers
        legs.append((place, length, per_bit, per_bit * args.route_bits, homes))

    lines = [f"Spare needs of release 1.3's MIN_SPOTS change",
             "=" * 45, "",
             "Generated by scripts/spare_needs.py from the modules synthesized alone in the spare types,",
             f"release 1.1's netlist {args.before_netlist} and layout {args.def_file},",
             f"and release 1.3's netlist {args.after_netlist}.", ""]
    lines += ["Each changed module is synthesized alone before and after the change, in the spare types and",
              "with its registers kept by name. The cone holds the new registers, the logic before them, and the",
              "logic after them and after new input ports up to the next register or output. Endpoints whose",
              "values differ between the two modules on the same patterns have changed logic, and the cells of",
              "their cones whose values no net of the old module has are new logic, with an inverter for each old",
              "net tapped in the opposite sense. The changed cells are the union of the two, and each place needs",
              "twice those of its module.",
              "Stand-ins are counted as " + ", ".join(f"{new} ({old})" for old, new in stand_in.items())
              + ". Tie cells are listed apart, since a tie to an existing net replaces them.", ""]

    lines += ["Changed cells", "-" * 13, ""]
    for name, result in modules.items():
        lines.append(f"Module {name}: new registers {', '.join(result['registers']) or 'none'}, "
                     f"new input ports {', '.join(result['ports']) or 'none'}.")
        lines.append("")
        lines.append(f"Changed endpoints, on {args.patterns} patterns: {', '.join(result['endpoints']) or 'none'}.")
        lines.append("")
        counts = result["counts"]
        rows = [(kind, counts["cone"][kind], counts["logic"][kind], counts["changed"][kind])
                for kind in spare_types]
        rows.append(("tie cells", counts["cone"]["tie"], counts["logic"]["tie"], counts["changed"]["tie"]))
        rows.append(("total (spare types)", *(sum(counts[label][kind] for kind in spare_types)
                                              for label in ("cone", "logic", "changed"))))
        lines.append(table(("type", "cone", "new logic", "changed"), rows))

    lines += ["Full-library synthesis", "-" * 22, "",
              "Cells by type under each place in the block's netlists, release 1.1 and 1.3, for information.", ""]
    for place, _, prefix in places:
        before, after = before_types[prefix], after_types[prefix]
        rows = [(kind, before[kind], after[kind], f"{after[kind] - before[kind]:+d}")
                for kind in sorted(set(before) | set(after)) if before[kind] != after[kind]]
        rows.append(("all", sum(before.values()), sum(after.values()),
                     f"{sum(after.values()) - sum(before.values()):+d}"))
        lines.append(f"Place {place} ({prefix}):")
        lines.append("")
        lines.append(table(("type", "1.1", "1.3", "difference"), rows))

    lines += ["Route", "-" * 5, "",
              f"{args.route_bits} bits from {args.source}, one {args.route_buffer} per bit for each started "
              f"{args.buffer_pitch:g} um of the Manhattan distance between the centres.", ""]
    rows = [(place, f"{length:.1f}", per_bit, buffers, ", ".join(f"{home} {count}" for home, count in sorted(homes.items())))
            for place, length, per_bit, buffers, homes in legs]
    lines.append(table(("to", "length (um)", "per bit", "buffers", "placed at"), rows))

    lines += ["Places", "-" * 6, "", "Centres and bounding boxes of the placed cells, in um.", ""]
    rows = []
    for place, _, prefix in places:
        box = layout[prefix]["box"]
        rows.append((place, prefix, layout[prefix]["cells"], f"{layout[prefix]['x']:.2f}", f"{layout[prefix]['y']:.2f}",
                     f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}"))
    lines.append(table(("place", "instance", "cells", "x", "y", "box"), rows))

    lines += ["Required spares", "-" * 15, "",
              "Twice the changed cells of each place, with the route's buffers.", ""]
    rows = [(kind, *(required[place][kind] for place, _, _ in places)) for kind in spare_types]
    rows.append(("total", *(sum(required[place].values()) for place, _, _ in places)))
    lines.append(table(("type", *(place for place, _, _ in places)), rows))

    tsv = ["# generated by scripts/spare_needs.py",
           "\t".join(["place", "x_um", "y_um"] + spare_types)]
    for place, _, _ in places:
        x, y = centres[place]
        tsv.append("\t".join([place, f"{x:.3f}", f"{y:.3f}"] + [str(required[place][kind]) for kind in spare_types]))

    with open(args.out, "w") as report:
        report.write("\n".join(lines))
    with open(args.places_out, "w") as out:
        out.write("\n".join(tsv) + "\n")


def barred(args):
    outputs = read_liberty(args.libs).outputs
    keep = set(args.keep.split())
    missing = keep - set(outputs)
    if missing:
        raise CountError("kept cells in no Liberty file: " + " ".join(sorted(missing)))
    print(" ".join(sorted(set(outputs) - keep)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    bar = commands.add_parser("barred")
    bar.add_argument("--keep", required=True)
    bar.add_argument("libs", nargs="+")
    bar.set_defaults(run=barred)

    tally = commands.add_parser("count")
    tally.add_argument("--libs", required=True)
    tally.add_argument("--lefs", required=True)
    tally.add_argument("--spare-types", required=True)
    tally.add_argument("--stand-in", action="append", default=[])
    tally.add_argument("--tie-cells", default="")
    tally.add_argument("--module", nargs=3, action="append", required=True, metavar=("NAME", "BEFORE", "AFTER"))
    tally.add_argument("--place", nargs=3, action="append", required=True, metavar=("PLACE", "MODULE", "INSTANCE"))
    tally.add_argument("--source", required=True)
    tally.add_argument("--patterns", type=int, default=65536)
    tally.add_argument("--inverter", required=True)
    tally.add_argument("--route-bits", type=int, required=True)
    tally.add_argument("--buffer-pitch", type=float, required=True)
    tally.add_argument("--route-buffer", required=True)
    tally.add_argument("--def", dest="def_file", required=True)
    tally.add_argument("--before-netlist", required=True)
    tally.add_argument("--after-netlist", required=True)
    tally.add_argument("--out", required=True)
    tally.add_argument("--places-out", required=True)
    tally.set_defaults(run=count)

    args = parser.parse_args()
    try:
        args.run(args)
    except CountError as error:
        print(f"spare_needs: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
