#!/usr/bin/env python3
# Faults that the bench must catch. Each case is a patch of one RTL line with
# a header that names the bench run it must fail ("Test:") and a pattern of
# the error that the run must print ("Miss:"). The patch is applied to a copy
# of the RTL, bench and model, the bench is built from the copy, and the run
# must end in BENCH FAIL with a matching error. The unpatched RTL passing the
# same runs is the sign-off bench check.
import argparse
import json
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_build import build, finish, simulate


def header(case):
    fields = {}
    for line in case.read_text().splitlines():
        if line.startswith("--- "):
            break
        match = re.match(r"(Test|Miss): (.+)$", line)
        if match:
            fields[match.group(1)] = match.group(2)
    if "Test" not in fields or "Miss" not in fields:
        finish(True, f"could not run, {case} has no Test: or Miss: line")
    return fields["Test"], fields["Miss"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True, help="the design description")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("cases", nargs="+", type=Path, help="patches of the RTL with their run and error")
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    root = args.design.resolve().parent
    args.work = args.work.resolve()

    # Each case gets its own patched copy; the benches are built side by side.
    cases = []
    for case in args.cases:
        test, miss = header(case)
        work = args.work / case.stem
        source = work / "source"
        shutil.rmtree(work, ignore_errors=True)
        source.mkdir(parents=True)
        for folder in ("rtl", "tb", "model"):
            shutil.copytree(root / folder, source / folder)
        with open(case) as patch:
            applied = subprocess.run(["patch", "-d", str(source), "-p1", "--quiet", "--no-backup-if-mismatch"],
                                     stdin=patch, capture_output=True, text=True)
        if applied.returncode != 0:
            finish(True, f"could not run, {case} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
        cases.append((case.stem, test, miss, source, work))
    with ThreadPoolExecutor(max_workers=len(cases)) as pool:
        builds = [pool.submit(build, name, source, design, work) for name, _, _, source, work in cases]
        for job in builds:
            job.result()

    failed = []
    for name, test, miss, source, work in cases:
        passed, lines = simulate(name, source, work, test)
        misses = [line for line in lines if re.search(miss, line)]
        for line in misses[:1]:
            print(f"  {line}")
        if passed or not misses:
            print(f"FAIL  {name}: the {test} run missed the fault")
            failed.append(name)
        else:
            print(f"pass  {name}: the {test} run fails as it should")
    finish(bool(failed), f"{len(args.cases) - len(failed)} of {len(args.cases)} faults caught")


if __name__ == "__main__":
    main()
