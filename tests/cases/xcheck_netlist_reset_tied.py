import re
import sys
from pathlib import Path

# The flop behind fmt_tsegment gets its reset pin tied high, as if an edit of
# the netlist had cut it from the reset tree. The port then stays unknown
# until the first word is sent.
PORT = "fmt_tsegment"
OUTPUTS = ("X", "Y", "Q")

source, damaged = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")

# DRIVERS
driver = {}
for match in instance.finditer(text):
    if match.group(1) == "module":
        continue
    pins = dict(pin.findall(match.group(3)))
    for name in OUTPUTS:
        if name in pins:
            driver[pins[name]] = (match, pins)

# BUFFERS BACK TO THE FLOP
net = PORT
for step in range(8):
    if net not in driver:
        sys.exit(f"no driver of {net}")
    match, pins = driver[net]
    if "RESET_B" in pins:
        break
    if set(pins) != {"A", "X"}:
        sys.exit(f"{net} is driven by {match.group(1)}, not a buffer or a flop with a reset")
    net = pins["A"]
else:
    sys.exit(f"no flop within 8 buffers of {PORT}")

# TIE THE RESET
start, end = match.span(3)
connections = re.sub(r"\.RESET_B\(\s*(\\\S+|[\w\[\]]+)\s*\)", ".RESET_B(1'b1)", text[start:end])
damaged.write_text(text[:start] + connections + text[end:])
print(PORT)
