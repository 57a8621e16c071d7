#!/usr/bin/env python3
import json
import sys

base, source = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(base))
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"
design["bench"]["plusargs"] += ["+test=dwell_floor", "+test=reset_faults"]
json.dump(design, sys.stdout, indent=2)
print()
