#!/usr/bin/env python3
"""Stage runner with content stamps"""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest_inputs(inputs, words):
    """Hash the content of every input file (folders recursively) and the given words."""
    total = hashlib.sha256()
    for word in words:
        total.update(b"word\0" + word.encode() + b"\0")
    for name in inputs:
        path = pathlib.Path(name)
        if path.is_dir():
            files = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"stage: input {name} does not exist")
        for file in files:
            total.update(b"file\0" + str(file).encode() + b"\0")
            with open(file, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="stage name for messages")
    parser.add_argument("--stamp", required=True, help="stamp file holding the last digest")
    parser.add_argument("--inputs", nargs="*", default=[], help="files or folders whose content decides a rerun")
    parser.add_argument("--words", nargs="*", default=[], help="settings that decide a rerun")
    parser.add_argument("--outputs", nargs="*", default=[], help="files that must exist after the stage")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command to run")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")
    words = args.words + [" ".join(command)]

    # Skip the stage when inputs and settings are unchanged
    stamp = pathlib.Path(args.stamp)
    digest = digest_inputs(args.inputs, words)
    outputs_present = all(pathlib.Path(o).is_file() for o in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == digest and outputs_present:
        print(f"stage {args.name}: up to date ({digest[:12]})")
        return

    # Run it and stamp on success
    print(f"stage {args.name}: running ({digest[:12]})", flush=True)
    # Remove the old results first, so that a stage that stops early leaves
    # nothing stale behind for the next one
    stamp.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    for output in map(pathlib.Path, args.outputs):
        output.parent.mkdir(parents=True, exist_ok=True)
        if output.exists():
            output.unlink()
    start = time.time()
    if len(command) == 1:
        result = subprocess.run(["/bin/bash", "-o", "pipefail", "-c", command[0]])
    else:
        result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed with exit code {result.returncode} after {elapsed:.0f} s")
    missing = [o for o in args.outputs if not pathlib.Path(o).is_file()]
    if missing:
        sys.exit(f"stage {args.name}: finished but did not write {' '.join(missing)}")
    stamp.write_text(digest + "\n")
    print(f"stage {args.name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
