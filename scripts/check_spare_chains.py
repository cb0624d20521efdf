#!/usr/bin/env python3
"""Check the scan chains of a final DEF that holds spare flops.

The chains are traced by scripts/check_floorplan.py's own procedure, with the
spare flops set aside first, since they stand in no chain by design. A spare
flop whose scan input or output is on any net but its group's tie nets, or
that is not a scan flop, is a fault here. The spares that a roles file names
as in use are not set aside, so a flop among them must stand in a chain.
"""
import argparse
import re
import sys

import check_floorplan
import spare_roles

SPARE = re.compile(r"spare_(\d{3})_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--used", metavar="ROLES", help="roles file of the spares in use, which stay in the chains as design cells")
    args = parser.parse_args()

    design = check_floorplan.read_def(args.final_def)
    spares = {name: design["components"][name][0] for name in design["components"] if SPARE.match(name)}
    if not any(cell.startswith("SDFH") for cell in spares.values()):
        sys.exit(f"check_spare_chains: no spare flop in {args.final_def}")
    used = spare_roles.read_used(args.used, "check_spare_chains") if args.used else {}
    for name, (master, _) in sorted(used.items()):
        if name not in spares:
            check_floorplan.fault(f"spare {name} in use is not in {args.final_def}")
        elif spares[name] != master:
            check_floorplan.fault(f"spare {name} in use is {spares[name]}, not {master}")
    spares = {name: cell for name, cell in spares.items() if name not in used}
    flops = {name for name, cell in spares.items() if cell.startswith("SDFH")}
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
    in_use = sum(1 for master, _ in used.values() if master.startswith("SDFH"))
    print(f"spare chain check: {len(flops)} spare flops set aside"
          + (f", {in_use} in use kept in the chains" if args.used else "") + f", {len(check_floorplan.faults)} faults")
    return 1 if check_floorplan.faults else 0


if __name__ == "__main__":
    sys.exit(main())
