#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

MANIFEST = "manifest.tsv"


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def signoff_line(report_path, level, gds_path):
    """Say what the level's last whole sign-off run judged, and whether it judged this GDS."""
    report = pathlib.Path(report_path)
    if not report.is_file():
        return f"no sign-off report at {report_path}"
    data = json.loads(report.read_text())
    judged = [digest for name, digest in data.get("inputs", {}).items()
              if name.endswith(".gds") and f"/{level}/" in name]
    same = sha256(gds_path) in judged
    return f"SIGNOFF {data.get('verdict')} in {report_path}, on {'this' if same else 'another'} GDS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name, as in the view files")
    parser.add_argument("--folder", required=True, help="hand-off folder of the level")
    parser.add_argument("--source", required=True, help="final database that the views were written from")
    parser.add_argument("--signoff", help="report.json of the level's last whole sign-off run")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    files = sorted(p for p in folder.iterdir() if p.is_file() and p.name != MANIFEST)
    if not files:
        sys.exit(f"manifest: no files in {folder}")

    # Commit and state of the checkout
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no").splitlines()
    untracked = git("status", "--porcelain", "--untracked-files=normal").splitlines()
    untracked = [line for line in untracked if line.startswith("??")]
    if changes or untracked:
        state = f"uncommitted changes: {len(changes)} tracked and {len(untracked)} untracked paths"
    else:
        state = "clean"

    # Header and one row for each file
    gds = folder / f"{args.level}.gds"
    lines = [
        f"# {args.level} hand-off views",
        "# Written by make handoff (scripts/handoff_manifest.py).",
        f"# commit {commit}, tree {state}",
        f"# written {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}",
        f"# source {args.source} sha256 {sha256(args.source)}",
    ]
    if args.signoff:
        lines.append(f"# sign-off: {signoff_line(args.signoff, args.level, gds) if gds.is_file() else 'no GDS'}")
    lines.append("file\tbytes\tsha256")
    for path in files:
        print(f"manifest: hashing {path.name}", flush=True)
        lines.append(f"{path.name}\t{path.stat().st_size}\t{sha256(path)}")

    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    print(f"manifest: {len(files)} files in {folder / MANIFEST}")


if __name__ == "__main__":
    main()
