#!/usr/bin/env python3
# Builds the top-level bench with Verilator from a copy of the sources and runs
# single tests of it, for scripts/a1_bench.py and scripts/fault_bench.py.
import os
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


# The calling script's name opens its verdict line.
def finish(failed, detail):
    print(f"{Path(sys.argv[0]).stem}: {detail}, {'FAIL' if failed else 'PASS'}")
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
