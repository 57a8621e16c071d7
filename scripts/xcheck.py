#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = PDK_REF / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = PDK_REF / "sg13g2_sram" / "verilog"
SRAM_FILES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def finish(failed, detail):
    print(f"xcheck: {detail}, {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def run(command, log, what, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        finish(True, f"could not run, {what} took over {timeout} s, see {log}")
    # The kit's cell models use a kind of specify path that Icarus skips with a
    # message. Only the clock gate is taken from them.
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and "ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0:
        finish(True, f"could not run, {what} failed ({lines[-1] if lines else 'no output'}), see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL after reset.")
    parser.add_argument("--rtl", type=Path, help="folder whose files replace the design's files of the same name")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    arguments = parser.parse_args()
    started = time.time()

    # SOURCES
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    replaced = []
    for name in design["files"]:
        source = ROOT / name
        if arguments.rtl and (arguments.rtl / source.name).exists():
            source = arguments.rtl / source.name
            replaced.append(source.name)
        sources.append(source.resolve())
    if arguments.rtl and not replaced:
        finish(True, f"could not run, {arguments.rtl} replaces none of the design's files")
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        finish(True, f"could not run, {missing[0]} is missing")
    if replaced:
        print(f"replaced: {', '.join(replaced)}")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    image = work / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_bench", "-o", str(image)]
    command += [f"-I{ROOT / folder}" for folder in design.get("inc") or []]
    command += [str(ROOT / "scripts" / "xcheck.sv")] + [str(source) for source in sources]
    command += [str(SRAM_MODELS / name) for name in SRAM_FILES]
    command += ["-l", str(CELL_MODELS / "sg13g2_udp.v"), "-l", str(CELL_MODELS / "sg13g2_stdcell.v")]
    run(command, work / "iverilog.log", "building the simulation", 300)

    # RUN
    if arguments.cycles < 4500:
        finish(True, "could not run, the run needs 4500 cycles to hold both resets alone")
    plusargs = [f"+seed={arguments.seed}", f"+cycles={arguments.cycles}"]
    lines = run(["vvp", "-n", str(image)] + plusargs, work / "xcheck.log", "the simulation", 600)
    for line in lines:
        if line.startswith("XCHECK unknown") or re.match(r"XCHECK (\w+ reset alone|words out)", line):
            print(line[len("XCHECK "):])

    summary = next((line for line in lines if re.match(r"XCHECK \d+ core edges", line)), None)
    if summary is None:
        finish(True, f"could not run, the simulation gave no summary, see {work / 'xcheck.log'}")
    core_edges, servo_edges, taken, beats, handshakes, words, unknown = (int(value) for value in re.findall(r"\d+", summary))
    print(f"{taken} of {beats} beats sent in {handshakes} handshakes, {words} words out, run time {time.time() - started:.0f} s")

    failed = unknown > 0 or taken < beats or words == 0
    detail = f"{core_edges:,} core and {servo_edges:,} servo edges, {unknown} unknown"
    if taken < beats:
        detail += f", only {taken} of {beats} beats sent"
    if words == 0:
        detail += ", no word out"
    finish(failed, detail)


if __name__ == "__main__":
    main()
