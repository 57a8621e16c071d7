#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import xcheck  # noqa: E402

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
CELL_LIBERTY = PDK / "libs.ref" / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK / "libs.ref" / "sg13g2_sram" / "lib"
RESULTS = ROOT / "build" / "flow" / "results"
SCOPE = "kd_tb/dut"
ANNOTATED_MINIMUM = 50.0

# HELD WINDOW
# In the credits test the formatter gets no credit until staging is full. On
# the RTL, pipe_hold is high and the host stalled from edge 10,759 of clk_core
# (89,661 ns), and the first credit pulse comes at edge 12,274 (102,287 ns).
# The window lies inside that stretch, 1,500 cycles with no credit at all.
HELD = {"name": "held", "test": "credits", "from_ns": 89700, "to_ns": 102200, "held": True}

# The groups of report_power, whose Clock group is the clock network.
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


class CannotRun(Exception):
    pass


def run(command, log, what, timeout, cwd=None, env=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd, env=env)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} took over {timeout} s, see {log}")
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    if result.returncode != 0:
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
        raise CannotRun(f"{what} failed ({lines[-1] if lines else 'no output'}), see {log}")
    return log.read_text(errors="replace")


def sustained_window():
    table = tomllib.loads((ROOT / "signoff" / "kediri_dce.toml").read_text())["power"]
    test = re.fullmatch(r"test=(\w+)", table["workload"])
    if not test:
        raise CannotRun(f"the sign-off workload {table['workload']} is not one test")
    return {"name": "sustained", "test": test.group(1), "from_ns": table["from_ns"], "to_ns": table["to_ns"], "held": False}


def read_windows(path):
    if path is None:
        return [sustained_window(), HELD]
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    windows = json.loads(path.read_text())
    for window in windows:
        window.setdefault("held", False)
        if not {"name", "test", "from_ns", "to_ns"} <= set(window):
            raise CannotRun(f"a window of {path} lacks name, test, from_ns or to_ns")
        if not 0 <= window["from_ns"] < window["to_ns"]:
            raise CannotRun(f"the window {window['name']} of {path} does not end after it starts")
    return windows


def write_netlist(odb, work):
    script = work / "netlist.tcl"
    netlist = work / "final.v"
    # Fill and decap cells have no signal pin and no simulation model.
    script.write_text(f"""read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals 0
    foreach term [$master getMTerms] {{
      if {{[lsearch {{POWER GROUND}} [$term getSigType]] < 0}} {{ incr signals }}
    }}
    if {{$signals == 0}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
""")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], work / "netlist.log", "writing the netlist", 600)
    return netlist


