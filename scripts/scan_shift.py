#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = PDK_REF / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK_REF / "sg13g2_sram" / "verilog"
SRAM_FILES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]

CHAINS = 8
SERVO_CHAIN = 7
ASYNCHRONOUS_PORTS = {"rst_core_n", "rst_servo_n"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)(stage1|sample1)(\[\d+\])*(\$|$)")
MARGIN = 32
MAX_CYCLES = 8192


def clock_of_chain(chain):
    return "clk_servo" if chain == SERVO_CHAIN else "clk_core"


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.parent = {}

    def root(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[first] = second


def expression(tokens, position):
    """Reads a net, a bit of a bus, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            net, position = expression(tokens, position)
            nets.append(net)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if token == ")":
        return None, position
    if re.match(r"\d+'", token):
        return "const:" + token.split("'")[1][1:], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:end]) + "]"
        position = end + 1
    return name, position


def read_netlist(path, top):
    tokens = tokens_of(path.read_text())
    netlist = Netlist()
    position = tokens.index("module")
    while tokens[position + 1] != top:
        position = tokens.index("module", position + 1)
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            names = tokens[position + 1:end]
            bits = None
            if names[0] == "[":
                close = names.index("]")
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[close + 1:]
            if word != "wire":
                for name in names:
                    if name == ",":
                        continue
                    for bit in bits if bits is not None else [None]:
                        netlist.ports[name if bit is None else f"{name}[{bit}]"] = word
            position = end + 1
        elif word == "assign":
            left, position = expression(tokens, position + 1)
            right, position = expression(tokens, position + 1)
            if isinstance(left, str) and isinstance(right, str):
                netlist.join(left, right)
            position = tokens.index(";", position) + 1
        else:
            cell, name = word, tokens[position + 1]
            position += 2
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    net, position = expression(tokens, position + 3)
                    pins[pin] = net
                    position += 1
                else:
                    position += 1
            netlist.cells[name] = cell
            netlist.pins[name] = pins
            position = tokens.index(";", position) + 1
    return netlist


def port_directions(paths):
    directions = {}
    for path in paths:
        tokens = tokens_of(path.read_text(errors="replace"))
        pins = None
        direction = None
        depth = 0
        for token in tokens:
            if token == "module":
                pins = {}
                direction = "module"
            elif direction == "module":
                directions[token] = pins
                direction = None
            elif pins is None:
                continue
            elif token in ("input", "output", "inout"):
                direction = token
            elif token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif token in (";", ")") and depth == 0:
                direction = None
            elif direction and depth == 0 and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ("wire", "reg", "logic"):
                pins[token] = direction
    return directions


# CHAIN TRACE
class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = defaultdict(list)
        for port, direction in netlist.ports.items():
            self.port_of[netlist.root(port)].append(port)
        for name, pins in netlist.pins.items():
            cell_pins = directions.get(netlist.cells[name], {})
            for pin, net in pins.items():
                if not isinstance(net, str) or net.startswith("const:"):
                    continue
                net = netlist.root(net)
                if cell_pins.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_memo = {}

    def net(self, name, pin):
        net = self.netlist.pins[name].get(pin)
        if not isinstance(net, str) or net.startswith("const:"):
            return None
        return self.netlist.root(net)

    def kind(self, name):
        cell = self.netlist.cells[name]
        pins = self.netlist.pins[name]
        if "GCLK" in pins:
            return "clock_gate"
        if "CLK" in pins and ("Q" in pins or "Q_N" in pins):
            return "scan_flop" if "SCD" in pins else "flop"
        if re.match(r"sg13g2_(buf|dlygate4sd\d)_", cell):
            return "buffer"
        if re.match(r"sg13g2_inv_", cell):
            return "inverter"
        if re.match(r"sg13g2_and2_", cell) and self.source_of(self.net(name, "B")) == "test_mode":
            return "test_gate"
        return "other"

    def input_ports(self, net):
        return [port for port in self.port_of.get(net, []) if self.netlist.ports[port] == "input"]

    def output_ports(self, net):
        return [port for port in self.port_of.get(net, []) if self.netlist.ports[port] == "output"]

    def clock_of(self, flop):
        net = self.net(flop, "CLK")
        visited = []
        while net is not None and net not in self.clock_memo:
            visited.append(net)
            ports = self.input_ports(net)
            if ports:
                self.clock_memo[net] = ports[0]
                break
            if net not in self.driver:
                self.clock_memo[net] = None
                break
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                net = self.net(name, "A")
            elif kind == "clock_gate":
                net = self.net(name, "CLK")
            else:
                self.clock_memo[net] = None
                break
        clock = self.clock_memo.get(net) if net is not None else None
        for step in visited:
            self.clock_memo[step] = clock
        return clock

    def source_of(self, net):
        """The port or flop behind a net, through buffers and inverters."""
        while net is not None:
            ports = self.input_ports(net)
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind in ("flop", "scan_flop"):
                return name
            if kind not in ("buffer", "inverter"):
                return None
            net = self.net(name, "A")
        return None

    def scan_loads(self, net):
        """Scan data pins and output ports that a net reaches through buffers, inverters and
        the AND gates that pass the chain to scan_out while test_mode is high."""
        flops = []
        ports = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            net, parity = queue.popleft()
            ports += [(port, parity) for port in self.output_ports(net)]
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "scan_flop" and pin == "SCD":
                    flops.append((name, parity))
                elif kind in ("buffer", "inverter", "test_gate") and pin == "A":
                    output = self.net(name, "Y" if kind == "inverter" else "X")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ (kind == "inverter")))
        return flops, ports

    def first_stage(self, flop):
        if SYNCHRONIZER_FIRST_STAGE.search(flop):
            return True
        source = self.source_of(self.net(flop, "D"))
        if source is None:
            return False
        if source in ASYNCHRONOUS_PORTS:
            return True
        if source in self.netlist.cells:
            return self.clock_of(source) != self.clock_of(flop)
        return False


def trace(design, chain):
    """Returns the chain's flops, its inversion and what is wrong with it."""
    errors = []
    start = design.netlist.root(f"scan_in[{chain}]")
    if f"scan_in[{chain}]" not in design.netlist.ports:
        return [], 0, [f"the netlist has no port scan_in[{chain}]"]
    net = start
    flops = []
    members = set()
    parity = 0
    while True:
        loads, ports = design.scan_loads(net)
        own_port = [port_parity for port, port_parity in ports if port == f"scan_out[{chain}]"]
        other_ports = [port for port, _ in ports if port.startswith("scan_out") and port != f"scan_out[{chain}]"]
        if other_ports:
            errors.append(f"reaches {other_ports[0]} after {len(flops)} flops")
            break
        if own_port and loads:
            errors.append(f"scan_out[{chain}] taps the chain after {len(flops)} flops while it goes on")
            break
        if own_port:
            parity ^= own_port[0]
            break
        if len(loads) != 1:
            what = "ends in no scan data pin" if not loads else f"forks into {len(loads)} scan data pins"
            errors.append(f"{what} after {len(flops)} flops")
            break
        flop, step = loads[0]
        if flop in members:
            errors.append(f"meets {flop} twice")
            break
        members.add(flop)
        flops.append(flop)
        parity ^= step
        output = design.net(flop, "Q")
        if output is None and design.net(flop, "Q_N") is not None:
            output = design.net(flop, "Q_N")
            parity ^= 1
        if output is None:
            errors.append(f"{flop} drives no net")
            break
        net = output
    if not flops and not errors:
        errors.append("holds no flop")
    return flops, parity, errors


# MODELS
def write_cell_models(work):
    models = work / "cells.v"
    derived = work / "cells_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {derived}"],
        work / "yosys.log", "cell models")
    text = derived.read_text()

    # Derived flops take an unknown set or reset as inactive, which would hide
    # an unknown reset during shift. They go unknown instead, as the kit's do.
    text = re.sub(r"if \((\w+)\) (\w+) <= (1'[bh][01]);",
                  r"if (\1 !== 1'b0 && \1 !== 1'b1) \2 <= 1'bx; else if (\1) \2 <= \3;", text)
    models.write_text(text)
    return models


