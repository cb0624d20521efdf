#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pin", default="flood_tdata[31]")
    parser.add_argument("--shift", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.outline) as file:
        outline = {line.split()[0]: [float(word) for word in line.split()[1:]] for line in file if line.strip()}
    width, height = outline["die"]
    notch_x, notch_y = outline["notch"]

    # an M5 obstruction in the middle of the notch
    with open(args.lef) as file:
        text = file.read()
    middle_x, middle_y = (notch_x + width) / 2, (notch_y + height) / 2
    shape = f"  OBS\n    LAYER M5 ;\n      RECT  {middle_x - 5:.3f} {middle_y - 5:.3f} {middle_x + 5:.3f} {middle_y + 5:.3f} ;\n"
    if text.count("\n  OBS\n") != 1:
        sys.exit("bad views: the abstract has no single OBS")
    with open(os.path.join(args.out, os.path.basename(args.lef)), "w") as file:
        file.write(text.replace("  OBS\n", shape, 1))

    # the setup arc of one input made later
    with open(args.lib) as file:
        lines = file.read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
    if start is None:
        sys.exit(f"bad views: no pin {args.pin} in the model")
    setup = next((i for i in range(start, len(lines)) if "timing_type : setup_rising" in lines[i]), None)
    if setup is None:
        sys.exit(f"bad views: no setup arc at {args.pin}")
    edited = 0
    for index in range(setup + 1, len(lines)):
        if "timing()" in lines[index] or "pin(" in lines[index]:
            break
        if lines[index].startswith((" values(", ' "')):
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group(0)) + args.shift:g}", lines[index])
            edited += 1
    if not edited:
        sys.exit(f"bad views: no values in the setup arc of {args.pin}")
    with open(os.path.join(args.out, os.path.basename(args.lib)), "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
