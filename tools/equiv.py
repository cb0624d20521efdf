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
    with open(os.path.join(inputs, "netlist.v"), "w") as out:
        out.write(text)

    # job
    template = string.Template(open(args.job).read())
    job = template.substitute(
        top=args.top,
        libraries=", ".join(f"'{library}'" for library in libraries),
        threads=args.threads,
        budget=args.budget,
        memory=args.memory,
    )
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)

    # The checker stops itself at the budget and answers 2. The wider limit here
    # only catches a run that hangs.
    started = time.monotonic()
    status = run(shlex.split(args.check_command) + ["job.yaml"], os.path.join(work, "check.log"), work,
                 timeout=args.budget + 600)
    wall = time.monotonic() - started
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    report_path = os.path.join(work, "report.json")
    if not os.path.exists(report_path):
        print(tail(os.path.join(work, "check.log")))
        fail(f"the checker wrote no report (exit {status})")
    report = json.load(open(report_path))
    if report.get("exit_code") != status:
        fail(f"the report gives exit {report.get('exit_code')}, the checker {status}")

    counted = report.get("counted", {})
    used = report.get("resources", {})
    summary += [
        f"verdict {report.get('verdict')} exit {status}",
        f"claim {report.get('claim', '')}",
        f"why {report.get('why', '')}",
        f"outputs compared {counted.get('outputs_compared')}, box pins {counted.get('box_pins_compared')}, "
        f"registers {counted.get('stores')}",
        f"check {wall:.1f} s wall, {used.get('cpu_s')} s cpu, peak {used.get('peak_rss_mb')} MB "
        f"({peak:.0f} MB by the process table), {args.threads} threads",
    ]
    with open(os.path.join(work, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(f"equiv {label}: {line}" for line in summary))

    if args.break_xor is not None:
        if status in (DIFFERENT, NO_ANSWER):
            print(f"equiv {label}: the broken netlist is not proved equal, as expected")
            return
        if status == EQUAL:
            fail("the broken netlist was proved equal, so the check cannot see a changed cell")
        fail(f"the checker did not compare the broken netlist (exit {status}), see {work}/check.log")
    if status != EQUAL:
        print(tail(os.path.join(work, "check.log"), 5))
        fail(f"the netlist is not proved equal (exit {status}), see {work}/check.log")


if __name__ == "__main__":
    main()