def build_simulation(netlist, work):
    # The xcheck netlist preparation puts every flop on a model with 100 ps
    # on Q, so the zero-delay clock tree can't race.
    try:
        sources = xcheck.prepare_netlist(netlist, work)
    except SystemExit:
        raise CannotRun("the netlist could not be prepared for simulation")

    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]] + [ROOT / "scripts" / "power_window.sv"]
    models = [xcheck.SRAM_MODELS / name for name in xcheck.SRAM_FILES]
    models += [xcheck.CELL_MODELS / "sg13g2_udp.v", xcheck.CELL_MODELS / "sg13g2_stdcell.v"]
    files = sources + bench + models
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"{missing[0]} is missing")

    # Every signal goes into the dump, since read_vcd annotates the pins of
    # the cell and SRAM instances, not the nets between them.
    objects = work / "obj"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "--trace", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--cc", "--main", "--exe", "--prefix", "Vpower", "-o", "simulation",
               "--Mdir", str(objects), "--output-split", "20000", "--output-split-cfuncs", "2000"]
    command += [str(path) for path in files]

    # The build takes long, so it is kept while its sources stay the same.
    key = hashlib.sha256(" ".join(command).encode())
    key.update(subprocess.run(["verilator", "--version"], capture_output=True).stdout)
    for path in files:
        key.update(path.read_bytes())
    stamp = work / "simulation.key"
    image = objects / "simulation"
    if image.is_file() and stamp.is_file() and stamp.read_text() == key.hexdigest():
        print(f"simulation: sources unchanged, {image} kept")
        return image
    stamp.unlink(missing_ok=True)
    shutil.rmtree(objects, ignore_errors=True)
    started = time.time()
    run(command, work / "verilator.log", "verilating the netlist", 1800)
    run(["make", "-s", "-C", str(objects), "-f", "Vpower.mk", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
        work / "compile.log", "compiling the simulation", 3600)
    stamp.write_text(key.hexdigest())
    print(f"simulation: built in {time.time() - started:.0f} s")
    return image


def simulate(image, window, work):
    dump = work / f"{window['name']}.vcd"
    dump.unlink(missing_ok=True)
    log = work / f"{window['name']}.log"
    command = [str(image), f"+test={window['test']}", f"+from_ns={window['from_ns']}", f"+to_ns={window['to_ns']}",
               f"+dump_file={dump}"]
    started = time.time()
    text = run(command, log, f"the simulation of {window['name']}", 2400, cwd=ROOT)

    errors = [line for line in text.splitlines() if line.startswith("ERROR") or line == "BENCH FAIL"]
    if errors:
        raise CannotRun(f"the bench failed in {window['name']} ({errors[0]}), see {log}")
    summary = re.search(r"^POWER window \S+ to \S+ ns, (\d+) cycles, (\d+) held, (\d+) with the host stalled, "
                        r"(\d+) credits, (\d+) words out$", text, re.M)
    if summary is None:
        end = re.search(r"\$finish at ([0-9.]+[munp]?s)", text)
        raise CannotRun(f"test={window['test']} ended{' at ' + end.group(1) if end else ''} before the window's "
                        f"end at {window['to_ns']} ns, see {log}")
    cycles, held, stalled, credits, words = (int(value) for value in summary.groups())
    if window["held"] and not (held == stalled == cycles and credits == 0):
        raise CannotRun(f"{window['name']} is not held: of {cycles} cycles {held} have pipe_hold high and "
                        f"{stalled} a stalled host, with {credits} credits")

    # A dump without a single change after its first time step has no activity.
    steps = 0
    with open(dump, errors="replace") as file:
        for line in file:
            if line.startswith("#"):
                steps += 1
                if steps > 1:
                    break
    if steps < 2 or cycles == 0:
        raise CannotRun(f"the dump of {window['name']} holds no activity")
    print(f"{window['name']}: test={window['test']}, {window['from_ns']} to {window['to_ns']} ns, {cycles} cycles, "
          f"{held} held, {credits} credits, {words} words out, simulated in {time.time() - started:.0f} s")
    return dump, {"cycles": cycles, "held": held, "credits": credits, "words": words}


def measure(window, dump, odb, spef, work):
    libs = [CELL_LIBERTY] + [SRAM_LIBERTY / f"{macro}_typ_1p20V_25C.lib" for macro in json.loads((ROOT / "design.json").read_text())["macros"]]
    sdc = ROOT / "constraints" / "kediri_dce.sdc"
    missing = [str(path) for path in libs + [sdc] if not path.is_file()]
    if missing:
        raise CannotRun(f"{missing[0]} is missing")
    env = dict(os.environ, POWER_LIBS=" ".join(str(lib) for lib in libs), POWER_ODB=str(odb), POWER_SPEF=str(spef),
               POWER_SDC=str(sdc), POWER_SCOPE=SCOPE, POWER_VCD=str(dump),
               POWER_UNANNOTATED=str(work / f"{window['name']}_unannotated.txt"))
    log = work / f"{window['name']}_power.log"
    started = time.time()
    text = run(["openroad", "-no_init", "-exit", "-threads", "1", str(ROOT / "scripts" / "power_workloads.tcl")],
               log, f"the power analysis of {window['name']}", 1800, env=env)

    # One line per source of activity (vcd) and one of the unannotated pins.
    counts = dict((source, int(count)) for source, count in re.findall(r"^(vcd|unannotated)\s+(\d+)$", text, re.M))
    if "vcd" not in counts or "unannotated" not in counts:
        raise CannotRun(f"no activity annotation lines in {log}")
    annotated_pct = 100.0 * counts["vcd"] / (counts["vcd"] + counts["unannotated"])

    figures = {}
    for group in GROUPS + ["Total"]:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if row is None:
            raise CannotRun(f"no {group} row in the power report of {log}")
        figures[group] = float(row.group(4)) * 1e3
    parts = sum(figures[group] for group in GROUPS)
    if abs(parts - figures["Total"]) > 1e-4 * max(figures["Total"], 1e-6):
        raise CannotRun(f"the groups of {log} add up to {parts:.3f} mW, not the total {figures['Total']:.3f} mW")
    print(f"{window['name']}: {annotated_pct:.1f}% of pins annotated, analysed in {time.time() - started:.0f} s")
    return figures, annotated_pct


def main():
    parser = argparse.ArgumentParser(description="Power of the sustained and the held workload at the typical corner.")
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=RESULTS / "6_final.spef")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "power_workloads")
    parser.add_argument("--report", type=Path, default=ROOT / "build" / "power_workloads.txt")
    parser.add_argument("--windows", type=Path, help="JSON list of windows in place of the sustained and held ones")
    arguments = parser.parse_args()
    started = time.time()

    try:
        for path in (arguments.odb, arguments.spef):
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        windows = read_windows(arguments.windows)
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist = write_netlist(arguments.odb.resolve(), work)
        image = build_simulation(netlist, work)
        rows = []
        for window in windows:
            dump, activity = simulate(image, window, work)
            figures, annotated_pct = measure(window, dump, arguments.odb.resolve(), arguments.spef.resolve(), work)
            if annotated_pct < ANNOTATED_MINIMUM:
                raise CannotRun(f"only {annotated_pct:.1f}% of the pins of {window['name']} are annotated")
            dump.unlink()
            rows.append((window, activity, figures, annotated_pct))
    except CannotRun as error:
        print(f"power_workloads: could not run, {error}, FAIL")
        sys.exit(1)

    # TABLE
    labels = ["test", "from ns", "to ns", "cycles", "pins annotated %", "total mW", "clock network mW", "register mW",
              "combinational mW", "macro mW", "clock network share %"]
    columns = []
    for window, activity, figures, annotated_pct in rows:
        share = f"{100.0 * figures['Clock'] / figures['Total']:.1f}" if figures["Total"] > 0 else "-"
        columns.append([window["test"], str(window["from_ns"]), str(window["to_ns"]), str(activity["cycles"]),
                        f"{annotated_pct:.1f}"] +
                       [f"{figures[group]:.3f}" for group in ("Total", "Clock", "Sequential", "Combinational", "Macro")] +
                       [share])
    lines = [f"Power at the typical corner in mode func of {arguments.odb} with {arguments.spef}.",
             "The activity of every pin is from a gate-level simulation of the netlist written from the database.",
             "",
             f"{'':<22}" + "".join(f"{window['name']:>12}" for window, *_ in rows)]
    for index, label in enumerate(labels):
        lines.append(f"{label:<22}" + "".join(f"{column[index]:>12}" for column in columns))
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_workloads: {len(rows)} windows in {time.time() - started:.0f} s, PASS")


if __name__ == "__main__":
    main()
