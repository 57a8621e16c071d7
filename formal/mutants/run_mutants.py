#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
FLOPS_WITHOUT_RESET = {"$dff", "$dffe", "$ff"}
FLOPS_WITH_RESET = {"$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}


def sources(rtl_file=None):
    files = json.load(open(ROOT / "design.json"))["files"]
    chosen = []
    for name in files:
        path = ROOT / name
        if path.name.startswith("kd_sram_"):
            continue
        if rtl_file is not None and path.name == rtl_file.name:
            path = rtl_file
        chosen.append(str(path))
    return chosen


def mutate(proof, patch, work):
    if patch is None:
        return None
    target = ROOT / "rtl" / proof["file"]
    mutated = work / "mutant" / target.name
    mutated.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(target, mutated)
    result = subprocess.run(["patch", "--no-backup-if-mismatch", "-s", str(mutated), str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"patch {patch.name} does not apply: {result.stdout}{result.stderr}")
    if mutated.read_text() == target.read_text():
        raise RuntimeError(f"patch {patch.name} changes nothing")
    return mutated


def name(port):
    return re.sub(r"[^A-Za-z0-9_]", "_", port)


# MITER
# Both versions get the same inputs, except those that the proof gives the
# mutant on its own. Flop bits without a reset in both versions start equal,
# and every output and exposed state is compared unless the proof checks it
# in its own way.
def miter(proof, models, work):
    modules = json.load(open(models))["modules"]
    ports = {}
    state = {}
    flop_ports = {}
    for version in ("original", "mutant"):
        module = modules[version]
        ports[version] = {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}
        plain = set()
        flops = set()
        for cell in module["cells"].values():
            if cell["type"] in FLOPS_WITHOUT_RESET | FLOPS_WITH_RESET:
                flops.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
            if cell["type"] in FLOPS_WITHOUT_RESET:
                plain.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
        state[version] = {port: [b in plain for b in info["bits"]] for port, info in module["ports"].items()}
        flop_ports[version] = {port for port, info in module["ports"].items() if any(b in flops for b in info["bits"])}

        # A flop that reaches no port would start free in each version.
        seen = set()
        for info in module["ports"].values():
            if info["direction"] == "output":
                seen.update(b for b in info["bits"] if isinstance(b, int))
        if flops - seen:
            raise RuntimeError(f"{len(flops - seen)} flop bits of the {version} reach no port")

    # Only a flop of one version may be missing in the other.
    own = {}
    for version, other in (("original", "mutant"), ("mutant", "original")):
        for port, (direction, width) in ports[version].items():
            if port not in ports[other]:
                if direction != "output" or port not in flop_ports[version]:
                    raise RuntimeError(f"port {port} of the {version} is missing in the {other}")
                own[port] = version
    for port in proof.get("own_inputs", []) + proof.get("unchecked", []):
        if port not in ports["original"] or port in own:
            raise RuntimeError(f"no port {port} in both versions")

    lines = ["module miter (", "  input logic clk,"]
    inputs = [p for p, (d, _) in ports["original"].items() if d == "input" and p != "clk"]
    outputs = [p for p, (d, _) in ports["original"].items() if d == "output" and p not in own]
    declarations = []
    for port in inputs:
        width = ports["original"][port][1]
        declarations.append(f"  input logic [{width - 1}:0] {name(port)}")
        if port in proof.get("own_inputs", []):
            declarations.append(f"  input logic [{width - 1}:0] mutant_{name(port)}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    for port in outputs:
        width = ports["original"][port][1]
        lines.append(f"  logic [{width - 1}:0] original_{name(port)};")
        lines.append(f"  logic [{width - 1}:0] mutant_{name(port)};")
    for port, version in own.items():
        width = ports[version][port][1]
        lines.append(f"  logic [{width - 1}:0] {version}_{name(port)};")
    lines.append("")

    for version in ("original", "mutant"):
        connections = [f"    .clk (clk)"]
        for port in inputs:
            source = name(port)
            if version == "mutant" and port in proof.get("own_inputs", []):
                source = f"mutant_{name(port)}"
            connections.append(f"    .\\{port} ({source})")
        for port in outputs + [p for p, v in own.items() if v == version]:
            connections.append(f"    .\\{port} ({version}_{name(port)})")
        lines.append(f"  {version} u_{version} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    tied = 0
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    for port in outputs:
        mask = [a and b for a, b in zip(state["original"][port], state["mutant"][port])]
        if any(mask):
            value = sum(1 << i for i, bit in enumerate(mask) if bit)
            width = len(mask)
            tied += sum(mask)
            lines.append(f"      assume (((original_{name(port)} ^ mutant_{name(port)}) & {width}'h{value:x}) == 0);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    compared = 0
    lines.append("  always @* begin")
    for port in outputs:
        if port in proof.get("unchecked", []):
            continue
        compared += 1
        lines.append(f"    assert (original_{name(port)} == mutant_{name(port)});")
    lines.append("  end")
    lines.append("")
    lines.append('  `include "environment.sv"')
    lines.append('  `include "checks.sv"')
    lines.append("")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")
    return len(outputs), compared, tied


def run(key, proof, patch, work, log):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutated = mutate(proof, patch, work)

    extra = [str(HERE / f) for f in proof.get("sources", [])]
    environment = {
        "MUTANT_ORIGINAL": " ".join(sources() + extra),
        "MUTANT_MUTANT": " ".join((sources(mutated) if mutated else sources()) + extra),
    }
    prepare = subprocess.run(["yosys", "-q", "-l", str(work / "prepare.log"), "-c", str(HERE / "prepare.tcl"),
                              "--", proof["top"], str(work)],
                             env={**__import__("os").environ, **environment}, capture_output=True, text=True)
    if prepare.returncode != 0:
        log.write(prepare.stdout + prepare.stderr)
        raise RuntimeError(f"the miter could not be built, see {work / 'prepare.log'}")

    outputs, compared, tied = miter(proof, work / "models.json", work)
    shutil.copy(HERE / "environment.sv", work / "environment.sv")
    shutil.copy(HERE / proof["checks"], work / "checks.sv")
    shutil.copy(HERE / proof["sby"], work / "proof.sby")

    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status = "ERROR"
    for line in result.stdout.splitlines():
        found = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", line)
        if found:
            status = found.group(1)
    if status == "UNKNOWN":
        status = "UNDECIDED"
    reached = [line.split("summary: ")[-1] for line in result.stdout.splitlines()
               if "summary:" in line and ("step" in line or "induction" in line or "Elapsed" in line)]
    return status, outputs, compared, tied, reached


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of the surviving mutants")
    parser.add_argument("--only", help="run this proof alone")
    parser.add_argument("--patch", help="apply this patch instead of the proof's own mutant")
    parser.add_argument("--work", default=str(ROOT / "build" / "mutant_proofs"))
    arguments = parser.parse_args()

    proofs = tomllib.load(open(HERE / "proofs.toml", "rb"))
    keys = [arguments.only] if arguments.only else list(proofs)
    passed = 0
    failed = 0
    for key in keys:
        proof = proofs.get(key)
        start = time.time()
        work = Path(arguments.work) / key
        if arguments.patch:
            patch = Path(arguments.patch).resolve()
        elif "patch" in proof:
            patch = HERE / proof["patch"]
        else:
            patch = None
        try:
            status, outputs, compared, tied, reached = run(key, proof, patch, work, sys.stdout)
            detail = f"{compared} of {outputs} ports compared as they are, {tied} bits start equal"
        except (RuntimeError, KeyError, FileNotFoundError, TypeError) as error:
            status, detail, reached = "ERROR", f"could not run: {error}", []
        seconds = time.time() - start
        print(f"{key:16s} survivor {proof['survivor'] if proof else '?':>3}  {status:9s} {seconds:6.0f} s  {detail}")
        for line in reached:
            print(f"{'':16s} {line}")
        if status == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
