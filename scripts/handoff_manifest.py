#!/usr/bin/env python3
"""Manifest of the hand-off folder: commit, and each file's size and sha256."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--name", default="MANIFEST")
    parser.add_argument("--revision", help="the design revision of every view, as the manifest names it")
    parser.add_argument("--level", action="append", default=[], metavar="FOLDER=LEVEL",
                        help="the level whose views a folder holds, where the two names differ")
    args = parser.parse_args()
    folder = Path(args.folder)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != args.name)
    if not files:
        sys.exit(f"{folder}: no files")

    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    tree = f"tree {'dirty, ' + str(len(changed)) + ' paths changed or untracked' if changed else 'clean'}"
    lines = [
        "# Hand-off views of Malayaite-DEMOD",
        f"commit {git('rev-parse', 'HEAD')}",
        f"describe {git('describe', '--always', '--dirty', '--tags')}",
        tree,
    ]
    if args.revision:
        lines.append(f"revision {args.revision}")
    for entry in args.level:
        name, _, level = entry.partition("=")
        if not level or not (folder / name).is_dir():
            sys.exit(f"--level {entry}: no folder {folder / name} or no level")
        lines.append(f"level {name}/ {level}")
    lines.append("# sha256, bytes, path below this folder")
    for path in files:
        lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {path.relative_to(folder)}")
    (folder / args.name).write_text("\n".join(lines) + "\n")
    print(f"{folder / args.name}: {len(files)} files, {tree}")


if __name__ == "__main__":
    main()