def run(command, log, what, timeout=600):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        finish(1, f"could not run, {what} took over {timeout} s, see {log}")
    if result.returncode != 0:
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
        detail = lines[-1] if lines else "no output"
        finish(1, f"could not run, {what} failed ({detail}), see {log}")


def finish(failures, detail):
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan shift: {detail}, {verdict}")
    sys.exit(0 if failures == 0 else 1)


def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a layout database.")
    parser.add_argument("--odb", type=Path, help="database with stitched chains (default: latest stage in build/flow/results)")
    parser.add_argument("--report", type=Path, help="the flow's scan_chains.txt to compare lengths with")
    parser.add_argument("--damage", type=Path, help="Tcl that alters the database before the netlist is written")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    results = ROOT / "build" / "flow" / "results"
    odb = arguments.odb
    if odb is None:
        odb = next((results / stage for stage in STAGES if (results / stage).exists()), None)
    if odb is None or not odb.exists():
        finish(1, f"could not run, no database at {odb or results}")
    odb = odb.resolve()
    report = arguments.report or odb.parent.parent / "reports" / "scan_chains.txt"
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"database {odb}")

    # NETLIST FROM THE DATABASE
    netlist_file = work / "netlist.v"
    if netlist_file.exists():
        netlist_file.unlink()
    script = work / "write_netlist.tcl"
    lines = [f"read_db {{{odb}}}"]
    if arguments.damage:
        lines.append(f"source {{{arguments.damage.resolve()}}}")
    lines.append(f"write_verilog {{{netlist_file}}}")
    script.write_text("\n".join(lines) + "\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "openroad.log", "writing the netlist")
    if not netlist_file.exists():
        finish(1, "could not run, openroad wrote no netlist")

    # TRACE
    models = write_cell_models(work)
    sram_files = [SRAM_MODELS / name for name in SRAM_FILES]
    directions = port_directions([models, ROOT / "scripts" / "scan_shift.v"] + sram_files)
    netlist = read_netlist(netlist_file, "kediri_dce")
    design = Design(netlist, directions)

    reported = {}
    if report.exists():
        for line in report.read_text().splitlines():
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))
    else:
        print(f"no chain report at {report}, lengths rest on the trace alone")

    failures = 0
    chains = []
    chained = set()
    for chain in range(CHAINS):
        flops, parity, errors = trace(design, chain)
        clocks = defaultdict(int)
        for flop in flops:
            clocks[design.clock_of(flop) or "no clock port"] += 1
        foreign = {clock: count for clock, count in clocks.items() if clock != clock_of_chain(chain)}
        if foreign:
            errors.append("mixes clocks: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(foreign.items())))
        if flops and design.first_stage(flops[-1]):
            errors.append(f"ends on a synchronizer's first stage, {flops[-1]}")
        if chain in reported and not errors and reported[chain] != len(flops):
            errors.append(f"the flow's report gives {reported[chain]} flops")
        chained.update(flops)
        last = flops[-1] if flops else "nothing"
        inverted = ", inverted" if parity else ""
        print(f"chain {chain}: {len(flops)} flops on {clock_of_chain(chain)}{inverted}, last {last}")
        for error in errors:
            print(f"chain {chain}: FAIL {error}")
        failures += len(errors)
        length = len(flops) if not errors else reported.get(chain, len(flops))
        chains.append((length, parity, not errors))

    flops = [name for name in netlist.cells if design.kind(name) in ("flop", "scan_flop")]
    unchained = [name for name in flops if name not in chained]
    if unchained:
        failures += 1
        print(f"FAIL {len(unchained)} flops are on no chain, such as {', '.join(unchained[:4])}")

    # SHIFT SIMULATION
    longest = max(length for length, _, _ in chains)
    segment = longest + MARGIN
    cycles = 3 * segment
    if cycles > MAX_CYCLES:
        finish(1, f"could not run, a chain of {longest} flops is longer than the bench allows")
    image = work / "shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_bench", "-o", str(image),
               str(ROOT / "scripts" / "scan_shift.v"), str(netlist_file), str(models)]
    command += [str(path) for path in sram_files]
    run(command, work / "iverilog.log", "building the simulation")
    plusargs = [f"+cycles={cycles}", f"+segment={segment}", f"+seed={arguments.seed}"]
    for chain, (length, parity, _) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]
    simulated = time.time()
    run(["vvp", "-n", str(image)] + plusargs, work / "shift.log", "the shift simulation")
    print(f"simulated {cycles} shift cycles per chain in {time.time() - simulated:.0f} s")

    log = (work / "shift.log").read_text(errors="replace")
    if "SHIFT DONE" not in log or "SHIFT ERROR" in log:
        failures += 1
        print("FAIL the simulation did not finish, see " + str(work / "shift.log"))
    for chain in range(CHAINS):
        match = re.search(rf"^chain {chain}: (\d+) bits compared, (\d+) wrong, (\d+) unknown", log, flags=re.M)
        if not match:
            continue
        compared, wrong, unknown = (int(value) for value in match.groups())
        miss = re.search(rf"^chain {chain}: first miss .*$", log, flags=re.M)
        print(f"chain {chain}: {compared} bits compared, {wrong} wrong, {unknown} unknown"
              + (f" ({miss.group(0).split(': ', 1)[1]})" if miss else ""))
        if wrong or unknown or compared == 0:
            failures += 1

    print(f"run time {time.time() - started:.0f} s")
    problems = f", {failures} problem{'s' if failures > 1 else ''}" if failures else ""
    finish(failures, f"{CHAINS} chains, {len(chained):,} flops{problems}")


if __name__ == "__main__":
    main()
