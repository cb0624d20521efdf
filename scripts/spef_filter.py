#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list, one net a line.

Names compare without their escapes, so the database's and the extractor's
spellings of one net match.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}

    indices = set()
    found = set()
    kept = 0
    removed = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        section = None
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_filter: cannot read {line.strip()!r}")
                name = fields[1]
                skipping = name in indices or plain(name) in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and plain(fields[1]) in dropped:
                    indices.add(fields[0])
                    found.add(plain(fields[1]))
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            target.write(line)

    missing = dropped - found
    print(f"spef_filter: {removed} nets left out, {kept} kept, {len(missing)} listed nets not in the file")
    for name in sorted(missing):
        print(f"spef_filter: not in the file: {name}")


if __name__ == "__main__":
    main()
