"""Spares that a release uses, read from its roles file (eco/min_spots_roles.tsv)."""
import sys


def read_used(path, script):
    """Master and role of every spare that the roles file names, by instance name."""
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        sys.exit(f"{script}: cannot read the roles file {path} ({error.strerror})")
    rows = [line.split("\t") for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not rows or "spare" not in rows[0] or "master" not in rows[0]:
        sys.exit(f"{script}: {path} has no header with spare and master columns")
    header = rows[0]
    used = {}
    for number, row in enumerate(rows[1:], start=2):
        values = dict(zip(header, (word.strip() for word in row)))
        name = values.get("spare", "")
        if not name.startswith("spare_") or not values.get("master"):
            sys.exit(f"{script}: row {number} of {path} names no spare and master")
        if name in used:
            sys.exit(f"{script}: {path} names {name} twice")
        used[name] = (values["master"], values.get("role", ""))
    if not used:
        sys.exit(f"{script}: {path} names no spare")
    return used
