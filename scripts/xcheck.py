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

# NETLIST FLOPS
# Every flop of the netlist is simulated on a model built from the kit's own
# primitives with 100 ps on Q. With the clock tree at zero delay, the kit's
# models let a flop deep in the tree take the value that a flop nearer the root
# loaded on the same edge, so the east port words differ from the RTL's.
FLOP_DATA = {
    "sg13g2_sdfrbpq_1": "ihp_mux2 (data, D, SCD, SCE);",
    "sg13g2_sdfrbpq_2": "ihp_mux2 (data, D, SCD, SCE);",
    "sg13g2_dfrbpq_1": "buf (data, D);",
    "sg13g2_dfrbpq_2": "buf (data, D);",
}
FLOP_MODEL = """
module xcheck_{name} (Q, CLK, D, RESET_B{scan});
  output Q;
  input CLK, D, RESET_B{scan};
  reg notifier;
  wire data, reset, state;
  {data}
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, reset, 1'b0);
  buf #0.1 (Q, state);
endmodule
"""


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
    # message. The RTL run takes only the clock gate from them.
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and "ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0:
        finish(True, f"could not run, {what} failed ({lines[-1] if lines else 'no output'}), see {log}")
    return lines


def prepare_netlist(netlist, work):
    if not netlist.is_file():
        finish(True, f"could not run, {netlist} is missing")
    text = netlist.read_text(errors="replace")
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    header = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
    cells = {match.group(2) for match in header.finditer(text)} - {"module"}

    # Flops without a delayed model would race, so they stop the run.
    kit = CELL_MODELS / "sg13g2_stdcell.v"
    if not kit.is_file():
        finish(True, f"could not run, {kit} is missing")
    kit_modules = re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)(.*?)^endmodule", kit.read_text(), re.M | re.S)
    sequential = {name for name, ports, body in kit_modules if "GCLK" not in ports and re.search(r"\bihp_(dff|latch)", body)}
    unmodelled = sorted((cells & sequential) - set(FLOP_DATA))
    if unmodelled:
        finish(True, f"could not run, no delayed model of {', '.join(unmodelled)}")

    # Instances that share a name with a net are renamed, since Verilog keeps
    # both in one name space and Icarus rejects such a netlist.
    renamed = []
    flops = 0

    def rewrite(match):
        nonlocal flops
        indent, cell, space, instance, bracket = match.groups()
        if cell in FLOP_DATA:
            flops += 1
            cell = "xcheck_" + cell[len("sg13g2_"):]
        if instance in nets:
            renamed.append(instance)
            instance += "_cell"
        return indent + cell + space + instance + bracket

    copy = work / "netlist.v"
    copy.write_text(header.sub(rewrite, text))
    models = work / "flops.v"
    body = "".join(FLOP_MODEL.format(name=name[len("sg13g2_"):], data=data, scan=", SCD, SCE" if "SCD" in data else "")
                   for name, data in FLOP_DATA.items())
    models.write_text("`timescale 1ns/10ps\n" + body)
    print(f"netlist: {netlist}, {len(cells)} cell types, {flops} flops on delayed models, {len(renamed)} instances renamed")
    return [copy, models]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL or a netlist after reset.")
    parser.add_argument("--rtl", type=Path, help="folder whose files replace the design's files of the same name")
    parser.add_argument("--netlist", type=Path, help="flat gate-level netlist simulated in place of the RTL")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    arguments = parser.parse_args()
    started = time.time()
    if arguments.rtl and arguments.netlist:
        finish(True, "could not run, --rtl and --netlist exclude each other")
    if arguments.work is None:
        arguments.work = ROOT / "build" / ("xcheck_netlist" if arguments.netlist else "xcheck")

    # NETLIST
    # Scan ports are held as in functional operation by the testbench, and the
    # SRAM models are the ones that the RTL run uses.
    if arguments.netlist:
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        sources = prepare_netlist(arguments.netlist.resolve(), work)
        image = work / "xcheck.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_bench", "-o", str(image)]
        command += [str(ROOT / "scripts" / "xcheck.sv")] + [str(source) for source in sources]
        command += [str(SRAM_MODELS / name) for name in SRAM_FILES]
        command += ["-l", str(CELL_MODELS / "sg13g2_udp.v"), "-l", str(CELL_MODELS / "sg13g2_stdcell.v")]
        run(command, work / "iverilog.log", "building the simulation", 300)
        simulate(arguments, image, work, started)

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
    simulate(arguments, image, work, started)


def simulate(arguments, image, work, started):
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
