#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.lay as lay

ROUTING = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def main():
    parser = argparse.ArgumentParser(description="Draws the routing layers of a GDS file into a PNG picture.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.gds):
        print(f"layout_picture: {arguments.gds} is missing")
        return 1

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    view.max_hier()
    view.zoom_fit()

    # Only the drawn routing layers, so that fill and cell layers don't hide the wires.
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        name = properties.name or ""
        properties.visible = any(name.startswith(layer) and ("drawing" in name or name.strip() == layer) for layer in ROUTING)
        layers.next()

    view.save_image(arguments.png, arguments.width, arguments.width // 2)
    print(f"layout_picture: {arguments.png} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
