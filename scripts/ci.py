#!/usr/bin/env python3
# Continuous integration steps
import argparse
import subprocess
import sys
import time


def run_step(name, command, log_dir):
    print(f"ci: {name}: {command}", flush=True)
    started = time.time()
    log_path = f"{log_dir}/{name}.log"
    with open(log_path, "w") as log:
        process = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - started) / 60
    with open(log_path) as log:
        tail = log.read().splitlines()[-12:]
    for line in tail:
        print(f"    {line}")
    verdict = "passed" if process.returncode == 0 else f"FAILED (exit {process.returncode})"
    print(f"ci: {name} {verdict} in {minutes:.1f} min", flush=True)
    return process.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", default="build/ci")
    parser.add_argument("--steps", nargs="*")
    args = parser.parse_args()
    subprocess.run(["mkdir", "-p", args.log_dir], check=True)

    # steps in order; a later step runs even when an earlier one failed
    steps = [
        ("function_slice", "make function-slice"),
        ("function_top", "make function-top"),
        ("flow_slice", "make slice-place"),
        ("early_slice", "make slice-early"),
        ("flow_top", "make top-place"),
        ("early_top", "make top-early"),
        ("slack", "make slack-check"),
        ("equivalence_slice", "make slice-equivalence"),
        ("equivalence_top", "make top-equivalence"),
    ]
    if args.steps:
        steps = [step for step in steps if step[0] in args.steps]

    results = [run_step(name, command, args.log_dir) for name, command in steps]
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
