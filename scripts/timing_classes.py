#!/usr/bin/env python3
"""Sort setup endpoints into the classes of release 2.0's timing study.

classify: reads ends.tsv (start, end, slack in ps, start clock, end clock; one
row for each endpoint with slack below the margin, 0 ps unless given), gives
each row one class, and
writes classes.tsv (one row a class: count, worst slack, total negative slack,
worst start and end) and the pair list for the worst path of each class.

summary: writes the study's table as reStructuredText from classes.tsv and the
worst paths' report.

Every input line must parse and every endpoint must find a class; anything else
ends the run with an error.
"""
import argparse
import re
import sys

# Classes in the order of the study. A row takes the first class whose rule
# holds. Names are the flat netlist's: units keep their instance paths, with
# '.' between levels and '/' before a pin.
CLASSES = [
    ("ports", "stream, register and scan ports: the start or the end is a port"),
    ("sram_gate_enable", "enables of the 15 SRAM clock gates"),
    ("sram_read", "SRAM read: the start is a macro's output"),
    ("sram_write", "SRAM write: the end is a macro's input"),
    ("regfile_read", "register-file read into the operand flops"),
    ("regfile_write", "results and their write enables into the register-file entries"),
    ("fma", "multiply-add stages"),
    ("addcmp", "add-compare stages"),
    ("seed", "reciprocal seed stages"),
    ("control", "control and the other units' logic"),
]
CLASS_NAMES = [name for name, _ in CLASSES]


class Fault(Exception):
    pass


def is_port(name):
    return "/" not in name


def instance(name):
    return name.rsplit("/", 1)[0]


def is_macro_pin(name):
    # the SRAM macros are the u_macro instances of the SRAM wrappers
    return not is_port(name) and re.search(r"(^|\.)u_macro$", instance(name)) is not None


def unit(name):
    """The top-level unit of a pin: its first instance level."""
    if is_port(name):
        return "port"
    inst = instance(name)
    cluster = re.match(r"(g_cluster\[\d\]\.u_solver_cluster)", inst)
    if cluster:
        return cluster.group(1)
    first = inst.split(".", 1)[0]
    return first if "." in inst else "top"


def classify(start, end):
    if is_port(start) or is_port(end):
        return "ports"
    if re.search(r"\.u_clock_gate\.u_icg/ENA$", end):
        return "sram_gate_enable"
    if is_macro_pin(start):
        return "sram_read"
    if is_macro_pin(end):
        return "sram_write"
    end_inst = instance(end)
    if re.search(r"u_solver_cluster\.u_regfile\.", end_inst):
        return "regfile_read" if re.search(r"\.g_read\[\d+\]\.operand", end_inst) else "regfile_write"
    if re.search(r"u_solver_cluster\.u_fma\.", end_inst):
        return "fma"
    if re.search(r"u_solver_cluster\.u_addcmp\.", end_inst):
        return "addcmp"
    if re.search(r"u_solver_cluster\.u_seed\.", end_inst):
        return "seed"
    return "control"


