#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PDK_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = PDK_REF / "sg13g2_sram" / "verilog"
SRAM_FILES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CLOCK_GATE = """module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""
VERILATOR = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
             "--cc", "--main", "--exe", "--top-module", "kd_tb", "-o", "bench",
             "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000"]


def finish(failed, detail):
    print(f"a1_bench: {detail}, {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def run(command, log, what, timeout, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        finish(True, f"could not run, {what} took over {timeout} s, see {log}")
    except FileNotFoundError:
        finish(True, f"could not run, {command[0]} is not installed")
    return result.returncode, log.read_text(errors="replace").splitlines()


# The bench of the stepping in SOURCE, whose RTL, bench and model follow the
# file lists of the design description DESIGN, built once.
def build(label, source, design, work):
    work.mkdir(parents=True, exist_ok=True)
    files = [source / name for name in design["files"] + design["bench"]["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        finish(True, f"could not run, {label}: {missing[0]} is missing")
    gate = work / "clock_gate.sv"
    gate.write_text(CLOCK_GATE)
    command = VERILATOR + ["--Mdir", str(work / "obj")]
    command += [str(SRAM_MODELS / name) for name in SRAM_FILES] + [str(gate)] + [str(name) for name in files]
    status, lines = run(command, work / "verilator.log", f"{label}: verilating", 900)
    if status != 0:
        finish(True, f"could not run, {label}: verilator failed, see {work / 'verilator.log'}")
    status, lines = run(["make", "-s", "-C", str(work / "obj"), "-f", "Vkd_tb.mk", "-j", "4",
                         "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
                        work / "compile.log", f"{label}: compiling", 1800)
    if status != 0:
        finish(True, f"could not run, {label}: the compile failed, see {work / 'compile.log'}")


def simulate(label, source, work, test):
    status, lines = run([str(work / "obj" / "bench"), f"+test={test}", "+period_ns=8.333"],
                        work / f"{test}.log", f"{label}: the run of {test}", 600, cwd=source)
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if not verdict:
        finish(True, f"could not run, {label}: the run of {test} printed no verdict, see {work / f'{test}.log'}")
    return verdict[-1] == "BENCH PASS", lines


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
