#!/usr/bin/env python3
"""Modulo-schedule the node solve and write the solver's schedule ROM."""

import argparse
import sys
from pathlib import Path

INTERVAL = 48
STAGES = 3
LOCAL_REGISTERS = 16

# an op issued (operands read) at t can be read by a dependent op from t + latency
LATENCY = {"FMA": 6, "ADD": 4, "CMPLT": 4, "SEED": 3}
UNIT = {"FMA": "fma", "ADD": "add", "CMPLT": "cmp", "SEED": "seed"}
OPERANDS = {"FMA": 3, "ADD": 2, "CMPLT": 2, "SEED": 1}

# select cycle to write cycle: loader operand flop and two conversion stages
LOAD_TO_WRITE = 3
# read cycle to store word: store operand flop and two conversion stages
STORE_TO_WRITE = 3

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dfu  # noqa: E402

# loader field index and exponent shift of every input, REF last
INPUTS = {name: (field, dfu.MOMENT_SHIFTS[field]) for field, name in enumerate(dfu.SOLVE_INPUTS)}
INPUTS["REF"] = (len(dfu.SOLVE_INPUTS), 0)

# operand select code of each constant. THR has none, because PIVOT_MIN reaches only the compare threshold.
CONSTANTS = {"ZERO": 0, "ONE": 1, "LAM": 2, "SLAM": 3, "THR": None}

# position of each coefficient in the store word {e, c, b, a}
OUTPUTS = {"COEF_A": 0, "COEF_B": 1, "COEF_C": 2, "COEF_E": 3}


class Op:
    def __init__(self, name, kind, sources, negate, line):
        self.name = name
        self.kind = kind
        self.sources = sources
        self.negate = negate
        self.line = line
        self.time = None


def fail(message):
    sys.exit("solver_schedule: " + message)


def parse(path):
    ops = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if len(words) < 4 or words[1] != "=":
            fail(f"{path}:{number}: cannot parse '{text}'")
        name, kind, operands = words[0], words[2], words[3:]
        if kind not in LATENCY:
            fail(f"{path}:{number}: unknown operation {kind}")
        if len(operands) != OPERANDS[kind]:
            fail(f"{path}:{number}: {kind} takes {OPERANDS[kind]} operands")
        negate = operands[0].startswith("-")
        if negate:
            if kind != "FMA":
                fail(f"{path}:{number}: only an FMA product can be negated")
            operands[0] = operands[0][1:]
        ops.append(Op(name, kind, operands, negate, number))
    return ops


def check_graph(ops):
    produced = {}
    for op in ops:
        if op.name in produced or op.name in INPUTS or op.name in CONSTANTS:
            fail(f"line {op.line}: {op.name} is defined twice")
        for source in op.sources:
            if source not in produced and source not in INPUTS and source not in CONSTANTS:
                fail(f"line {op.line}: {source} is used before it is defined")
        produced[op.name] = op
    for name in OUTPUTS:
        if name not in produced:
            fail(f"output {name} is never computed")
    for op in ops:
        if op.kind in ("CMPLT", "SEED") and op.sources[0] in CONSTANTS:
            fail(f"line {op.line}: {op.kind} reads a register, not a constant")
        if op.kind == "CMPLT":
            if op.sources[1] != "THR" or op.sources[0] in CONSTANTS:
                fail(f"line {op.line}: the compare path reads one register against THR")
            if not op.name.startswith("F"):
                fail(f"line {op.line}: a compare result is a pivot flag (F0..F3)")
        elif "THR" in op.sources:
            fail(f"line {op.line}: THR is read only by a compare")


def value_users(ops):
    users = {}
    for op in ops:
        for source in op.sources:
            users.setdefault(source, []).append(op)
    return users


def place(keys, order, unit, latency, preds, succs, latest, budget):
    """Place every item within its latest start, evicting items of lower priority; None if stuck."""
    time = {}
    previous = {}
    slots = {}
    steps = 0
    while len(time) < len(keys):
        steps += 1
        if steps > budget:
            return None
        key = next(k for k in order if k not in time)
        earliest = max((time[p] + latency[p] for p in preds[key]), default=0)
        bound = min([latest[key], earliest + INTERVAL - 1] + [time[s] - latency[key] for s in succs[key] if s in time])
        chosen = None
        for t in range(earliest, bound + 1):
            if (unit[key], t % INTERVAL) not in slots:
                chosen = t
                break
        if chosen is None:
            chosen = earliest
            if key in previous and previous[key] >= earliest:
                chosen = previous[key] + 1
            if chosen > latest[key]:
                return None
        slot = (unit[key], chosen % INTERVAL)
        if slot in slots:
            del time[slots.pop(slot)]
        for s in succs[key]:
            if s in time and time[s] < chosen + latency[key]:
                slots.pop((unit[s], time[s] % INTERVAL))
                del time[s]
        time[key] = chosen
        previous[key] = chosen
        slots[slot] = key
    return time


