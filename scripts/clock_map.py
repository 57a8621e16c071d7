#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import struct
import sys
import zlib

import numpy


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"clock_map: {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"clock_map: {path} is empty")
    return rows


def gate_group(name):
    # Clones carry a number after the gate's own cell name.
    return re.sub(r"\\", "", re.sub(r"_\d+$", "", name)).removesuffix(".u_cell")


def span(values):
    return min(values), max(values), sum(values) / len(values)


# REGIONS
# Thirds of the die's width and halves of its height, named by compass.
def region(x, y, die):
    column = min(2, int(3 * x / die[2]))
    row = min(1, int(2 * y / die[3]))
    return ("south", "north")[row] + " " + ("west", "middle", "east")[column]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def summary(sinks, cells, die):
    lines = []
    flops = [sink for sink in sinks if sink["kind"] == "flop"]
    srams = [sink for sink in sinks if sink["kind"] == "sram"]
    slow = [float(sink["slow"]) for sink in sinks]
    lines.append(f"Sinks {len(sinks)} ({len(flops)} flops, {len(srams)} SRAM clock pins), clock cells {len(cells)}")
    lines.append(f"Slow corner arrival over all sinks {min(slow):.3f} to {max(slow):.3f} ns, skew {max(slow) - min(slow):.3f} ns")
    masters = collections.Counter(cell["master"] for cell in cells)
    lines.append("Clock cells by master: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    delay = [cell for cell in cells if cell["name"].startswith("delaybuf")]
    lines.append(f"Delay buffers of the tree builder's latency balancing: {len(delay)}")
    lines.append("")

    # By group: the ungated tree, each gate with its clones, the SRAM pins.
    groups = collections.defaultdict(list)
    for sink in sinks:
        if sink["kind"] == "sram":
            groups["SRAM clock pins"].append(sink)
        elif sink["gate"]:
            groups[gate_group(sink["gate"])].append(sink)
        else:
            groups["ungated"].append(sink)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: -max(float(sink["slow"]) for sink in item[1])):
        low, high, mean = span([float(sink["slow"]) for sink in members])
        stages = [int(sink["stage"]) for sink in members]
        above = [int(sink["buffers_to_gate"]) for sink in members]
        copies = len({sink["gate"] for sink in members}) if members[0]["gate"] else 0
        rows.append([name, len(members), copies, f"{low:.3f}", f"{high:.3f}", f"{mean:.3f}", f"{min(stages)}-{max(stages)}",
                     f"{min(above)}-{max(above)}"])
    lines.append("By group, slow corner (ns); stages from the port, buffers above the gate")
    lines.append(table(["group", "sinks", "gates", "min", "max", "mean", "stages", "above gate"], rows))
    lines.append("")

    # By unit and region.
    # Flops that synthesis named at the top level take the unit of their gate.
    cells_by = collections.defaultdict(list)
    for sink in sinks:
        unit = sink["unit"]
        if not unit.startswith("u_"):
            unit = sink["gate"].split(".")[0] if sink["gate"] else "top level"
        cells_by[(unit, region(float(sink["x"]), float(sink["y"]), die))].append(sink)
    rows = []
    for (unit, place), members in sorted(cells_by.items()):
        low, high, mean = span([float(sink["slow"]) for sink in members])
        gated = sum(1 for sink in members if sink["gate"])
        rows.append([unit, place, len(members), gated, f"{low:.3f}", f"{high:.3f}", f"{mean:.3f}"])
    lines.append("By unit and region, slow corner (ns)")
    lines.append(table(["unit", "region", "sinks", "gated", "min", "max", "mean"], rows))
    lines.append("")

    # SRAM pins one by one.
    rows = []
    for sink in sorted(srams, key=lambda sink: sink["pin"]):
        rows.append([sink["pin"].replace("\\", ""), region(float(sink["x"]), float(sink["y"]), die), sink["stage"], f"{float(sink['slow']):.3f}",
                     f"{float(sink['fast']):.3f}"])
    lines.append("SRAM clock pins (ns)")
    lines.append(table(["pin", "region", "stages", "slow", "fast"], rows))
    return "\n".join(lines)


# PICTURE
# A plain RGB raster written as PNG with zlib, since the tools' Python has no
# plotting package.
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_line(image, start, end, colour):
    (x0, y0), (x1, y1) = start, end
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    xs = numpy.linspace(x0, x1, steps).round().astype(int)
    ys = numpy.linspace(y0, y1, steps).round().astype(int)
    keep = (xs >= 0) & (xs < image.shape[1]) & (ys >= 0) & (ys < image.shape[0])
    image[ys[keep], xs[keep]] = colour


def draw_dot(image, centre, radius, colour):
    x, y = centre
    image[max(0, y - radius):y + radius + 1, max(0, x - radius):x + radius + 1] = colour


def heat(value, low, high):
    # Blue for the earliest sinks through green to red for the latest.
    share = 0.0 if high <= low else min(1.0, max(0.0, (value - low) / (high - low)))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def picture(path, sinks, cells, floorplan, width):
    die = next(row for row in floorplan if row["kind"] == "die")
    scale = width / float(die["x1"])
    height = int(float(die["y1"]) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def place(x, y):
        return int(float(x) * scale), height - 1 - int(float(y) * scale)

    for row in floorplan:
        if row["kind"] == "macro":
            x0, y1 = place(row["x0"], row["y0"])
            x1, y0 = place(row["x1"], row["y1"])
            image[y0:y1 + 1, x0:x1 + 1] = (205, 205, 205)
    slow = [float(sink["slow"]) for sink in sinks]
    for sink in sinks:
        if sink["kind"] == "flop":
            draw_dot(image, place(sink["x"], sink["y"]), 0, heat(float(sink["slow"]), min(slow), max(slow)))
    for cell in cells:
        colour = (150, 150, 150)
        if "lgcp" in cell["master"]:
            colour = (200, 0, 200)
        elif int(cell["stage"]) <= 8 or cell["name"].startswith(("clktrunk", "clktap", "delaybuf")):
            colour = (0, 0, 0)
        draw_line(image, place(cell["driver_x"], cell["driver_y"]), place(cell["x"], cell["y"]), colour)
    for cell in cells:
        if cell["name"].startswith("delaybuf"):
            draw_dot(image, place(cell["x"], cell["y"]), 2, (255, 140, 0))
        elif "lgcp" in cell["master"]:
            draw_dot(image, place(cell["x"], cell["y"]), 2, (200, 0, 200))
        elif cell["name"].startswith(("clktrunk", "clktap")):
            draw_dot(image, place(cell["x"], cell["y"]), 3, (0, 0, 0))
    for sink in sinks:
        if sink["kind"] == "sram":
            draw_dot(image, place(sink["x"], sink["y"]), 3, heat(float(sink["slow"]), min(slow), max(slow)))
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="Tables and a picture of the clock latency map that scripts/clock_map.tcl writes.")
    parser.add_argument("folder")
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    sinks = read(arguments.folder, "sinks.csv")
    cells = read(arguments.folder, "cells.csv")
    floorplan = read(arguments.folder, "floorplan.csv")
    die = next(row for row in floorplan if row["kind"] == "die")
    print(summary(sinks, cells, [float(die[key]) for key in ("x0", "y0", "x1", "y1")]))
    if arguments.png:
        picture(arguments.png, sinks, cells, floorplan, arguments.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
