#!/usr/bin/env python3
"""Fails a routed layout on the flow's own faults, unless signoff/pending lists them.

Reads the final stage's checks.rpt and check_setup reports and the router's DRC
report. Exit status 1 and one line per fault.
"""
import argparse
import os
import re
import sys

DESIGN = "vyatka_dfu"
SCENES = {
    "slow": ("func", "SS"),
    "fast": ("func", "FF"),
    "shift_slow": ("shift", "SS"),
    "shift_fast": ("shift", "FF"),
}
# Endpoints that check_setup lists and the constraints leave untimed on purpose:
# unread input bits, and the reset synchronizers' first stages, which only a
# set_max_delay from the reset ports times.
UNTIMED = {f"spot_tdata[{bit}]" for bit in range(20, 32)} | {
    "u_core_reset_sync.stage1$_DFF_P_/D",
    "u_reg_reset_sync.stage1$_DFF_P_/D",
}
COUNTS = {
    "unsupplied_pins": "unsupplied_pins",
    "unrouted_nets": "unrouted_nets",
    "wiring_faults": "wiring",
}


def read_pending(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", default="build/final/checks.rpt")
    parser.add_argument("--setup", nargs="+", default=["build/final/check_setup_func.rpt", "build/final/check_setup_shift.rpt"])
    parser.add_argument("--drc", default="build/route/drc.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    faults, notes = [], []
    pending = read_pending(args.pending)

    def judge(key, text):
        if key in pending:
            notes.append(f"{text} (listed in pending as {key})")
        else:
            faults.append(text)

    # figures of the final stage
    seen_counts, seen_slacks = set(), set()
    for number, line in enumerate(open(args.checks), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in COUNTS and len(words) == 2 and re.fullmatch(r"\d+", words[1]):
            seen_counts.add(words[0])
            if int(words[1]):
                judge(COUNTS[words[0]], f"{words[0]}: {words[1]}")
            continue
        if words[0] == "slack" and len(words) == 4 and words[2] in SCENES and words[1] in ("setup", "hold"):
            try:
                slack = float(words[3])
            except ValueError:
                faults.append(f"{args.checks}:{number}: no slack for {words[1]} in scene {words[2]}")
                continue
            seen_slacks.add((words[1], words[2]))
            mode, corner = SCENES[words[2]]
            if slack < 0:
                judge(f"{DESIGN}:slack:{words[1]}/{mode}/{corner}", f"{words[1]} slack {slack:.1f} ps in {mode} at {corner}")
            continue
        faults.append(f"{args.checks}:{number}: unparsed line: {line.strip()}")
    for name in COUNTS:
        if name not in seen_counts:
            faults.append(f"{args.checks}: no figure for {name}")
    for kind in ("setup", "hold"):
        for scene in SCENES:
            if (kind, scene) not in seen_slacks:
                faults.append(f"{args.checks}: no {kind} slack for scene {scene}")

    # constraint gaps: check_setup prints nothing when it finds none
    for path in args.setup:
        lines = [line.rstrip() for line in open(path) if line.strip()]
        listed, gaps = 0, []
        for line in lines:
            header = re.fullmatch(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line)
            if header:
                listed += int(header.group(1))
            elif line.startswith("  ") and listed:
                if line.strip() not in UNTIMED:
                    gaps.append(line.strip())
            else:
                gaps.append(line.strip())
        if len(lines) - (1 if listed else 0) != listed:
            gaps.append(f"{listed} endpoints counted, {len(lines) - 1} listed")
        if gaps:
            judge("constraint_gaps", f"{os.path.basename(path)}: {len(gaps)} gaps, such as {gaps[0]}")

    # router DRC: an empty report is a clean route
    violations, other = 0, 0
    for line in open(args.drc):
        if line.startswith("violation type"):
            violations += 1
        elif line.strip() and not line.startswith((" ", "\t")):
            other += 1
    if other:
        faults.append(f"{args.drc}: {other} unparsed lines")
    if violations:
        judge("router_drc", f"router DRC: {violations} violations")

    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"flow check: {len(faults)} faults, {len(notes)} listed in pending")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
