#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"views_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


# the checked-out commit, marked when tracked files differ from it
def commit():
    head = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        head += "-dirty"
    return head


def record(args):
    print(f"commit {commit()}")
    print(f"final_def {sha256(args.final_def)}")
    print(f"views {' '.join(args.views)}")


def read_records(folder):
    sources = {}
    for path in sorted(folder.glob("log/*/source.txt")):
        fields = {}
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            fields[key] = value
        if set(fields) != {"commit", "final_def", "views"}:
            sys.exit(f"views_manifest: cannot read {path}")
        for view in fields["views"].split():
            if view in sources:
                sys.exit(f"views_manifest: {view} is claimed by {sources[view][2]} and {path}")
            sources[view] = (fields["commit"], fields["final_def"], path)
    return sources


def write(args):
    folder = pathlib.Path(args.folder)
    sources = read_records(folder)
    rows = []
    for view in args.views:
        path = folder / view
        if not path.is_file():
            sys.exit(f"views_manifest: {path} is missing")
        if view not in sources:
            sys.exit(f"views_manifest: no step records how {view} was built")
        built_commit, final_def, _ = sources[view]
        rows.append((view, str(path.stat().st_size), sha256(path), built_commit, final_def))
    width = max(len(row[0]) for row in rows)
    print("# Written by scripts/views_manifest.py when a view changes.")
    print("# view, bytes, SHA-256, commit it was built at, SHA-256 of the final DEF it was built from")
    for row in rows:
        print(f"{row[0]:<{width}}  {row[1]:>10}  {row[2]}  {row[3]}  {row[4]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    start = commands.add_parser("record", help="the commit and final DEF that a step starts from")
    start.add_argument("final_def")
    start.add_argument("views", nargs="+")
    start.set_defaults(run=record)
    listing = commands.add_parser("write", help="the manifest of a views folder")
    listing.add_argument("folder")
    listing.add_argument("views", nargs="+")
    listing.set_defaults(run=write)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
