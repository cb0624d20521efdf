#!/usr/bin/env python3
"""Prove a netlist equal to the RTL or to another netlist with the equivalence checker."""
import argparse
import collections
import hashlib
import json
import os
import re
import resource
import shlex
import shutil
import string
import subprocess
import sys
import time

# Findings that the RTL job covers. Any other kind (z, latch, undriven and so on)
# has to be read before the job is trusted, so it fails the check.
ACCEPTED_FINDINGS = {"wire", "memory", "module", "file", "box", "x", "warning"}

# the checker's exit codes
EQUAL, DIFFERENT, NO_ANSWER = 0, 1, 2

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"


def fail(message):
    sys.exit(f"equiv: {message}")


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")


def tail(path, count=15):
    with open(path, errors="replace") as lines:
        return "".join(collections.deque(lines, count))


def read_netlist(path):
    with open(path, "rb") as source:
        data = source.read()
    return data.decode(), hashlib.sha256(data).hexdigest()[:12]


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"module {top} is not in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{port} is not a port of {top}")
        names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # the outputs stay as wires, with their drivers
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            fail(f"the declaration of output {port} is not in a form that this script reads")
    return text


def replace_lockup_latches(text):
    # A lockup latch has no partner among the synthesized registers, so it becomes
    # a buffer. That is only sound while its output reaches nothing but scan inputs,
    # which scan_en held at 0 leaves unread.
    latch = re.compile(r"^(\s*)(DLLx[1-3]_ASAP7_75t_[A-Z]+)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
    replaced = []
    for match in reversed(list(latch.finditer(text))):
        pins = dict(re.findall(r"\.(\w+)\(\s*(" + NAME + r")\s*\)", match.group(4)))
        if set(pins) != {"CLK", "D", "Q"}:
            fail(f"latch {match.group(3).strip()} has pins this script does not read: {sorted(pins)}")
        output = pins["Q"].strip()
        readers = re.findall(r"\.(\w+)\(\s*" + re.escape(output) + r"\s*\)", text)
        if readers.count("Q") != 1 or any(pin not in ("Q", "SI") for pin in readers):
            fail(f"latch {match.group(3).strip()} drives more than scan inputs: {readers}")
        buffer = f"{match.group(1)}BUFx2_ASAP7_75t_R {match.group(3)} (.A({pins['D']}), .Y({pins['Q']}));"
        text = text[:match.start()] + buffer + text[match.end():]
        replaced.append(match.group(3).strip().lstrip("\\"))
    return text, replaced


def break_cell(text, instance):
    # An XOR2 turned into an XNOR2 keeps its pins and inverts its output for every input.
    cell = re.compile(r"^(\s*)XOR2(x2_ASAP7_75t_[A-Z]+)(\s+)(" + NAME + r")(\s*\()", re.M)
    for match in cell.finditer(text):
        name = match.group(4).strip().lstrip("\\")
        if instance in ("", name):
            start, end = match.span()
            print(f"equiv: {name} changed from XOR2{match.group(2)} to XNOR2{match.group(2)}")
            return text[:start] + match.expand(r"\1XNOR2\2\3\4\5") + text[end:]
    fail(f"no XOR2x2 cell named {instance}" if instance else "no XOR2x2 cell to break")


def instance_blocks(text, cells):
    cell = "|".join(re.escape(name) for name in cells)
    return re.compile(r"^(\s*)(" + cell + r")\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S).finditer(text)


def pin_names(text, cells, pin):
    names = []
    for match in instance_blocks(text, cells):
        if re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*[^()\s]", match.group(4)):
            names.append(match.group(3).strip().lstrip("\\") + "." + pin)
    return names


def open_pins(text, cells, pin):
    # An open pin is no compare point in either design, so the checker proves
    # everything else and says nothing about these pins.
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)")
    pieces, last, count = [], 0, 0
    for match in instance_blocks(text, cells):
        body, changed = connection.subn(f".{pin}()", match.group(4), count=1)
        count += changed
        pieces += [text[last:match.start(4)], body]
        last = match.end(4)
    return "".join(pieces) + text[last:], count


def move_pin(text, change):
    # INSTANCE.PIN=OTHER connects PIN to the net on OTHER of the same instance
    target, _, source = change.partition("=")
    instance, _, pin = target.rpartition(".")
    if not (instance and pin and source):
        fail(f"{change} is not of the form INSTANCE.PIN=PIN")
    block = re.compile(r"^(\s*)(\w+)\s+(\\" + re.escape(instance) + r" |" + re.escape(instance) + r")\s*\((.*?)\);",
                       re.M | re.S)
    match = block.search(text)
    if not match:
        fail(f"no instance {instance} in the netlist")
    pins = dict(re.findall(r"\.(\w+)\(\s*(" + NAME + r")\s*\)", match.group(4)))
    if pin not in pins or source not in pins:
        fail(f"{instance} has no single-bit pins {pin} and {source}")
    body = re.sub(r"\.(" + re.escape(pin) + r")\(\s*" + re.escape(pins[pin]) + r"\s*\)",
                  lambda found: f".{pin}({pins[source]})", match.group(4), count=1)
    print(f"equiv: {instance}.{pin} moved from {pins[pin].strip()} to {pins[source].strip()}")
    return text[:match.start(4)] + body + text[match.end(4):]


def check_findings(path):
    kinds = collections.Counter()
    unexpected = []
    for line in open(path):
        if not line.strip():
            continue
        kind = line.split()[0]
        kinds[kind] += 1
        if kind not in ACCEPTED_FINDINGS:
            unexpected.append(line.rstrip())
    if unexpected:
        print("\n".join(unexpected[:20]))
        fail(f"{len(unexpected)} findings of the reference are of kinds that the job does not cover")
    return kinds


def write_reference(args, libraries, work):
    rtl = [os.path.realpath(path) for path in args.rtl.split()]
    for path in rtl:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    command = shlex.split(args.reference_command) + ["--top", args.top]
    for library in libraries:
        command += ["--lib", library]
    command += ["-o", "in/reference.v", "--findings", "in/reference.findings", "--threads", str(args.threads)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += rtl

    log = os.path.join(work, "reference.log")
    status = run(command, log, work)
    if status != 0 or not os.path.exists(os.path.join(work, "in", "reference.v")):
        print(tail(log))
        fail(f"the reference was not written (exit {status})")
    findings = check_findings(os.path.join(work, "in", "reference.findings"))
    return "findings " + ", ".join(f"{kind} {count}" for kind, count in sorted(findings.items()))


def check(args, libraries, folder):
    template = string.Template(open(args.job).read())
    job = template.substitute(
        top=args.top,
        libraries=", ".join(f"'{library}'" for library in libraries),
        threads=args.threads,
        budget=args.budget,
        memory=args.memory,
    )
    with open(os.path.join(folder, "job.yaml"), "w") as out:
        out.write(job)

    # The checker stops itself at the budget and answers 2. The wider limit here
    # only catches a run that hangs.
    started = time.monotonic()
    status = run(shlex.split(args.check_command) + ["job.yaml"], os.path.join(folder, "check.log"), folder,
                 timeout=args.budget + 600)
    wall = time.monotonic() - started
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        print(tail(os.path.join(folder, "check.log")))
        fail(f"the checker wrote no report (exit {status})")
    report = json.load(open(report_path))
    if report.get("exit_code") != status:
        fail(f"the report gives exit {report.get('exit_code')}, the checker {status}")

    counted = report.get("counted", {})
    used = report.get("resources", {})
    lines = [
        f"verdict {report.get('verdict')} exit {status}",
        f"claim {report.get('claim', '')}",
        f"why {report.get('why', '')}",
        f"outputs compared {counted.get('outputs_compared')}, box pins {counted.get('box_pins_compared')}, "
        f"registers {counted.get('stores')}",
        f"check {wall:.1f} s wall, {used.get('cpu_s')} s cpu, peak {used.get('peak_rss_mb')} MB "
        f"({peak:.0f} MB by the process table), {args.threads} threads",
    ]
    return status, report, lines


def write_summary(work, summary):
    with open(os.path.join(work, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    label = os.path.basename(work)
    print("\n".join(f"equiv {label}: {line}" for line in summary))


def first_difference(report):
    differences = report.get("comparison", {}).get("differences") or [{}]
    return f"{differences[0].get('golden')} in frame {differences[0].get('frames')}"


def stage_inputs(work, folder, edits):
    # Unchanged inputs are hard links into the shared in/, which the checker
    # accepts where it refuses symbolic links.
    source = os.path.join(work, "in")
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    for entry in os.listdir(source):
        path = os.path.join(source, entry)
        if entry in edits:
            with open(os.path.join(inputs, entry), "w") as out:
                out.write(edits[entry])
        elif os.path.isdir(path):
            shutil.copytree(path, os.path.join(inputs, entry), copy_function=os.link)
        else:
            os.link(path, os.path.join(inputs, entry))


def check_unmatched(args, libraries, work, summary):
    # Two runs: "differ" compares the designs as they are and must find the
    # named pins, and nothing else, different, and "rest" proves every point but
    # the named pins equal, with those pins left open in both designs.
    golden_file = "reference.v" if args.rtl else "golden.v"
    golden = open(os.path.join(work, "in", golden_file)).read()
    netlist = open(os.path.join(work, "in", "netlist.v")).read()
    pins = [item.partition("/")[::2] for item in args.unmatched]
    if not all(cell and pin for cell, pin in pins):
        fail("give --unmatched as CELL/PIN")

    expected, opened = set(), {golden_file: golden, "netlist.v": netlist}
    for cell, pin in pins:
        names = pin_names(golden, [cell], pin)
        if set(names) != set(pin_names(netlist, [cell], pin)):
            fail(f"the pins {cell}/{pin} of the golden and the netlist have different instances")
        expected.update(names)
        for entry in opened:
            opened[entry], count = open_pins(opened[entry], [cell], pin)
            if count != len(names):
                fail(f"{count} of {len(names)} pins {cell}/{pin} were left open in {entry}")
    if args.unmatched_count is not None and len(expected) != args.unmatched_count:
        fail(f"the golden has {len(expected)} pins {' '.join(args.unmatched)}, not {args.unmatched_count}")

    # The differ run goes first: where it already names other points, the rest
    # run is not needed to fail the check and can take far longer to answer.
    problems = []
    statuses = {}
    folder = os.path.join(work, "differ")
    stage_inputs(work, folder, {})
    status, report, lines = check(args, libraries, folder)
    statuses["differ"] = status
    summary += [f"differ: {line}" for line in lines]
    full_pins = report.get("counted", {}).get("box_pins_compared")

    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    refuted = report.get("comparison", {}).get("differences") or []
    found = {point["golden"] for point in failing + refuted}
    renamed = sorted(f"{point['golden']}/{point['candidate']}" for point in failing + refuted
                     if point["golden"] != point["candidate"])
    if renamed:
        problems.append(f"differing points pair points of different names: {' '.join(renamed)}")
    if status != DIFFERENT:
        problems.append(f"the designs as they are were not found to differ (exit {status})")
    elif diagnosis.get("failing_found") != len(failing):
        problems.append(f"the checker lists {len(failing)} of {diagnosis.get('failing_found')} differing points")
    if status == DIFFERENT and found != expected:
        extra, missing = sorted(found - expected), sorted(expected - found)
        if extra:
            problems.append(f"{len(extra)} other points differ: {' '.join(extra)}")
        if missing:
            problems.append(f"{len(missing)} of the named pins are not found to differ: {' '.join(missing)}")

    # unmatched list
    refuted_frames = {point["golden"]: point.get("frames") for point in refuted}
    with open(os.path.join(work, "unmatched.txt"), "w") as out:
        for point in sorted(found):
            how = f"refuted in frame {refuted_frames[point]}" if point in refuted_frames else "by the diagnosis"
            out.write(f"{point} {how}\n")
    summary.append(f"unmatched {len(found)} (expected {len(expected)}): {' '.join(sorted(found))}")

    if problems:
        summary.append("rest: not run, as the differ run already fails")
    else:
        folder = os.path.join(work, "rest")
        stage_inputs(work, folder, opened)
        status, report, lines = check(args, libraries, folder)
        statuses["rest"] = status
        summary += [f"rest: {line}" for line in lines]
        if status != EQUAL:
            problems.append(f"the points other than {' '.join(args.unmatched)} are not proved equal (exit {status})"
                            + (f", first difference {first_difference(report)}" if status == DIFFERENT else ""))
        rest_pins = report.get("counted", {}).get("box_pins_compared")
        if status == EQUAL and full_pins - rest_pins != len(expected):
            problems.append(f"the rest run compared {rest_pins} box pins, not {full_pins} less {len(expected)}")
    summary += [f"problem: {problem}" for problem in problems]
    write_summary(work, summary)

    label = os.path.basename(work)
    if args.break_pin or args.break_xor is not None or args.expect_difference:
        if any(status not in (EQUAL, DIFFERENT) for status in statuses.values()):
            fail(f"the checker did not compare the bad input (exits {statuses})")
        if not problems:
            fail("the bad input passed, so the check cannot see the change")
        print(f"equiv {label}: the bad input fails, as expected")
        return
    if problems:
        fail(f"{len(problems)} problems, see {work}/summary.txt")
    print(f"equiv {label}: exactly the {len(expected)} pins {' '.join(args.unmatched)} differ, every other point is equal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--job", required=True, help="job file template")
    parser.add_argument("--libraries", required=True, help="Liberty files, separated by spaces, macros last")
    parser.add_argument("--check-command", required=True)
    parser.add_argument("--rtl", help="RTL files as the golden design, separated by spaces")
    parser.add_argument("--reference-command", help="writes the RTL as a reference")
    parser.add_argument("--stages", help="synthesis stages, as hints for an RTL golden")
    parser.add_argument("--golden-netlist", help="a netlist as the golden design")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lockup-buffers", action="store_true",
                        help="replace the netlist's lockup latches by buffers")
    parser.add_argument("--break-xor", metavar="INSTANCE", nargs="?", const="",
                        help="turn one XOR2x2 into an XNOR2x2 (the first one if no name is given)")
    parser.add_argument("--break-pin", metavar="INSTANCE.PIN=PIN",
                        help="connect a pin of the netlist to the net on another pin of the same instance")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only if the designs are found to differ")
    parser.add_argument("--unmatched", metavar="CELL/PIN", action="append", default=[],
                        help="pins that must differ, while every other point is proved equal")
    parser.add_argument("--unmatched-count", type=int, help="how many such pins the golden must have")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds")
    parser.add_argument("--memory", type=int, default=6, help="GB")
    args = parser.parse_args()
    if bool(args.rtl) == bool(args.golden_netlist):
        fail("give either --rtl or --golden-netlist")
    if args.rtl and not (args.reference_command and args.stages):
        fail("an RTL golden needs --reference-command and --stages")

    libraries = [os.path.realpath(path) for path in args.libraries.split()]
    for path in libraries + [args.netlist, args.job] + [path for path in (args.stages, args.golden_netlist) if path]:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # The checker refuses a path through a symbolic link and inputs in its own
    # folder, so it runs in the real path of the work folder, with inputs in in/.
    # The work folder is emptied first, so it must lie in the build folder or /tmp.
    work = os.path.realpath(args.work)
    allowed = [os.path.realpath("build"), "/tmp"]
    if not any(work.startswith(root + os.sep) for root in allowed):
        fail(f"the work folder {work} lies outside the build folder and /tmp")
    if os.path.isdir(work):
        shutil.rmtree(work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    label = os.path.basename(work)
    summary = []

    # golden
    started = time.monotonic()
    if args.rtl:
        summary.append(write_reference(args, libraries, work))
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    else:
        text, digest = read_netlist(args.golden_netlist)
        if args.remove_port:
            text = remove_ports(text, args.top, args.remove_port)
        with open(os.path.join(inputs, "golden.v"), "w") as out:
            out.write(text)
        summary.append(f"golden {args.golden_netlist} sha256 {digest}")
    summary.append(f"golden written in {time.monotonic() - started:.1f} s")

    # netlist copy
    text, digest = read_netlist(args.netlist)
    summary.insert(0, f"netlist {args.netlist} sha256 {digest}")
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.lockup_buffers:
        text, latches = replace_lockup_latches(text)
        summary.append(f"lockup latches as buffers {len(latches)}: {' '.join(latches)}")
    if args.break_xor is not None:
        text = break_cell(text, args.break_xor)
    if args.break_pin:
        text = move_pin(text, args.break_pin)
    with open(os.path.join(inputs, "netlist.v"), "w") as out:
        out.write(text)

    if args.unmatched:
        check_unmatched(args, libraries, work, summary)
        return

    status, report, lines = check(args, libraries, work)
    summary += lines
    write_summary(work, summary)

    if args.break_xor is not None:
        if status in (DIFFERENT, NO_ANSWER):
            print(f"equiv {label}: the broken netlist is not proved equal, as expected")
            return
        if status == EQUAL:
            fail("the broken netlist was proved equal, so the check cannot see a changed cell")
        fail(f"the checker did not compare the broken netlist (exit {status}), see {work}/check.log")
    if args.break_pin or args.expect_difference:
        if status == DIFFERENT:
            print(f"equiv {label}: differs at {first_difference(report)}, as expected")
            return
        fail(f"the bad input was not found to differ (exit {status}), see {work}/check.log")
    if status != EQUAL:
        print(tail(os.path.join(work, "check.log"), 5))
        fail(f"the netlist is not proved equal (exit {status}), see {work}/check.log")


if __name__ == "__main__":
    main()
