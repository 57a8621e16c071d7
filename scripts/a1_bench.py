#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

from bench_build import build, finish, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True, help="the base's design description")
    parser.add_argument("--a0", type=Path, required=True, help="A0's RTL with A1's bench and model")
    parser.add_argument("--a1", type=Path, required=True, help="A1's RTL, bench and model")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("runs", nargs="+", metavar="TEST:MISS",
                        help="a test of the bench and a pattern of the error that A0's run must print")
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    build("A0", args.a0, design, args.work / "a0")
    build("A1", args.a1, design, args.work / "a1")

    # A0 lacks A1's fixes, so each run must fail there with the error that
    # its fix mends, and pass on A1.
    failed = []
    for entry in args.runs:
        test, miss = entry.split(":", 1)
        a0_passed, a0_lines = simulate("A0", args.a0, args.work / "a0", test)
        a1_passed, a1_lines = simulate("A1", args.a1, args.work / "a1", test)
        misses = [line for line in a0_lines if re.search(miss, line)]
        for line in misses[:2] + [line for line in a1_lines if line.startswith(test.replace("_", " ") + ":")]:
            print(f"  {line}")
        if a0_passed or not misses:
            detail = f"does not fail on A0 with an error that matches '{miss}'"
        else:
            detail = "fails on A0 and " + ("passes" if a1_passed else "fails") + " on A1"
        ok = not a0_passed and misses and a1_passed
        print(f"{'pass' if ok else 'FAIL'}  {test}: {detail}")
        if not ok:
            failed.append(test)
    finish(bool(failed), f"{len(args.runs) - len(failed)} of {len(args.runs)} runs as they should be")


if __name__ == "__main__":
    main()
