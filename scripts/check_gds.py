#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
CHECK = "top_metal2_gds"


def report(ok, detail):
    print(f"{'pass' if ok else 'FAIL'}  {CHECK:<22} {detail}")
    return 0 if ok else 1


# The kit's map gives a GDS layer and datatype to each LEF layer and purpose
# (name, purposes, layer, datatype). A NAME row carries the layer as name/PIN.
def top_metal2_layers(layer_map):
    layers = set()
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or "TopMetal2" not in (fields[0], fields[1].split("/")[0]):
            continue
        layers.add(int(fields[2]))
    if not layers:
        raise ValueError(f"{layer_map} has no TopMetal2 row")
    return layers


def main():
    parser = argparse.ArgumentParser(description="Fails on any shape on TopMetal2 in a GDS file.")
    parser.add_argument("--gds", type=Path, default=ROOT / "build" / "flow" / "results" / "6_final.gds")
    parser.add_argument("--map", type=Path, default=LAYER_MAP, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--damage", type=Path, help="Python that alters the layout after it is read")
    arguments = parser.parse_args()

    try:
        import klayout.db as db

        layers = top_metal2_layers(arguments.map)
        if not arguments.gds.is_file():
            return report(False, f"{arguments.gds} is missing")
        layout = db.Layout()
        layout.read(str(arguments.gds))
        if not layout.top_cells():
            return report(False, f"{arguments.gds} has no top cell")

        if arguments.damage:
            scope = {"db": db, "layout": layout, "top_metal2_layers": sorted(layers)}
            exec(compile(arguments.damage.read_text(), str(arguments.damage), "exec"), scope)

        # Every datatype of the layer counts, so pins, labels and fill too.
        total = 0
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for cell in layout.each_cell():
                count = cell.shapes(index).size()
                total += count
                if info.layer in layers and count > 0:
                    key = f"{cell.name} {info.layer}/{info.datatype}"
                    found[key] = found.get(key, 0) + count
    except Exception as error:
        report(False, f"could not run: {error}")
        return 2

    layer_names = ", ".join(str(layer) for layer in sorted(layers))
    if total == 0:
        return report(False, f"{arguments.gds.name} holds no shapes")
    if found:
        shapes = sum(found.values())
        places = "; ".join(f"{count} in {key}" for key, count in list(found.items())[:6])
        return report(False, f"{shapes} shape{'s' if shapes > 1 else ''} on TopMetal2 (GDS layer {layer_names}): {places}")
    return report(True, f"no shape on TopMetal2 (GDS layer {layer_names}) among {total} in {arguments.gds.name}")


if __name__ == "__main__":
    sys.exit(main())