def schedule(ops, users, budget=20000):
    """Iterative modulo scheduling over the operations, loads and stores of one node."""
    items = []
    for name in sorted(INPUTS, key=lambda n: INPUTS[n][0]):
        if name in users:
            items.append(("load", name, "load", [], LOAD_TO_WRITE + 1))
    for op in ops:
        latency = LATENCY[op.kind]
        sources = [s for s in op.sources if s not in CONSTANTS]
        items.append((op.name, op.name, UNIT[op.kind], sources, latency))
    for name in OUTPUTS:
        items.append(("store", name, "store", [name], STORE_TO_WRITE + 1))
    keys = [(kind, name) for kind, name, _, _, _ in items]
    unit = {}
    latency = {}
    preds = {}
    succs = {key: [] for key in keys}
    producer = {}
    for kind, name, item_unit, sources, item_latency in items:
        key = (kind, name)
        unit[key] = item_unit
        latency[key] = item_latency
        if kind != "store":
            producer[name] = key
    for kind, name, _, sources, _ in items:
        key = (kind, name)
        preds[key] = [producer[s] for s in sources]
        for source in sources:
            succs[producer[source]].append(key)

    # priority: longest latency path to retirement
    priority = {}
    for key in reversed(keys):
        tail = max((priority[s] for s in succs[key]), default=0)
        priority[key] = latency[key] + tail
    order = sorted(keys, key=lambda k: (-priority[k], keys.index(k)))

    # latest start of every item for a retirement at cycle target
    def latest_starts(target):
        latest = {}
        for key in reversed(keys):
            if not succs[key]:
                bound = target - latency[key]
            else:
                bound = min(latest[s] - latency[key] for s in succs[key])
            if unit[key] == "load":
                bound = min(bound, INTERVAL - 1)
            latest[key] = bound
        return latest

    for target in range(priority[order[0]], STAGES * INTERVAL):
        latest = latest_starts(target)
        time = place(keys, order, unit, latency, preds, succs, latest, budget)
        if time is not None:
            break
    else:
        fail(f"no modulo schedule retires within {STAGES * INTERVAL} cycles")

    # push every load as late as its first user allows, latest deadline first
    slots = {(unit[key], t % INTERVAL): key for key, t in time.items()}
    deadline = {}
    for key in keys:
        if unit[key] == "load":
            first = min(time[s] for s in succs[key])
            deadline[key] = min(first - latency[key], INTERVAL - 1)
    for key in sorted(deadline, key=lambda k: -deadline[k]):
        slots.pop(("load", time[key] % INTERVAL))
        t = deadline[key]
        while ("load", t % INTERVAL) in slots:
            t -= 1
        if t < 0:
            fail(f"no loader cycle for {key[1]}")
        time[key] = t
        slots[("load", t % INTERVAL)] = key

    for op in ops:
        op.time = time[(op.name, op.name)]
    loads = {name: t for (kind, name), t in time.items() if kind == "load"}
    stores = {name: t for (kind, name), t in time.items() if kind == "store"}
    return loads, stores


def lifetimes(ops, users, loads, stores):
    """Write cycle and last read cycle of every register value."""
    values = {}
    for name, select in loads.items():
        values[name] = select + LOAD_TO_WRITE
    for op in ops:
        if op.kind != "CMPLT":
            values[op.name] = op.time + LATENCY[op.kind] - 1
    spans = {}
    for name, written in values.items():
        reads = [user.time for user in users.get(name, [])]
        if name in OUTPUTS:
            reads.append(stores[name])
        if not reads:
            fail(f"{name} is computed but never read")
        spans[name] = (written, max(reads))
    return spans


def allocate(spans):
    """Left-edge allocation: a register is free again once its last read is not after the next write."""
    free_after = [-1] * LOCAL_REGISTERS
    register = {}
    for name in sorted(spans, key=lambda n: (spans[n][0], spans[n][1], n)):
        written, last = spans[name]
        choice = None
        for index in range(LOCAL_REGISTERS):
            if free_after[index] <= written:
                choice = index
                break
        if choice is None:
            live = sum(1 for w, l in spans.values() if w < written + 1 <= l)
            fail(f"{name} finds no free local register at cycle {written + 1} ({live + 1} values live)")
        register[name] = choice
        free_after[choice] = last
    return register


