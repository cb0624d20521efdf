#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    # Untracked files count too: a script not yet committed can shape a view.
    state = "modified" if git("status", "--porcelain").strip() else "clean"

    lines = [f"commit {commit} {state}", "", "file\tbytes\tsha256"]
    for path in args.files:
        lines.append(f"{os.path.basename(path)}\t{os.path.getsize(path)}\t{digest(path)}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
