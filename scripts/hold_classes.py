#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by the class of endpoint they delay.

A hold buffer is an instance named hold<N>. Each chain of them is followed to the
pins it finally drives, and the chain is put in the first class that one of its
endpoints falls in: SRAM inputs, scan inputs (SI, timed in shift mode only),
crossings (a flop of one clock fed through the chain from a flop of the other, or
a synchronizer's first stage), and other. A chain that reaches no endpoint, or
an endpoint whose clock can't be traced to a clock port, fails the script.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
NET = re.compile(r"\\\S+|[^\s{},]+")
HOLD = re.compile(r"^hold\d+$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCKS = ("core_clk", "reg_clk")
CLASSES = ("SRAM inputs", "scan inputs in shift", "output ports", "crossings", "other")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path):
    text = open(path).read()
    cells, loads, drivers = {}, defaultdict(list), {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        cells[name] = (cell, {})
        for pin, connection in PIN.findall(body):
            for net in NET.findall(connection or ""):
                net = net.lstrip("\\")
                cells[name][1].setdefault(pin, net)
                if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not cells:
        sys.exit(f"hold_classes: no instance read from {path}")
    ports = set()
    for high, low, name in OUTPUT.findall(text):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    return cells, loads, drivers, ports


def is_flop(cell):
    return cell.startswith(("SDFH", "DFF", "DHL", "DLL", "ASYNC_DFF"))


def clock_of(name, cells, drivers):
    """Clock port that reaches an instance's clock pin through buffers and gates."""
    cell, pins = cells[name]
    net = pins.get("CLK") or pins.get("clk")
    for _ in range(64):
        if net is None:
            return None
        for clock in CLOCKS:
            if net == clock:
                return clock
        driver = drivers.get(net)
        if driver is None:
            return None
        dcell, dpins = cells[driver[0]]
        net = dpins.get("CLK") if dcell.startswith("ICG") else dpins.get("A")
    return None


def source_clocks(net, cells, drivers, depth=12):
    """Clocks of the flops that feed a net, through at most depth gates."""
    found, frontier, seen = set(), [net], set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen or current in CLOCKS:
                continue
            seen.add(current)
            driver = drivers.get(current)
            if driver is None:
                continue
            cell, pins = cells[driver[0]]
            if is_flop(cell) or cell.startswith("fakeram"):
                found.add(clock_of(driver[0], cells, drivers))
                continue
            following.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)
        frontier = following
    return found


def endpoints(net, cells, loads, ports):
    ends, frontier = [], [net]
    while frontier:
        current = frontier.pop()
        if current in ports:
            ends.append((current, "port"))
        for name, pin in loads.get(current, []):
            if HOLD.match(name):
                frontier.append(cells[name][1]["Y"])
            else:
                ends.append((name, pin))
    return ends


def classify(start_net, ends, cells, drivers):
    if not ends:
        return None
    if any(pin != "port" and cells[name][0].startswith("fakeram") for name, pin in ends):
        return "SRAM inputs"
    if any(pin == "SI" for _, pin in ends):
        return "scan inputs in shift"
    if any(pin == "port" for _, pin in ends):
        return "output ports"
    sources = source_clocks(start_net, cells, drivers)
    for name, pin in ends:
        cell = cells[name][0]
        if not is_flop(cell):
            continue
        if "reset_sync" in name or ".stage1" in name:
            return "crossings"
        clock = clock_of(name, cells, drivers)
        if clock is None:
            sys.exit(f"hold_classes: no clock traced to {name}")
        if sources - {clock, None}:
            return "crossings"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--earlier", action="append", default=[], metavar="STAGE=DEF",
                        help="a stage's DEF: its hold buffers are counted as inserted there")
    parser.add_argument("--last-stage", default="route")
    args = parser.parse_args()

    cells, loads, drivers, ports = read_netlist(args.netlist)
    stages = []
    for entry in args.earlier:
        stage, path = entry.split("=", 1)
        names = set(re.findall(r"^\s*- (hold\d+) ", open(path).read(), re.M))
        if not names:
            sys.exit(f"hold_classes: no hold buffer in {path}")
        stages.append((stage, names))

    # a chain starts at a hold buffer whose input is not driven by another
    counts = Counter()
    chains = 0
    for name, (cell, pins) in cells.items():
        if not HOLD.match(name):
            continue
        driver = drivers.get(pins.get("A"))
        if driver and HOLD.match(driver[0]):
            continue
        members, frontier = [], [name]
        while frontier:
            current = frontier.pop()
            members.append(current)
            frontier.extend(n for n, p in loads.get(cells[current][1]["Y"], []) if HOLD.match(n))
        ends = endpoints(cells[name][1]["Y"], cells, loads, ports)
        kind = classify(pins["A"], ends, cells, drivers)
        if kind is None:
            sys.exit(f"hold_classes: chain from {name} reaches no endpoint")
        chains += 1
        for member in members:
            stage = next((s for s, names in stages if member in names), args.last_stage)
            counts[(stage, kind)] += 1

    stage_names = [s for s, _ in stages] + [args.last_stage]
    print(f"{'class':24s}" + "".join(f"{s:>10s}" for s in stage_names) + f"{'total':>10s}")
    for kind in CLASSES:
        row = [counts[(s, kind)] for s in stage_names]
        print(f"{kind:24s}" + "".join(f"{v:10d}" for v in row) + f"{sum(row):10d}")
    totals = [sum(counts[(s, k)] for k in CLASSES) for s in stage_names]
    print(f"{'all':24s}" + "".join(f"{v:10d}" for v in totals) + f"{sum(totals):10d}")
    print(f"chains {chains}")


if __name__ == "__main__":
    main()
