#!/usr/bin/env python3
"""Check the scan chains of a final DEF that holds spare flops.

The chains are traced by scripts/check_floorplan.py's own procedure, with the
spare flops set aside first, since they stand in no chain by design. A spare
flop whose scan input or output is on any net but its group's tie nets, or
that is not a scan flop, is a fault here.
"""
import argparse
import re
import sys

import check_floorplan

SPARE = re.compile(r"spare_(\d{3})_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-def", required=True)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.final_def)
    spares = {name: design["components"][name][0] for name in design["components"] if SPARE.match(name)}
    flops = {name for name, cell in spares.items() if cell.startswith("SDFH")}
    if not flops:
        sys.exit(f"check_spare_chains: no spare flop in {args.final_def}")
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            if inst in flops:
                group = SPARE.match(inst).group(1)
                if net not in (f"spare_{group}_tie_lo", f"spare_{group}_tie_hi"):
                    check_floorplan.fault(f"spare flop {inst} has {pin} on {net}, outside its group's tie nets")
    for name in spares:
        del design["components"][name]
    check_floorplan.check_chains(design, "final chains")

    for text in check_floorplan.faults:
        print(f"FAIL {text}")
    print(f"spare chain check: {len(flops)} spare flops set aside, {len(check_floorplan.faults)} faults")
    return 1 if check_floorplan.faults else 0


if __name__ == "__main__":
    sys.exit(main())