def read_ends(path, margin):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["start", "end", "slack_ps", "start_clock", "end_clock"]:
            raise Fault(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Fault(f"{path}:{number}: {len(fields)} fields, expected 5: {line.strip()}")
            start, end, slack, start_clock, end_clock = fields
            # the layout tool writes escapes before brackets in some names
            start, end = start.replace("\\", ""), end.replace("\\", "")
            try:
                slack = float(slack)
            except ValueError:
                raise Fault(f"{path}:{number}: slack '{slack}' is not a number")
            if not start or not end or "?" in (start, end):
                raise Fault(f"{path}:{number}: start or end not named")
            # slacks come rounded to 0.1 ps
            if slack > margin + 0.05:
                raise Fault(f"{path}:{number}: slack {slack} is not below {margin} ps")
            rows.append((start, end, slack, start_clock, end_clock))
    return rows


def command_classify(args):
    rows = read_ends(args.ends, args.margin)
    table = {name: {"count": 0, "worst": None, "tns": 0.0, "units": {}} for name in CLASS_NAMES}
    for start, end, slack, start_clock, end_clock in rows:
        name = classify(start, end)
        if name not in table:
            raise Fault(f"no class for {start} -> {end}")
        entry = table[name]
        entry["count"] += 1
        entry["tns"] += slack
        place = unit(end) if not is_port(end) else unit(start)
        entry["units"][place] = entry["units"].get(place, 0) + 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end, start_clock, end_clock)
    total = sum(entry["count"] for entry in table.values())
    if total != len(rows):
        raise Fault(f"{len(rows)} endpoints read, {total} sorted")
    with open(args.out, "w") as out, open(args.pairs, "w") as pairs:
        out.write("class\tcount\tworst_ps\ttns_ps\tworst_start\tworst_end\tclocks\tunits\n")
        pairs.write("class\tstart\tend\n")
        for name in CLASS_NAMES:
            entry = table[name]
            units = ",".join(f"{u}:{n}" for u, n in sorted(entry["units"].items(), key=lambda item: -item[1]))
            if entry["worst"] is None:
                out.write(f"{name}\t0\t\t0.0\t\t\t\t\n")
                continue
            slack, start, end, start_clock, end_clock = entry["worst"]
            out.write(f"{name}\t{entry['count']}\t{slack:.1f}\t{entry['tns']:.1f}\t{start}\t{end}\t{start_clock}>{end_clock}\t{units}\n")
            pairs.write(f"{name}\t{start}\t{end}\n")
    print(f"timing_classes: {len(rows)} endpoints below {args.margin:g} ps in {sum(1 for n in CLASS_NAMES if table[n]['count'])} classes")


def read_classes(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Fault(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            if row["class"] not in CLASS_NAMES:
                raise Fault(f"{path}:{number}: unknown class {row['class']}")
            rows[row["class"]] = row
    missing = [name for name in CLASS_NAMES if name not in rows]
    if missing:
        raise Fault(f"{path}: classes missing: {', '.join(missing)}")
    return rows


def read_paths(path):
    """The worst path of each class, as the report gives it, by class."""
    paths = {}
    current = None
    with open(path) as file:
        for line in file:
            match = re.match(r"### class (\S+)", line)
            if match:
                current = match.group(1)
                paths[current] = []
            elif current is not None:
                paths[current].append(line.rstrip("\n"))
    for name, lines in paths.items():
        if not any(re.search(r"slack \((VIOLATED|MET)\)", line) for line in lines):
            raise Fault(f"{path}: the path of class {name} has no slack line")
    return paths


def command_summary(args):
    rows = read_classes(args.classes)
    paths = read_paths(args.paths)
    for name in CLASS_NAMES:
        if rows[name]["count"] != "0" and name not in paths:
            raise Fault(f"{args.paths}: no path for class {name}")
    lines = [f"Setup endpoints below {args.margin:g} ps by class", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Class", "     - Endpoints", "     - Worst slack (ps)", "     - Sum of their slacks (ps)",
             "     - Worst path (start, end)"]
    descriptions = dict(CLASSES)
    for name in CLASS_NAMES:
        row = rows[name]
        worst = row["worst_ps"] or f"none below {args.margin:g}"
        where = f"``{row['worst_start']}`` to ``{row['worst_end']}``" if row["worst_start"] else ""
        lines += [f"   * - {descriptions[name]}", f"     - {row['count']}", f"     - {worst}", f"     - {row['tns_ps']}",
                  f"     - {where}"]
    lines += ["", "Endpoints by unit (class: unit:count)", "", "::", ""]
    for name in CLASS_NAMES:
        if rows[name]["units"]:
            lines.append(f"   {name}: {rows[name]['units']}")
    lines += ["", "Worst path of each class", ""]
    for name in CLASS_NAMES:
        if name not in paths:
            continue
        lines += [name, "~" * len(name), "", "::", ""]
        lines += ["   " + line if line else "" for line in paths[name]]
        lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"timing_classes: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("classify")
    one.add_argument("--ends", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--pairs", required=True)
    one.add_argument("--margin", type=float, default=0.0, help="endpoints below this slack in ps are listed")
    two = commands.add_parser("summary")
    two.add_argument("--classes", required=True)
    two.add_argument("--paths", required=True)
    two.add_argument("--out", required=True)
    two.add_argument("--margin", type=float, default=0.0)
    args = parser.parse_args()
    try:
        (command_classify if args.command == "classify" else command_summary)(args)
    except (Fault, OSError) as fault:
        print(f"timing_classes: {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
