#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled by a factor."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("factor", type=float)
args = parser.parse_args()

section = None
scaled = 0
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:g}\n"
                scaled += 1
            section = keyword if keyword in ("*CAP", "*RES", "*CONN") else (None if keyword in ("*END", "*D_NET") else section)
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            line = " ".join(fields) + "\n"
        target.write(line)

if scaled == 0:
    sys.exit(f"scale_spef: no net found in {args.source}")
print(f"scale_spef: {scaled} nets, capacitance times {args.factor}")
