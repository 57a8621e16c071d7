#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_map import draw_dot, write_png


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=700)
    arguments = parser.parse_args()
    rows = list(csv.DictReader(open(arguments.csv)))
    die = next(row for row in rows if row["kind"] == "die")
    scale = arguments.width / float(die["x1"])
    height = int(float(die["y1"]) * scale) + 1
    image = numpy.full((height, arguments.width, 3), 255, dtype=numpy.uint8)

    def place(x, y):
        return int(float(x) * scale), height - 1 - int(float(y) * scale)

    # Macros grey, logic cells light blue, spare clusters black.
    for row in rows:
        if row["kind"] == "macro":
            x0, y1 = place(row["x0"], row["y0"])
            x1, y0 = place(row["x1"], row["y1"])
            image[y0:y1 + 1, x0:x1 + 1] = (205, 205, 205)
    for row in rows:
        if row["kind"] == "logic":
            draw_dot(image, place(row["x0"], row["y0"]), 0, (150, 190, 235))
    clusters = {}
    for row in rows:
        if row["kind"] == "spare":
            clusters.setdefault(row["name"].split("_")[1], []).append(row)
    for members in clusters.values():
        x = sum(float(row["x0"]) for row in members) / len(members)
        y = sum(float(row["y0"]) for row in members) / len(members)
        draw_dot(image, place(x, y), 4, (0, 0, 0))
    write_png(arguments.png, image)
    print(f"spare_map: {len(clusters)} clusters, {sum(len(m) for m in clusters.values())} spare cells and ties, {arguments.png}")


if __name__ == "__main__":
    main()
