#!/usr/bin/env python3
"""Map release 1.3's MIN_SPOTS register onto release 1.2's spare cells.

Reads release 1.2's final DEF and writes the connection edits of the metal-only
stage (flow/min_spots.tcl sources them), the role of every spare that the
change takes, and a short report. No cell is added, removed or moved: each
gate of the change is the nearest free spare of its type to the place that its
logic serves, and long nets are driven through spare buffers.
"""
import argparse
import collections
import gzip
import math
import re
import sys

import check_floorplan

SPARE = re.compile(r"spare_(\d{3})_\w+$")
LEAF = re.compile(r"clknet_leaf_\d+_core_clk$")
REPEATERS = ("BUF", "INV", "HB")
OUTPUTS = ("Y", "QN", "Q", "H", "L", "GCLK")

CELL = {
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "buffer": "BUFx4_ASAP7_75t_R",
    "hold": "BUFx2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}
PINS = {
    "nand2": ("A", "B"),
    "nor2": ("A", "B"),
    "inv": ("A",),
    "aoi22": ("A1", "A2", "B1", "B2"),
    "oai22": ("A1", "A2", "B1", "B2"),
    "buffer": ("A",),
    "hold": ("A",),
}

RESET_VALUE = 6
ADDRESS = 0x009
ADDRESS_BITS = 12
GROUP_CONTROL = 1
INDEX = ADDRESS & 0xF


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Layout:
    def __init__(self, path):
        design = check_floorplan.read_def(path)
        self.components = design["components"]
        self.nets = design["nets"]
        self.moved = set()
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, conns in self.nets.items():
            for inst, pin in conns:
                self.net_of[(inst, pin)] = net
                if inst != "PIN" and pin in OUTPUTS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def cell(self, inst):
        return self.components[inst][0]

    def point(self, inst):
        return self.components[inst][1:3]

    def find(self, pattern, count=None):
        found = sorted(name for name in self.components if re.fullmatch(pattern, name))
        if not found or (count is not None and len(found) != count):
            sys.exit(f"min_spots_eco: {len(found)} instances match {pattern}, expected {count or 'some'}")
        return found

    def pin_net(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            sys.exit(f"min_spots_eco: {inst}/{pin} is on no net")
        return net

    def equivalents(self, net, polarity, scan=False):
        """Nets that carry the same signal through buffers and inverters, with their polarity."""
        if not scan:
            # back to the net ahead of any buffer or inverter that drives this one
            while net in self.driver and self.driver[net][0] != "PIN":
                inst, _ = self.driver[net]
                cell = self.cell(inst)
                if not cell.startswith(REPEATERS) or cell.startswith("CKINV"):
                    break
                ahead = self.net_of.get((inst, "A"))
                if ahead is None:
                    break
                net, polarity = ahead, -polarity if cell.startswith("INV") else polarity
        found = [(net, polarity)]
        todo = [(net, polarity)]
        while todo:
            here, sign = todo.pop()
            for inst, pin in self.loads.get(here, []):
                if inst == "PIN" or SPARE.match(inst):
                    continue
                cell = self.cell(inst)
                if pin == "A" and cell.startswith(REPEATERS) and not cell.startswith(("BUFx24", "CKINV")):
                    out = self.net_of.get((inst, "Y"))
                    # a chain's hold buffers carry the value to scan inputs alone
                    if out and not scan and all(pin == "SI" for _, pin in self.loads.get(out, [])):
                        continue
                    if out:
                        step = -sign if cell.startswith("INV") else sign
                        found.append((out, step))
                        todo.append((out, step))
        return found

    def read_functions(self, paths):
        """Output function of each cell type, by the name ahead of its threshold suffix."""
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as file:
                for line in file:
                    match = re.match(r"\s*cell \((\S+)\)", line)
                    if match:
                        cell = match.group(1).split("_ASAP7")[0]
                        continue
                    match = re.match(r"\s*pin \((\S+)\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function : "(.*)";', line)
                    if match and cell and pin:
                        self.functions.setdefault(cell, (pin, match.group(1)))

    def cubes(self, roots, depth=6, limit=4000):
        """Nets in the logic after the given nets whose value is a product of the roots' values, or its complement.

        roots maps a variable to the nets that carry it or its complement, as (net, sign). Returns
        (net, sign, literals), where the net carries the product of literals (variable, value) if sign is 1.
        """
        names = list(roots)
        width = 1 << len(names)
        full = (1 << width) - 1
        table = {}
        for index, name in enumerate(names):
            pattern = 0
            for vector in range(width):
                if vector >> index & 1:
                    pattern |= 1 << vector
            for net, sign in roots[name]:
                table[net] = pattern if sign == 1 else pattern ^ full
        frontier = list(table)
        for _ in range(depth):
            gates = {inst for net in frontier for inst, _ in self.loads.get(net, []) if inst != "PIN"}
            frontier = []
            for inst in sorted(gates):
                base = self.cell(inst).split("_ASAP7")[0]
                if base not in self.functions or base.startswith(("SDF", "DFF", "DLL", "ICG", "TIE")):
                    continue
                out_pin, expression = self.functions[base]
                out = self.net_of.get((inst, out_pin))
                if out is None or out in table:
                    continue
                values = {}
                for pin in set(re.findall(r"[A-Z][A-Z0-9]*", expression)):
                    net = self.net_of.get((inst, pin))
                    if net not in table:
                        break
                    values[pin] = table[net]
                else:
                    code = re.sub(r"[A-Z][A-Z0-9]*", lambda m: f"v['{m.group(0)}']", expression)
                    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
                    table[out] = eval(code, {"full": full}, {"v": values}) & full
                    frontier.append(out)
            if len(table) > limit:
                break
        ones = [sum(1 << v for v in range(width) if v >> index & 1) for index in range(len(names))]
        found = []
        for net, value in table.items():
            for sign, truth in ((1, value), (-1, value ^ full)):
                if not truth:
                    continue
                literals = []
                cube = full
                for index, name in enumerate(names):
                    if truth & ~ones[index] & full == 0:
                        literals.append((name, 1))
                        cube &= ones[index]
                    elif truth & ones[index] == 0:
                        literals.append((name, -1))
                        cube &= ones[index] ^ full
                if cube == truth and literals:
                    found.append((net, sign, literals))
        return found

    def pin_points(self, net):
        """Places of a net's pins that stay on it."""
        return [self.point(inst) for inst, pin in self.nets[net] if inst != "PIN" and (inst, pin) not in self.moved]


class Mapper:
    """Signals are values; each is carried by nets of one or both polarities (its options)."""

    def __init__(self, layout):
        self.layout = layout
        self.free = collections.defaultdict(list)
        for name, (cell, x, y, _) in layout.components.items():
            if SPARE.match(name) and not cell.startswith("TIE"):
                self.free[cell].append((name, (x, y)))
        self.signals = {}
        self.edits = []
        self.roles = []
        self.count = collections.Counter()
        self.reach = []
        self.serial = 0
        self.covers = []
        self.inverters = set()

    def existing(self, name, net, polarity=1):
        self.signals[name] = {"sources": collections.defaultdict(list), "sinks": []}
        for each, sign in self.layout.equivalents(net, polarity):
            self.signals[name]["sources"][sign].append({"net": each, "points": self.layout.pin_points(each), "driver": None})
        return name

    def driven(self, name, inst, pin, point, sign=1, local=False):
        """A spare's output on a new net; sign -1 if the net carries the signal's complement."""
        self.signals.setdefault(name, {"sources": collections.defaultdict(list), "sinks": []})
        sources = self.signals[name]["sources"][sign]
        net = self.net_name(name, sign) + (f"_{len(sources)}" if sources else "")
        sources.append({"net": net, "points": [point], "driver": (inst, pin), "local": local})
        return name

    def net_name(self, name, sign):
        base = re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        return f"min_spots_{base}" + ("" if sign == 1 else "_n")

    def nearest(self, signal, polarity, near, local=True):
        sources = self.signals[signal]["sources"].get(polarity, [])
        if not local:
            sources = [s for s in sources if not s.get("local")]
        if not sources:
            return None, math.inf
        best = min(sources, key=lambda s: min(distance(p, near) for p in s["points"]))
        return best, min(distance(p, near) for p in best["points"])

    def take(self, kind, near, role, rtl=""):
        cell = CELL[kind]
        pool = self.free[cell]
        # a repeater with no buffer close by takes a hold buffer, which drives half as much
        if kind == "buffer" and (not pool or min(distance(p, near) for _, p in pool) > self.repeater_reach * 1.25):
            spare = self.free[CELL["hold"]]
            if spare and min(distance(p, near) for _, p in spare) <= self.repeater_reach / 2:
                cell, pool = CELL["hold"], spare
        if not pool:
            sys.exit(f"min_spots_eco: no free {cell} left for {role}")
        index = min(range(len(pool)), key=lambda i: distance(pool[i][1], near))
        name, point = pool.pop(index)
        self.count[cell] += 1
        self.reach.append((distance(point, near), name, role))
        self.roles.append((name, cell, point, role, rtl))
        return name, point

    def ensure(self, literal, near, role):
        """The literal (signal, polarity) near a point: a local inverter where only the complement is at hand."""
        signal, polarity = literal
        _, here = self.nearest(signal, polarity, near)
        if here <= self.direct_reach:
            return literal
        # an inverter made for another place serves only there
        _, here = self.nearest(signal, polarity, near, local=False)
        _, other = self.nearest(signal, -polarity, near)
        arrived = any(sign == -polarity and distance(point, near) <= self.direct_reach
                      for sign, _, _, point in self.signals[signal]["sinks"])
        _, origin = self.nearest(signal, -polarity, near, local=False)
        if origin < math.inf and (other <= self.direct_reach or arrived or here == math.inf):
            self.gate("inv", [(signal, -polarity)], near, f"{role}: inverter", output=(signal, polarity))
            self.inverters.add(self.roles[-1][0])
        return literal

    def gate(self, kind, inputs, near, role, output=None):
        """A spare gate on literals; its output is a new signal, or a source of an existing one."""
        # where the type runs short, a wider spare with inputs joined does the same
        options = [(kind, list(zip(PINS[kind], inputs)), 0.0)]
        if kind in ("nand2", "nor2"):
            a, b = inputs
            same, cross = [("A1", a), ("A2", a), ("B1", b), ("B2", b)], [("A1", a), ("A2", b), ("B1", a), ("B2", b)]
            options += [("oai22", same if kind == "nand2" else cross, self.substitute),
                        ("aoi22", cross if kind == "nand2" else same, self.substitute)]
        if kind == "inv":
            options += [(other, [("A", inputs[0]), ("B", inputs[0])], self.substitute) for other in ("nand2", "nor2")]
        def reach(option):
            pool = self.free[CELL[option[0]]]
            return min((distance(p, near) for _, p in pool), default=math.inf) + option[2]
        actual, pins, _ = min(options, key=reach)
        name, point = self.take(actual, near, role)
        for pin, literal in pins:
            if kind != "inv":
                self.ensure(literal, point, role)
            self.signals[literal[0]]["sinks"].append((literal[1], name, pin, point))
        if output is None:
            self.serial += 1
            output = (f"n{self.serial:03d}", 1)
        self.driven(output[0], name, "Y", point, output[1], local=kind == "inv" and output[0] in self.signals)
        return output

    def and_tree(self, literals, near, role, want=None):
        """AND of literals by two-input NAND and NOR gates, the shallowest two first; returns a literal of the AND."""
        # a literal costs nothing at hand, an inverter where its complement is at hand, and most from afar
        def cost(lit):
            if self.nearest(lit[0], lit[1], near)[1] <= self.direct_reach:
                return 0
            if self.nearest(lit[0], -lit[1], near)[1] <= self.direct_reach:
                return 1
            return 4
        level = [(0, index, literal) for index, literal in enumerate(literals)]
        serial = len(level)
        while len(level) > 1:
            level.sort()
            (depth_a, _, a), (depth_b, _, b) = level[0], level[1]
            level = level[2:]
            # the last gate gives the polarity wanted, where an inverter would cost more
            bias = 0 if want is None or level else (-1 if want == 1 else 1)
            if cost((a[0], -a[1])) + cost((b[0], -b[1])) + bias < cost(a) + cost(b):
                out = self.gate("nor2", [(a[0], -a[1]), (b[0], -b[1])], near, role)
            else:
                out = self.gate("nand2", [a, b], near, role)
                out = (out[0], -1)
            level.append((max(depth_a, depth_b) + 1, serial, out))
            serial += 1
        return level[0][2]

    def cover(self, literals, near, role, reach=40.0, want=None):
        """AND of literals of existing flop signals, starting from the existing net that covers the most of them."""
        roots = {}
        for signal, _ in literals:
            roots[signal] = [(net, sign) for sign, sources in self.signals[signal]["sources"].items() for net in [s["net"] for s in sources]]
        wanted = set(literals)
        best = None
        for net, sign, found in self.layout.cubes(roots):
            if len(found) < 2 or not set(found) <= wanted or net.startswith("min_spots"):
                continue
            here = min(distance(p, near) for p in self.layout.pin_points(net)) if self.layout.pin_points(net) else math.inf
            if here > reach:
                continue
            key = (-len(found), here)
            if best is None or key < best[0]:
                best = (key, net, sign, found)
        if best is None:
            return self.and_tree(literals, near, role, want)
        _, net, sign, found = best
        name = f"cover of {role}"
        self.existing(name, net, 1)
        self.covers.append((role, net, sign, found))
        rest = [lit for lit in literals if lit not in set(found)]
        return self.and_tree([(name, sign)] + rest, near, role, want)

    def sink(self, literal, inst, pin, point, near=None, role=""):
        self.ensure(literal, near or point, role or f"{inst}/{pin}")
        self.signals[literal[0]]["sinks"].append((literal[1], inst, pin, point))

    def place_buffers(self, source, sinks, role):
        """Stages of (repeater, sinks): the driver's own sinks, then a buffered trunk to a junction and branches."""
        clusters = []
        for sink in sorted(sinks, key=lambda s: distance(source, s[3])):
            for cluster in clusters:
                if distance(centre(s[3] for s in cluster), sink[3]) < self.cluster_radius:
                    cluster.append(sink)
                    break
            else:
                clusters.append([sink])
        middle = lambda cluster: centre(s[3] for s in cluster)
        clusters.sort(key=lambda cluster: distance(source, middle(cluster)))
        near = []
        far = []
        length = 0.0
        for cluster in clusters:
            # a gate drives a short star of wire: the rest goes behind a repeater
            step = sum(distance(source, s[3]) for s in cluster)
            if distance(source, middle(cluster)) <= self.direct_reach and length + step <= self.star_limit:
                near.extend(cluster)
                length += step
            else:
                far.append(cluster)
        stages = [(None, near, None)]
        if not far:
            return stages
        # trunk from the driver to the far clusters' centre
        junction = centre(middle(cluster) for cluster in far)
        here = source
        stages.append((self.take("buffer", here, f"{role}: repeater"), [], 0))
        while distance(here, junction) > self.hop:
            step = self.hop / distance(here, junction)
            here = (here[0] + (junction[0] - here[0]) * step, here[1] + (junction[1] - here[1]) * step)
            stages.append((self.take("buffer", here, f"{role}: repeater"), [], len(stages) - 1))
        trunk = len(stages) - 1
        # the trunk's last buffer drives the clusters within reach of it, and a branch buffer each of the rest
        for cluster in far:
            if distance(here, middle(cluster)) <= self.hop / 2:
                stages[trunk][1].extend(cluster)
                continue
            parent = trunk
            point = here
            while True:
                stages.append((self.take("buffer", point, f"{role}: repeater"), [], parent))
                parent = len(stages) - 1
                if distance(point, middle(cluster)) <= self.hop:
                    break
                step = self.hop / distance(point, middle(cluster))
                point = (point[0] + (middle(cluster)[0] - point[0]) * step, point[1] + (middle(cluster)[1] - point[1]) * step)
            stages[-1][1].extend(cluster)
        return stages

    def relocate(self, passes=3):
        """Move each gate to the free spare nearest the centre of what it connects, where that is closer."""
        # only the write side moves: the compares stay at their places' richer groups, and the read side by its select
        gates = {name: (cell, point) for name, cell, point, role, rtl in self.roles
                 if not cell.startswith("SDFH") and role.startswith(("write enable", "MIN_SPOTS", "decode", "select_group"))}
        for _ in range(passes):
            moved = 0
            for name in sorted(gates):
                cell, point = gates[name]
                points = []
                for signal, info in self.signals.items():
                    for polarity, inst, pin, where in info["sinks"]:
                        if inst == name:
                            source, _ = self.nearest(signal, polarity, where)
                            points.append(min(source["points"], key=lambda p: distance(p, where)))
                    for sources in info["sources"].values():
                        for source in sources:
                            if source["driver"] and source["driver"][0] == name:
                                points.extend(where for polarity, inst, pin, where in info["sinks"] if inst != name
                                              and self.nearest(signal, polarity, where)[0] is source)
                if not points:
                    continue
                target = centre(points)
                pool = self.free[cell]
                if not pool:
                    continue
                index = min(range(len(pool)), key=lambda i: distance(pool[i][1], target))
                if distance(pool[index][1], target) + 0.5 >= distance(point, target):
                    continue
                other, spot = pool.pop(index)
                pool.append((name, point))
                self.rename(name, other, spot)
                del gates[name]
                gates[other] = (cell, spot)
                moved += 1
            if not moved:
                break

    def rename(self, old, new, spot):
        if old in self.inverters:
            self.inverters.discard(old)
            self.inverters.add(new)
        for info in self.signals.values():
            info["sinks"] = [(polarity, new if inst == old else inst, pin, spot if inst == old else where)
                             for polarity, inst, pin, where in info["sinks"]]
            for sources in info["sources"].values():
                for source in sources:
                    if source["driver"] and source["driver"][0] == old:
                        source["driver"] = (new, source["driver"][1])
                        source["points"] = [spot]
        self.roles = [(new if name == old else name, cell, spot if name == old else point, role, rtl)
                      for name, cell, point, role, rtl in self.roles]

    def wire(self):
        """Connections of every signal, each sink on its nearest source, buffered where the sinks lie far."""
        for signal, info in self.signals.items():
            groups = collections.defaultdict(list)
            for polarity, inst, pin, point in info["sinks"]:
                # an inverter that makes a polarity takes the signal from where it was first made, never from another inverter
                source, _ = self.nearest(signal, polarity, point, local=inst not in self.inverters)
                if source is None:
                    sys.exit(f"min_spots_eco: no source of {signal} at polarity {polarity} for {inst}/{pin}")
                groups[id(source)].append((source, (polarity, inst, pin, point)))
            for members in groups.values():
                source = members[0][0]
                sinks = [sink for _, sink in members]
                net = source["net"]
                where = centre(s[3] for s in sinks)
                start = min(source["points"], key=lambda p: distance(p, where))
                if source["driver"]:
                    inst, pin = source["driver"]
                    self.edits += [("net", net), ("disconnect", inst, pin), ("connect", inst, pin, net)]
                else:
                    self.existing_used.add(net)
                outputs = {}
                for index, (buffer, chosen, parent) in enumerate(self.place_buffers(start, sinks, signal)):
                    current = net
                    if buffer is not None:
                        name, point = buffer
                        current = f"{net}_r{index}"
                        self.edits += [("disconnect", name, "A"), ("connect", name, "A", outputs.get(parent, net)),
                                       ("net", current), ("disconnect", name, "Y"), ("connect", name, "Y", current)]
                    outputs[index] = current
                    for _, inst, pin, _ in chosen:
                        self.edits += [("disconnect", inst, pin), ("connect", inst, pin, current)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.2's final DEF")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--roles", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, for the functions of the existing cells")
    parser.add_argument("--places", required=True, help="release 1.2's spare places, whose richer groups the compares take")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--hop", type=float, default=80.0, help="longest wire that a spare buffer drives, um")
    parser.add_argument("--direct-reach", type=float, default=50.0, help="longest wire that a spare gate drives, um")
    args = parser.parse_args()

    layout = Layout(args.def_path)
    layout.read_functions(args.libs.split())
    mapper = Mapper(layout)
    mapper.hop = args.hop
    mapper.direct_reach = args.direct_reach
    mapper.cluster_radius = 20.0
    mapper.repeater_reach = 20.0
    mapper.star_limit = 60.0
    mapper.substitute = 4.0
    mapper.existing_used = set()
    lines = []

    # chains of 1,030 flops
    chains = trace_chains(layout, args.chains)
    lengths = [len([i for i in chain if layout.cell(i).startswith("SDFH")]) for chain in chains]
    short = [index for index, length in enumerate(lengths) if length == min(lengths)]
    lines.append(f"chains: {len(chains)} of {min(lengths)} to {max(lengths)} flops, chains of {min(lengths)}: {short}")
    if len(short) < 4:
        sys.exit(f"min_spots_eco: only {len(short)} chains of {min(lengths)} flops")

    # sources
    def bits(pattern, count):
        return {int(re.search(r"\[(\d+)\]\$", n).group(1)): n for n in layout.find(pattern, count)}

    address = bits(r"u_reg_bridge\.access_addr\[\d+\]\$.*", ADDRESS_BITS)
    wdata = bits(r"u_reg_bridge\.access_wdata\[[0-3]\]\$.*", 4)
    write = layout.find(r"u_reg_bridge\.access_write\$.*", 1)[0]
    reset = layout.find(r"core_rst\$.*", 1)[0]
    group = bits(r"u_reg_core_registers\.select_group\[\d\]\$_DFF_P_", 4)
    index = bits(r"u_reg_core_registers\.select_index\[\d\]\$_DFF_P_", 4)
    rdata = bits(r"u_reg_core_registers\.access_rdata\[[0-3]\]\$.*", 4)
    count = bits(r"u_spot_accumulator\.u_update\.s3_count\[\d+\]\$.*", 16)
    sparse = layout.find(r"g_cluster\[\d\]\.u_solver_cluster\.u_loader\.waiting_sparse\$.*", 2)

    # every flop holds D and drives QN, so its QN net carries the complement
    def flop(name, inst):
        return mapper.existing(name, layout.pin_net(inst, "QN"), -1)

    a = {bit: flop(f"access_addr[{bit}]", inst) for bit, inst in address.items()}
    w = {bit: flop(f"access_wdata[{bit}]", inst) for bit, inst in wdata.items()}
    we = flop("access_write", write)
    rst = flop("core_rst", reset)
    g = {bit: flop(f"select_group[{bit}]", inst) for bit, inst in group.items()}
    i = {bit: flop(f"select_index[{bit}]", inst) for bit, inst in index.items()}
    c = {bit: flop(f"s3_count[{bit}]", inst) for bit, inst in count.items()}

    # register flops, each beside a chain link between two flops on a core_clk leaf net
    reg_point = centre(layout.point(n) for n in list(address.values()) + list(group.values()))
    flops = pick_flops(layout, mapper, chains, short, [reg_point] + [layout.point(n) for n in sparse])
    m = {}
    for bit, (spare, link_from, link_to, leaf) in enumerate(flops):
        point = layout.point(spare)
        lines.append(f"MIN_SPOTS[{bit}]: {spare} at ({point[0]:.1f}, {point[1]:.1f}), clock {leaf}, "
                     f"chain {link_from} -> {spare} -> {link_to}")
        mapper.count[CELL["flop"]] += 1
        mapper.roles.append((spare, CELL["flop"], point, f"MIN_SPOTS[{bit}]", f"u_reg_core_registers.min_spots[{bit}]"))
        m[bit] = mapper.driven(f"min_spots[{bit}]", spare, "QN", point, -1)

    # write enable and next state beside the register flops, from the copies of the address and write flops
    # that already run there for the spot table
    west = centre(layout.point(f[0]) for f in flops)
    enable = mapper.cover([(we, 1)] + [(a[bit], 1 if (ADDRESS >> bit) & 1 else -1) for bit in range(ADDRESS_BITS)], west,
                          "write enable of 0x009")
    # reset goes on the data, so that the enable, the latest signal, passes one gate: the next state is
    # enable ? (reset ? R : wdata) : (reset ? R : value)
    for bit, (spare, link_from, link_to, leaf) in enumerate(flops):
        point = layout.point(spare)
        role = f"MIN_SPOTS[{bit}] next state"
        if (RESET_VALUE >> bit) & 1:
            written_n = mapper.gate("nor2", [(w[bit], 1), (rst, 1)], point, role)
            held_n = mapper.gate("nor2", [(m[bit], 1), (rst, 1)], point, role)
        else:
            written_n = mapper.gate("nand2", [(w[bit], 1), (rst, -1)], point, role)
            held_n = mapper.gate("nand2", [(m[bit], 1), (rst, -1)], point, role)
        # OAI22(~enable, ~written, enable, ~held) = enable & written | ~enable & held
        nxt = mapper.gate("oai22", [(enable[0], -enable[1]), written_n, enable, held_n], point, role)
        mapper.sink(nxt, spare, "D", point)

    # read path: bits 3:0 of the word at GROUP_CONTROL, index 9
    near = centre(layout.point(n) for n in list(group.values()) + list(index.values()))
    chosen = mapper.cover([(g[bit], 1 if (GROUP_CONTROL >> bit) & 1 else -1) for bit in range(4)] +
                             [(i[bit], 1 if (INDEX >> bit) & 1 else -1) for bit in range(4)], near, "read select of 0x009", want=1)
    for bit, inst in rdata.items():
        point = layout.point(layout.driver[layout.pin_net(inst, "D")][0])
        role = f"access_rdata[{bit}] next state"
        word = mapper.existing(f"access_rdata[{bit}] next", layout.pin_net(inst, "D"), 1)
        # OAI22(~word, ~word, ~chosen, ~value) = word | chosen & value, since the word's bits 3:1 are 0 at
        # index 9 of GROUP_CONTROL; bit 0 takes OAI22(~chosen, ~value, chosen, ~word)
        if bit == 0:
            out = mapper.gate("oai22", [(chosen[0], -chosen[1]), (m[bit], -1), chosen, (word, -1)], point, role)
        else:
            out = mapper.gate("oai22", [(word, -1), (word, -1), (chosen[0], -chosen[1]), (m[bit], -1)], point, role)
        mapper.sink(out, inst, "D", layout.point(inst))

    # address decode beside the bridge's address flops
    near = centre(layout.point(n) for n in address.values())
    hit = mapper.cover([(a[bit], 1 if (ADDRESS >> bit) & 1 else -1) for bit in range(ADDRESS_BITS)], near, "decode of 0x009")

    # read path: GROUP_CONTROL for 0x009
    layout.moved.update([(group[0], "D")] + [(inst, "D") for inst in rdata.values()] + [(inst, "D") for inst in sparse] +
                        [(link_to, "SI") for _, _, link_to, _ in flops])
    old = mapper.existing("select_group[0] next", layout.pin_net(group[0], "D"), 1)
    point = layout.point(layout.driver[layout.pin_net(group[0], "D")][0])
    new = mapper.gate("nand2", [(old, -1), (hit[0], -hit[1])], point, "select_group[0] next state")
    mapper.sink(new, group[0], "D", point)

    # count bits 15:4 reduced to a zero flag beside each part of the count register
    parts = []
    for side in (lambda x: x < 200, lambda x: x >= 200):
        members = [bit for bit in range(4, 16) if side(layout.point(count[bit])[0])]
        if members:
            near = centre(layout.point(count[bit]) for bit in members)
            parts.append(mapper.cover([(c[bit], -1) for bit in members], near, "count bits 15:4 zero", want=1))

    # each loader's compare, at the loader's place of release 1.2, whose richer spare groups it takes:
    # below = g3 | p3 g2 | p3 p2 (g1 | p1 g0), with g = ~c & m and p = ~c | m
    places = {}
    for line in open(args.places):
        fields = line.split("\t")
        if line.startswith(("#", "place")) or len(fields) < 3:
            continue
        places[fields[0]] = (float(fields[1]), float(fields[2]))
    zero_n = mapper.and_tree(parts, centre(layout.point(count[bit]) for bit in range(4, 16)), "count bits 15:4 zero", want=-1)
    for cluster, inst in enumerate(sparse):
        role = f"loader {cluster} compare"
        if f"loader_{cluster}" not in places:
            sys.exit(f"min_spots_eco: no place loader_{cluster} in {args.places}")
        near = places[f"loader_{cluster}"]
        not_g = {bit: mapper.gate("nand2", [(c[bit], -1), (m[bit], 1)], near, role) for bit in range(4)}
        not_p = {bit: mapper.gate("nor2", [(c[bit], -1), (m[bit], 1)], near, role) for bit in (1, 2, 3)}
        low = mapper.gate("oai22", [not_g[1], not_g[1], not_p[1], not_g[0]], near, role)
        high = mapper.gate("oai22", [not_g[3], not_g[3], not_p[3], not_g[2]], near, role)
        both = mapper.gate("nor2", [not_p[3], not_p[2]], near, role)
        below_n = mapper.gate("aoi22", [high, high, both, low], near, role)
        flag = mapper.gate("nor2", [(zero_n[0], -zero_n[1]), below_n], near, role)
        mapper.sink(flag, inst, "D", layout.point(inst))

    # clock and scan of the register flops
    for bit, (spare, link_from, link_to, leaf) in enumerate(flops):
        mapper.edits += [("disconnect", spare, "CLK"), ("connect", spare, "CLK", leaf),
                         ("disconnect", spare, "SE"), ("connect", spare, "SE", layout.pin_net(link_to, "SE")),
                         ("disconnect", spare, "SI"), ("connect", spare, "SI", layout.pin_net(link_to, "SI"))]
        mapper.sink((m[bit], -1), link_to, "SI", layout.point(link_to))

    mapper.relocate()
    mapper.wire()

    # outputs
    with open(args.edits, "w") as file:
        file.write("# generated by scripts/min_spots_eco.py from release 1.2's final DEF\n")
        for edit in mapper.edits:
            if edit[0] == "net":
                file.write(f"eco_net {{{edit[1]}}}\n")
            elif edit[0] == "disconnect":
                file.write(f"eco_disconnect {{{edit[1]}}} {edit[2]}\n")
            else:
                file.write(f"eco_connect {{{edit[1]}}} {edit[2]} {{{edit[3]}}}\n")
    with open(args.roles, "w") as file:
        file.write("# generated by scripts/min_spots_eco.py: each spare cell that release 1.3 takes, and its role\n")
        file.write("spare\tmaster\tx\ty\trole\tregister\n")
        for name, cell, point, role, rtl in sorted(mapper.roles):
            file.write(f"{name}\t{cell}\t{point[0]:.3f}\t{point[1]:.3f}\t{role}\t{rtl or '-'}\n")
    short_name = lambda cell: cell.split("_")[0]
    lines.append(f"spares used: {sum(mapper.count.values())} ({', '.join(f'{short_name(k)} {v}' for k, v in sorted(mapper.count.items()))})")
    left = {cell: len(pool) for cell, pool in mapper.free.items()}
    lines.append(f"spares left: {sum(left.values())} ({', '.join(f'{short_name(k)} {v}' for k, v in sorted(left.items()))})")
    far = sorted(mapper.reach, reverse=True)[:3]
    lines.append("farthest spares from the point they serve: " + ", ".join(f"{d:.1f} um ({n}, {r})" for d, n, r in far))
    for role, net, sign, found in mapper.covers:
        lines.append(f"{role}: existing net {net} carries {'the complement of ' if sign == -1 else ''}the product of {len(found)} literals")
    lines.append(f"existing nets that gain loads: {len(mapper.existing_used)}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(f"min_spots_eco: {line}" for line in lines))


def trace_chains(layout, count):
    chains = []
    for index in range(count):
        net = layout.pin_net("PIN", f"scan_in[{index}]")
        chain = []
        while net is not None:
            nets = [n for n, _ in layout.equivalents(net, 1, scan=True)]
            nexts = [inst for n in nets for inst, pin in layout.loads.get(n, [])
                     if pin == "SI" or (inst != "PIN" and layout.cell(inst).startswith("DLL") and pin == "D")]
            if not nexts:
                break
            inst = nexts[0]
            chain.append(inst)
            net = layout.net_of.get((inst, "QN")) or layout.net_of.get((inst, "Q"))
        chains.append(chain)
    return chains


def pick_flops(layout, mapper, chains, short, places):
    """One spare flop for each of four short chains, beside a link between two flops on one core_clk leaf net."""
    pool = mapper.free[CELL["flop"]]
    options = []
    for chain_index in short:
        chain = chains[chain_index]
        best = None
        for first, second in zip(chain, chain[1:]):
            leaf = layout.net_of.get((first, "CLK"))
            if not leaf or leaf != layout.net_of.get((second, "CLK")) or not LEAF.match(leaf):
                continue
            middle = centre([layout.point(first), layout.point(second)])
            spare = min(pool, key=lambda s: distance(s[1], middle))
            if distance(spare[1], middle) > 10:
                continue
            cost = sum(distance(middle, p) for p in places) + 4 * distance(spare[1], middle)
            if best is None or cost < best[0]:
                best = (cost, spare, first, second, leaf)
        if best:
            options.append((best[0], chain_index, best[1:]))
    options.sort()
    picked = []
    taken = set()
    for cost, chain_index, (spare, first, second, leaf) in options:
        if spare[0] in taken:
            # the next best spare for this link
            others = [s for s in pool if s[0] not in taken]
            middle = centre([layout.point(first), layout.point(second)])
            spare = min(others, key=lambda s: distance(s[1], middle))
        taken.add(spare[0])
        picked.append((spare[0], first, second, leaf))
        if len(picked) == 4:
            break
    if len(picked) < 4:
        sys.exit("min_spots_eco: fewer than four chains have a core_clk leaf link beside a spare flop")
    for name, *_ in picked:
        pool[:] = [s for s in pool if s[0] != name]
    return picked


if __name__ == "__main__":
    sys.exit(main())
