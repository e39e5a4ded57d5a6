#!/usr/bin/env python3
"""Summary of testbench runs over seeds and core periods.

Each log is named period_P_seed_S.log and ends in the line
'simulator exit status N' written by the make rule. A run passes when that
status is 0 and the last other line that is not blank is BENCH PASS. The
summary fails on any failing run, on a log that can't be read or named, and
when the number of logs differs from --runs.
"""

import argparse
import collections
import pathlib
import re
import sys

NAME = re.compile(r"^period_(?P<period>[0-9.]+)_seed_(?P<seed>[0-9]+)\.log$")
STATUS = re.compile(r"^simulator exit status (?P<status>[0-9]+)$")


def judge(path):
    """Return (passed, reason) for one log."""
    lines = [line.rstrip("\n") for line in path.read_text(errors="replace").splitlines()]
    lines = [line for line in lines if line.strip()]
    if not lines:
        return False, "empty log"
    status = STATUS.match(lines[-1])
    if not status:
        return False, "no simulator exit status"
    if status["status"] != "0":
        first_error = next((line for line in lines if "ERROR" in line), lines[-2] if len(lines) > 1 else "")
        return False, f"simulator exit status {status['status']}: {first_error.strip()}"
    if len(lines) < 2 or lines[-2] != "BENCH PASS":
        first_error = next((line for line in lines if "ERROR" in line), lines[-2] if len(lines) > 1 else "")
        return False, first_error.strip() or "no BENCH PASS"
    return True, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", type=int, required=True, help="number of logs expected")
    parser.add_argument("logs", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    problems = []
    results = collections.defaultdict(list)
    for path in args.logs:
        name = NAME.match(path.name)
        if not name:
            problems.append(f"{path}: not named period_P_seed_S.log")
            continue
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        passed, reason = judge(path)
        results[name["period"]].append((int(name["seed"]), passed, reason))

    total_passed = 0
    total = 0
    for period in sorted(results, key=float):
        runs = sorted(results[period])
        passed = sum(1 for _, ok, _ in runs if ok)
        total_passed += passed
        total += len(runs)
        seeds = [seed for seed, _, _ in runs]
        print(f"period {period} ns: {passed} of {len(runs)} runs passed, seeds {min(seeds)} to {max(seeds)}")
        for seed, ok, reason in runs:
            if not ok:
                print(f"  FAIL seed {seed}: {reason}")
    if len(args.logs) != args.runs:
        problems.append(f"{len(args.logs)} logs given, {args.runs} expected")
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"seeds: {total_passed} of {total} runs passed")
    if problems or total == 0 or total_passed != total:
        print("SEEDS FAIL")
        return 1
    print("SEEDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
