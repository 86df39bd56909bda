#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Name each hand-off file, its corner and the commit")
    parser.add_argument("folder")
    parser.add_argument("--entry", nargs=3, action="append", required=True, metavar=("FILE", "CORNER", "CONTENTS"))
    parser.add_argument("--design", default="gourdon_mlaa")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (RuntimeError, OSError) as error:
        print(f"manifest: {error}")
        return 1

    rows = []
    for name, corner, contents in args.entry:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"manifest: {path} is missing or empty")
            return 1
        rows.append((name, corner, contents, os.path.getsize(path), digest(path)))

    lines = [f"{args.design} hand-off", ""]
    lines.append(f"commit  {commit}")
    if changed:
        lines.append(f"tree    dirty, {len(changed)} paths differ from the commit:")
        lines += [f"        {line}" for line in changed[:40]]
        if len(changed) > 40:
            lines.append(f"        and {len(changed) - 40} more")
    else:
        lines.append("tree    clean")
    lines.append("")
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}}  corner  {'bytes':>11}  contents")
    for name, corner, contents, size, _ in rows:
        lines.append(f"{name:{width}}  {corner:6}  {size:11d}  {contents}")
    lines.append("")
    lines.append("sha256")
    for name, _, _, _, sha in rows:
        lines.append(f"{sha}  {name}")

    target = os.path.join(args.folder, "MANIFEST.txt")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {target}, {len(rows)} files, commit {commit[:12]}, tree {'dirty' if changed else 'clean'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
