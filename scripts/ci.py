#!/usr/bin/env python3
# Continuous integration steps
import argparse
import subprocess
import sys
import time


def start_step(name, command, log_dir):
    print(f"ci: {name}: started: {command}", flush=True)
    log = open(f"{log_dir}/{name}.log", "w")
    process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    return name, process, time.time(), log


def finish_step(step, log_dir):
    name, process, started, log = step
    process.wait()
    log.close()
    minutes = (time.time() - started) / 60
    with open(f"{log_dir}/{name}.log") as finished:
        tail = finished.read().splitlines()[-12:]
    for line in tail:
        print(f"    {line}")
    verdict = "passed" if process.returncode == 0 else f"FAILED (exit {process.returncode})"
    print(f"ci: {name} {verdict} in {minutes:.1f} min", flush=True)
    return process.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", default="build/ci")
    args = parser.parse_args()
    subprocess.run(["mkdir", "-p", args.log_dir], check=True)

    # bench, mutant, lock and reset skew checks run beside the flow, which runs in order
    beside = [
        ("function_slice", "make function-slice"),
        ("function_top", "make function-top"),
        ("reset_skew", "make reset-skew"),
    ]
    in_order = [
        ("flow_slice", "make slice-place"),
        ("early_slice", "make slice-early"),
        ("route_slice", "make slice-final"),
        ("flow_top", "make top-place"),
        ("early_top", "make top-early"),
        ("route_top", "make top-final"),
        ("slack", "make slack-check"),
        ("equivalence_slice", "make slice-equivalence"),
        ("equivalence_top", "make top-equivalence"),
        ("scan_shift", "make scan-shift"),
        ("toggle_probe", "make toggle-probe"),
    ]

    background = [start_step(name, command, args.log_dir) for name, command in beside]
    results = []
    for name, command in in_order:
        results.append(finish_step(start_step(name, command, args.log_dir), args.log_dir))
    results += [finish_step(step, args.log_dir) for step in background]

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
