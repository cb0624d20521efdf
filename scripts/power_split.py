#!/usr/bin/env python3
"""Where a sign-off run's power goes, what SRAM clock gating would save, and
which flops the workload clocks without a change of value."""
import argparse
import collections
import gzip
import json
import math
import os
import re
import sys

CLAIM_NAMES = ["SRAM macros, stated", "SRAM views, clock energy", "SRAM views, leakage",
               "Standard cells", "Flops", "Clock tree", "Other logic", "Standard cell leakage"]


def fail(message):
    sys.exit(f"power_split: {message}")


def opener(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# run folder

def read_instances(path):
    instances = {}
    with opener(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the parts do not add up to the total")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = ("foreach ", "set name ", "if {[info exists ::so::activity($name)]}", "}")


def read_activity(path):
    activity = {}
    trailer = False
    with opener(path) as file:
        for number, line in enumerate(file, 1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if match and not trailer:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
            elif line.strip().startswith(ACTIVITY_TRAILER):
                trailer = True
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
    if not trailer:
        fail(f"{path} ends before the loop that applies the activities")
    return activity


REPORT_FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                  "combinational_power_mw", "leakage_power_mw", "workload_ns"]


def read_report(path):
    with opener(path) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{path} has no passing power section")
    figures = report.get("figures", {})
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_library_list(path):
    with opener(path) as file:
        match = re.search(r"set ::so::libs \[list (.*?)\]\n", file.read())
    if not match:
        fail(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def parse_group(tokens, position, kind, arguments):
    group = Group(kind, arguments)
    while True:
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == "\\":
            position += 1
            continue
        name, position = token, position + 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            group.attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            values = [word.strip('"') for word in tokens[position + 1:end] if word not in (",", "\\")]
            position = end + 1
            if tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, values)
                group.groups.append(child)
            else:
                group.complex[name] = values
                if tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")


class Library:
    def __init__(self, path):
        self.path = path
        with opener(path) as file:
            self.text = file.read()
        first = re.search(r"\bcell\s*\(", self.text)
        header = self.text[:first.start() if first else len(self.text)]

        def unit(pattern, default):
            match = re.search(pattern, header)
            return match.group(1) if match else default
        scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w)f\s*\)", header)
        if not capacitance:
            fail(f"{path} has no capacitive_load_unit")
        self.farad = float(capacitance.group(1)) * scale[capacitance.group(2)]
        self.volt = scale[unit(r'voltage_unit\s*:\s*"?1(\w*)V', "")]
        self.second = scale[unit(r'time_unit\s*:\s*"?1(\w*)s', "n")]
        self.watt_leakage = scale[unit(r'leakage_power_unit\s*:\s*"?1(\w*)W', "n")]
        self.supply = float(unit(r"nom_voltage\s*:\s*([\d.]+)", "0.7"))
        self.energy = self.farad * self.volt ** 2
        self.templates = {}
        for match in re.finditer(r"(?:power_lut_template|lu_table_template)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", header):
            self.templates[match.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)", match.group(2))

    def cell(self, name):
        start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), self.text)
        if not start:
            return None
        tokens = LIBERTY_TOKEN.findall(self.text, start.end())
        try:
            group, _ = parse_group(tokens, 0, "cell", [name])
        except (ValueError, IndexError) as error:
            fail(f"{self.path}: cell {name}: {error}")
        return group

    def table(self, group, slew, load):
        """One rise_power or fall_power table at a slew in ns and a load in F."""
        values = [[float(word) for word in row.split(",") if word.strip()] for row in group.complex["values"]]
        variables = self.templates.get(group.arguments[0], [])
        if group.arguments[0] == "scalar" or not variables:
            return values[0][0]
        point = {"input_transition_time": slew * 1e-9 / self.second,
                 "total_output_net_capacitance": load / self.farad}
        axes = [[float(word) for word in group.complex[f"index_{i + 1}"][0].split(",")] for i in range(len(variables))]
        if len(variables) == 1:
            return interpolate(axes[0], values[0] if len(values) == 1 else [row[0] for row in values],
                               point[variables[0]])
        rows = [interpolate(axes[1], row, point[variables[1]]) for row in values]
        return interpolate(axes[0], rows, point[variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = max(0, min(len(axis) - 2, next((k for k in range(len(axis) - 1) if x < axis[k + 1]), len(axis) - 2)))
    t = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + t * (values[i + 1] - values[i])


def output_pins(paths):
    """Output pins of every cell in the libraries, and the library that holds each cell."""
    outputs, homes = {}, {}
    pattern = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        with opener(path) as file:
            text = file.read()
        cell = pin = None
        for match in pattern.finditer(text):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
                outputs.setdefault(cell, set())
                homes.setdefault(cell, path)
            elif match.group(1):
                pin = match.group(2) if match.group(1) != "pg_pin" else None
            elif cell and pin and match.group(3) == "output":
                outputs[cell].add(pin)
    return outputs, homes


def probability(expression, duties):
    """Static probability of a Liberty boolean expression, inputs taken as independent."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = disjunction()
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        else:
            if token not in duties:
                fail(f"no duty for '{token}' in '{expression}'")
            value = duties[token]
        while position < len(tokens) and tokens[position] == "'":
            value, position = 1.0 - value, position + 1
        return value

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= primary()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = conjunction()
            value = value + other - 2 * value * other if operator == "^" else value + other - value * other
        return value

    return disjunction()


def gate_power(library, cell, clock_hz, enable_duty, enable_rate, slew, load):
    """Internal, switching and leakage power in W of an integrated clock gate, evaluated
    the way the sign-off timer does: each internal-power group weighted by the
    probability of its when condition, inputs independent, scan enable low."""
    duties = {"CLK": 0.5, "ENA": enable_duty, "SE": 0.0, "GCLK": 0.5 * enable_duty}
    rates = {"CLK": 2 * clock_hz, "ENA": enable_rate, "SE": 0.0, "GCLK": 2 * clock_hz * enable_duty}
    internal = 0.0
    for pin in cell.find("pin"):
        name = pin.arguments[0]
        if name not in rates:
            continue
        groups = pin.find("internal_power")
        related = [group for group in groups if "related_pin" in group.attributes]
        totals = collections.Counter()
        for group in related:
            when = group.attributes.get("when")
            totals[group.attributes.get("related_pg_pin")] += probability(when, duties) if when else 0.5
        for group in groups:
            tables = [library.table(table, slew, load) for table in group.groups
                      if table.kind in ("rise_power", "fall_power")]
            energy = sum(tables) / len(tables) * library.energy if tables else 0.0
            when = group.attributes.get("when")
            duty = probability(when, duties) if when else (0.5 if group in related else 1.0)
            if group in related:
                total = totals[group.attributes.get("related_pg_pin")]
                duty = duty / total if total else 0.0
            internal += energy * duty * rates[name]
    leakage = 0.0
    for group in cell.find("leakage_power"):
        when = group.attributes.get("when")
        if when:
            leakage += float(group.attributes["value"]) * probability(when, duties) * library.watt_leakage
    switching = 0.5 * load * library.supply ** 2 * rates["GCLK"]
    return internal, switching, leakage


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\[[^\]]*\]|[().,;{}=:]")


def read_netlist(path):
    with opener(path) as file:
        text = file.read()
    tokens = NETLIST_TOKEN.findall(text)
    instances, aliases, ports = {}, {}, {}
    position = 0

    def net():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            members = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                members.append(net())
            position += 1
            return members
        name = token.lstrip("\\")
        if position < len(tokens) and tokens[position].startswith("["):
            name += tokens[position]
            position += 1
        return name

    if "module" not in tokens:
        fail(f"{path} holds no module")
    position = tokens.index("module")
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            if keyword != "wire":
                for token in tokens[position + 1:end]:
                    if token not in (",",) and not token.startswith("["):
                        ports[token.lstrip("\\")] = keyword
            position = end + 1
        elif keyword == "assign":
            position += 1
            left = net()
            if tokens[position] != "=":
                fail(f"{path}: cannot parse the assign to {left}")
            position += 1
            aliases[left] = net()
            position += 1
        else:
            cell, name = keyword, tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                fail(f"{path}: cannot parse the instance {name} of {cell}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{path}: cannot parse a pin of {name}")
                pin = tokens[position + 1]
                position += 3
                value = net() if tokens[position] != ")" else None
                position += 1
                if isinstance(value, list):
                    for index, member in enumerate(reversed(value)):
                        pins[f"{pin}[{index}]"] = member
                elif value is not None:
                    pins[pin] = value
            if tokens[position + 1] != ";":
                fail(f"{path}: the instance {name} of {cell} does not end in ');'")
            position += 2
            instances[name] = (cell, pins)
    return instances, aliases, ports


# helpers

def unit_of(instance):
    parts = instance.split(".")[:-1]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(top)"


def subunit_of(instance):
    parts = instance.split(".")[:-1]
    found = [index for index, part in enumerate(parts) if part.startswith("u_")]
    if len(found) < 2:
        return unit_of(instance)
    return ".".join(parts[:found[1] + 1])


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def table(headers, rows, align=None):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    align = align or ["<"] + [">"] * (len(headers) - 1)

    def line(row):
        return "  ".join(f"{value:{a}{width}}" for value, a, width in zip(row, align, widths)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--name", help="run name for the tables (default: the folder's name)")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="power that the configuration adds to each macro")
    parser.add_argument("--macro", default="fakeram", help="cell name prefix of the SRAM macros")
    parser.add_argument("--clock", default="core_clk", help="clock port of the macros")
    parser.add_argument("--enable-pin", default="ce_in")
    parser.add_argument("--quiet-share", type=float, default=0.01,
                        help="output changes per clock edge below which a flop counts as clocked without a change")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--gate-slew", type=float, default=0.040, help="clock slew at a new gate, ns")
    parser.add_argument("--gate-load", type=float, default=3.0, help="load on a new gate's output, fF")
    parser.add_argument("--new-gates", default=".u_clock_gate.u_icg",
                        help="name ending of the macro clock gates, once they exist")
    parser.add_argument("--claimed", type=float, nargs=8, metavar="MW",
                        help="figures to check, mW: " + ", ".join(CLAIM_NAMES))
    args = parser.parse_args()

    run = args.run.rstrip("/")
    name = args.name or os.path.basename(run)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    figures = read_report(os.path.join(run, "report.json"))
    libraries = read_library_list(os.path.join(run, "power", "power.tcl"))
    netlist, aliases, ports = read_netlist(args.netlist)
    outputs, homes = output_pins(libraries)

    # the netlist against the power table
    for instance, (cell, _) in netlist.items():
        if instance not in instances:
            fail(f"{instance} ({cell}) is in the netlist but not in instances.tsv")
        if instances[instance][0] != cell:
            fail(f"{instance} is {cell} in the netlist and {instances[instance][0]} in instances.tsv")
        if cell not in outputs:
            fail(f"no Liberty of the run holds {cell}")
    for instance, (cell, *power) in instances.items():
        if instance not in netlist and any(power):
            fail(f"{instance} ({cell}) draws power but is not in the netlist")
    macros = sorted(instance for instance, (cell, _) in netlist.items() if cell.startswith(args.macro))
    if not macros:
        fail(f"no {args.macro}* macro in the netlist")
    listed = sum(sum(power) for _, *power in instances.values())
    total = listed + args.macro_mw * 1e-3 * len(macros)
    if abs(total * 1e3 - figures["power_mw"]) > 0.01:
        fail(f"instances.tsv and the stated macro power give {total * 1e3:.3f} mW, report.json {figures['power_mw']:.3f} mW")

    def rate(pin):
        if pin not in activity:
            fail(f"activity.tcl has no entry for {pin}")
        return activity[pin]

    clock_hz = rate(args.clock)[0] / 2

    # drivers and the clock network
    drivers = {}
    for instance, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[cell]:
                drivers[net] = (instance, pin)
    for left, right in aliases.items():
        if isinstance(right, str) and right in drivers:
            drivers[left] = drivers[right]

    roots, tree = {}, set()

    def clock_root(net):
        """The gate output or port that a clock net comes from, through repeaters."""
        trail = []
        while net not in roots:
            trail.append(net)
            if net in drivers:
                instance, pin = drivers[net]
                cell, pins = netlist[instance]
                if is_repeater(cell):
                    tree.add(instance)
                    net = pins.get("A")
                    continue
                if is_gate(cell):
                    tree.add(instance)
                    clock_root(pins.get("CLK"))
                    root = ("gate", instance)
                else:
                    root = ("logic", instance)
            else:
                root = ("port", net) if ports.get(net) == "input" else ("none", net)
            roots[net] = root
            break
        for visited in trail:
            roots[visited] = roots[net]
        return roots[net]

    def clock_port(root):
        kind, name = root
        while kind == "gate":
            kind, name = clock_root(netlist[name][1]["CLK"])
        return name if kind == "port" else None

    def enable_sources(net):
        """The flops and ports whose logic makes a net."""
        found, seen, frontier = set(), set(), [net]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                found.add(net)
                continue
            driver, _ = drivers[net]
            cell, pins = netlist[driver]
            if is_flop(cell) or cell.startswith(args.macro) or cell.startswith("DLL"):
                found.add(driver)
                continue
            frontier += [value for pin, value in pins.items() if pin.split("[")[0] not in outputs[cell]]
        return found

    sequential = {}
    for instance, (cell, pins) in netlist.items():
        if is_flop(cell) or is_gate(cell) or cell.startswith(args.macro) or cell.startswith("DLL"):
            clock_pin = "clk" if cell.startswith(args.macro) else "CLK"
            if clock_pin not in pins:
                fail(f"{instance} ({cell}) has no connected {clock_pin}")
            sequential[instance] = clock_root(pins[clock_pin])

    # power split
    groups = collections.defaultdict(lambda: [0.0, 0.0])
    counts = collections.Counter()
    macro_clock = {}
    macro_other = [0.0, 0.0]
    energies = {}
    for instance, (cell, internal, switching, leakage) in instances.items():
        if cell.startswith(args.macro):
            if cell not in energies:
                library = Library(homes[cell])
                pin = library.cell(cell).find("pin", "clk")
                if not pin:
                    fail(f"{homes[cell]}: {cell} has no clk pin")
                powers = pin[0].find("internal_power")
                if len(powers) != 1 or "when" in powers[0].attributes or "related_pin" in powers[0].attributes:
                    fail(f"{homes[cell]}: {cell} clk has other than one unconditional internal_power")
                edge = {table.kind: [library.table(table, 0.02, 0.0), library.table(table, 0.2, 0.0)]
                        for table in powers[0].groups}
                if set(edge) != {"rise_power", "fall_power"}:
                    fail(f"{homes[cell]}: {cell} clk lacks a rise or fall energy")
                energies[cell] = ((edge["rise_power"][0] + edge["fall_power"][0]) / 2 * library.energy,
                                  edge, library.energy, homes[cell])
            clock = energies[cell][0] * rate(f"{instance}.clk")[0]
            macro_clock[instance] = clock
            macro_other[0] += internal - clock + switching
            macro_other[1] += leakage
            group = "macro"
        elif is_flop(cell) or cell.startswith("DLL"):
            group = "flops and latches"
        elif instance in tree:
            group = "clock tree"
        else:
            group = "other logic"
        counts[group] += instance in netlist
        if group != "macro":
            groups[group][0] += internal + switching
            groups[group][1] += leakage
    stated = args.macro_mw * 1e-3 * len(macros)
    clock_energy = sum(macro_clock.values())
    standard = sum(sum(value) for value in groups.values())
    standard_leakage = sum(value[1] for value in groups.values())

    out = [f".. generated by scripts/power_split.py from run {name} and {args.netlist}", ""]
    out += [f"Power of run {name}", "=" * len(f"Power of run {name}"), ""]
    out.append(f"Workload of {figures['workload_ns'] / 1e3:.1f} us, {args.clock} at {clock_hz / 1e9:.4f} GHz "
               f"({1e9 / clock_hz:.3f} ns) in the activity, {len(macros)} macros, "
               f"{args.macro_mw:g} mW stated per macro.")
    out.append("")
    rows = [["SRAM macros, stated", "", len(macros), mw(stated)],
            ["SRAM views, clock energy", "internal", len(macros), mw(clock_energy)],
            ["SRAM views, other pins", "internal and switching", "", mw(macro_other[0])],
            ["SRAM views, leakage", "leakage", "", mw(macro_other[1])]]
    for group in ("flops and latches", "clock tree", "other logic"):
        rows.append([f"Standard cells, {group}", "internal and switching", counts[group], mw(groups[group][0])])
    rows.append(["Standard cells, leakage", "leakage", "", mw(standard_leakage)])
    rows.append(["Block", "", "", mw(total)])
    out += [table(["Part", "Kind", "Cells", "mW"], rows), ""]

    cell_groups = {"flops and latches": "sequential_power_mw", "clock tree": "clock_power_mw",
                   "other logic": "combinational_power_mw"}
    rows = [[f"Standard cells, {group}", mw(sum(groups[group])), f"{figures[key]:.3f}"]
            for group, key in cell_groups.items()]
    rows.append(["SRAM macros with the stated power", mw(stated + clock_energy + sum(macro_other)),
                 f"{figures['macro_power_mw']:.3f}"])
    rows.append(["Leakage, macros and cells", mw(macro_other[1] + standard_leakage), f"{figures['leakage_power_mw']:.3f}"])
    out.append("The run's own groups hold each group's leakage. The same groups from this split:")
    out += ["", table(["Group, with its leakage", "This split, mW", "report.json, mW"], rows), ""]

    for cell, (energy, edge, unit, home) in sorted(energies.items()):
        rise, fall = (f"{edge[kind][0] * unit * 1e12:.3f} pJ" if edge[kind][0] == edge[kind][1] else
                      f"{edge[kind][0] * unit * 1e12:.3f} to {edge[kind][1] * unit * 1e12:.3f} pJ over 20 to 200 ps"
                      for kind in ("rise_power", "fall_power"))
        out.append(f"{cell} ({os.path.basename(home)}): the clk pin has one internal_power group, with no when "
                   f"condition and no related pin, of {rise} on a rising edge and {fall} on a falling edge. The "
                   f"timer charges it on every clk edge, whatever {args.enable_pin} is, which gives "
                   f"{2 * energy * clock_hz * 1e3:.4f} mW per macro at {clock_hz / 1e9:.4f} GHz.")
        out.append("")

    if args.claimed:
        measured = [stated, clock_energy, macro_other[1], standard,
                    groups["flops and latches"][0], groups["clock tree"][0], groups["other logic"][0],
                    standard_leakage]
        with_leakage = [None, None, None, None, sum(groups["flops and latches"]), sum(groups["clock tree"]),
                        sum(groups["other logic"]), None]
        rows = []
        for label, claim, value, alternative in zip(CLAIM_NAMES, args.claimed, measured, with_leakage):
            digits = max(1, -int(math.floor(math.log10(abs(claim)))) + 1) if claim else 1
            verdict = "agrees" if abs(round(value * 1e3, digits) - claim) <= 0.5 * 10 ** -digits + 1e-12 else "differs"
            if verdict == "differs" and alternative is not None \
                    and abs(round(alternative * 1e3, digits) - claim) <= 0.5 * 10 ** -digits + 1e-12:
                verdict = "agrees only with its leakage"
            rows.append([label, f"{claim:g}", mw(value), mw(alternative) if alternative else "", verdict])
        parts = sum(args.claimed[4:8])
        out.append("Claimed figures against this split:")
        out += ["", table(["Figure", "Claimed, mW", "Measured, mW", "With its leakage, mW", "Check"], rows,
                          ["<", ">", ">", ">", "<"]), ""]
        out.append(f"The claimed parts of the standard cells add up to {parts:.2f} mW against the claimed "
                   f"{args.claimed[3]:g} mW and the measured {standard * 1e3:.2f} mW. The four claimed totals add "
                   f"up to {sum(args.claimed[:4]):.2f} mW against the block's {total * 1e3:.2f} mW.")
        out.append("")

    # macro clock gating
    out += ["SRAM chip-enable duty and clock gating", "-" * 38, ""]
    gate_library = Library(homes.get(args.gate_cell) or fail(f"no Liberty of the run holds {args.gate_cell}"))
    gate_cell = gate_library.cell(args.gate_cell)
    new_gates = {}
    for instance in macros:
        kind, root = sequential[instance]
        if kind == "gate" and root.endswith(args.new_gates):
            new_gates[instance] = root
    rows = []
    sums = collections.Counter()
    mixed = []
    for instance in macros:
        cell = netlist[instance][0]
        enable_rate, enable_duty = rate(f"{instance}.{args.enable_pin}")
        sources = enable_sources(netlist[instance][1][args.enable_pin])
        if any(clock_port(sequential.get(source, ("none", source))) != args.clock for source in sources):
            mixed.append(instance)
        now = macro_clock[instance]
        gated = 2 * energies[cell][0] * clock_hz * enable_duty
        bursts = enable_rate / 2
        burst = f"{enable_duty * clock_hz / bursts:.1f}" if bursts else "-"
        if instance in new_gates:
            gate = sum(instances[new_gates[instance]][1:])
        else:
            gate = sum(gate_power(gate_library, gate_cell, clock_hz, enable_duty, enable_rate,
                                  args.gate_slew, args.gate_load * 1e-15))
        sums["now"] += now
        sums["gated"] += gated
        sums["gate"] += gate
        rows.append([instance.rsplit(".", 1)[0], cell.replace(args.macro + "_", ""),
                     f"{enable_duty * 100:.2f}", f"{enable_rate / 1e6:.2f}", burst,
                     f"{rate(f'{instance}.clk')[0] / 1e9:.3f}", mw(now), mw(gated), f"{gate * 1e6:.2f}"])
    rows.append(["Total", "", "", "", "", "", mw(sums["now"]), mw(sums["gated"]), f"{sums['gate'] * 1e6:.2f}"])
    out += [table(["Macro (.u_macro)", "Size", "ce duty, %", "ce edges, M/s", "Burst, cycles",
                   "clk edges, G/s", "Clock, mW", "Gated, mW", "Gate, uW"], rows), ""]
    out.append(f"Duty is the fraction of time that {args.enable_pin} is high, and ce edges its rate of changes. "
               f"Burst is the mean length of a high interval in cycles, the duty times the clock rate over half "
               f"the edge rate. Clock is the clock energy that the view charges on the clk edges of the run, and "
               f"Gated the same energy charged only in enabled cycles, a rising and a falling edge each.")
    out.append("")
    if mixed:
        out.append(f"The {args.enable_pin} of {len(mixed)} macros ({', '.join(mixed)}) depends on more than "
                   f"{args.clock} flops, so its duty can differ from the share of enabled edges by up to half a "
                   f"cycle per burst.")
    else:
        out.append(f"Every {args.enable_pin} is logic of {args.clock} flops alone, so it changes only at rising "
                   f"edges in the simulation, which has no cell delays. Each high interval then lasts a whole "
                   f"number of cycles and covers exactly that many rising edges, and the duty equals the share of "
                   f"clock cycles in which the macro is enabled, which is what a gate passes.")
    out.append("")

    existing = [instance for instance, (cell, _) in netlist.items()
                if cell == args.gate_cell and instance not in new_gates.values()]
    model = reported = 0.0
    for instance in existing:
        enable_rate, enable_duty = rate(f"{instance}.ENA")
        internal, _, leakage = gate_power(gate_library, gate_cell, rate(f"{instance}.CLK")[0] / 2, enable_duty,
                                          enable_rate, args.gate_slew, args.gate_load * 1e-15)
        model += internal + leakage
        reported += instances[instance][1] + instances[instance][3]
    if len(new_gates) < len(macros):
        note = (f"Gate is the power of one {args.gate_cell} in front of the macro, from the kit's TT Liberty "
                f"({os.path.basename(gate_library.path)}) at the clock rate and the macro's enable duty and edge "
                f"rate, with scan_en low, a clock slew of {args.gate_slew * 1e3:.0f} ps and {args.gate_load:g} fF "
                f"on its output (both assumed), each internal-power group weighted by the probability of its when "
                f"condition as the timer does.")
        if existing:
            note += (f" The same model gives {model * 1e6:.1f} uW of internal power and leakage for the "
                     f"{len(existing)} {args.gate_cell} cells already in the design, where the run reports "
                     f"{reported * 1e6:.1f} uW.")
        out += [note, ""]
    if new_gates:
        out += [f"{len(new_gates)} macros are clocked through a gate named *{args.new_gates}. For them Clock "
                f"is already gated, Gate is that gate's power in the run, and Gated is the prediction to hold "
                f"Clock against.", ""]

    consumers = collections.Counter()
    for instance, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin.split("[")[0] not in outputs[cell]:
                consumers[net] += 1
    buffers = []
    for instance in macros:
        net = netlist[instance][1]["clk"]
        if net in drivers and is_repeater(netlist[drivers[net][0]][0]) and consumers[net] == 1:
            buffers.append(drivers[net][0])
    buffer_power = sum(sum(instances[buffer][1:]) for buffer in buffers)

    ungated = [instance for instance in macros if instance not in new_gates]
    saving = sum(macro_clock[instance] for instance in ungated) \
        - sum(2 * energies[netlist[instance][0]][0] * clock_hz * rate(f"{instance}.{args.enable_pin}")[1]
              for instance in ungated)
    added = sums["gate"] - sum(sum(instances[gate][1:]) for gate in new_gates.values())
    rows = [[f"Block, run {name}", mw(total)]]
    if ungated:
        rows += [[f"Clock energy saved by gating {len(ungated)} macros", "-" + mw(saving)],
                 [f"{len(ungated)} new {args.gate_cell}", "+" + mw(added)],
                 ["Block after gating, predicted", mw(total - saving + added)]]
    out += [table(["Block power", "mW"], rows), ""]
    if ungated and buffers:
        out += [f"The macros' own clock buffers ({len(buffers)} cells, {mw(buffer_power)} mW with their output "
                f"nets) would also switch only in enabled cycles behind a gate. That saving is left out of the "
                f"prediction, and so is the change in load where each gate's clock pin takes its buffer's place "
                f"on the tree.", ""]

    # flops clocked without a change of value
    def feeds_back(flop, depth):
        """Whether the flop's own output reaches its D through at most depth cells, buffers aside."""
        pins = netlist[flop][1]
        own = {pins[pin] for pin in ("Q", "QN") if pin in pins}
        best = {}
        queue = collections.deque([(pins.get("D"), 0)])
        while queue:
            net, cost = queue.popleft()
            if net in own:
                return True
            if net not in drivers or best.get(net, depth + 1) <= cost:
                continue
            best[net] = cost
            cell, driver_pins = netlist[drivers[net][0]]
            if is_flop(cell) or is_gate(cell) or cell.startswith(args.macro):
                continue
            step = 0 if cell.startswith(("BUF", "HB")) else 1
            if cost + step > depth:
                continue
            for pin, value in driver_pins.items():
                if pin.split("[")[0] not in outputs[cell]:
                    (queue.appendleft if step == 0 else queue.append)((value, cost + step))
        return False

    by_group = collections.defaultdict(lambda: [0, 0.0, 0, 0, 0])
    by_block = collections.defaultdict(lambda: [0, 0.0, 0])
    flops = quiet = never = unclocked = 0
    flop_power = quiet_power = 0.0
    free_power = ([], [])
    for instance, (cell, pins) in netlist.items():
        if not is_flop(cell):
            continue
        flops += 1
        power = sum(instances[instance][1:])
        flop_power += power
        clock_edges = rate(f"{instance}.CLK")[0] / 2
        changes = max(rate(f"{instance}.{pin}")[0] for pin in ("Q", "QN") if pin in pins)
        if sequential[instance][0] == "port":
            free_power[0].append(power)
            if changes == 0:
                free_power[1].append(power)
        if clock_edges == 0:
            unclocked += 1
            continue
        if changes >= args.quiet_share * clock_edges:
            continue
        quiet += 1
        never += changes == 0
        quiet_power += power
        kind, root = sequential[instance]
        port = clock_port((kind, root))
        if port is None:
            fail(f"the clock of {instance} comes from {kind} {root}, not from a port")
        clock = f"{port}, gated" if kind == "gate" else f"{port}, free"
        entry = by_group[(unit_of(instance), clock)]
        entry[0] += 1
        entry[1] += power
        entry[2] += changes == 0
        if kind == "port":
            entry[3] += feeds_back(instance, 3)
            entry[4] += "$_DFFE_" in instance
        block = by_block[(subunit_of(instance), clock)]
        block[0] += 1
        block[1] += power
        block[2] += changes == 0

    out += ["Flops clocked without a change of value", "-" * 39, ""]
    out.append(f"Of {flops} flops ({mw(flop_power)} mW), {quiet} change their output at fewer than "
               f"{args.quiet_share * 100:g}% of the rising edges that reach their clock pin on the workload "
               f"({mw(quiet_power)} mW), and {never} of them never change. {unclocked} flops see no clock edge at "
               f"all. Power is each flop's own with its leakage, without the clock tree that drives it.")
    if free_power[0] and free_power[1]:
        out.append(f"On the ungated clocks a flop draws {sum(free_power[0]) / len(free_power[0]) * 1e6:.2f} uW on "
                   f"average ({len(free_power[0])} flops), and one whose output never changes "
                   f"{sum(free_power[1]) / len(free_power[1]) * 1e6:.2f} uW ({len(free_power[1])} flops), so most of "
                   f"a flop's power is drawn by its clock pin.")
    out.append("")
    rows = []
    for (unit, clock), (count, power, none, held, enabled) in sorted(by_group.items(), key=lambda item: -item[1][1]):
        free = clock.endswith("free")
        rows.append([unit, clock, count, none, mw(power), held if free else "", enabled if free else ""])
    free_groups = [value for key, value in by_group.items() if key[1].endswith("free")]
    rows.append(["Total", "", quiet, never, mw(quiet_power), sum(value[3] for value in free_groups),
                 sum(value[4] for value in free_groups)])
    out += [table(["Unit", "Clock", "Flops", "Never", "mW", "Q fed back", "Enable flop"], rows,
                  ["<", "<", ">", ">", ">", ">", ">"]), ""]
    for kind in ("free", "gated"):
        chosen = [value for key, value in by_group.items() if key[1].endswith(kind)]
        out.append(f"{kind.capitalize()}: {sum(value[0] for value in chosen)} flops, "
                   f"{sum(value[2] for value in chosen)} of them never changing, "
                   f"{mw(sum(value[1] for value in chosen))} mW.")
    out.append("")
    out.append("Gated means that the flop's clock net comes from an ICG's GCLK through buffers, free that it "
               "comes from the clock port through buffers alone. For the free flops, Q fed back counts those "
               "whose own output reaches their D through at most three cells, buffers aside, which is how an "
               "existing load enable shows in the netlist (a hold multiplexer, with an inverter from QN and a "
               "reset gate ahead of it). It also counts other feedback, such as a counter's. Enable flop counts those that synthesis mapped from "
               "a flop with an enable ($_DFFE_ in the instance name).")
    out.append("")
    rows = [[block, clock, count, none, mw(power)] for (block, clock), (count, power, none)
            in sorted(by_block.items(), key=lambda item: -item[1][1])[:15]]
    out += ["The largest of these groups, one level down:", "",
            table(["Block", "Clock", "Flops", "Never", "mW"], rows, ["<", "<", ">", ">", ">"]), ""]
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
