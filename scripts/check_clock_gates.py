#!/usr/bin/env python3
"""Holds the clock gate in front of each SRAM macro of a flat netlist to its
wiring: the enable is the macro's chip enable, the test enable is the scan
enable port, and the gated clock reaches that macro's clock pin alone.

Exit status 1 and one FAIL line per fault.
"""
import argparse
import collections
import fnmatch
import os
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>.)
""", re.S | re.X)

# pins of the cells that are read
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")
MACRO_PINS = ("clk", "ce_in", "we_in")
STAGE_INPUT, STAGE_OUTPUT = "A", "Y"


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.widths = {}
        self.ports = {}
        self.assigned = {}
        self.read(path, top)

        # every bit a pin or an assignment touches
        self.loads = collections.defaultdict(list)
        for instance, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads[bit].append((instance, pin))
        self.assigned_from = collections.defaultdict(list)
        for target, source in self.assigned.items():
            self.assigned_from[source].append(target)

    def read(self, path, top):
        with open(path, errors="replace") as source:
            stream = tokens(source.read())
        inside = False
        statement = []
        for kind, value in stream:
            if not inside:
                if kind == "name" and value == "module":
                    statement = ["module"]
                elif statement == ["module"]:
                    inside = value == top
                    statement = []
                    if inside:
                        self.skip_to(stream, ";")
                continue
            if kind == "name" and value == "endmodule" and not statement:
                return
            if kind == "mark" and value == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append((kind, value))
        if not inside:
            raise SystemExit(f"module {top} is not in {path}")

    @staticmethod
    def skip_to(stream, mark):
        depth = 0
        for kind, value in stream:
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == mark and depth == 0:
                return

    def statement(self, items):
        if not items:
            return
        head = items[0][1]
        if head in ("input", "output", "inout", "wire", "supply0", "supply1"):
            self.declaration(head, items[1:])
        elif head == "assign":
            equal = [index for index, item in enumerate(items) if item[1] == "="][0]
            targets = self.bits(items[1:equal])
            sources = self.bits(items[equal + 1:])
            for target, source in zip(targets, sources):
                self.assigned[target] = source
        elif items[0][0] == "name":
            self.instance(items)

    def declaration(self, head, items):
        width = None
        if items and items[0][1] == "[":
            close = [index for index, item in enumerate(items) if item[1] == "]"][0]
            numbers = [int(item[1]) for item in items[1:close] if item[0] == "number"]
            width = (numbers[0], numbers[1])
            items = items[close + 1:]
        for kind, value in items:
            if kind in ("name", "escaped"):
                if width:
                    self.widths[value] = width
                if head != "wire":
                    for bit in self.expand(value):
                        self.ports[bit] = head

    def expand(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, items):
        result = []
        index = 0
        while index < len(items):
            kind, value = items[index]
            if kind in ("name", "escaped"):
                if index + 1 < len(items) and items[index + 1][1] == "[":
                    close = index + 1
                    while items[close][1] != "]":
                        close += 1
                    numbers = [int(item[1]) for item in items[index + 2:close] if item[0] == "number"]
                    if len(numbers) == 1:
                        result.append(f"{value}[{numbers[0]}]")
                    else:
                        high, low = numbers
                        step = -1 if high >= low else 1
                        result += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                    index = close + 1
                    continue
                result += self.expand(value)
            elif kind == "number":
                size = value.split("'")[0]
                result += ["'const"] * (int(size) if size else 1)
            index += 1
        return result

    def instance(self, items):
        cell = items[0][1]
        index = 1
        if items[index][1] == "#":
            depth = 0
            while True:
                index += 1
                if items[index][1] == "(":
                    depth += 1
                elif items[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            index += 1
        name = items[index][1]
        pins = {}
        index += 2
        while index < len(items):
            if items[index][1] == "." and index + 2 < len(items):
                pin = items[index + 1][1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    mark = items[end][1]
                    if mark == "(":
                        depth += 1
                    elif mark == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.bits(items[start + 1:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)


class Tracer:
    # Buffers and inverters are followed in both directions. A path passes for a
    # plain connection only where its inverters are even in number.
    def __init__(self, netlist, buffers, inverters):
        self.netlist = netlist
        self.buffers = buffers
        self.inverters = inverters
        self.stage_inputs = {}
        for instance, (cell, pins) in netlist.instances.items():
            inverting = self.stage(cell)
            if inverting is not None and len(pins.get(STAGE_OUTPUT, [])) == 1 and len(pins.get(STAGE_INPUT, [])) == 1:
                self.stage_inputs[pins[STAGE_OUTPUT][0]] = (instance, pins[STAGE_INPUT][0], inverting)

    def stage(self, cell):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in self.inverters):
            return True
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in self.buffers):
            return False
        return None

    def root(self, net):
        # back through assignments, buffers and inverters to the first other driver
        path, inverted = [], False
        while len(path) < 1000:
            if net in self.netlist.assigned:
                net = self.netlist.assigned[net]
            elif net in self.stage_inputs:
                instance, net, inverting = self.stage_inputs[net]
                path.append(instance)
                inverted ^= inverting
            else:
                return net, inverted, path
        raise SystemExit(f"a loop of buffers or assignments runs through {net}")

    def sinks(self, net, driver):
        # forward through assignments, buffers and inverters to every other pin and port
        found, stages = [], []
        todo, seen = [(net, driver, False)], set()
        while todo:
            net, driver, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output":
                found.append(("port", net, inverted))
            todo += [(target, None, inverted) for target in self.netlist.assigned_from.get(net, [])]
            for instance, pin in self.netlist.loads.get(net, []):
                if (instance, pin) == driver:
                    continue
                cell, pins = self.netlist.instances[instance]
                inverting = self.stage(cell)
                if inverting is not None and pin == STAGE_INPUT:
                    stages.append(instance)
                    todo += [(output, (instance, STAGE_OUTPUT), inverted ^ inverting)
                             for output in pins.get(STAGE_OUTPUT, [])]
                else:
                    found.append((instance, pin, inverted))
        return found, stages


def describe(root):
    net, inverted, _ = root
    return ("not " if inverted else "") + net


def single(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 and bits[0] != "'const" else None


def check(netlist, args):
    tracer = Tracer(netlist, args.buffer, args.inverter)
    faults = []
    rows = []
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell in args.macro)
    gates = sorted(name for name in netlist.instances if name.endswith("." + args.gate))
    if len(macros) != args.count:
        faults.append(f"{len(macros)} instances of {' '.join(args.macro)}, not {args.count}")

    owned = set()
    for macro in macros:
        _, macro_pins = netlist.instances[macro]
        gate = macro.rpartition(".")[0] + "." + args.gate
        if gate not in netlist.instances:
            faults.append(f"{macro} has no clock gate {gate}")
            continue
        owned.add(gate)
        cell, gate_pins = netlist.instances[gate]
        if not fnmatch.fnmatchcase(cell, args.gate_cell):
            faults.append(f"{gate} is a {cell}, not a {args.gate_cell}")
        nets = {pin: single(gate_pins, pin) for pin in GATE_PINS}
        nets.update({pin: single(macro_pins, pin) for pin in MACRO_PINS})
        missing = [pin for pin, net in nets.items() if net is None]
        if missing:
            faults.append(f"{gate} or {macro} leaves {' '.join(missing)} open or tied")
            continue

        enable = tracer.root(nets["ENA"])
        chip_enable = tracer.root(nets["ce_in"])
        if enable[:2] != chip_enable[:2]:
            faults.append(f"{gate} ENA comes from {describe(enable)}, but {macro} ce_in from {describe(chip_enable)}")
        test_enable = tracer.root(nets["SE"])
        if test_enable[:2] != (args.test_enable, False):
            faults.append(f"{gate} SE comes from {describe(test_enable)}, not from the port {args.test_enable}")
        if netlist.ports.get(args.test_enable) != "input":
            faults.append(f"{args.test_enable} is not an input port of {args.top}")

        reached, stages = tracer.sinks(nets["GCLK"], (gate, "GCLK"))
        others = sorted(f"{instance}/{pin}" for instance, pin, inverted in reached
                        if (instance, pin, inverted) != (macro, "clk", False))
        if (macro, "clk", False) not in reached:
            faults.append(f"{gate} GCLK does not reach {macro} clk, or reaches it inverted")
        if others:
            faults.append(f"{gate} GCLK also reaches {len(others)} other pins: {' '.join(others[:5])}")
        clock = tracer.root(nets["CLK"])
        rows.append((macro, describe(enable), len(enable[2]), len(chip_enable[2]), len(test_enable[2]), len(stages),
                     describe(clock)))

    for gate in gates:
        if gate not in owned:
            faults.append(f"{gate} stands before no macro")
    return faults, rows


def verilog_name(net, netlist):
    base, bit = net, ""
    selected = re.fullmatch(r"(.+)(\[\d+\])", net)
    if selected and selected.group(1) in netlist.widths:
        base, bit = selected.groups()
    if not re.fullmatch(r"[A-Za-z_][\w$]*", base):
        base = "\\" + base + " "
    return base + bit


def move_enable(path, netlist, args):
    # The copy differs from the netlist in one connection: the gate's ENA takes
    # the net of its macro's we_in.
    gate = args.move_enable
    parent = gate[:-len(args.gate) - 1] if gate.endswith("." + args.gate) else None
    macros = [name for name, (cell, _) in netlist.instances.items()
              if cell in args.macro and name.rpartition(".")[0] == parent]
    if gate not in netlist.instances or len(macros) != 1:
        raise SystemExit(f"no gate {gate} beside one macro in {path}")
    net = single(netlist.instances[macros[0]][1], "we_in")
    text = open(path).read()
    block = re.compile(r"^\s*\w+\s+(?:\\" + re.escape(gate) + r"\s|" + re.escape(gate) + r"\b)\s*\((.*?)\);",
                       re.M | re.S)
    match = block.search(text)
    if not match or net is None:
        raise SystemExit(f"the connections of {gate} are not in a form that this script reads")
    body, count = re.subn(r"\.ENA\s*\([^()]*\)", lambda _: f".ENA({verilog_name(net, netlist)})", match.group(1), count=1)
    if count != 1:
        raise SystemExit(f"{gate} has no ENA connection")
    out = args.write
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as copy:
        copy.write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"{gate} ENA moved to {net} (the we_in of {macros[0]}) in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", required=True, help="cell of an SRAM macro")
    parser.add_argument("--gate", required=True, help="path of the clock gate beside the macro, such as u_clock_gate.u_icg")
    parser.add_argument("--gate-cell", default="ICG*", help="pattern of the clock gate's cell")
    parser.add_argument("--buffer", action="append", default=[], help="pattern of the buffer cells")
    parser.add_argument("--inverter", action="append", default=[], help="pattern of the inverter cells")
    parser.add_argument("--test-enable", required=True, help="the scan enable port")
    parser.add_argument("--count", type=int, required=True, help="how many macros the netlist holds")
    parser.add_argument("--report", help="table of the gates")
    parser.add_argument("--move-enable", metavar="GATE", help="write a copy with this gate's ENA on another net")
    parser.add_argument("--write", metavar="COPY", help="where --move-enable writes its copy")
    parser.add_argument("--expect-fault", metavar="GATE", help="pass only if this gate alone fails, on its ENA")
    args = parser.parse_args()

    started = time.monotonic()
    if not os.path.exists(args.netlist):
        print(f"FAIL: {args.netlist} is missing")
        return 1
    netlist = Netlist(args.netlist, args.top)
    if args.move_enable:
        if not args.write:
            raise SystemExit("--move-enable needs --write")
        move_enable(args.netlist, netlist, args)
        return 0

    faults, rows = check(netlist, args)
    header = ("macro", "enable", "cells to ENA", "cells to ce_in", "cells to SE", "cells to clk", "clock")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append(f"{len(rows)} gates read from {args.netlist} in {time.monotonic() - started:.1f} s")
    lines += [f"FAIL: {fault}" for fault in faults]
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.expect_fault:
        enable_fault = [fault for fault in faults if fault.startswith(f"{args.expect_fault} ENA ")]
        strays = [fault for fault in faults if not fault.startswith(args.expect_fault + " ")]
        if enable_fault and not strays:
            print(f"the moved enable of {args.expect_fault} is found, as expected")
            return 0
        print(f"FAIL: expected a fault on the ENA of {args.expect_fault} alone")
        return 1
    if faults:
        return 1
    print(f"every one of the {len(rows)} clock gates is wired to its macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
