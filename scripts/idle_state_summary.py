#!/usr/bin/env python3
"""Result line of the idle-state check from its bench runs."""

import re
import sys

RESULT = re.compile(r"^idle-state run (\S+): (\d+) idle cycles checked, (\d+) violations(?:, first (.*))?$")


def run_outcome(folder, run):
    try:
        with open(f"{folder}/{run}.status") as handle:
            status = int(handle.read().strip())
        with open(f"{folder}/{run}.log") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError):
        return None, f"cannot run {run}: no log or exit status"
    if status == 124:
        return None, f"cannot run {run}: the simulation timed out"
    results = [match for match in map(RESULT.match, lines) if match and match.group(1) == run]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return None, f"cannot run {run}: the bench failed"
    if status != 0 or "BENCH PASS" not in lines or len(results) != 1:
        return None, f"cannot run {run}: no result from the bench (exit {status})"
    cycles, violations, first = results[0].group(2, 3, 4)
    if int(violations) and not first:
        return None, f"cannot run {run}: violations without a first one"
    return (int(cycles), int(violations), first), None


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: idle_state_summary.py FOLDER SECONDS RUN...")
    folder, seconds, runs = argv[1], argv[2], argv[3:]
    cycles = 0
    violations = 0
    first = None
    for run in runs:
        outcome, problem = run_outcome(folder, run)
        if problem:
            print(f"idle-state FAIL: {problem}, see {folder}/{run}.log")
            return 1
        cycles += outcome[0]
        violations += outcome[1]
        if outcome[1] and first is None:
            first = f"{outcome[2]} in run {run}"
    checked = f"{cycles} idle cycles checked in runs {' '.join(runs)}"
    if violations:
        print(f"idle-state FAIL: {checked}, {violations} violations, first {first} ({seconds} s)")
        return 1
    if cycles == 0:
        print(f"idle-state FAIL: no idle cycle checked in runs {' '.join(runs)} ({seconds} s)")
        return 1
    print(f"idle-state PASS: {checked}, 0 violations ({seconds} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