def max_live(spans):
    top = 0
    for cycle in range(STAGES * INTERVAL):
        live = sum(1 for w, l in spans.values() if w < cycle <= l)
        top = max(top, live)
    return top


def verify(ops, loads, stores, retire, register, spans):
    problems = []
    ready = {}
    for name, select in loads.items():
        ready[name] = select + LOAD_TO_WRITE + 1
        if not 0 <= select < INTERVAL:
            problems.append(f"load {name} outside the first interval")
    for op in ops:
        if op.kind != "CMPLT":
            ready[op.name] = op.time + LATENCY[op.kind]
    for op in ops:
        for source in op.sources:
            if source in ready and op.time < ready[source]:
                problems.append(f"{op.name} reads {source} too early")
    for name, time in stores.items():
        if time < ready[name]:
            problems.append(f"store of {name} too early")
    busy = {}
    events = [("load", s) for s in loads.values()]
    events += [(UNIT[op.kind], op.time) for op in ops]
    events += [("store", s) for s in stores.values()]
    for unit, time in events:
        key = (unit, time % INTERVAL)
        if key in busy:
            problems.append(f"{unit} issues twice at cycle {time % INTERVAL}")
        busy[key] = True
    for op in ops:
        if op.kind == "CMPLT" and op.time + LATENCY["CMPLT"] - 1 >= retire:
            problems.append(f"{op.name} lands after retirement")
    if retire >= STAGES * INTERVAL:
        problems.append(f"retirement at {retire} is beyond {STAGES * INTERVAL - 1}")
    if retire - min(stores.values()) > INTERVAL + STORE_TO_WRITE:
        problems.append("store words of successive nodes overlap")
    names = list(spans)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if register[first] != register[second]:
                continue
            a, b = spans[first], spans[second]
            if a[0] < b[1] and b[0] < a[1]:
                problems.append(f"{first} and {second} share local register {register[first]}")
    if problems:
        fail("schedule check failed: " + "; ".join(problems))


FIELDS = [
    # unit, field, width
    ("fma", "valid", 1), ("fma", "stage", 2), ("fma", "negate", 1),
    ("fma", "a", 4), ("fma", "a_const", 1), ("fma", "a_value", 2),
    ("fma", "b", 4), ("fma", "b_const", 1), ("fma", "b_value", 2),
    ("fma", "c", 4), ("fma", "c_const", 1), ("fma", "c_value", 2),
    ("fma_write", "valid", 1), ("fma_write", "stage", 2), ("fma_write", "target", 4),
    ("add", "valid", 1), ("add", "stage", 2),
    ("add", "a", 4), ("add", "a_const", 1), ("add", "a_value", 2),
    ("add", "b", 4), ("add", "b_const", 1), ("add", "b_value", 2),
    ("add_write", "valid", 1), ("add_write", "stage", 2), ("add_write", "target", 4),
    ("cmp", "valid", 1), ("cmp", "stage", 2), ("cmp", "a", 4),
    ("cmp_write", "valid", 1), ("cmp_write", "stage", 2),
    ("seed", "valid", 1), ("seed", "stage", 2), ("seed", "a", 4),
    ("seed_write", "valid", 1), ("seed_write", "stage", 2), ("seed_write", "target", 4),
    ("load", "valid", 1), ("load", "field", 4), ("load", "shift", 4),
    ("load_write", "valid", 1), ("load_write", "stage", 2), ("load_write", "target", 4),
    ("store", "valid", 1), ("store", "stage", 2), ("store", "a", 4), ("store", "piece", 2),
    ("store_write", "valid", 1), ("store_write", "stage", 2), ("store_write", "piece", 2),
    ("retire", "valid", 1), ("retire", "stage", 2),
]


def rom_words(ops, loads, stores, retire, register):
    rows = [dict() for _ in range(INTERVAL)]

    def put(unit, time, **fields):
        row = rows[time % INTERVAL]
        if (unit, "valid") in row:
            fail(f"two entries for {unit} at cycle {time % INTERVAL}")
        row[(unit, "valid")] = 1
        if (unit, "stage") in [(u, f) for u, f, _ in FIELDS]:
            row[(unit, "stage")] = time // INTERVAL
        for key, value in fields.items():
            row[(unit, key)] = value

    def operand_fields(op):
        fields = {}
        for letter, source in zip("abc", op.sources):
            if source in CONSTANTS:
                fields[letter + "_const"] = 1
                fields[letter + "_value"] = CONSTANTS[source]
            else:
                fields[letter] = register[source]
        return fields

    for op in ops:
        unit = UNIT[op.kind]
        fields = operand_fields(op)
        if op.kind == "FMA":
            fields["negate"] = int(op.negate)
        if op.kind == "CMPLT":
            fields = {"a": register[op.sources[0]]}
        put(unit, op.time, **fields)
        written = op.time + LATENCY[op.kind] - 1
        if op.kind == "CMPLT":
            put("cmp_write", written)
        else:
            put(unit + "_write", written, target=register[op.name])
    for name, select in loads.items():
        field, shift = INPUTS[name]
        put("load", select, field=field, shift=shift)
        put("load_write", select + LOAD_TO_WRITE, target=register[name])
    for name, time in stores.items():
        put("store", time, a=register[name], piece=OUTPUTS[name])
        put("store_write", time + STORE_TO_WRITE, piece=OUTPUTS[name])
    put("retire", retire)
    return rows


def verilog(rows):
    width = sum(w for _, _, w in FIELDS)
    lines = []
    lines.append("// generated by scripts/solver_schedule.py from model/solve_ops.txt, do not edit")
    lines.append("module solver_schedule (")
    lines.append("  input  wire [5:0] cycle,")
    ports = []
    for unit, field, w in FIELDS:
        name = f"{unit}_{field}"
        if w == 1:
            ports.append(f"  output wire       {name}")
        else:
            ports.append(f"  output wire [{w - 1}:0] {name}")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    lines.append(f"  reg [{width - 1}:0] word;")
    lines.append("")
    lines.append("  always @(*) begin")
    lines.append("    case (cycle)")
    for cycle, row in enumerate(rows):
        bits = ""
        for unit, field, w in FIELDS:
            value = row.get((unit, field), 0)
            bits += format(value, f"0{w}b")
        lines.append(f"      6'd{cycle}: word = {width}'h{int(bits, 2):0{(width + 3) // 4}x};")
    lines.append(f"      default: word = {width}'h0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    position = width
    for unit, field, w in FIELDS:
        high = position - 1
        position -= w
        if w == 1:
            lines.append(f"  assign {unit}_{field} = word[{high}];")
        else:
            lines.append(f"  assign {unit}_{field} = word[{high}:{position}];")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def report(ops, loads, stores, retire, register, spans):
    print(f"interval {INTERVAL}, retirement at cycle {retire} of {STAGES * INTERVAL}")
    print(f"latency from node start to coefficient buffer: {retire + 1} cycles")
    print(f"values live at most: {max_live(spans)} of {LOCAL_REGISTERS}")
    use = {}
    for op in ops:
        use[UNIT[op.kind]] = use.get(UNIT[op.kind], 0) + 1
    use["load"] = len(loads)
    use["store"] = len(stores)
    print("issues per interval: " + ", ".join(f"{unit} {count}" for unit, count in sorted(use.items())))
    entries = [(select, "LOAD", name, "") for name, select in loads.items()]
    entries += [(op.time, op.kind, op.name, " ".join(("-" if op.negate and i == 0 else "") + s
                                                     for i, s in enumerate(op.sources))) for op in ops]
    entries += [(time, "STORE", name, "") for name, time in stores.items()]
    entries.append((retire, "RETIRE", "", ""))
    for time, kind, name, sources in sorted(entries):
        where = f"r{register[name]}" if name in register else ""
        print(f"  {time:3d} {time // INTERVAL}/{time % INTERVAL:2d} {kind:6s} {name:7s} {where:4s} {sources}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ops", type=Path, default=ROOT / "model" / "solve_ops.txt")
    parser.add_argument("--output", type=Path, default=ROOT / "rtl" / "solver_schedule.v")
    parser.add_argument("--report", action="store_true", help="print the schedule")
    parser.add_argument("--check", action="store_true", help="fail if the output file differs, write nothing")
    arguments = parser.parse_args()

    ops = parse(arguments.ops)
    check_graph(ops)
    users = value_users(ops)
    loads, stores = schedule(ops, users)
    retire = max(stores.values()) + STORE_TO_WRITE + 1
    spans = lifetimes(ops, users, loads, stores)
    register = allocate(spans)
    verify(ops, loads, stores, retire, register, spans)
    rows = rom_words(ops, loads, stores, retire, register)
    text = verilog(rows)
    if arguments.check:
        if not arguments.output.exists() or arguments.output.read_text() != text:
            fail(f"{arguments.output} is not what the generator writes")
    else:
        arguments.output.write_text(text)
    if arguments.report:
        report(ops, loads, stores, retire, register, spans)
    else:
        print(f"retirement at cycle {retire}, {max_live(spans)} of {LOCAL_REGISTERS} local registers")


if __name__ == "__main__":
    main()
